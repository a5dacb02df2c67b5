First synthesis and placement of nmb_port
=========================================

The partition was synthesized from the RTL of commit c1e8851 at the slow
corner and placed on its own floorplan (commit 4e0eb40 of the flow).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 20,265
   * - Cell area
     - 3,404.7 um2
   * - Flops
     - 7,332
   * - Placed instances, taps included
     - 21,187

The reorder buffer and the VC1 receive FIFO hold most of the flops (see the
unit table of the plan). The outline followed from this area: 3,404.7 um2
plus the scan swap at 58% gives 268 rows, so the partition is
96.024 x 74.52 um instead of the first estimate of 96 x 62 um.

Reorder depth
-------------

The depth stays at the planned 12 entries. With it the placed design holds
8 x 21,187 partition instances and 22,721 top instances, about 192,200 in
all against the customer's 193,000. A depth of 14 adds about 500 cells to a
partition (two entries of 128 data bits and their metadata), which brings a
partition nearer 22,000 but the block to about 196,000, further from the
total. The clock tree and hold repair will add to both.

Placement
---------

The picture shows the placed partition, outer edge (NoC and fabric pins) at
the top, flops in red and other cells in green. Flops fill most of it.

.. image:: nmb_port_placed.png

::

   tns max -12101.9
   wns max -100.2
   fabric_rsp_rdata[10] (output)          50.00  148.26  -98.26 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Failing paths
     - Count
     - Worst (ps)
     - Cause
   * - ``fabric_rsp_*`` outputs
     - 130
     - -100.2
     - RTL: the pins were driven from the core_clk FIFO storage through the
       fab_clk read mux, so the 1.0 ns crossing bound less the 950 ps
       output budget left 50 ps
   * - ``xbar_req_*`` outputs
     - 10
     - -1.1
     - the flop, the QN inverter and the port buffer against a 120 ps budget
   * - ``tx_link``
     - 61
     - -3.7
     - ``tx_fclk`` has no inverter or buffer delay before the tree

Without the fabric response paths WNS is -3.7 ps and TNS -32.8 ps.
Utilization is 58.7% of the core and the SLVT share 24.0% of cells.

Fix
---

Commit 49c5d45 puts a fab_clk register in front of every ``fabric_rsp``
pin, loaded as the read pointer moves, so a stream still gets one response
per fab_clk cycle. The partition has not been placed again with it in this
record.
