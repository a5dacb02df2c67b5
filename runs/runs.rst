Run table
=========

Every run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode with 5% OCV and 30 ps of setup
uncertainty, from the placement report of the flow (``placed_timing.rpt``).
Before the clock tree the clocks are ideal, so hold is not judged yet and
the column says so.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - GR overflow
     - DRC
     - Cells, utilization
   * - :doc:`r01_port_first_place`
     - c1e8851
     - nmb_port
     - placed
     - -100.2
     - -12,101.9
     - not judged
     - not routed
     - not routed
     - 20,265 synthesized, 58.7%
   * - :doc:`r02_top_first_place`
     - f954c45
     - nmb
     - placed, first global route
     - -25.5 (top alone), -185.9 (flat)
     - -48.5 (top alone)
     - not judged
     - 298,321 (M6 137,163)
     - not routed
     - 16,810 own synthesized, 48.8%
   * - :doc:`r03_port_place_response_register`
     - 150d242
     - nmb_port
     - placed
     - -4.2
     - -68.4
     - not judged
     - not routed
     - not routed
     - 7 scan chains
   * - :doc:`r04_top_place_column_arbiters`
     - 150d242
     - nmb
     - global placement, diverged (GPL-0305)
     - none
     - none
     - not judged
     - not routed
     - not routed
     - 18,621 own synthesized
   * - :doc:`r05_top_place_free_arbiters`
     - 150d242 (top), 19e1157 (synthesis)
     - nmb
     - placed, first global route
     - -0.6 (top alone), -97.0 (flat)
     - -0.6 (top alone)
     - not judged
     - 10,044 gcells over capacity
     - not routed
     - 24,713 placed, 49.6%
   * - :doc:`r06_port_clock_tree`
     - 75fe9d7 (RTL), 162dfac (flow)
     - nmb_port
     - clock tree, six runs
     - -6.8 after the tree, +5.0 after global route
     - -12.3 after the tree, 0.0 after global route
     - +4.8 after the tree, +3.9 after global route
     - 0 (10 congestion iterations)
     - see the routed run
     - 3,743 hold buffers, 434 matched delays
   * - :doc:`r07_top_global_route`
     - 150d242 (top), r03 partition views
     - nmb
     - placed, global route
     - 0.0 (top alone)
     - 0.0 (top alone)
     - not judged
     - 421 gcells (10 iterations), 5 (30 iterations)
     - not routed
     - 49.6%
   * - :doc:`r08_port_route`
     - 75fe9d7 (RTL), 162dfac (flow)
     - nmb_port
     - detailed route, no violations after six passes
     - +5.0 after global route
     - 0.0 after global route
     - +3.9 after global route
     - 0
     - 0 router violations after the sixth pass
     - 25,917 cells, 69.0%
   * - :doc:`r09_top_clock_tree`
     - 75fe9d7 (RTL), 3043395 (flow)
     - nmb
     - clock tree
     - -153.4 (top alone)
     - -3,846.8 (top alone)
     - -49.6
     - not routed
     - not routed
     - 29,900 cells placed, 55.8%
   * - :doc:`r10_top_clock_trees`
     - 75fe9d7 (RTL), 7c58a6b (flow)
     - nmb
     - clock tree
     - -63.8 (top alone)
     - -181.8 (top alone)
     - -41.7
     - not routed
     - not routed
     - 29,900 cells placed, 55.8%
   * - :doc:`r11_port_gds`
     - 75fe9d7 (RTL), 6d334dc (flow), 4a0b345 (sign-off run)
     - nmb_port
     - routed, GDS, views, full sign-off run (SIGNOFF FAIL)
     - -20.7 (sign-off, func SS)
     - -875 on outputs (sign-off)
     - -4.9 (func), -120.2 (shift)
     - 0
     - 0 router violations; drc and lvs pass
     - 25,108 cells, 67.7%
   * - :doc:`r12_top_rebuild`
     - 75fe9d7 (RTL), 131a545 and ec8e7ce (flow)
     - nmb
     - clock tree; first global route pass
     - -34.5 (top alone)
     - -202.2 (top alone)
     - -10.0
     - 2,059 (first pass; the stage did not finish)
     - not routed
     - not counted
   * - :doc:`r13_port_rebuild`
     - 75fe9d7 (RTL), 27b08b2 and fa88bb9 (flow and sign-off run)
     - nmb_port
     - rebuilt from the tree: routed, GDS, views, full sign-off run (SIGNOFF FAIL)
     - -14.6 (sign-off, func SS)
     - -172 on outputs (sign-off)
     - -4.0 (func SS), -6.8 (func FF), -20.2 (shift)
     - 0
     - 0 router violations; drc and lvs pass
     - 25,520 cells, 69.2%
   * - :doc:`r14_top_route`
     - 75fe9d7 (RTL), f4349c9 and ca48241 (flow)
     - nmb
     - global route without its repairs; detailed route started
     - -34.5 (top alone, after the tree)
     - -202.2 (top alone, after the tree)
     - -10.0 (after the tree)
     - 2,059
     - 1,360 router violations after 12 of 20 passes; stopped with the session
     - not counted
   * - :doc:`r15_port_budgets`
     - 75fe9d7 (RTL), ca48241 (flow and sign-off run), 3af65b2 (ECO)
     - nmb_port
     - rebuilt from synthesis: routed, GDS, views, full sign-off run before the ECO (SIGNOFF OPEN)
     - -1.6 (sign-off, output setup, func SS)
     - not recorded
     - -0.7 (SS), -2.4 (FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 27,847 cells, 72.7%
   * - :doc:`r16_port_rebuild`
     - 75fe9d7 (RTL), the commit of the record (flow with the ECO of 3af65b2 and whole-block obstructions)
     - nmb_port
     - rebuilt from synthesis on a new machine: routed, ECO, GDS, views, full sign-off run (SIGNOFF OPEN)
     - +5.3 (sign-off, output setup, func SS)
     - 0
     - +5.9 (SS), +1.9 (TT), -0.44 (FF, 3 endpoints)
     - 0
     - 0 router violations; drc and lvs pass
     - 27,847 cells, 72.7%
   * - :doc:`r17_top_band_channels`
     - 75fe9d7 (RTL), 1542b66 to cbaf9ad (flow)
     - nmb
     - band channels: placed, clock tree, global route
     - -170.2 (placed), -217.4 (after the tree)
     - -11,358.4 (placed), -18,477.9 (after the tree)
     - -20.7 (after the tree)
     - see the record
     - not routed
     - 57.8% (top's own cells and SRAMs)
   * - :doc:`r18_port_hold_eco`
     - 75fe9d7 (RTL), 73860f8 and 193f144 (ECO scripts)
     - nmb_port
     - delay-cell hold ECO on the routed database of r16: 13 cells placed; the first detailed route stopped (DRT-1231), the second had 439 violations after two passes and did not end
     - not changed (r16)
     - not changed
     - -0.44 (FF, sign-off of r16, 3 endpoints)
     - 0
     - not written
     - 27,847 cells and 13 delay cells, not written
   * - :doc:`r19_top_route`
     - 75fe9d7 (RTL), 73860f8 (flow)
     - nmb
     - no band channels: placed, clock tree, global route, detailed route (three passes; the fourth did not end)
     - -20.1 (placed), -66.6 (after the tree)
     - -8,507.6 (placed), -225.2 (after the tree)
     - -20.5 (after the tree)
     - 18,916 units
     - 92,545 router violations after three passes
     - 53.2% (top's own cells and SRAMs)
   * - :doc:`r20_top_bank_taps`
     - 995c4e7 (RTL), ed92f19 and aaa8a0d (flow)
     - nmb
     - column taps: two variants placed and judged at the first global route (7,274 and 568 gcells over capacity); the free one through the tree, global route, detailed route (twelve passes), final and GDS
     - -76.9 (placed), -34.5 (after the tree)
     - -8,560.6 (placed)
     - -18.4 (after the tree)
     - 906 units
     - 380 router violations after twelve passes
     - 53.1% (top's own cells and SRAMs)
   * - :doc:`r21_port_hold_buffers`
     - 75fe9d7 (partition RTL), 995c4e7 (top RTL, read by the bench)
     - nmb_port
     - hold buffers of one footprint on r16's route: ECO, final, GDS, views, full sign-off (SIGNOFF PASS)
     - +5.3 (output setup, sign-off)
     - 0
     - +0.85 (FF, sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 27,847 cells, 72.7%
   * - :doc:`r22_top_tree_grid`
     - 995c4e7 (RTL), flow ac50ae3
     - nmb
     - strap off the west pins, forwarded-clock arc in the partition views, tree buffering every 60 um: synthesis to GDS, no ECO, no sign-off run
     - -105.3 (after the tree)
     - 
     - -71.0 (after the tree)
     - 
     - 222 router violations after twelve passes, none at the die edges
     - 
   * - :doc:`r23_top_tree_root_grid`
     - 995c4e7 (RTL), flow a43c326 and d7bbd07
     - nmb (and nmb_port rebuilt as r21)
     - muxes beside their pins, register trees on the H-tree root, reset synchronizers among their loads, M8 at 10 um: synthesis to GDS, no ECO, full sign-off (SIGNOFF FAIL, 19 checks pass, drc among them)
     - -20.1 (placed), -21.5 (after the tree), -391.7 (sign-off, SS)
     - -8,483.8 (placed), -96.1 (after the tree)
     - -4.6 (after the tree), -43.6 SS and -107.6 FF (sign-off)
     - 1,560 units
     - 73 router violations after twelve passes, 72 of them in one 10 um square of bank 2's channel
     - 53.1% (top's own cells and SRAMs)
   * - :doc:`r24_top_sram_branches`
     - 995c4e7 (RTL), flow 1b074d7 and c05e955, SDC 946d303
     - nmb
     - SRAM branches of the H-tree, test_mode buffered, column buffers beside their strap, repair at global route: synthesis to detailed route, stopped after twelve passes; no final database, no sign-off
     - -20.1 (placed), -16.4 (after the tree), -31.0 (global route, after its repairs)
     - -8,483.8 (placed), -32.5 (after the tree)
     - -2.9 (after the tree), -12.4 (global route, both corners)
     - 1,543 units
     - 2,307 router violations after twelve passes, 2,148 of 2,380 (eleventh pass) in x 240 to 250 um, y 80 to 100 um
     - 53.1% (top's own cells and SRAMs)
   * - :doc:`r25_top_density_noc_mux`
     - 995c4e7 (RTL), flow 1d8ebfd and c3baa99
     - nmb
     - padded global placement at 0.65, M5 pairs added to the grid, one noc_clk mux at its pin: synthesis to GDS and a full sign-off run (SIGNOFF FAIL, 21 checks passed, parasitics and constrained open under 'tool:' rows)
     - -20.1 (placed), -19.6 (after the tree), -62.7 (global route, after its repairs), -192.7 (sign-off, SS)
     - -8,487.9 (placed), -61.8 (after the tree)
     - -2.3 (after the tree), -89.3 SS and -113.5 FF (sign-off)
     - 1,646 units
     - 270 router violations after twelve passes, 247 in x 240 to 250 um, y 80 to 90 um; sign-off: 19 shorts, 18 DRC faults there
     - 55.6% routed (make cell-share), block 14.2% SLVT
   * - :doc:`r25s_top_test_clock`
     - 995c4e7 (RTL), flow 9bdc50e
     - nmb
     - test_clk pins of the partitions on a copy of the core_clk H-tree: the tree stage on r25's placement, flat shift timing at the tree; not routed
     - -19.6 (after the tree, as r25)
     - -61.8 (after the tree, as r25)
     - -2.3 (after the tree, func); flat shift -54.8 SS and -62.3 FF, -0.4 and -34.4 inside the partitions (r25's tree: -134.3 and -132.1)
     - not routed
     - not routed
     - 9 cells and 2.29 um2 more than r25's tree
   * - :doc:`r25_handoff_views`
     - 995c4e7 (RTL), hand-off scripts 91628d7
     - nmb and nmb_port
     - hand-off views of r25's routed top and the partition of r21: LEF check PASS, model check FAIL at every corner (1,567 of 17,618 arcs past 10 ps at SS, 292 TT, 162 FF)
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
   * - :doc:`r26_top_strips`
     - 995c4e7 (RTL), flow 5b320a4 to 50b5897
     - nmb
     - strip rows and a larger outline, three placements (two with the band held in strip regions), tree with the test_clk H-tree copy, trunk balance trial: the free placement (r26c) to GDS; its sign-off was cut off by the session's end
     - -20.1 (placed), -2.43 (after the tree), -32.2 (global route, after its repairs)
     - -8,479 (placed), -2.43 (after the tree)
     - +5.03 (after the tree)
     - 498 units (r26c); 11,102 and 6,687 with the band held in regions
     - 53 router violations after twelve passes, 41 in x 210 to 230 um, y 70 to 80 um
     - 50.3% placed (cells 3,822 um2)
   * - :doc:`r27_rebuild_lane_eco` (r27p)
     - 995c4e7 (RTL), partition 08fc379, top flow 33f9c40
     - nmb_port and nmb
     - rebuilt on a new machine; 6.0 um strips; the threshold-voltage ECO on the routed top; top to GDS and a full sign-off run (SIGNOFF FAIL, 19 checks passed)
     - -31.7 (global route, after its repairs), -100.0 routed and -74.5 after the ECO (flow and sign-off, SS)
     - -48.3 (global route, after its repairs, endpoint TNS)
     - -122.7 routed and -115.5 after the ECO (flow); sign-off -115.1 at FF, fabric inputs -7.6 at FF
     - 615 units (M6 582)
     - 82 router violations after twelve passes, 70 in x 220 to 230 um, y 70 to 90 um; static drop 16.6% on VDD along one strip rail
     - 51.1% placed (cells 3,818 um2)
   * - :doc:`r27_rebuild_lane_eco` (r27l)
     - 995c4e7 (RTL), partition 3a092a2, top flow 6313753
     - nmb_port and nmb
     - the partition's receive lane ECO, fabric hold budget and abstract true to the layout; the top on it to GDS; full sign-off of both levels (partition SIGNOFF FAIL, 25 checks passed; top SIGNOFF FAIL, 19 checks passed)
     - +5.3 (global route, after its repairs), -106.4 routed and -15.9 after the ECO (flow and sign-off, SS); partition +4.5
     - 0.0 (global route, after its repairs, endpoint TNS)
     - -28.9 (flow, after the ECO); sign-off -28.8 at FF on 352 fabric inputs, shift -105.8 at SS; partition -0.98 at FF
     - 144 units
     - 60 router violations after twelve passes, 41 of them M3 spacing at the partitions' edges; static drop 20.3% on VDD along one strip rail
     - 51.1% placed, 53.3% routed (cells 3,819 um2 placed); receive lanes within 37.4 ps at every corner
   * - :doc:`r28_fabric_budget` (r28 partition)
     - 995c4e7 (RTL), partition ed85c1f
     - nmb_port
     - fabric hold budget 110 ps, hold buffers before the lane ECO's second route, abstract boxes to the outline, transmit port buffers one flavour slower; full sign-off SIGNOFF PASS (27 checks)
     - +5.4 (sign-off, func SS); +5.16 in the flow after the ECO
     - 0.0 (sign-off)
     - +1.55 (sign-off, shift FF); +3.54 in the flow after the ECO
     - none left after routing
     - 0 router violations; receive bits within 28.6 ps at every corner (partition check)
     - not recorded
   * - :doc:`r28_fabric_budget` (t28 trial top)
     - 995c4e7 (RTL), top flow 22407a9, r27l's partition with the abstract of 4e6633d
     - nmb
     - stray registers behind their own buffers, scan input delay cells, repair margins at global route; partial sign-off (slack, clocks, electrical, routing, lvs, ir)
     - +2.9 (global route, after its repairs), -63.2 routed and -88.6 after the ECO (flow and sign-off, SS)
     - not recorded
     - -136.1 routed and -122.4 after the ECO (flow); sign-off -119.9 at FF on 2,269 endpoints (core_clk H-tree pair buffer behind its routed input wire)
     - 141 units in the first pass
     - 20 router violations after twelve passes; static drop passes; 153 slew misses at SS; clock slew 68.8 ps
     - not recorded
   * - :doc:`r28_fabric_budget` (r28 top)
     - 995c4e7 (RTL), top flow 22407a9, partition ed85c1f
     - nmb
     - the top's changes of t28 on the signed-off r28 partition; full sign-off SIGNOFF FAIL (21 checks passed; ir and levels pass)
     - -12.3 (global route, after its repairs), -81.7 routed and -54.7 after the ECO (flow and sign-off, SS)
     - not recorded
     - -65.7 routed and -52.2 after the ECO (flow); sign-off -49.6 at FF, shift -168.4 at SS
     - 112 units
     - 55 router violations after twelve passes, 12 shorts, 12 DRC faults; static drop passes; 72 slew misses at SS; clock slew 92.4 ps
     - not recorded
   * - :doc:`r29_trunk_guides` (r29 partition)
     - 995c4e7 (RTL), partition 0ca24fd
     - nmb_port
     - rebuilt from synthesis on a new machine, the same as r28's; full sign-off SIGNOFF PASS (27 checks)
     - +5.4 (sign-off, func SS)
     - 0.0 (sign-off)
     - +1.55 (sign-off, shift FF)
     - none left after routing
     - 0 router violations; receive bits within 28.6 ps at every corner (partition check)
     - not recorded
   * - :doc:`r29_trunk_guides` (t29 trial top)
     - 995c4e7 (RTL), top flow 0ca24fd less the repeaters, views of the r29 partition's tree stage
     - nmb
     - trunk report, trunk guides, stray clusters, shift hold cells; the ECO with and without clock cells
     - -160.7 routed, -49.4 after the ECO (flow)
     - not recorded
     - -50.0 routed, -44.1 after the ECO (flow)
     - 4 units (abstract without the routed partition's edge shapes)
     - 72 router violations, none on a trunk net; routed pair-buffer inputs 84 to 118 ps of slew
     - not recorded
   * - :doc:`r29_trunk_guides` (r29 top)
     - 995c4e7 (RTL), top ea14bde, partition 0ca24fd
     - nmb
     - trunk repeaters and guides, stray clusters, shift hold cells, setup-aware ECO without clock cells; full sign-off SIGNOFF FAIL (20 checks passed)
     - +5.2 (global route, after its repairs), -98.3 routed and -38.5 after the ECO (flow and sign-off, SS)
     - not recorded
     - -56.8 routed and after the ECO (flow); sign-off -55.7 at FF, shift -34.2 at FF
     - 141 units
     - 20 router violations after twelve passes, 3 shorts, 2 DRC faults; 121 slew misses at SS; clock slew 107.2 ps; routed pair-buffer inputs 46 to 53 ps of slew
     - not recorded
   * - :doc:`r31_rebuild` (r31 partition)
     - 995c4e7 (RTL), partition 2d12041 (partition files of 0ca24fd)
     - nmb_port
     - rebuilt from synthesis on a new machine; full sign-off SIGNOFF PASS (27 checks)
     - +5.4 (sign-off, func SS)
     - not recorded
     - +1.55 (sign-off, shift FF)
     - not recorded
     - 0 (sign-off passes)
     - 28,220 cells, 73.4% routed
   * - :doc:`r31_rebuild` (r31 top)
     - 995c4e7 (RTL), top and partition 2d12041
     - nmb
     - run r30's top flow rebuilt to GDS; full sign-off SIGNOFF FAIL (21 checks passed; drc and lvs pass once their emptied pending rows are removed)
     - -91.7 routed and -51.7 after the ECO (flow); -51.7 sign-off, SS
     - -172.5 after the ECO (the repair ECO trial's reading of the swapped database)
     - -4.0 routed and +0.7 after the ECO (flow); sign-off func hold met, shift -45.5 at FF
     - 51 units
     - 3 router violations (3 M3 spacing faults at sign-off), 0 shorts, 0 DRC faults; 73 slew misses at SS; clock slew 63.2 ps
     - 33,624 cells, 52.1% routed
   * - :doc:`r32_route_eco` (r31e top)
     - 995c4e7 (RTL), top 2d12041 on r31's swapped database
     - nmb
     - route ECO with a new global route's guides on every net; sign-off without drc and the function checks
     - -7.1 estimated after the ECO's repairs; -124.9 sign-off, SS
     - not recorded
     - sign-off func hold -32.7 at FF, shift -47.4 at FF
     - 71 units (the ECO's global route)
     - 0 router violations; 135 slew misses at SS; clock slew 100.3 ps
     - 125 new or resized cells
   * - :doc:`r32_route_eco` (r32 top)
     - 995c4e7 (RTL), top 3f62264 on r31's swapped database
     - nmb
     - route ECO keeping the flow's guides on unchanged nets, port shift hold cells, clock leaf upsizing; sign-off without drc and the function checks
     - -7.1 estimated after the ECO's repairs; -66.3 sign-off, SS
     - not recorded
     - sign-off func hold met, shift -25.8 at FF (4 endpoints)
     - not recorded
     - 20 router violations, 3 shorts at sign-off; 20 slew misses at SS; clock slew 84.9 ps
     - 1,185 new or resized cells (1,059 shift hold cells)
   * - :doc:`r33_rebuild` (r33 partition)
     - 1072e55 (RTL), partition flow 92ea81d
     - nmb_port
     - rebuilt from synthesis on the reset fixes at fourteen threads; full sign-off SIGNOFF PASS (27 checks); rx_link[47] at 46.1 ps after the lane ECO
     - +7.7 (sign-off, func SS)
     - not recorded
     - +4.8 (sign-off)
     - not recorded
     - 0 (sign-off passes)
     - 28,229 cells, 73.4% routed
   * - :doc:`r33_rebuild` (r33 top)
     - 1072e55 (RTL), top flow ddb8471
     - nmb
     - rebuilt to GDS with shift hold cells at the ports from the tree stage; full sign-off SIGNOFF FAIL (21 checks passed)
     - +1.5 sign-off, SS (met)
     - not recorded
     - sign-off func -46.4 at FF, shift -46.4 at FF (behind one core_clk register branch)
     - 35 units
     - 18 router violations, 6 shorts, 4 DRC faults; 53 slew misses at SS; clock slew 60.5 ps
     - 34,078 cells, 52.2% routed
   * - :doc:`r34_rebuild` (r34 partition)
     - 1072e55 (RTL), partition flow e117f10
     - nmb_port
     - r33's partition with the receive lane trim after the lane ECO's second route; full sign-off SIGNOFF PASS (27 checks); every receive bit within 40 ps (rx_link[47] 33.5 ps)
     - +7.7 (sign-off, func SS)
     - not recorded
     - +4.8 (sign-off)
     - not recorded
     - 0 (sign-off passes)
     - 28,229 cells, 73.4% routed
   * - :doc:`r34_rebuild` (r34 top)
     - 1072e55 (RTL), top flow 443be35
     - nmb
     - rebuilt from the tree with the upper register-tree buffers among their loads, guides on the upper clock nets and sixteen detailed passes; full sign-off SIGNOFF FAIL (21 checks passed)
     - -21.0 sign-off, SS (3 endpoints, grant loop)
     - not recorded
     - sign-off func met; shift -38.3 at FF (206 D pins)
     - 50 units
     - 1 router violation, no short; LVS and DRC pass; 37 slew misses at SS; clock slew 72.6 ps
     - 34,116 cells, 52.3% routed
   * - :doc:`r35_trial` (r35 top)
     - 1072e55 (RTL), top 443be35 with the switches of 8e61bb6 on, r34's partition
     - nmb
     - trial: scan_en free in the tree stage's shift hold step and guides only on clock nets with at least half buffer loads; full sign-off in its own folder SIGNOFF FAIL (19 checks passed); not delivered
     - -47.4 sign-off, SS (5 endpoints, grant loop)
     - not recorded
     - sign-off func met; shift -7.6 at FF (8 endpoints)
     - 39 units
     - 0 router violations; 60 slew misses at SS, 1 capacitance miss; clock slew 60.6 ps
     - 34,592 cells, 52.4% routed
