Partition global and detailed route
===================================

The partition's tree of run r06 (commit 162dfac, RTL 75fe9d7) went on to
global and detailed routing on M2 to M5 with eight threads.

Global route
------------

.. image:: nmb_port_grt.png

The picture shows the globally routed partition (flops red, clock cells
yellow, other cells green): the capture and launch bands along the north
edge and the crossbar registers along the south edge stay in place, and
the hold buffers fill the rest of the core.

The global route had no overflow, and repair against its parasitics met
both checks with the 5 ps margins::

   M2              150237         71474           47.57%             0 /  0 /  0
   M3              244851        123361           50.38%             0 /  0 /  0
   M4              188678         37214           19.72%             0 /  0 /  0
   M5              180695         18140           10.04%             0 /  0 /  0

   final |  0 |  116 |  80 |  0 |  5 |  +0.1% |    5.024 |  0.0 |  0.0 |  0 | xbar_req_wdata[104]
   final |  0 |  272 |   0 |  +0.6% |   3.905 |   0.000 | u_reorder_buffer/rsp_rdata[14]$_DFF_P_/D

Setup WNS is +5.0 ps and hold WNS +3.9 ps after 80 buffers, 116 resized
cells and 272 hold buffers. check_antennas found no violation (the ASAP7
technology LEF has no antenna rules), but the repair step still took about
10 minutes, so the top skips it.

At this stage the partition has 25,917 cells (3,743 hold buffers from the
tree stage, 434 matched delays and 272 hold buffers from this one) and a
utilization of 69.0%, against 58.1% as placed.

Detailed route
--------------

The detailed router converged slowly. The first pass took 23 minutes and
each repair pass 10 to 25 minutes on eight threads, beside the top's runs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 13,127
   * - 1
     - 1,507
   * - 2
     - 1,169
   * - 3
     - 76
   * - 4
     - 23
   * - 5
     - 6
   * - 6
     - 0

The sixth pass, on the stubborn tiles, took about 25 minutes and left no
violation. The router's antenna step after it was still running when this
record was written, so the partition has no final database, GDS, extracted
timing or sign-off run yet.
The slow first pass comes from the density after the tree: the hold
buffers on the scan links and the matched delays add about 30% to the
placed cell count, in a core sized at 58% for the placed netlist.

Partial sign-off on the global-routed database
----------------------------------------------

While the detailed route ran, ``signoff`` was run with ``--only
size,structure,crossings,placement,macros,grid`` on a copy of the
configuration that names the global-routed database (commit e0a92e0,
configuration otherwise as committed)::

   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 23 s
         note: the design has 18285 of the 44000 cells planned
   PASS  structure    7 of 7 items passed, 23 s
         note: latches that are listed: 2
   FAIL  grid         6 of 7 items passed, 23 s
         fail pins: 704 supply pins are on no net of their kind
   FAIL  crossings    5 of 7 items passed, 43 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry:
         u_fabric_port.fabric_rsp_rdata[63] (fab_clk) to scan_out[3] (core_clk),
         u_rx_link.u_error_count.count_gray[3] (rx_fclk) to scan_out[6] (core_clk)

The grid misses are buffers that the global route's repair added without
supply connections; the flow now runs ``global_connect`` after global
routing (e391ede). The crossings misses are the chain ends into
``scan_out``, which func mode times against ``core_clk`` since e9931ff.
Both stand in ``signoff/pending`` until the next full run.
