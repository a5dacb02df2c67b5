r26: strip rows in the band, a larger outline, and three placements
=====================================================================

Run r25's detailed route left 247 of its 270 violations in one 10 um
square of bank 2's first channel, and its placed top was at 55.6% routed
against the 52% target. The strips between the macro row and the partition
rows had no rows, so the band's logic could only sit in the 12 um macro
channels and the gaps between banks. This run gives the strips rows and
grows the outline to the new die-area goal, then tries to place the band by
its data flow.

Floorplan
---------

The band grows from 51.84 to 55.08 um, with a 6.54 um strip on either side
of the macros. The die is 428.28 x 204.12 um (87,420 um2, goal 86,700 to
88,000). The strips' rows stop 0.54 um short of the macros and partitions.
The M8 mesh pitch is now a fifth of one macro plus one strip (9.708 um),
so each strip has a VSS and a VDD strap centred on it, where the strips' M5
straps reach the mesh (the probe found both straps over the south strip,
75.39 to 76.99 um and 78.59 to 80.19 um). The partition and SRAM grids keep
a 0.45 um halo, so the strips' straps stop short of the partitions' pins.
The floorplan check's strip keep-out became a check that every macro has
rows above and below it.

::

    pass strip rows                   0 macros without rows above and below
    pass utilization                  46.7% (cells 2745 um2, SRAMs 11236 um2, core less partitions 29942 um2)

Placement by data flow
----------------------

Two placements held the band's logic in exclusive regions of the strips,
found by query: each port's response select (its own cone of the response
crossbar) under its ``xbar_rsp`` pins, and each column's taps and arbiter
copies under its request pins (banks 0 and 1 north, 2 and 3 south). The
first attempts failed in the legalizer, for two reasons that were fixed
before the figures below. The region edges were on the partitions' x grid
and not the site grid (``DPL-0008``, 36 members just outside), and the
repair's new cells joined whatever region they lay in, which took
column 2's north region to 92%. New cells now join a region only when all
of their nets stay inside it.

.. list-table::
   :header-rows: 1

   * - Placement
     - Buffers at the placement repair
     - Placed cells
     - Overflow at the first global route
   * - response selects and taps held
     - 8,453 in 1,651 nets
     - 4,633 um2 (53.0%)
     - 11,102 (M6 7,157, M4 3,225), 7,176 over the macro row
   * - taps and arbiter copies held
     - 5,800 in 1,137 nets
     - not measured
     - 6,687 (M6 4,762, M4 1,456), 2,315 over bank 0
   * - free band (r26c)
     - 5,596 in 1,081 nets
     - 3,822 um2 (50.3%)
     - 498 (M6 481)
   * - run r25, no strip rows
     - about 5,900
     - 
     - 1,646

With the selects under their ports, every bank's read data ran across the
band to eight strips, and the response crossbar grew to 1,519 um2 of cells
(r25: 964). With only the taps held, all four banks' 149-bit buses crossed
every column boundary inside the strips, which have about 300 horizontal
tracks each, and spilled onto the macro row's M6 where they leave column
0's taps. The strips are therefore free, and global placement places the
band as in run r25, with the strips' rows beside the middle channels. The
densest 6 um bin of the free placement is 68.2% full (r25's square: 172.5
um2 on about 206 um2).

noc_clk reset
-------------

The second placement's tree stage ended at -145.2 ps on
``u_pass_through/west_out[283]``, a west-margin flop whose reset came from
the west-margin synchronizer through ten repeaters near the east margin.
The reset's 72 leaf loads, behind synthesis's eight buffers, now get one
branch buffer in each margin after global placement (36 loads a side).

Tree
----

The free placement's tree stage (with the test_clk copy of the core_clk
H-tree, run r25s) ended at setup -2.43 ps, TNS -2.43 ps and hold +5.03 ps
(r25: -19.6, -61.8 and -2.3). The test_clk pins came to 0.3 ps (SS) and
1.1 ps (FF) of the core_clk pins after three delay buffers.

Trunk balance
-------------

On the global route's wires the partitions' core_clk pins spread from 416.0
to 434.8 ps at the slow corner, and the levels stood far apart: the top's
registers at 514.0 ps and the partitions' at 698.8 ps. The tree stage had
them at 533.3 and 542.4 ps on estimated wires. The balance put delay
buffers on the early pins at 12 ps a buffer, but each added about twice
that, and the pins spread further with every round (419.1 to 459.1 ps, then
450.0 to 497.8 ps). Closing a 185 ps gap between the levels would take the
top's registers past the 590 ps insertion limit. The balance is off
(``NMB_TRUNK_BALANCE``), and the global route ran again without it. The
H-tree's routed delay is the open cause of the fabric inputs' hold and the
crossbar skew.

Global and detailed route (r26c)
--------------------------------

Without the balance, the first global route of the free placement left
498 units of overflow (M6 481; r25: 1,646), and its repairs ended at
-32.2 ps on the grant loop into ``u_port4/xbar_req_grant`` (r25: -62.7).
The detailed route went from 25,554 violations after its first pass to 53
after twelve passes (r25: 270): 25 end-of-line keep-outs, 10 shorts, 10
metal spacings, 5 end-of-line spacings, 2 cut spacings and 1 cut short.
41 of the 53 lie in x 210 to 230 um, y 70 to 80 um, in the south strip and
the bank channel near the middle of the band, on response crossbar and
``bank_rsp_tag`` nets. The final database and GDS were written, and
runs/nmb_r26_routed.png is drawn from that GDS by scripts/gds_picture.py.

The full sign-off run, flat timing, the lane-skew and clock-skew scripts
and the cell share of this top were started but did not finish: the
session ended first, and its machine was replaced, so the build folder
with r26c's databases is gone. Run r27 builds the same flow again from
committed files, with the changes that it lists, and its record has the
sign-off figures.

Not done
--------

The H-tree nets were not routed ahead of the buses with a non-default rule:
``set_nets_to_route`` keeps its list for the whole session (trial on r25),
and there was no time left in this run for a flow that routes the rest
around them. The post-route timing ECO was not run on this top. A trial of
the repair ECO (``flow/nmb/route_eco.tcl``, ``NMB_ECO=1``) on r25's routed
top, during this run, took the slow corner's worst setup from -192.7 to
-127.2 ps and the slew misses from 618 to 6 with the changed nets
estimated, but its incremental detailed route had to reroute 34,888 nets
and still showed 25,000 to 27,000 violations at 60 to 80% of its first
pass after 19 minutes, and was stopped. Its script changes were not kept.
