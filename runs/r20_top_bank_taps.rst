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
The route was started again at 03:07 with the same settings, which repeat
exactly at a fixed thread count.
