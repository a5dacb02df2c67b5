Top global route with M6 counted over the partitions
=====================================================

The top was synthesized and placed again from the RTL of run r05 against
the partition views of run r03, with the changes below, and routed globally
by ``scripts/m6_cut_load.tcl`` (10 congestion iterations). The same placed
database was also routed once with the route stage's 30 iterations.
Detailed routing was not run.

Cause
-----

The first global route of run r05 left 10,044 gcells over capacity, and
6,794 of them lay over the partitions, although the cut report showed M6
there at 43% of its tracks. The congestion report gives the reason. Over a
partition a gcell had a horizontal capacity of three, against eight over
the macros in the band::

   violation type: Horizontal congestion
           srcs: net:net21503 net:u_pass_through/net22667 ...
           comment: capacity:3 usage:4 overflow:1
           bbox = (133.9500, 157.8900) - (134.5200, 158.4600) on Layer -

The global router halves a layer wherever a macro blocks the layer below
it, if the layer's own via is wider than 0.8 of its pitch, to leave room for
fat vias. VIA67 is 54 nm wide on the 64 nm M6 pitch, and the partition's
abstract blocks M5, so every M6 gcell over the eight partitions kept four of
its nine tracks, and three after the 10% layer adjustment. A route with no
layer adjustment still showed four there. The 43% of tracks in use over the
rows was therefore 130% of what the router allowed, and the rows could not
take the crossbar that the band had no room for.

With M6 counted in full over the partitions, 2,525 gcells were still over
capacity, and 1,488 of them had a capacity of zero. They lay on the M8
straps, where each M5 to M8 stack was a full via array under the 1.6 um
strap and left a 1.6 um pad on M6. The router takes every M6 track of a
gcell that such a pad touches, so each of the 1,616 stacks closed three or
four gcells to east-west wires.

Fix
---

``flow/nmb/fastroute.tcl`` doubles M6 with a layer adjustment of -1.0 and
takes 55% back with region adjustments on everything outside the
partitions, which leaves eight tracks per gcell over both. A region edge on
a gcell that a via stack had emptied made the router wrap that gcell's
capacity round to 65,531 (391 GRT-0113 warnings in the first try), so each
region edge now keeps 0.6 um clear of the stacks. Region adjustments last
only for the session that sets them, so ``flow/nmb/config.mk`` has global
placement and the global route source the file again.
``flow/nmb/pdn.tcl`` limits every M5 to M8 stack to four cut rows, which
leaves a 0.25 um pad in a single gcell. The cut report's route now prints
the router's layer tables (``-verbose``).

The steps were tried one at a time, all with 10 iterations, the first three
on the placed database of run r05:

.. list-table::
   :header-rows: 1

   * - Route
     - Gcells over capacity
     - Total overflow
   * - r05 as it was
     - 10,044
     - not reported
   * - M6 counted over the partitions
     - 2,525
     - 4,104
   * - and stacks of four cut rows
     - 508
     - 589
   * - new placement, which also sees the M6 capacity
     - 421
     - 460

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07, 10 iterations
     - r07, 30 iterations
   * - gcells over capacity
     - 10,044
     - 421
     - 5
   * - total overflow (M6)
     - not reported
     - 460 (360)
     - 5 (4)
   * - band M6, column 0
     - 76.9%
     - 43.3%
     - 41.6%
   * - band M6, column 1
     - 98.9%
     - 65.7%
     - 63.2%
   * - band M6, column 2
     - 97.2%
     - 63.6%
     - 62.0%
   * - band M6, column 3
     - 64.7%
     - 27.9%
     - 28.0%
   * - rows' M6, columns 1 and 2
     - 42% to 43%
     - 58% to 63%
     - 60% to 62%
   * - global route runtime
     - about 20 min
     - 14 min 16 s
     - 1 h 36 min 45 s
   * - top WNS / TNS at placement (ps)
     - -0.6 / -0.6
     - 0.0 / 0.0
     - (same placement)
   * - utilization
     - 49.6%
     - 49.6%
     - (same placement)

The worst top-alone path is still the grant into port 3, now with slack::

   u_port3/xbar_req_grant (nmb_port)     692.03  684.59    7.44 (MET)

The layer table of the 10-iteration route::

   M6             2171232       1033471           47.60%             3 /  0 / 360
   Total          6540770       1881023           28.76%             6 /  0 / 460

Synthesis, floorplan and placement took 9 min 36 s on four threads. Every
floorplan and placement check passed.

What is left
------------

The route is not clean yet. With 10 iterations, 242 of the 421 congested
gcells sit in the band at x = 229 to 237 um, over the lower macro of bank 2
half 0 just before its channel, and 95 more in the band between 185 and
240 um. Global placement gathers the crossbar logic
in the middle channels (cells on 42% to 47% of the channels of bank 1 half 1
and bank 2 half 0, against 3% to 15% in the outer ones), and about 1,480
nets that stay inside the band cross that macro, where the band has about
1,000 tracks. Thirty iterations resolve it by sending wires over the rows,
but take 97 minutes and still end with 5 gcells. The demand has to come
down, as the floorplan notes describe: a request bus chained through column
taps toward each bank, with each tap held in its own column, and the
response select of each port placed under its port. A chained bus built in
a scratch copy was equivalent to the present one for all four banks, but
global placement pulled the taps of columns 0 and 3 into columns 1 and 2,
so the nets across column 1 stayed at 2,120 (2,164 before), and it was not
routed.

The IR drop of the four-row stacks is an estimate (about 4.6 ohm a stack,
2.7 mV for an SRAM's 3 mW over its eight VDD stacks) until the routed block
is checked. The region edges leave slivers up to 2.1 um wide at the die
edges and beside three channels where M6 is counted twice. This run still
placed with timing-driven global placement and the partition views of run
r03.
