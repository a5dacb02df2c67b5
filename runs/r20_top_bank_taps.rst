Top with the request bus as column taps
=======================================

Runs r14, r17 and r19 showed the same fault from three sides: each bank's
request bus was one eight-port AND-OR inside the bank, so every port's
128-bit word went to every bank, and wherever the placer or the band
channels put those AND-ORs, the words of all eight ports met in the band's
middle (r19: 18,916 units of global-route overflow after the tree, r17
with the bank cells on their channels 68,275). The plan's floorplan had
asked for "the column's AND-OR taps" in each column; the RTL had not built
them. Commit 995c4e7 does: each bank's bus is a chain of four taps
(``nmb_bank_tap``), one per partition column, which registers the bank's
grant for its column's two ports from the column's own arbiter copy and
ORs their words into the 149-bit bus from the neighbouring column. Only
the four buses cross between columns. The bench (25 of 25 items), coverage
(100% of 569 lines and 230 branches) and mutants (29 of 30 and 20 of 20,
the one survivor as before) are unchanged.

Two variants went side by side from synthesis, against a copy of the
partition views of run r16 (``PORT_VIEWS``; the abstract is the same as
r21's, byte for byte): ``banks crossbar``, where ``band_channels.tcl``
deals each column's taps, each bank's own cells and each port's response
cone onto their column's channels after global placement, as the plan's
floorplan has it, in the work area; and ``none``, global placement alone,
in a scratch area with ``NMB_BAND_CHANNELS=none`` on the make command line.
Each was judged at the first global route of its placed database
(``make nmb-grt``, ``scripts/m6_cut_load.tcl``, ten congestion iterations).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``banks crossbar``
     - ``none``
   * - cells dealt onto the channels
     - 15,060 (1,231 to 2,777 a channel, 144 to 234 um2 on 413 um2)
     - none
   * - placement repair, worst setup
     - -72.7 ps, the noc_clk reset to a west stage-2 flop
       (``u_pass_through/west_out[283]``)
     - -118.7 ps at the same flop; the placement report reads -76.9 ps
       there and -2.0 ps on core_clk (``u_port4/xbar_req_grant``)
   * - top utilization after placement
     - not read
     - 53.1% (cells 3,921 um2)
   * - after the tree stage's repair: setup
     - -40.1 ps (``u_port3/xbar_req_grant``), 684 endpoints before the
       repair
     - -34.5 ps (``u_pass_through/west_out[283]``), 11 endpoints before
       the repair
   * - after the tree stage's repair: hold
     - -20.6 ps (``fabric1_rsp_rdata[36]``), 931 hold buffers
     - -18.4 ps (``fabric2_rsp_rdata[36]``), 1,186 hold buffers
   * - first global route: gcells over capacity
     - 7,274
     - 568
   * - M6 nets at the column cuts, share of tracks over the die's height
     - 53.3% to 80.3% (band 64.7% to 90.1%)
     - 26.3% to 61.4% (band 30.9% to 66.8%)

Dealt onto the channels, the taps and the response selects of a column
sit in the channels under its own partitions, so the words of the
column's two ports stay local, but the four banks' buses and read data
then have to enter every channel's mouth, and the column cuts through the
channels carry 80% of their M6 tracks. Placed freely, global placement
spreads the same cells over the six middle channels and the gaps between
banks (``runs/nmb_r20_cts.png``), and the cuts stay under 62%. Of the 568
gcells left over capacity with ``none``, most are single tracks in the
8 um channels between partitions, where the pass-through's repeaters
cross (``m6_cut_congestion.rpt``); the taps' buses appear in a few near
x = 218 um. So the band is placed freely (commit ed92f19), and ``none``
went on to the route.

Tree and global route
---------------------

The tree stage (``make nmb-cts``, 7 min) and the global route of
``none`` (26 min 38 s at eight threads, ten congestion iterations, the
stage's own repairs left out as before): 574 gcells over capacity and 906
units of overflow after the iterations (``congestion.rpt``; M6 860 and M4
34 units before them), against 18,916 units in r19 and 2,034 in r14.

Detailed route
--------------

Started at 01:24 at fourteen threads with twelve passes
(``NMB_ROUTE_PASSES = 11``). Violations after each pass, from the stage's
log:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - r20
     - 21,348
     - 7,641
     - 6,789
     - 1,538
     - 949
     - 826
     - 735
     - 651
     - 616
     - 545
     - 485
     - 380
   * - r14
     - 19,679
     - 7,944
     - 6,987
     - 3,097
     - 2,579
     - 2,297
     - 2,132
     - 1,910
     - 1,800
     - 1,719
     - 1,604
     - 1,360

The route took 1 h 41 min (pass 0 about 31 min, the later passes 4 to 8
min each) over 1,123,162 um of wire (M6 569,046 um) and 497,387 vias. The
380 violations left after the last pass, by layer: M4 227 (shorts 67,
end-of-line keep-out 82, metal spacing 70, end-of-line 8), M2 64, M3 46,
V3 36, M5 6, V2 1. Then the stage stopped::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Error: detail_route.tcl, 79 Design has unrouted nets.

The flow's script checks ``design_is_routed`` after its post-route hook and
writes the database only after that check, so the route was lost. The stage
now has a hook of its own (``flow/nmb/detail_route_post.tcl``, passed on the
stage's command line and stamped with its threads and passes, so the global
route stands) that lists every net with two or more terminals and no wire
and writes ``5_2_route.odb`` before the check. On the global-routed database,
where no net has a wire yet, it listed all 39,798 such nets, as it should.
The route was started again at 03:07 with the same settings; it repeated the
first run's counts pass for pass and ended at 04:45 with 380 violations,
and the hook wrote the database.

The hook's list named 4,520 nets, then 16 more of clock type: every
``rx_link``, ``tx_link`` and ``fabric*`` bit and the forwarded clocks
``rx_fclk*`` and ``tx_fclk*``, from the block's north and south pins to the
partitions' outer pins. The partitions abut those edges, and each top pin
has the same M5 box as the partition pin under it (``rx_link0[0]``: 35.520
to 35.544 um by 200.688 to 200.880 um for both), so these nets are joined
by abutment and need no wire; the router rightly left them, and the check
counted them as open. A first mend drew one M5 wire over each common pin
box; the check then passed, but the final report's extraction stopped on
it (``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm``).
The hook now draws nothing: it lists the abutted nets apart (every
terminal a single box equal to the others) and lets the flow's check count
them as routed, so that the check still fails on any other net without a
wire. On the routed database it found 4,536 abutted nets and no other
(check passes); on the global-routed database 35,492 other nets (check
fails).

The rest of the stage and the final steps were then run on the hook's
``5_2_route.odb`` with the flow's own targets in the scratch area
(``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish``, and
``do-gds`` with ``ADDITIONAL_GDS`` set to the signed-off partition's GDS of
run r21, which ``NMB_PORT_GDS`` now names): the detailed route repeats
exactly at a fixed thread count, so ``make nmb-gds`` with the committed
hook gives the same route and goes on the same way. The fill took 28 s,
the final report 2 min 58 s (extraction, and the flow's static IR analysis
at the slow corner: VDD 9.81 mV worst, 1.56%, VSS 8.62 mV, 1.37%, with the
flow's own power estimate of 30.9 mW), and the GDS merge 17 s. So the top
has, for the first time, a final database, netlist, SPEF and a GDS with the
signed-off partition in it, all with the router's 380 violations left in
them. Its timing after routing and its sign-off are for the full
``signoff run`` below.

Sign-off
--------

.. image:: nmb_r20_routed.png

The routed top from its GDS without the M8 and M9 grid
(``klayout -zz -r scripts/gds_picture.py -rd gds=.../6_final.gds
-rd png=runs/nmb_r20_routed.png -rd hide=80,81,90,91,100``).

``signoff run signoff/nmb.toml --record -j 14`` at 04:59 on the final
database and GDS (the partition's views and GDS: the signed-off ones of
r21, byte for byte in the work area), 28 min 20 s. Its output is in
``runs/r20_top_signoff.txt``: ``SIGNOFF FAIL nmb (not signed off): 18
passed; failed: structure, crossings, routing, ir, drc, lvs, parasitics,
slack, clocks, electrical, constrained``. The levels check passed: the
partition's run under the work area is a pass on the same GDS and RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, grid, design, coverage, bench (25 of 25),
       macros, equiv, corners, rtl, gatesim (22 of 22), power, mutants,
       exceptions, sdc, levels, goals
     - pass
   * - structure
     - fail: 11 constant outputs (``ahb_hrdata[11]`` and up) and 16 unread
       inputs (``ahb_haddr[1:0]``, ``ahb_hsize``) that the configuration
       does not list under ``[[allow]]`` with their reason
   * - crossings
     - fail: 59 unlisted crossings (the scan inputs into the partitions'
       receive-clock chains, and register outputs into ``scan_out``), and
       the first stage of the status-count synchronizers feeds a scan
       output as well as its second stage
   * - parasitics
     - fail: 4,536 of 40,028 nets have no parasitics, the nets joined by
       abutment at the partitions' outer pins, which have no wire
   * - electrical
     - fail: ``scan_en`` reaches 4,452 pins at 42.5 ns of slew (no buffer
       tree); four bank nets over capacitance (98.9 fF against 92.2)
   * - slack
     - fail: func setup -472.4 ps at SS (``u_bank1`` read data to
       ``u_port3/xbar_rsp_rdata[41]``, 1,482 endpoints), output setup
       -749.7 ps on ``tx_link`` (1,152 endpoints), hold -283.0 ps
       (``u_port2/xbar_req_tag[0]`` to ``u_bank2/rsp_tag[0]``, 1,732
       endpoints), and more
   * - ir
     - fail: VDD 6.47% (45.3 mV at bank 2's SRAM clock buffer), VSS 5.68%
       (39.7 mV in the response crossbar), limit 2%
   * - routing
     - fail: the router's violations (17 rules), among them cut shorts and
       cut spacing on V3 between VSS and the west pins at x = 0.25 to
       0.27 um
   * - clocks
     - fail: clock slew 293.3 ps at ``u_bank3/rsp_upper_q`` (28 of 2,082
       pins over 60 ps, typical corner)
   * - constrained
     - fail: the partitions' ``tx_fclk`` pins have no clock in func; scan
       paths between clocks have no bound; ``rx_fclk*`` have no input delay
       in shift
   * - drc
     - fail: on M4 and V3 at the west edge (M4.AUX.3 86, M4.S.1 72, V3.S.2
       14, V3.W.1 6), M4.S.2 10 in bank 2's channel, and V6.S.1-2-3 3,090
       in the grid's via arrays (the tool's hint: a wider ``-cut_pitch``
       for ``add_pdn_connect``)
   * - lvs
     - fail: 15 shorts (VSS to west-edge pins such as ``ahb_haddr[4]``, and
       nets of the response crossbar in bank 2's channel), the same places
       as the router's violations

The top's first full sign-off is far from clean, and each miss is in
``signoff/pending``. The slack figures are read with the partition's
Liberty views; the transmit outputs' -749.7 ps goes through the views' arcs
from ``tx_fclk``, whose falling-edge table did not repeat between sessions
(run r21), and needs reading before it is trusted.

Where the 380 violations lie (the router's last report,
``5_route_drc.rpt``): 262 of them at the die's west edge, x = 0.2 to 0.35
um, every one between a signal that enters at a west pin (the
pass-through's ``pt_west_out`` and ``pt_east_in`` bits among them) and a
supply: on M4 metal spacing 69, end-of-line keep-out 67 and shorts 65, on
V3 cut spacing 24, on M3 shorts 11. The grid's first M5 strap lies at
x = 0.3 um (``pdn.tcl``: offset 0.3 um on the 5.4 um pitch), so its via
stack's M3 and M4 pads sit across the path from each west pin on M4 into
the die. A further 100 lie between x = 240 and 260 um in the band, mostly
end-of-line keep-out and shorts on M2 among the response crossbar's nets in
bank 2's first channel. The next step for the route is to move the first
M5 strap clear of the west pins (a floorplan change, so a new run from the
floorplan), and to find the unrouted nets that the hook lists.
