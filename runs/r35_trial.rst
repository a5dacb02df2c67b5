r35: trial of the D-pin shift hold and the guide rule
=====================================================

Run r35 is a trial on run r34: the top built again from the tree, in a
build folder of its own that started as a copy of r34's (so with r34's
partition), from a worktree of commit 443be35 with two changes made
unconditional. Commit 8e61bb6 puts the same changes behind switches that
are off by default, so ``make`` still builds r34, the delivered run:

- ``NMB_SHIFT_SCAN_EN_FREE=1``: the tree stage's shift hold step leaves
  ``scan_en`` free. With ``scan_en`` at 1 the flow's timer reports the scan
  flops' D pins as unconstrained, while sign-off checks them in shift, and
  r34's sign-off read 206 of them short at FF (run record r34). On r34's
  tree-stage database the step then finds 209 endpoints within 10 ps, 204
  of them the ``core_clk`` configuration shadows, against 5.
- ``NMB_GUIDE_UPPER_HALF=1``: a clock net gets the trunks' guides only if at
  least half its loads are buffers or clock gates, so the ``noc_clk`` leaf
  whose 18 registers read up to 72.6 ps of clock slew in r34 is left to
  the router (28 guided upper nets, against 29).

From the stage logs: the shift hold step put in 591 delay cells between
registers (388 endpoints in its first round, worst -64.4 ps; r34: 143);
the global route's first pass left 39 units of overflow, and its repairs
inserted 1,348 and 51 buffers; the detailed route ended with no violation;
the threshold-voltage ECO made 760 swaps for setup and 1 for hold. The
flow's view changes are only the tree stage's and the guides', so the two
effects cannot be told apart in this run.

Sign-off (runs/r35_top_signoff.txt) ran in the trial's folder with the
``signoff/pending`` of commit 443be35, whose rows are r33's, and without a
sign-off run of the partition there. Its verdict, ``SIGNOFF FAIL`` with 19
checks passed, therefore also fails routing, lvs and drc on rows that had
nothing left to hold ("nothing fails under the pending row"), levels on the
partition's missing run, and record on figures compared with r34's. The
items themselves compare with r34 as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - r34 (delivered)
     - r35 (trial)
   * - func setup, SS
     - -21.0 ps, 3 endpoints
     - -47.4 ps, 5 endpoints (the grant loop,
       ``u_port0/xbar_req_bank[0]`` to ``u_port7/xbar_req_grant``)
   * - shift hold
     - -37.2, -34.1 and -38.3 ps at SS, TT and FF (206 D pins at FF)
     - met at SS and TT; -7.6 ps at FF on 8 endpoints (``ahb_hwdata`` into
       the register file's D pins)
   * - slew and capacitance
     - 37 slew misses at SS, none at TT or FF
     - 60 slew misses at SS, 2 at TT, 1 at FF (worst
       ``u_column2_tap2/_482_/B``, 452.4 ps at SS); 1 capacitance miss
       (46.3 fF, limit 46.08)
   * - clock slew, TT
     - 72.6 ps, 18 pins
     - 60.6 ps at ``u_bank0/rsp_upper_q`` alone
   * - router violations
     - 1
     - 0; every routing, lvs and drc item passes
   * - power at TT on the workload
     - 178.0 mW
     - 127.4 mW (see below)
   * - flat func setup, slow
     - core_clk -86.4 ps, path delays -198.1 ps
     - core_clk -100.8 ps, path delays -235.1 ps
   * - flat shift hold, fast
     - -31.2 ps (1,139 endpoints)
     - -48.4 ps (357; the worst inside port 6's fabric port, from
       ``req_write_gray[1]`` into its synchronizer)
   * - core_clk skew over both levels, flat, slow
     - 56.1 ps
     - 71.6 ps
   * - receive lane skew, flat, slow
     - -23.3 to +33.5 ps
     - -23.2 to +33.5 ps
   * - top cells, utilization
     - 34,116, 52.3%
     - 34,592, 52.4%

The flat figures are from ``make -k -j4 nmb-flat nmb-lane-skew
nmb-clock-skew FLAT_STAGE=final`` and ``make cell-share`` in the trial's
folder; ``make abutted-port-buffers`` and ``make nmb-scan-flush`` pass
there too. ``make handoff`` was not run on r35.

Leaving ``scan_en`` free mends most of the D-pin shift hold misses, and the
guide rule mends the clock slew of the ``noc_clk`` leaf, but the run is
worse on func setup, slew and flat timing, for causes not examined (the
extra 448 delay cells in the band are one candidate). r34 stays the
delivered run and both switches stay off.

Power
-----

Sign-off read 127.4 mW in this folder and 178.0 mW for r34. The difference,
50.6 mW, is eight times the partition's own figure of 6.35 mW: sign-off
notes that the power of ``nmb_port`` is only what Liberty and
``power.macro_mw`` state, and in r34's folder the partition's own sign-off
run was present (check ``levels`` passes there and fails here). The
partitions' power is therefore counted at the top only when their own run
is in the same build folder, which is also why run r29's top read
128.1 mW.
