Top routed without band channels
================================

Run r17 held each bank's logic and each column's response cones to the
12 um channels between the SRAM pairs, and its global route was far worse
than r14's. This run goes back to a free placement of the band logic and
takes the top through its tree, global and detailed route to GDS and a
full sign-off run, against the routed partition of run r16 (its views are
read from a copy of r16's results, ``PORT_VIEWS``, because the partition's
hold ECO of run r18 was running in the same work area). A second variant
with only the banks' cells on the channels (``NMB_BAND_CHANNELS=banks``)
ran beside it in a scratch area up to the global route. Every figure below
is from this session's logs.

Two variants to the global route
--------------------------------

.. image:: nmb_r19_cts.png

The top after its tree (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on ``4_cts.odb``): partitions and SRAMs in
blue, logic in green, flops in red. The logic crowds the channels of the
two middle columns and the column channels between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - no band channels (``none``)
     - bank cells on the channels (``banks``)
   * - cells dealt onto the channels
     - none
     - 4,692 (555 to 618 a channel, 64 to 70 um2 on 413 um2 of rows)
   * - repeaters of the placement repair
     - 8,195 on 1,967 nets
     - 10,175 on 2,535 nets
   * - top utilization after placement
     - 53.2% (cells 3,949 um2)
     - 56.0% (cells 4,768 um2)
   * - setup after placement, ideal clocks
     - -20.1 ps, TNS -8,507.6 ps
     - -84.5 ps, TNS -9,077.0 ps
   * - setup after the tree stage's repair
     - -66.6 ps on 7 endpoints (``u_port3/xbar_req_grant``), from -275.9 ps
       on 862
     - -123.0 ps (``u_port3/xbar_rsp_rdata[2]``), from -180.7 ps on 557
   * - hold after the tree stage's repair
     - -20.5 ps (``fabric2_rsp_rdata[36]``), TNS -8,507.7 ps, 790 buffers
     - -110.5 ps (scan input of ``u_column0_arbiter2/mask_q[3]``)
   * - global route overflow after five iterations
     - 26,086 units in 11,216 gcells
     - 62,753 units in 20,000 gcells (the report's limit); stopped
   * - global route overflow after ten iterations
     - 18,916 units (M6 8,901, M4 5,621, M2 1,620, M3 1,069, M5 918,
       M7 787), 1,332,108 um of wire, 33 min 21 s
     - not reached

The bank cells on the channels pull every port's request words into the
channels' mouths, as the crossbar cones did in r17, so ``none`` went on.
Its overflow lies where r14's did: 19,211 of the 26,086 units at five
iterations are in the band, 21,455 between x = 160 and 240 um, and the nets
named there are the response crossbar's (43,567 times), the request write
data (14,028) and the four banks' (10,007 to 13,430 each). This run's
global route is nine times worse than r14's (2,034 units), whose placement
used the routability mode with the partition's earlier abstract.

Tree
----

core_clk reaches the top's registers at a mean of 569.7 ps and the
partitions' registers at 576.2 ps (six balance buffers), fab_clk at 299.9
and 298.9 ps early (17 buffers). The clock latency report
(``4_clock_latency.rpt``) gives the top's 524 core_clk registers a mean of
524.1 ps and the latest 807.9 ps, so the top's register tree spreads by
about 280 ps. The worst setup path after the tree, read
with placement parasitics at the slow corner, is the core reset
synchronizer's output through its fan-out tree and a column arbiter to
``u_port2/xbar_req_grant`` (-131.6 ps): launched at 689.4 ps on a leaf of
the register tree, 746 ps of data path, captured at the partition's pin at
393 ps.

Detailed route
--------------

The detailed route started at 19:56 at fourteen threads with four passes
(``NMB_ROUTE_PASSES = 3``, which the router takes as its last pass index). A first start
with eight passes was stopped 20 minutes in, at 54,872 violations with 60%
of its first pass done, since eight passes of that size would not have
left time for the final report, the GDS and the sign-off run in this
session.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 98,241
     - 34 min 15 s
   * - 1
     - 90,829
     - 35 min 49 s
   * - 2
     - 92,545
     - 21 min 4 s
   * - 3
     - 88,359 at 80% of the pass, after 1 h 32 min with two to four of the
       fourteen threads busy; still running when the session ended
     -

After the third pass the violations were shorts (30,871, most on M6 with
8,663 and M2 with 7,386), end-of-line keep-out (38,337), cut spacing
(7,760), end-of-line spacing (7,786) and metal spacing (7,724), over
1,204,153 um of wire, 587,770 um of it on M6. The router cannot clear
a global route that is 18,916 units over capacity: the band's logic has
to change before the top routes. The route did not end in the session, so
the top has no routed database, GDS or sign-off run from this run.

Global placement
----------------

Global placement returned to its state at an overflow of 0.249 (GPL-0998)
once the last of its five regions (the west and east margin regions) had
converged: the whole design's overflow had come down to 0.156 by iteration
330 and rose to 0.59 within ten iterations. The legalization then moved
cells up to 54.8 um and added 7% of wirelength. In a scratch area, the same
database without the regions converged to an overflow of 0.0995 at
iteration 353. A scratch trial took the regions off before global
placement and put them back after it, moving each member into its box. The
placement repair then added 11,037 repeaters (8,195 in this run), and its
timing repair reached -426.8 ps at the pass-through outputs: each stage-2
flop went into
its margin, while the inverter behind it stayed where global placement had
put it, far into the die (``pt_west_out[254]``: -351.9 ps with placement
parasitics, 711 ps from the flop's output to the pin). The regions have to
hold those inverters too before this can serve. The trial's repair was
stopped, and the committed hooks are those of this run.

What follows
------------

Neither a free placement nor the band channels give the band a global
route that the router can clear. Each bank takes the write data of all
eight ports and each port the read data of all four banks, and that
traffic meets in the 42 um of band height where only M6 and M7 pass over
the SRAMs. The next step is a change of structure that the layout asks
for: fewer wires across the band's middle (the response crossbar's OR
closer to the ports, or a register stage at the band's edges), with the
global route as the judge, and the regions' divergence mended as above.
