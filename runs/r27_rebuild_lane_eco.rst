r27: a rebuild on a new machine, narrower strips, the top's threshold-voltage ECO and the partition's receive lane ECO
======================================================================================================================

The machine of run r26 was replaced, and its build folder with it, so both
levels were built again from committed files into empty build folders.
Two partitions were built side by side, each with seven threads:

- **r27p**, the partition as in runs r21 and r23 (commit 08fc379), and a
  top built on it from the flow of commit 33f9c40: run r26c's flow with
  6.0 um strips and the threshold-voltage ECO stage on the routed top.
- **r27l**, the partition with three changes kept from run r26's session
  (fabric input hold budget, abstract true to the layout, receive lane
  ECO; merged at commit 3a092a2), and a top built on it from the flow of
  commit 6313753, which is 33f9c40's top flow on the r27l partition.

Outline
-------

Run r26's 6.54 um strips left the placed top at 50.3%, under the 52%
target's floor of 50.5% (runs/r26_top_strips.rst). Two rows fewer in each
strip give a 6.0 um strip and a die of 428.28 x 203.04 um (86,958 um2,
goal 86,700 to 88,000). The placement check of r27p:

::

    pass utilization                  51.1% (cells 3818 um2, SRAMs 11236 um2, core less partitions 29480 um2)
    pass slvt_share                   0.2% of 30145 cells
    pass strip rows                   0 macros without rows above and below

The first global route of r27p left 615 units of overflow (M6 582), against
r26c's 498 with the wider strips, and its repairs ended at -31.7 ps on the
grant loop into ``u_port4/xbar_req_grant`` (r26c: -32.2 ps).

Top ECO stage
-------------

The routed top now gets the partition's threshold-voltage ECO
(``flow/nmb_port/eco.tcl``) in a stage of its own: the routed database is
extracted, the data cells of every path within 4 ps of a setup miss go to
SLVT, and one cell of a path short of hold goes one flavour slower where
setup has 15 ps of room, for up to four rounds. Each swap keeps the cell's
layout, so placement and routing stay as they are, and
``flow/nmb/vt_eco_apply.tcl`` writes the swapped database as the one that
the final report reads. On r27p (flow's extraction, slow and fast corners
loaded together):

::

    worst slack max -100.00
    worst slack min -122.67
    eco: round 0 swapped 1470 cells
    eco: round 1 swapped 219 cells
    eco: round 2 swapped 40 cells
    eco: round 3 swapped 8 cells
    eco: 836 swaps for setup, 901 for hold (42 of them to hold buffers)
    worst slack max -74.45
    worst slack min -115.54

Sign-off read the same worst setup (-74.5 ps at SS). The hold misses that
remain are not reachable by a swap: their paths have no flavour left, or
too little setup room, and the worst are between registers whose clocks
come from different branches of the routed tree (below).

r27p top: routed and signed off
-------------------------------

The detailed route went from 9,412 violations after its first pass (r26c:
25,554) to 82 after twelve passes (r26c: 53): 40 end-of-line keep-outs, 20
shorts, 10 end-of-line spacings, 8 metal spacings and 4 cut spacings. 70 of
the 82 lie in x 220 to 230 um, y 70 to 90 um, on response crossbar,
``bank_rsp_tag`` and ``bank_rsp_rdata`` nets at the south strip beside the
middle bank channel, where r26c's lay too.

``signoff run signoff/nmb.toml --record -j 7`` gave ``SIGNOFF FAIL`` with
19 checks passed (runs/r27p_top_signoff.txt):

- **slack:** setup -74.5 ps at SS on 14 endpoints (r25: -192.7 ps on 205),
  the worst the grant loop from ``u_port3/xbar_req_bank[0]`` to
  ``u_port4/xbar_req_grant``. The fabric inputs' hold is down to -7.6 ps at
  FF (r25: -113.5 ps). The worst hold misses are now between the top's own
  registers: -115.1 ps at FF from ``u_bank3/rsp_port[2]`` to the scan input
  of ``u_bank2/rsp_valid``, -107.5 ps from ``u_column2_tap2/grant_q[1]`` to
  bank 2's SRAM, and in shift -160.1 ps at SS inside the AHB-Lite block's
  core reset bridge. 1,011 endpoints miss at FF (29.1 ns in all).
