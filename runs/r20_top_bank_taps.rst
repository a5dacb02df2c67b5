Top with the request bus as column taps
=======================================

Runs r14, r17 and r19 showed the same fault from three sides: each bank's
request bus was one eight-port AND-OR inside the bank, so every port's
128-bit word went to every bank, and wherever the placer or the band
channels put those AND-ORs, the words of all eight ports met in the band's
middle (r19: 18,916 units of global-route overflow after the tree, r17
with the bank cells on their channels 68,275). The plan's floorplan had
asked for "the column's AND-OR taps" in each column; the RTL had not built
them. Commit 995c4e7 does: each bank's bus is a chain of four taps
(``nmb_bank_tap``), one per partition column, which registers the bank's
grant for its column's two ports from the column's own arbiter copy and
ORs their words into the 149-bit bus from the neighbouring column. Only
the four buses cross between columns. The bench (25 of 25 items), coverage
(100% of 569 lines and 230 branches) and mutants (29 of 30 and 20 of 20,
the one survivor as before) are unchanged.

Two variants went side by side from synthesis, against a copy of the
partition views of run r16 (``PORT_VIEWS``; the abstract is the same as
r21's, byte for byte): ``banks crossbar``, where ``band_channels.tcl``
deals each column's taps, each bank's own cells and each port's response
cone onto their column's channels after global placement, as the plan's
floorplan has it, in the work area; and ``none``, global placement alone,
in a scratch area with ``NMB_BAND_CHANNELS=none`` on the make command line.
Each was judged at the first global route of its placed database
(``make nmb-grt``, ``scripts/m6_cut_load.tcl``, ten congestion iterations).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``banks crossbar``
     - ``none``
   * - cells dealt onto the channels
     - 15,060 (1,231 to 2,777 a channel, 144 to 234 um2 on 413 um2)
     - none
   * - placement repair, worst setup
     - -72.7 ps, the noc_clk reset to a west stage-2 flop
       (``u_pass_through/west_out[283]``)
     - -118.7 ps at the same flop; the placement report reads -76.9 ps
       there and -2.0 ps on core_clk (``u_port4/xbar_req_grant``)
   * - top utilization after placement
     - not read
     - 53.1% (cells 3,921 um2)
   * - after the tree stage's repair: setup
     - -40.1 ps (``u_port3/xbar_req_grant``), 684 endpoints before the
       repair
     - -34.5 ps (``u_pass_through/west_out[283]``), 11 endpoints before
       the repair
   * - after the tree stage's repair: hold
     - -20.6 ps (``fabric1_rsp_rdata[36]``), 931 hold buffers
     - -18.4 ps (``fabric2_rsp_rdata[36]``), 1,186 hold buffers
   * - first global route: gcells over capacity
     - 7,274
     - 568
   * - M6 nets at the column cuts, share of tracks over the die's height
     - 53.3% to 80.3% (band 64.7% to 90.1%)
     - 26.3% to 61.4% (band 30.9% to 66.8%)

Dealt onto the channels, the taps and the response selects of a column
sit in the channels under its own partitions, so the words of the
column's two ports stay local, but the four banks' buses and read data
then have to enter every channel's mouth, and the column cuts through the
channels carry 80% of their M6 tracks. Placed freely, global placement
spreads the same cells over the six middle channels and the gaps between
banks (``runs/nmb_r20_cts.png``), and the cuts stay under 62%. Of the 568
gcells left over capacity with ``none``, most are single tracks in the
8 um channels between partitions, where the pass-through's repeaters
cross (``m6_cut_congestion.rpt``); the taps' buses appear in a few near
x = 218 um. So the band is placed freely (commit ed92f19), and ``none``
went on to the route.

Tree and global route
---------------------

The tree stage (``make nmb-cts``, 7 min) and the global route of
``none`` (26 min 38 s at eight threads, ten congestion iterations, the
stage's own repairs left out as before): 574 gcells over capacity and 906
units of overflow after the iterations (``congestion.rpt``; M6 860 and M4
34 units before them), against 18,916 units in r19 and 2,034 in r14. The
detailed route started at 01:24 at fourteen threads with twelve passes
(``NMB_ROUTE_PASSES = 11``).
