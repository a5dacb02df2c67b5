First placement of the top and flat timing across the hierarchy
===============================================================

The top was synthesized with the partition as a black box (RTL of commit
f954c45), floorplanned with the eight partitions in two rows of four and the
16 macros in the band, and placed against the partition's placed views
(abstract LEF and one Liberty file per corner, written from the placed
partition of run r01).

Floorplan
---------

The top's own cells and SRAMs take 48.8% of the core less the partitions
(2,703 um2 of cells and 11,236 um2 of SRAMs on 28,555 um2), against the
plan's 52%. Channels between partitions are 8.04 um and the macro channels
12 um, with every pair placed MY and R0 so the pins face the channel. The
picture shows the placed top, with the partitions and macros in blue, flops
in red and other cells in green.

The picture of this placement was replaced by that of run r05, which looks
the same apart from the cells in the channels.

Timing of the top alone
-----------------------

::

   tns max -48.5
   wns max -25.5
   u_port4/xbar_req_grant (nmb_port)     692.02  717.54  -25.52 (VIOLATED)

Flat timing at placement
------------------------

``scripts/flat_timing.tcl`` reads both placed netlists, links the top flat
and reports the three crossbar path groups of the design review. Slack in
ps at the slow corner, parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Partition
     - Grant loop
     - Request bus
     - Response
   * - u_port0
     - -122.1
     - 277.8
     - 61.6
   * - u_port1
     - -101.0
     - 354.7
     - 63.6
   * - u_port2
     - -118.1
     - 300.1
     - 104.8
   * - u_port3
     - -174.6
     - 206.1
     - 83.2
   * - u_port4
     - -124.9
     - 222.1
     - 101.5
   * - u_port5
     - -122.3
     - 319.0
     - 93.9
   * - u_port6
     - -123.2
     - 267.9
     - 92.5
   * - u_port7
     - -185.9
     - 178.9
     - 107.5

The grant loop fails on every port. The worst path runs from port 3's
arbitration register in the north-east corner to bank 0's arbiter in the
west and back to port 7 in the south-east, with about 300 ps of repeaters on
each crossing and a 138 ps input buffer of fanout 12 in the partition. The
registered grant and the AND-OR bus have room, as the plan intended.

::

   u_port3/arb_q[0]$_SDFFE_PN0P_/Q (DFFHQx4_ASAP7_75t_R)       126.5
   place23531/Y (BUFx24_ASAP7_75t_SL)                           222.3
   u_arbiter0/_305_/Y (OA211x2_ASAP7_75t_SL)                    526.7
   place18882/Y (BUFx12f_ASAP7_75t_SL)                          610.9
   u_port7/input304/Y (BUFx5_ASAP7_75t_R)                       857.2

The fix is the plan's fallback: each column's tap gets its own copy of the
four bank arbiters, fed by every port's request bits, so only the requests
cross the die and the grant returns from the port's own column.

M6 load at the column cuts
--------------------------

From the first global route of the placed top, in nets over tracks:

.. list-table::
   :header-rows: 1

   * - Cut
     - x (um)
     - All
     - South row
     - Band
     - North row
   * - column 0
     - 58.04
     - 1152/2768 (41.6%)
     - 251/979
     - 667/810 (82.3%)
     - 241/979
   * - channel 0-1
     - 110.08
     - 797/2768 (28.8%)
     - 139/979
     - 449/810
     - 209/979
   * - column 1
     - 162.11
     - 1978/2768 (71.5%)
     - 568/979
     - 861/810 (106.3%)
     - 551/979
   * - channel 1-2
     - 214.14
     - 976/2768 (35.3%)
     - 250/979
     - 416/810
     - 314/979
   * - column 2
     - 266.17
     - 2093/2768 (75.6%)
     - 620/979
     - 877/810 (108.3%)
     - 601/979
   * - channel 2-3
     - 318.20
     - 596/2768 (21.5%)
     - 76/979
     - 406/810
     - 114/979
   * - column 3
     - 370.24
     - 673/2768 (24.3%)
     - 96/979
     - 496/810
     - 88/979

The band is over its M6 capacity at the two middle columns while the rows
above the partitions stay at about 60%, and M7 carries only 6.7% of its
capacity. The global route ends with 298,321 overflowed resources, 137,163
of them on M6. The pass-through and the crossbar buses crowd into the band,
where the plan puts them over the partition rows. Routing is not attempted
until this is mended.

Not run
-------

No clock tree, so hold, skew and insertion are not judged. The flat timing
uses the partition's placed netlist and estimated parasitics, not
extracted ones.
