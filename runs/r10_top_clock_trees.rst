Top clock trees, second pass
============================

Run r09 left the partitions' registers about 710 ps after the top's
``core_clk`` pin (limit 590 ps), setup at -153.4 ps and hold at -49.6 ps
after the tree. This run reworked the top's tree stage
(``flow/nmb/clock.tcl``, ``flow/nmb/clock_pre.tcl``) in trials on the
top's placement of commit c47ff3e, then built the tree of record at commit
7c58a6b. Latencies are at the slow corner with estimated parasitics and
count from the clock edge at the driver model's input (about 51 ps ahead
of the pin), as the tree stage prints them.

Trials
------

Each trial ran the tree stage in a scratch variant of the work area. The
first five used the partition's views of its earlier global route (LVT
tree, 253 ps mean insertion inside the partition).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - trunk repeater only past 110 um; pair buffers drive the four pins of
       their two columns without column buffers
     - partition registers 687 ps mean (r09: 708); the wire from a pair
       buffer to the pins took 78 ps and the pins' slew was 243 ps, so the
       column buffers went back
   * - 2
     - column buffers back; SLVT clock mux and H-tree cells
     - partition registers 635 ps mean
   * - 3
     - tree repair after splitting wires over 100 um
     - the noc_clk reset fan-out path went from -162 ps to within the
       -58.8 ps of the stage; 4,454 buffers were added, and the hook's own
       legalization failed on 104 pass-through buffers over the partitions
       (DPL-0036), since it ran without the top's displacement limits
   * - 4
     - fab_clk registers balanced against the partitions at the slow corner
       by the builder's macro tree
     - fabric input hold at ``u_port4/fabric_req_wdata[101]`` stayed at
       -24.5 ps; the macro tree reached the partitions' ``fab_clk`` pins
       with 238 ps of slew
   * - 5
     - fab_clk H-tree like core_clk's; balance at the fast corner; means
       over flip-flops only (the lockup latches read -500 ps on core_clk
       and -1,000 ps on fab_clk and had pulled a first fab_clk mean down
       to 86 ps, so that the balance loop added buffers that moved nothing
       it measured)
     - taken into the tree of record

The partition's tree was rebuilt of SLVT buffers at the same time (commit
6d334dc). Its views from the new global route (``make`` target
``nmb_port-views`` on ``5_1_grt.odb``, one corner a session) give a mean
core_clk insertion of 221.4 ps inside the partition at the slow corner
(196.5 to 244.5 ps), against 253.2 ps with LVT buffers; rx_fclk reaches
its registers in at most 282.9 ps.

Tree of record
--------------

Built from the same placement against those views (the partition's abstract
is the same file as the one the top was placed with).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - core_clk, partition registers, mean (ps)
     - 708
     - 603.4
   * - core_clk, top registers, mean (ps)
     - about 700
     - 606.5, after 5 balance buffers
   * - fab_clk, early arrival at the fast corner, top / partitions (ps)
     - not balanced
     - 327.7 / 324.8, after 19 balance buffers
   * - buffers added where wires were over 170 um
     - none
     - 424 in 278 nets
   * - hold buffers
     - 1,076
     - 782, and 7 input hold cells
   * - setup WNS / TNS after the stage (ps)
     - -153.4 / -3,846.8
     - -63.8 / -181.8
   * - hold WNS after the stage (ps)
     - -49.6 (fabric input)
     - -41.7 (``fabric2_rsp_rdata[6]``)

Subtracting the 51 ps of the driver model, the partitions' registers see
``core_clk`` about 552 ps after the pin on average; the flat clock report on
the routed levels gives the figure that counts.

What is still open after the stage:

- Setup: the worst paths run from the top's core reset synchronizer
  through the column arbiters' grant logic into ``u_port*/xbar_req_grant``
  (-63.8 ps), then cfg_ready and the response data into the partitions.
- Hold at the fabric response outputs (-41.7 ps): they run straight from
  the partitions' pins to the top's ports, with no room for a delay cell
  between the partition and the die edge, and with 5% derates on both
  clock branches (about 330 ps each at the fast corner) the partitions'
  launch and the top's reference no longer share enough of the tree.
