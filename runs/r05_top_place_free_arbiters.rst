Top placement with free arbiter copies, and flat timing
=======================================================

The top was placed again from the RTL with per-column arbiter copies
(commit 150d242 for the top, the link change of 19e1157 included in its
synthesis), without the arbiter regions of run r04, against the partition
views of run r03. Global placement converged this time (overflow 0.195 at
its last iteration) and the whole stage took 11 minutes.

.. image:: nmb_placed.png

Timing of the top alone::

   tns max -0.6
   wns max -0.6
   u_port3/xbar_req_grant (nmb_port)     692.03  692.62   -0.58 (VIOLATED)

Utilization is 49.6% (2,926 um2 of cells and 11,236 um2 of SRAMs on
28,555 um2) and the SLVT share 0.0% of 24,713 cells.

Flat timing at placement
------------------------

Slack in ps at the slow corner, both levels' placed netlists with estimated
parasitics:

.. list-table::
   :header-rows: 1

   * - Partition
     - Grant loop r02
     - Grant loop r05
     - Request bus r05
     - Response r05
   * - u_port0
     - -122.1
     - -84.0
     - 263.8
     - 160.8
   * - u_port1
     - -101.0
     - -51.9
     - 335.6
     - 166.4
   * - u_port2
     - -118.1
     - -78.0
     - 440.9
     - 150.6
   * - u_port3
     - -174.6
     - -87.0
     - 302.9
     - 97.4
   * - u_port4
     - -124.9
     - -97.0
     - 238.2
     - 106.9
   * - u_port5
     - -122.3
     - -40.4
     - 317.0
     - 151.3
   * - u_port6
     - -123.2
     - -67.5
     - 416.9
     - 143.5
   * - u_port7
     - -185.9
     - -71.9
     - 319.4
     - 107.9

The copies take 89 ps off the worst grant loop, but it still fails by up to
97 ps. The worst path now starts at port 3's request (north-east), crosses
to the column 0 copy in the west and returns to port 4 beside it::

   u_port3/u_local_arbiter/xbar_req_valid.../QN (SDFHx1)          63.6
   place21157/Y (BUFx3_ASAP7_75t_L)      fanout 16              357.6
   u_column0_arbiter2/_268_/Y (INVx1_ASAP7_75t_R)                 629.5
   u_port4/input341/Y (BUFx2_ASAP7_75t_L)                         804.5
   u_port4/u_local_arbiter/place2899/Y (BUFx10)   fanout 43       886.4
   u_port4/u_local_arbiter/arb_beat[55].../D (SDFHx1)            1037.8

About 290 ps go to the request crossing the die, 270 ps to the arbiter
copy, and 230 ps to the grant's fan-out inside the partition, where it
enables about 300 flops of the arbitration register, the transfer register
and the skid stage. The last part is the one within the partition's reach:
the grant can gate those registers' clocks through clock gates instead of
driving 300 mux selects, which leaves one clock-gate enable per group on
the grant's path. Buffering the request broadcast with fewer, larger
repeaters on M7 is the other lever. Neither has been tried yet.

M6 load after global routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Cut
     - All
     - Band r02
     - Band r05
   * - column 0
     - 1078/3139 (34.3%)
     - 82.3%
     - 76.9%
   * - column 1
     - 1801/3139 (57.4%)
     - 106.3%
     - 98.9%
   * - column 2
     - 1780/3139 (56.7%)
     - 108.3%
     - 97.2%
   * - column 3
     - 730/3139 (23.3%)
     - 61.2%
     - 64.7%

The band is just under its M6 capacity at the middle columns now, while the
rows over the partitions stay near 43%, and 10,044 gcells are still over
capacity after global routing. Detailed routing has not been tried.
