Top rebuilt against the routed partition
========================================

The routed partition's views (run r11) differ from those of its global
route in two ways that reach the top: the partition's abstract blocks its
edge rows from 0.535 um instead of 1.08 um, and the clock arrives 26 ps
sooner inside it (core_clk mean 195.2 ps against 221.4 ps at the slow
corner). The top's synthesis and placement follow the abstract, so ``make
nmb-gds`` rebuilt the top from synthesis: synthesis and placement with the
flow of commit 131a545 (the displacement limits in the tree and
global-route hooks), the tree with that of commit ec8e7ce (each SRAM on a
clock buffer of its own, one level above the register tree's leaves). The
run was started at 06:08; its detailed route does not fit in this session.

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (views of the partition's global route)
     - r12 (routed partition's views)
   * - core_clk mean, partition registers / top registers (ps)
     - 603.4 / 606.5
     - 560.0 / 563.1, after 3 balance buffers
   * - fab_clk early mean at the fast corner, top / partitions (ps)
     - 327.7 / 324.8
     - 286.8 / 283.3, after 15 balance buffers
   * - buffers where wires were over 170 um
     - 424 in 278 nets
     - 448 in 294 nets
   * - hold buffers
     - 782, and 7 input hold cells
     - 72, and 1 input hold cell
   * - setup WNS / TNS after the stage (ps)
     - -63.8 / -181.8
     - -34.5 / -202.2, worst ``u_port3/xbar_req_grant``
   * - hold WNS after the stage (ps)
     - -41.7 (``fabric2_rsp_rdata[6]``)
     - -10.0 (``fabric2_rsp_rdata[102]``)

The latencies count from the clock edge at the driver model's input, about
55 ps ahead of the pin at the slow corner, with estimated parasitics.

Global route
------------

The first pass (ten congestion iterations, 15 min 25 s) left 2,059 gcells
of overflow: M6 1,539, M4 458, M2 29, M7 18, M5 14, M3 1, in the band as
in run r10 (4,125 there). The repair that follows (7 min 19 s) split and
buffered nets, and the stage then routed the changed nets again with
``global_route -end_incremental``. Without options that call resets the
router to 50 congestion iterations and no allowed congestion, and it was
still running 40 minutes later; the stage was stopped there. Commit
89fba0c gives every incremental route of the stage the first pass's ten
iterations with congestion allowed; it has not been run yet.