- **ir:** 16.6% on VDD, 117 mV at ``u_pass_through/wire6051`` (371.4,
  75.06 um). The cause is in the grid, below.
- **clocks:** 89.2 ps of clock slew at TT at
  ``u_ahb_regs/u_request_sync/stage1`` (limit 60), 21 pins over. The tree
  stage's rule for stray registers (a core_clk register more than 60 um
  from its clock driver moves to the nearest SRAM channel buffer) moved
  twenty registers in this run, where r25 moved one: nine of the AHB-Lite
  block, four of the banks, six mask registers of column 0's arbiter 2
  and one of column 0's tap 2, from 5.7 to 59.5 um away. The move puts them
  on the SRAMs' branch of the tree, and they are the ends of the worst hold
  misses: ``u_bank2/rsp_valid`` at FF, the AHB-Lite core reset bridge in
  shift, and arbiter 2's ``mask_q[5]`` at SS.
- **electrical:** 648 slew misses at SS, the worst 514.5 ps on the
  response crossbar, and ``core_htree_pair1/A`` at 502.7 ps at TT; two
  response crossbar outputs over their capacitance limit (49.1 fF).
- **routing, lvs, drc:** the 82 router violations with 10 shorts, and DRC
  faults at the same spot (M4.S.2, M5.S.2, V4 and V5 spacing), plus two
  M1.W.1 faults at (427.51, 57.01) um by the east die edge.
- **levels:** ``nmb_port: no run of its own has judged this GDS``: the
  r27p partition was not signed off on this machine.
- parasitics and constrained stay open under their rows with 'tool:'
  reasons.

The strip rails
---------------

