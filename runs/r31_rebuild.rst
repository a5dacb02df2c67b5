r31: both levels rebuilt with the top flow of run r30, through sign-off
=====================================================================

Run r30 tried the top flow of commit dcc0a83 (7.08 um strips, registers
far from their clock leaf moved to a nearer one, a lone stray's buffer at
its leaf driver, a balance loop that stops on a change of sign, route
guides for the noc_clk trunk) but did not reach sign-off. The machine was
replaced before this run, so the build folder started empty and both
levels were built again from synthesis by make, in the main checkout's
build folder:

- ``make nmb_port-gds nmb_port-views`` (2 h 35 min at the partition's
  pinned seven threads), then ``signoff run signoff/nmb_port.toml --record
  -j 3``, alongside
- ``make nmb-gds`` on that partition (1 h 43 min at the top's pinned
  thread counts), with the repair ECO off (``NMB_ECO=0``, the default),
  then ``signoff run signoff/nmb.toml --record -j 10``.

The checkout was commit dcc0a83 with the route ECO change of commit
2d12041 in its tree; that change touches only the repair ECO stage, which
this run did not use, so the top's stages are those of dcc0a83 and the
figures below are given as commit 2d12041's.

The partition r31
-----------------

The rebuild repeats run r29's partition: the receive lane ECO made the same
21 hold buffers and left every bit within 28.6 ps (slow -19.5 to +28.6 ps,
typical -14.5 to +15.7, fast -12.3 to +8.9; 5_2_lane_after.rpt). Sign-off
gives ``SIGNOFF PASS nmb_port: 27 passed`` (runs/r31_port_signoff.txt) with
setup +5.4 ps and hold +1.55 ps, as in r29.

The top r31
-----------

