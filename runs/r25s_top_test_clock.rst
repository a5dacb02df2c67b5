Top test clock at the partitions' test_clk pins
================================================

In shift every clock pin of a partition carries test_clk, and the
partition's shift constraints create one clock on its ``test_clk``,
``core_clk`` and ``fab_clk`` pins, so they take one arrival at all three.
The top breaks that. A partition's core registers get test_clk through the
top's core_clk mux and H-tree, while its receive registers take it from the
partition's own ``test_clk`` pin through its receive clock mux, and that pin
hung on the test_clk port's buffer tree. Run r25's flat timing of both
routed levels showed it as shift hold misses inside the partitions (-204.8 ps
at SS over 491 endpoints), for example
``u_port0/u_rx_link/credit_gray[4]`` into
``u_tx_link/u_credit_sync/stage1[4]``.

This run changes the tree stage of the top (commit 9bdc50e) and judges it
on run r25's own placement. It was not routed.

Cause
-----

On r25's tree database, timed with the shift SDC and placement parasitics,
the test_clk pins came 14.3 ps (``u_port3``) to 359.0 ps (``u_port0``)
before the core_clk pins at SS, the earliest nearest the test_clk port in
the west margin. The core_clk pins sit at the end of a trunk and an H-tree
of BUFx16f_ASAP7_75t_SL cells, while the test_clk net ran along the pins
through a chain of long-wire buffers. In the flat session the launch at
``credit_gray[4]`` saw the clock at 358.9 ps and the capture at
``stage1[4]`` at 582.8 ps::

   0.1  358.9 ^ u_port0/u_rx_link/credit_gray[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   2.3  582.8 ^ u_port0/u_tx_link/u_credit_sync/stage1[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -134.3   slack (VIOLATED)

Change
------

``build_test_clock_tree`` in ``flow/nmb/clock.tcl`` runs after the H-trees
and their balance. It follows each partition's core_clk pin back to the
core_clk mux and puts a buffer of the same cell beside every buffer on the
way, so that the partitions' test_clk pins get a copy of the trunk, the root,
the two pair buffers and the four column buffers, each column buffer driving
the two test_clk pins beside its two core_clk pins. The copy is fed from the
net that enters the core_clk mux's test input, which both paths share.
Delay buffers (BUFx4_ASAP7_75t_SL) then take the place of the mux, one a
round, as long as another one brings the test_clk pins closer to the
core_clk pins at both SS (late arrivals) and FF (early arrivals). The func
constraints in the stage have no test clock, so each count is made on a
temporary clock at the test_clk port with test_mode at 1. Only the new cells
are legalized, and the copy's nets are dont_touch so that the func repairs,
for which test_clk is no clock, leave them alone.

In the stage the copy took nine BUFx16f_ASAP7_75t_SL cells and three delay
buffers, 12 cells of 3.19 um2 in all. The long-wire repair after it no
longer splits the old test_clk net, so it inserted 523 buffers instead of
526, and the top gained 9 cells and 2.29 um2. The stage's own count::

   clock: test_clk H-tree of 9 buffers from net10460, 0 buffers taken off the old test_clk net
   clock: test_clk pins 68.8 ps (late, SS) and 39.4 ps (early, FF) before the core_clk pins
   clock: test_clk pins 43.8 ps (late, SS) and 25.7 ps (early, FF) before the core_clk pins
   clock: test_clk pins 21.8 ps (late, SS) and 13.2 ps (early, FF) before the core_clk pins
   clock: test_clk pins 0.1 ps (late, SS) and 0.7 ps (early, FF) before the core_clk pins
   clock: 3 test_clk delay buffers

A delay buffer gave about 22 ps at SS and 13 ps at FF against the mux's 66
and 40 ps, so three of them leave a few picoseconds at each corner. A bad
input stops the stage: with the mux's test input disconnected the procedure
ended with ``no test_clk input on the core_clk mux``.

Runs
----

The tree stage (``do-4_1_cts do-4_cts`` with the backend settings) ran from
r25's ``3_place.odb`` in a scratch area at two threads, in 4 min 37 s, with
the partition views that r25 used. Its placement matches that of the earlier
scratch stage run on which the flat sessions ran, cell for cell. Pin
arrivals come from sessions of the top with one corner each, the shift SDC
and placement parasitics. Flat timing is ``scripts/flat_timing.tcl`` (the
``nmb-flat`` rule with ``NMB_FLAT_FROM`` set to the tree database and
``NMB_PORT_FLAT_FROM=6_final``), so the top's wires are estimated and the
partition's are routed. The split of the misses by launch and capture domain
is an own probe of the same flat sessions.

Results
-------

Arrivals in shift at the partitions' pins (ps), late at SS and early at FF:

.. list-table::
   :header-rows: 1

   * - Partition
     - test_clk SS, before / after
     - core_clk SS, before / after
     - test_clk FF, before / after
     - core_clk FF, before / after
     - fab_clk SS / FF, after
   * - u_port0
     - 95.7 / 455.2
     - 454.7 / 450.7
     - 57.5 / 295.2
     - 296.9 / 295.0
     - 436.3 / 282.6
   * - u_port1
     - 210.3 / 453.5
     - 452.8 / 448.8
     - 134.8 / 293.8
     - 295.1 / 293.2
     - 434.4 / 280.9
   * - u_port2
     - 333.3 / 449.7
     - 453.4 / 449.4
     - 214.3 / 290.9
     - 295.9 / 294.0
     - 434.9 / 281.5
   * - u_port3
     - 437.1 / 448.8
     - 451.4 / 447.4
     - 278.7 / 290.2
     - 294.0 / 292.1
     - 433.1 / 279.8
   * - u_port4
     - 158.1 / 454.6
     - 453.5 / 449.4
     - 89.7 / 294.6
     - 295.8 / 293.9
     - 437.3 / 283.5
   * - u_port5
     - 207.1 / 453.2
     - 451.5 / 447.5
     - 131.9 / 293.5
     - 294.0 / 292.1
     - 435.4 / 281.9
   * - u_port6
     - 328.0 / 449.5
     - 452.2 / 448.2
     - 209.6 / 290.7
     - 294.8 / 292.8
     - 435.9 / 282.4
   * - u_port7
     - 431.8 / 448.4
     - 450.1 / 446.1
     - 274.0 / 289.8
     - 292.9 / 291.0
     - 434.1 / 280.8

The test_clk pins now come 0.3 to 5.7 ps after the core_clk pins at SS and
3.1 ps before to 1.4 ps after them at FF. The core_clk pins came 4 ps
earlier in shift, because the old test_clk net no longer loads the path
into the muxes.

Flat shift hold (ps; the receive-to-core row is part of the partitions'):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - worst, TNS, endpoints
     - -134.3, -18,067.2, 372
     - -54.8, -255.5, 9
     - -132.1, -62,126.0, 1,905
     - -62.3, -2,823.2, 354
   * - inside the partitions
     - -134.3, 356
     - -0.4, 4
     - -132.1, 146
     - -34.4, 348
   * - receive to core inside the partitions
     - -134.3, 56
     - met
     - -132.1, 64
     - met
   * - ``credit_gray[4]`` to ``stage1[4]`` in u_port0
     - -134.3
     - +106.1
     - -132.1
     - +32.2

At the typical corner the flat worst went from -127.4 ps (432 endpoints,
64 of them receive to core) to -73.4 ps (192 endpoints, none receive to
core, -27.0 ps inside the partitions at the fabric inputs). Shift setup
stays above 1 ns (1,076.6 ps at SS, 1,076.3 ps at TT, 1,100.6 ps at FF).

Func timing of the top is unchanged. In fresh sessions with both corners,
setup at SS is -163.510 ps before and after (TNS -173,694.134 and
-173,694.034 ps), and hold at FF -116.469 ps (TNS -127,661.167 and
-127,661.054 ps). The same 2,361 endpoints fail, none by more than 0.0011 ps
apart. The stage's own figures after its repair are those of r25 (setup
-19.57 ps, TNS -61.82 ps, hold -2.26 ps).

What is left
------------

The misses inside the partitions that remain are not on the test_clk pins.
The fab_clk pins come 12.0 to 14.5 ps before the core_clk pins at SS and
10.2 to 12.5 ps at FF, and the fab-to-core crossings miss by 21.2 ps at FF
(56 endpoints) and 0.4 ps at SS (4), the same before and after. A scratch
trial put one delay buffer on the fab_clk mux's test input, which put the
fab_clk pins 9.5 ps after the core_clk pins at SS and 1.6 ps before them at
FF. Inside the partitions the misses at FF fell to 97 with a worst of
-16.5 ps, now from core to fab, and at SS the four left grew to -2.1 ps.
That input also clocks the top's own fab_clk registers. Their crossings
with core_clk in the AHB block improved (worst -53.9 to -33.8 ps at SS),
but the scan inputs into them missed by 22.9 ps more (-77.7 ps at SS), and
496 pass-through outputs missed their budget at FF. It was not kept.
Balancing fab_clk against core_clk in shift takes the top's own trees and
scan budgets with it, and is still open. On r25's routed top, timed with
its SPEF, the fab_clk pins came 92.8 to 99.7 ps after the core_clk pins at
SS, from the fab_clk H-tree's routed detours, so the route moves this
offset far more than the tree stage does.

The other flat misses are port budgets. The top's shift SDC counts them from
the register nearest the mean test_clk arrival, and flat that mean takes in
the partitions' registers. Moving the receive registers changed that
register at FF from ``u_port2/u_rx_link/credit_gray[4]`` to a fab_clk
register of the AHB block. The inputs into the partitions then missed more
(receive links 226 endpoints at -11.3 ps, fabric inputs 58 at -34.4 ps)
and the top's outputs less (1,740 pass-through, transmit-link, AHB and scan
outputs before, none after). The top's own registers missed at 19 endpoints
at FF before and 6 after, in the AHB block and at one pass-through scan
input.

Not checked
-----------

The change was not routed. On r25's routed top the H-tree's long nets came
out 1.5 to 2.5 times their spans, and the copy's nets will be routed apart
from the core_clk tree's, so the match holds only as far as the two route
alike. The copy's nine nets after the delay buffers belong with the
H-trees' long nets in any route that takes those first. Flat timing after
routing and sign-off were not run on this change. Some core_clk registers
of the AHB block (``u_ahb_regs/cfg_weight*``) get no test_clk arrival in
the top's shift session, before and after. That was not looked into.