The drop lies along one row: all 128 instances under 98% of the supply sit
on the VDD rail at y = 75.06 um, x 343 to 394 um, the bottom rail of the
south strip's first row. A probe of the routed grid found the strips' VDD
M5 straps starting at y = 75.044 um, 7 nm below that rail, too little for
the via stack, so the rail had via stacks only in the channels and
margins. Counted per rail on r27p's floorplan, the rails next to the
partitions in both strips (y 75.06 and 127.98 um) had 17 stacks, and every
other strip rail 88. The straps stop there because of the partitions' grid
halo of 0.45 um; at 0.36 um every strip rail gets its 88 stacks (a pdngen
probe on r27p's floorplan), and the straps stay 0.36 um clear of the
partitions (commit eb58548).

The top's floorplan check has a new item that fails when any M2 rail runs
more than 12 um between via stacks, counted from its ends. On r27p's
floorplan, and on a floorplan written with the new grid:

::

    FAIL rail stacks                  4875 rails, widest gap between stacks 102.6 um, 2 over 12 um {VDD rail at y 127.980 (x 0.0 to 428.3): 102.6 um} {VDD rail at y 75.060 (x 0.0 to 428.3): 102.6 um}
    pass rail stacks                  4875 rails, widest gap between stacks 5.4 um, 0 over 12 um

No routed run has used the new grid yet. Run r26c had the same strips'
halo, so its rails next to the partitions had the same gap; its sign-off
did not run.

r27l partition: receive lane ECO
--------------------------------

The partition's first detailed route is kept as ``5_2_detail.odb``.
``lane_eco.tcl`` times it at SS, TT and FF with extracted wires and plans
each ``rx_link`` bit's chain of RVT matched delays; ``lane_eco_apply.tcl``
makes the changes in the global route, legalizes them and routes the
block again; ``lane_check.tcl`` stops the build on any bit beyond 40 ps.

::

    lane: 144 bits, worst skew 58.9 ps, 13 beyond 40 ps
    lane: stage delay slow 37.8 ps, typ 24.9 ps, fast 17.8 ps, from 10 bits
    lane: round 1 changed the stage count of 20 bits
    lane: round 2 changed the stage count of 0 bits
    lane: 89 stages resized
    lane: 144 bits, worst skew 23.8 ps, 0 beyond 40 ps
    lane: plan of 29 removed, 89 resized and 1 added stages

After the second route (0 violations) the check read the routed bits at
the three corners:

::

    lane: 144 bits, worst skew 25.9 ps, 0 beyond 40 ps

The partition's fabric inputs now have a hold budget 40 ps ahead of the
mean ``fab_clk`` arrival, in func and shift, and its abstract obstructs on
each layer only the bounding box of its own shapes, so the 1.08 um strips
beside its rows are free to the top.

``signoff run signoff/nmb_port.toml --record -j 3`` on the r27l partition
gave ``SIGNOFF FAIL`` with 25 checks passed and one failed
(runs/r27_port_signoff.txt): hold at FF misses by 0.98 ps on
``xbar_rsp_rdata[2]`` into ``u_reorder_buffer/rsp_rdata[2]``, 4 of 14,901
endpoints and 1.5 ps in all. Setup is met (+4.5 ps). These are crossbar
response inputs, where the flow's extraction reads hold about 4.5 ps worse
than sign-off (README), and the partition's ECO treats only endpoints
within 4 ps of a miss; the second route of the lane ECO moved their wires.
This run's worktree had no lock beside it, so its lock check compared
nothing and reported not applicable; a run of the
lock check alone (``--only lock``) in the same worktree with the lock
beside it passed (2 of 2 items).

r27p: flat timing and the skew scripts
--------------------------------------

``make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final`` on
the r27p levels (each failing report stays as its ``.rpt.new``):

- **func, slow:** core_clk setup -125.9 ps (165 endpoints), hold -64.0 ps;
  fab_clk hold -16.7 ps; noc_clk setup -20.7 ps; path delays -342.2 ps
  (79 endpoints). The worst path delay is not a clock-domain crossing but
  the func-mode bound of 1 ns on a scan input: ``scan_in[27]`` through
  two top repeaters and the partition's input buffer and two hold cells
  to the scan input of
  ``u_port3/u_rx_fifo_vc1/g_entry[11].entry[11]``, 671 ps of wire and
  cells after a launch at 642.9 ps.
- **func, typical and fast:** core_clk hold -95.9 and -115.1 ps, fab_clk
  hold -26.3 and -31.1 ps; path delays -57.3 ps at typical.
- **shift:** test_clk hold -160.1, -157.3 and -165.2 ps (slow, typical,
  fast); setup passes.
- **core_clk (slow):** insertion 497.5 to 698.8 ps from the pin (limit
  590), skew over both levels 201.3 ps (limit 100, r25: 67.1), the latest
  ``u_bank2/rsp_valid``, one of the stray registers moved onto an SRAM
  channel buffer. The partitions' pins get the clock at 413.7 to 459.0 ps
  (r25: 303 to 330), behind ``core_htree_pair0`` whose routed stage takes
  193.0 ps. Crossbar skew reaches 160.6 ps slow and 164.6 ps fast
  (limit 30), between the partitions' request registers and
  ``u_column0_arbiter0/mask_q[7]``.
- **lane skew:** the r27p partition is r21's, so its receive bits are as
  in r25: -20.0 to +63.9 ps at the slow corner with bit 81 the worst in
  every port, -15.6 to +36.7 typical, -14.2 to +21.9 fast; transmit -1.8
  to +21.0 ps; rx_fclk insertion 256.3 ps at the slow corner.

r27l top: routed and signed off
-------------------------------

The top of commit 6313753 on the r27l partition (the same flow as r27p's
top; the partition's views differ):

- **placement:** 51.1% (cells 3,819 um2), as r27p. The placement check
  with the rail-stacks item of commit eb58548 fails on this top's grid,
  as on r27p's (2 rails, 102.6 um between stacks).
- **global route:** 144 units of overflow (r27p: 615), with 6.68 million
  units of resource against r27p's 6.42 million, since the partitions'
  abstract no longer covers the strips beside their rows; its repairs
  ended at +5.3 ps, with no setup miss left.
- **detailed route:** 24,610 violations after the first pass (r27p: 9,412)
  and 60 after twelve (r27p: 82): 44 metal spacings on M3, 41 of them
  between the top's wires and the partitions' edges at y = 74.49 and
  128.53 um (the abstract has no spacing margin), 9 shorts, 6 end-of-line
  keep-outs and 1 end-of-line spacing on response crossbar nets in the
  south strip at x 190 to 225 um.
- **ECO:** the routed worst setup -106.42 ps and hold -28.94 ps (flow's
  extraction); 972 swaps for setup and 50 for hold in four rounds; after
  them setup -15.94 ps and hold -28.94 ps.

``signoff run signoff/nmb.toml --record -j 10`` gave ``SIGNOFF FAIL`` with
19 checks passed (runs/r27l_top_signoff.txt):

- **slack:** setup -15.9 ps at SS on 7 endpoints, the worst from
  ``u_port3/xbar_req_bank[0]`` to ``u_port0/xbar_req_grant``; func hold
  met at SS, -0.8 ps at TT (2 endpoints) and -28.8 ps at FF (352, the
  fabric inputs, worst ``fabric6_req_addr[6]``); shift hold -105.8 ps at
  SS, the worst from ``scan_in[57]`` into ``u_ahb_regs/reg_wide_q[3]``.
- **ir:** 20.3% on VDD along the same strip rail as r27p (the grid's fix,
  commit eb58548, came after this top was floorplanned).
- **drc:** the deck ran on 181 of the die's 903 windows and judged no
  fault, so the check failed only because the pending row ``nmb:drc``
  had nothing left under it; the row is removed.
- **levels:** the partition's own sign-off says FAIL (its 0.98 ps hold
  miss).
- **clocks:** 87.0 ps of clock slew at TT (21 pins), the same stray
  register moves as r27p.
- **electrical:** 555 slew misses at SS (worst 532.7 ps) and 3 capacitance
  misses, all on the response crossbar.
- **routing and lvs:** the router's 60 violations, with 7 shorts.

Flat timing and the skew scripts on r27l (runs/r27l_flat_excerpts.txt,
runs/lane_skew_r27l/):

- **func:** slow core_clk setup -92.6 ps, noc_clk setup -9.4 ps, path
  delays -277.6 ps (again the func-mode bound on a scan input,
  ``scan_in[26]`` into port 3's receive FIFO); typical met; fast core_clk
  hold -10.8 ps and fab_clk hold -1.1 ps.
- **shift:** test_clk hold -93.9, -71.9 and -79.0 ps (slow, typical,
  fast); setup met.
- **core_clk:** insertion 470.2 to 550.6 ps at the slow corner (limit
  590) and skew over both levels 80.5 ps (limit 100), both met; typical
  68.1 ps and fast 68.1 ps. The partitions' core_clk pins get the clock at
  307.1 to 328.6 ps. Crossbar skew up to 54.7, 48.4 and 52.0 ps (limit 30).
- **lane skew:** receive -15.1 to +37.4 ps at the slow corner, -12.8 to
  +19.3 typical, -12.6 to +9.7 fast; transmit -2.0 to +23.1 ps; rx_fclk
  insertion 257.1 ps. Every bit of every port passes at every corner, and
  doc/lane_skew.rst is generated from these reports.
- **cell share:** partition 27,954 cells, 16.0% SLVT, 73.0% routed; top
  32,638 cells, 4.4% SLVT, 53.3% routed; block 14.5% SLVT (pass).

Not done in this run
--------------------

- No routed top has used the grid of commit eb58548.
- The partition's 0.98 ps hold miss was not mended: its ECO treats
  endpoints within 4 ps of a miss in the flow's extraction, and these read
  more than that there.
- The stray-register rule of the top's tree stage, which causes the clock
  slew misses and part of the hold misses, was not changed.
- The hand-off views and their checks were not rebuilt from r27's levels.

Pictures
--------

runs/nmb_r27_routed.png is r27l's routed top and runs/nmb_r27_band.png a
close-up of the band's middle (x 140 to 300 um, y 70 to 100 um, the south
strip, the middle bank channels and the partitions' edges), both drawn
from its GDS by scripts/gds_picture.py. In the whole picture the M8 and M9
grid (layers 80, 85 and 90) and the boundary (235) are hidden; the layers
that remain are drawn in KLayout's default colours, which show the
partitions and channels as one dense layer.