From the stage logs (the flow's own timing, func mode):

- **tree:** 4, 3, 1 and 2 strays behind four cluster buffers, each
  clocked from the nearest leaf driver; the levels' balance read core_clk
  547.6 ps at the top's registers against 545.0 ps at the partitions'
  (slow, late) after 2 balance buffers, and fab_clk 352.2 ps against
  346.6 ps (fast, early) after 4; 28 SRAM delay buffers; 138 shift hold
  delay cells (135 endpoints in the first round, worst -74.6 ps at the
  tree, 3 in the second).
- **global route:** 51 units of overflow in the first pass (r29: 141);
  repair_design put in 1,330 buffers in 612 nets; the setup repair
  inserted 41 buffers.
- **detailed route** (fourteen threads, with the trunk guides): 3
  violations after the last pass (r29: 20).
- **ECO:** setup -91.7 ps before and -51.7 ps after, hold -4.0 ps before
  and +0.7 ps after (flow's extraction; r29: hold -56.8 ps), 1,139 setup
  swaps and 5 hold swaps.

These are the figures that run r30 read for the same stages; the top
repeats r30.

``signoff run signoff/nmb.toml --record -j 10`` (runs/r31_top_signoff.txt):

- **slack:** func setup -51.7 ps at SS on 6 endpoints, the grant loop
  ``u_port4/xbar_req_valid`` to ``u_port7/xbar_req_grant`` (r29: -38.5 ps
  on cfg_ready); **func hold met at every corner** (r29: -55.7 ps at FF);
  shift hold -45.5 ps at FF on 135 endpoints and -25.4 ps at TT on 21,
  none at SS (r29: -34.2 ps at FF on 18), every one an AHB-Lite input to
  the register file, the worst ``ahb_hwdata[22]`` to
  ``u_ahb_regs/reg_win_hi_q[4][6]``; shift output hold -0.3 ps at FF at
  ``pt_east_out[51]``.
- **clocks:** clock slew 63.2 ps at TT at
  ``u_pass_through/east_stage1_q[141]`` (18 pins over 60 ps; r29: 107.2 ps
  at column 0's arbiters, which no longer appear); **noc_clk port skew
  passes** (r29: 60.1 ps).
- **electrical:** 73 slew misses at SS, 8 at TT and 2 at FF (r29: 121 at
  SS), all on response crossbar pins, the worst
  ``u_response_crossbar/_08036_/A1`` at 466.6 ps (r29: 627.1 ps); no
  capacitance miss; ``port_buffers`` fails on the 4,528 abutted ports as
  before (a 'tool:' row).
- **routing:** 3 M3 spacing faults between VDD and response crossbar nets
  at x 286.4 um, y 78.8 to 79.9 um, by the south strip (r29: 20 router
  violations).
- **lvs and drc:** nothing failed under their pending rows ``nmb:lvs``
  (r29: 3 shorts) and ``nmb:drc`` (r29: 2 M4.AUX.3 faults), which sign-off
  fails; the rows are removed, and ``signoff run signoff/nmb.toml --only
  lvs,drc`` on the same database then gives ``PASS lvs 7 of 7`` and ``PASS
  drc 3 of 3`` (the deck on 181 of the die's 903 windows; appended to
  runs/r31_top_signoff.txt). With them, 23 of the top's checks pass.
- **power** passes at 178.2 mW (r29: 128.1 mW); the cause of the rise was
  not examined.
- **parasitics, constrained:** unchanged, under their 'tool:' rows, which
  this run tried again.

Reading the shift hold paths (build/signoff/nmb/timing/shift/FF/hold.rpt):
the shift SDC gives the AHB-Lite inputs their budget from the clock pin of a
pass-through register on the noc_clk tree (314 ps after test_clk at FF),
while the register file captures on the fab_clk tree at 409 ps; the data
takes 63 ps. The tree stage's shift hold repair times only register to
register paths with test_clk, so it never sees these inputs. In r29 the
same inputs were not among the misses; the noc_clk trunk, now routed on its
guides, reaches that reference register earlier.

Flat timing and the skew scripts (runs/r31_flat_excerpts.txt), now with the
partition's wires on the 4,536 abutted nets:

- func slow: core_clk setup -102.2 ps (331 endpoints), path delays
  -234.8 ps; noc_clk setup +0.8 ps and hold met (r29: -53.4 and -36.5).
  func typical: fab_clk hold -5.6 ps; func fast: fab_clk hold -28.0 ps
  (31 endpoints, the AHB-Lite inputs), core_clk hold +1.2 ps and noc_clk
  hold +9.3 ps (r29: -34.2 and -55.7). Shift: test_clk hold -21.7, -29.1
  and -43.3 ps (slow, typical, fast; r29: -11.7, -27.7, -41.8).
- **RX lane skew met at every corner:** -19.9 to +28.6 ps at SS (bit 28,
  as the partition's own check reads it), -16.3 to +14.2 typical, -15.5 to
  +6.3 fast; r29's 41.0 ps came from the flat check's missing wires on the
  abutted nets. TX +3.3 to +31.7 ps; rx_fclk insertion 273.5 ps.
  doc/lane_skew.rst is regenerated from these reports (runs/lane_skew_r31).
- core_clk: insertion 435.8 to 575.3 ps at SS (limit 590, met; r29:
  598.4 ps), skew over both levels 139.5 ps (limit 100; r29: 184.9),
  between ``u_ahb_regs/cfg_weight[14]`` and ``u_ahb_regs/cfg_ready``;
  ``u_bank2/rsp_upper_q`` still arrives at 575.2 ps, and the crossbar paths
  to and from it read up to 115.9 ps at SS and 84.8 ps at FF (limit 30;
  r29: 152.5 and 108.3).
- ``make cell-share``: the routed top 52.1% (33,624 cells; r29 53.8% of
  the old outline), the partition 73.4%, SLVT 14.4% of the block's 259,384
  cells.
- ``make abutted-port-buffers`` **fails** on one port: ``scan_out[58]``
  has, besides its buffer ``wire7027``, a second load,
  ``u_pass_through/load_slew7026``, which the global route's repair put on
  the port's net to feed the scan chain's functional loads. r29's netlist
  passed; the port buffer check found a real fault here.

What this run shows
-------------------

- Run r30's clock changes reach sign-off: column 0's clock slew and the
  noc_clk port skew are gone, the core_clk insertion is inside its limit,
  and func hold is met at every corner.
- The router's shorts are gone and LVS passes; 3 spacing faults remain.
- Setup (-51.7 ps, the grant loop), the response crossbar's slew and the
  shift hold at the AHB-Lite inputs remain, with the port buffer fault on
  ``scan_out[58]``. The first two are what the repair ECO on the routed
  database is for; on r30 its repairs reached -7.1 ps of setup (estimated),
  but its route did not finish (commit 2d12041 changes it).

Hand-off views
--------------

``make -k handoff`` wrote both levels' views from r31 into build/handoff
with their checksums: GDS, abstract LEF, Liberty and SPEF for each corner,
netlist and the two SDC files. The top's LEF check passes. The model check,
whose flat side now reads the partition's wires on the abutted nets, fails
at every corner: 1,843 of 17,618 arcs past its 10 ps tolerance at SS, 357 at
TT and 50 at FF (r29: 1,798, 126 and 82). The worst group is again the scan
inputs' func-mode setup (``scan_in[23]`` at SS: model -71.1 ps, flat
10.2 ps), then ``core_rst_n`` setup and the fabric inputs (up to 14.4 ps),
which rest on the partition models' ideal edge at its pins.

The repair ECO of commit 2d12041, tried on r31
----------------------------------------------

On a copy of r31's build folder (``make nmb-eco NMB_ECO=1``, its fourteen
route threads run at low priority beside the sign-off), the repair ECO ran on
the swapped database. Its repairs were r30's: 18 slew buffers, 35 setup
buffers and 1 hold buffer, 125 new or resized cells, estimated setup
-51.7 ps before and -7.1 ps after, hold +0.7 ps before and +2.3 ps after.
Every wire of 36,655 nets was then cleared. The global route of the whole
top took 9.5 minutes and left 71 units of overflow (the stage's first pass:
51). The detailed route then ended with **0 violations** after 57 minutes,
and no net other than the 4,536 abutted ones was left without a wire, where
r30's incremental version had stopped on 18. The stage took 70 minutes in
all. The result has not been through the final report or sign-off, and the
stage stays off by default until it has.
