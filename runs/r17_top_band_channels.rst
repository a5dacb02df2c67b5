Top placement with band channels
================================

The top's global route of run r14 overflowed by 2,059 gcells in the middle
of the band, where the placer had drawn every bank's bus and the whole
response crossbar (r14's record). This run places the top again with the
bank and crossbar logic held to the channels between the SRAM pairs, built
from committed files on the new machine against the partition of run r16.
Its synthesis and placement first read the partition's abstract and timing
views written from the partition's placed database (the abstract is byte
for byte the routed one's, see r16), and then those of the routed
partition. Every figure below is from this session's logs.

Trials and what they showed
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and what followed
   * - regions one column wide (bank c, its arbiter copies, and the
       response crossbar's cones of ports c and c + 4), placement with the
       routability mode
     - global placement diverged (GPL-0305) after the routability mode
       had inflated the cells by 186%
     - the column's rows could not hold the inflated cells; routability
       mode off
   * - the same without the routability mode
     - global placement ended; after the placement repair's buffering
       12,887 cells lay on the SRAMs (4,741 in the later trial without
       regions), and the legalization had not ended after 14 minutes
     - global placement does not keep a region's cells off the fixed
       macros inside it
   * - regions of one channel each (12 um between the pair's macros, the
       band's full height, then a row short of the partitions and inside
       the macros' halos)
     - global placement counted 1,412 um2 of fixed blocks in a region of
       504 to 621 um2 (negative free area, GPL-0302); the first of the two
       diverged (GPL-0307), the second was stopped
     - regions dropped: global placement runs free, and a script after it
       (``flow/nmb/band_channels.tcl``) moves each channel's cells onto the
       channel
   * - the stock flow of run r14 with the new whole-block abstract
     - global placement with the routability mode diverged (GPL-0305): the
       routing overflow it estimated stayed near 2,000 through four
       routability iterations while the inflation grew
     - the routability mode cannot move the congestion, which comes from
       the buses; it is off from here on (commit 1542b66)
   * - without the routability mode
     - global placement returns to its best earlier state at an overflow of
       0.25 (GPL-0998) once its last region has converged; the
       configuration region held 57% of its area after scan insertion
       against a density of 55%
     - the west margin's three regions are sized by their cells' area
       after scan insertion (46% each); the return to an earlier state
       remained
   * - band channels, cells mapped linearly onto the channel
     - the legalization had not ended after 20 minutes
     - piles of cells; the script now deals them onto the channel's rows in
       order of y and spreads each row in order of x
   * - band channels dealt onto rows (commit 1542b66)
     - 13,823 cells in eight channels (134 to 235 um2 each on 413 um2 of
       rows); the placement repair then added 11,811 repeaters on 2,824
       nets (2,938 slew and 548 capacitance violations), 4,741 of them
       first placed over SRAMs and 3,870 over partitions; legalization took
       28 minutes (largest move 54.8 um, wirelength +14%); the timing
       repair after it left setup at -178.7 ps (TNS -16,178.7 ps) into
       ``u_port7/xbar_req_grant``, and its legalization, without the top's
       displacement limits, failed on 4 repeaters (DPL-0036)
     - the arbiter copies leave the channels, and every legalization of
       the place stage gets the top's limits (``detail_place_pre.tcl``)
   * - for comparison, no band channels and no routability mode, in a
       scratch area
     - 8,223 repeaters on 1,975 nets; legalization and repair in 15
       minutes; setup +0.4 ps after the placement repair
     - the band channels cost repeaters and time in legalization; whether
       they relieve the global route is the open question of this run

Placement of record (commit dfe5bdf)
------------------------------------

``make nmb-place`` against the routed partition's views: the band channels
took 10,534 cells (118 to 169 um2 a channel on 413 um2 of rows), and the
placement repair added 11,679 repeaters on 2,799 nets. The first
legalization and the repair together took 31 minutes (the repair 2), and
the repair's own legalization passed with the top's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup after the placement repair (flow's report, estimated
       parasitics, ideal clocks)
     - WNS -170.2 ps, TNS -11,358.4 ps, worst into
       ``u_port6/xbar_req_grant``: the request leaves ``u_port0`` at
       141 ps, crosses the die through four repeaters (140 ps), passes the
       column arbiter copy (``u_column2_arbiter2``, 465 ps with slews of
       120 to 140 ps) and reaches the grant pin through a top-level OR4
       with a 221 ps slew
   * - hold (ideal clocks)
     - +12.3 ps
   * - top's floorplan and placement check
     - fails on utilization alone: 57.8% (cells 5,255 um2 and SRAMs
       11,236 um2 on the 28,555 um2 of core outside the partitions),
       against the 52% target; every other item passes
   * - SLVT share of the top's 31,979 cells
     - 2.2%

The repeaters on the buses that cross the die cost about 2,000 um2 of
cells against the placement without channels, and the grant path is 170 ps
short where the placement without channels met setup. Both were seen only
after the placement repair, with ideal clocks.

Clock tree (commit cbaf9ad)
---------------------------

``make`` of the global-route database: the tree stage against the routed
partition's timing views, with the stage's own legalization held to the
top's limits (with the default ones it had failed on one crossbar
repeater, DPL-0036).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk mean latency at the slow corner, estimated parasitics
     - top registers 601.0 ps, partitions' registers 597.6 ps after three
       balance buffers (run r12: 466 to 520 ps at the partitions'
       registers); over the 590 ps limit, not yet judged by the clock
       script
   * - fab_clk mean early latency
     - top registers 300.2 ps, partitions' 299.0 ps (17 balance buffers)
   * - after the stage's repair (setup and hold margins 5 ps)
     - setup WNS -217.4 ps, TNS -18,477.9 ps; hold -20.7 ps

Global route: far worse, stopped
--------------------------------

The global route (ten congestion iterations, no repairs, as in run r14)
was stopped in its sixth extra iteration at the end of the session. Its
report after five iterations (``congestion-5.rpt``) lists 20,000 gcells
over capacity with 68,275 track units of overflow (36,229 horizontal,
32,046 vertical), against 2,059 gcells and 2,034 units in run r14. The
overflow lies between x = 80 and 280 um and y = 25 and 150 um, the band and
the partition rows beside it. The nets named in it are the response
crossbar's (77,198 times), the banks' (9,691 to 19,681 each), then
``bank_rsp_rdata``, ``xbar_rsp_rdata`` and ``xbar_req_wdata``.

Each channel is 12 um wide between macros that block M1 to M4, and it now
holds its half of four banks' read data for two ports: 256 read-data wires
enter each of the eight channels and 128 response wires leave it, besides
the request bus of its own bank. The band channels therefore moved the
congestion into the channels' mouths instead of relieving it. The crossbar
cones should leave the channels (the banks' own logic may stay, as it
serves only its macros' pins), or the response needs another structure;
neither is tried yet. The committed flow is the one of this run, so that
``make`` repeats it; it is not a better top than run r14's.
