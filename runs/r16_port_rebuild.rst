Partition rebuilt on a new machine, with its ECO and whole-block obstructions
==========================================================================

The build area of run r15 was lost with its machine, so the partition was
built again from committed files: ``make nmb_port-views`` and
``make nmb_port-gds``, the flow of commit ca48241 with the ECO of commit
3af65b2 and the views script of commit 73af0d4, at seven threads from the tree on (four before it), then
``signoff run signoff/nmb_port.toml --record -j 7``. The views are written
by the ``flow/lib/views.tcl`` of this run's commit, whose abstract spans
the whole block on every obstructed layer.

Flow
----

The run repeated run r15 step for step up to the routed database, as the
pinned thread counts should make it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure, same as run r15
   * - tree
     - setup WNS -4.15 ps, TNS -30.97 ps; 534 matched delays; 147 SLVT
       request-output flops
   * - detailed route
     - 10,446, 1,519, 1,105, 53 and 0 violations after its five passes
       (about 1 h 50 min beside the top's placement trials)
   * - ECO
     - 88, 1, 1 and 1 cells swapped in four rounds: 2 for setup, 89 for
       hold
   * - views
     - core_clk inside the partition 176.1 to 215.0 ps, mean 197.2 ps at
       the slow corner; rx_fclk 119.5 to 269.5 ps; fab_clk mean 181.5 ps

The abstract's obstructions now span the block, 0 to 96.024 um by 0 to
74.52 um on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M5. The
abstract written from the placed database with the same script was byte
for byte the routed one's, so the top's synthesis and placement no longer
wait for the partition's route.

Sign-off
--------

``SIGNOFF OPEN nmb_port``: 25 checks passed, slack open under its pending
row; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
faults, record. The check lines are in ``r16_port_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - hold/func/FF
     - -0.44 ps, 3 of 14,901 endpoints, -0.85 ps in all:
       ``xbar_rsp_rdata[14]`` through one input buffer (BUFx2, RVT) to the
       reorder buffer's response register; the only miss
   * - setup/func
     - +15.7 ps SS (xbar_req_grant into the local arbiter), +54.6 TT,
       +71.4 FF
   * - output setup/func
     - +5.3 ps SS (``xbar_req_tag[4]``), +39.5 TT, +45.9 FF
   * - hold/func
     - +5.9 ps SS, +1.9 ps TT, -0.44 ps FF
   * - shift
     - setup +107 ps, hold +21.5 / +7.0 / +7.0 ps, output hold +27.6 /
       +7.0 / +1.9 ps (SS, TT, FF)
   * - clocks
     - skew 143.8 ps inside the partition (sign-off's figure over all its
       registers), slew 54.6 ps (limit 60), port skew within limits
   * - IR drop
     - 0.33% (2.3 mV), static, fed at the partition's 18 M5 pin shapes of
       each supply
   * - size
     - 27,847 placed cells, 72.7% utilization, 147.9 mm of wire, power
       5.78 mW
   * - scan flush
     - ``make nmb_port-scan-flush`` on this run's final netlist: 7 of 7
       chains pass

Against run r15 before its ECO, setup went from -1.6 ps to +5.3 ps and
hold from -2.4 ps (FF, 12 endpoints) to -0.44 ps (FF, 3 endpoints). The
three remaining paths (``xbar_rsp_rdata[14]``, ``[10]`` and ``[6]``) each
have one cell, an RVT input buffer (BUFx2), and RVT is already the slowest
flavour, so the ECO's swaps (LVT to RVT, SLVT to LVT) cannot
slow it; a delay cell there needs an ECO that places and routes, which is
not written yet.
