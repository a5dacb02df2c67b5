r34: lane trim in the partition, guided upper clock nets at the top
=====================================================================

Run r34 is run r33 (runs/r33_rebuild.rst, RTL of commit 1072e55) with two
changes to the flow: the partition gets a receive lane trim after its lane
ECO's second route (commit e117f10), and the top is built again from the
tree with its upper register-tree buffers among their loads and route
guides on every upper clock net (commit 443be35). Both levels were built by
make in the main checkout's build folder: ``make nmb_port-gds
nmb_port-views`` and then ``make nmb-gds``, each signed off with
``signoff run --record`` (runs/r34_port_signoff.txt,
runs/r34_top_signoff.txt). Flat timing and the skew scripts are in
runs/r34_flat_excerpts.txt; ``make cell-share``, ``make
abutted-port-buffers``, both scan flushes and ``make -k handoff`` were run on
r34 as well. ``make xcheck`` was not run again: it simulates the RTL, which
is that of r33.

Why the top was built again
---------------------------

Run r33's top missed func hold by 46.4 ps and shift hold by 46.4 ps at FF,
behind one branch of the ``core_clk`` register tree. The tree builder had
placed that branch's upper buffer, ``clkbuf_1_1__f_core_clk_root_regs``, at
(145.6, 129.3) um for the sinks as they stood before the flow moved the
register branches to the H-tree root, and it drove nine leaf buffers at
x = 180 to 237 um in the band. The routed net ran north over the partitions
on M6 and M7 and back down: sign-off read 366.3 ps of slew at the far leaf
buffers' inputs at SS. The same leaf buffer took 63.7 ps at FF on the tree
stage's placement parasitics and 150.3 ps on the routed wires, so its
registers clocked about 120 ps later than the tree stage's hold repair had
seen (a timing session of each database, run for this record).

The top r34
-----------

Commit 443be35 does three things:

- the tree builder's upper buffers of the ``core_clk`` register tree and of
  the AHB-Lite shadow tree move to the centroid of their loads at the tree
  stage, the deepest level first (``clkbuf_1_1__f_core_clk_root_regs`` from
  (145.9, 129.5) to (206.6, 116.3) um; four buffers in all, the ``fab_clk``
  ones stay in their region);
- every clock net driven by a buffer that also drives a buffer or a clock
  gate, with a load 20 um or more from the driver, gets the trunks' guides
  before the detailed route: an M6 spine along the driver's row and an M5
  rib to each pin (29 nets; among them the H-trees' source nets in the
  clock mux cells, which the trunk names did not match);
- the detailed route gets sixteen passes instead of twelve.

From the stage logs: the tree stage's hold repair inserted 998 buffers and
its shift hold step 143 cells between registers (140 endpoints in the first
round, worst -54.1 ps) and 528 at the ports; the global route's first
pass left 50 units of overflow (r33: 35), and its repair_design inserted 1,348 buffers in 615 nets and the setup repair 21;
the detailed route ended with 1 violation after 16 passes (r33: 18 after
12); the threshold-voltage ECO made 724 swaps for setup and 12 for hold.

.. list-table::
   :header-rows: 1

   * - Item
     - r33
     - r34
   * - func setup, SS
     - met (+1.5 ps)
     - -21.0 ps, 3 endpoints (grant loop, ``u_port0/xbar_req_valid`` to
       ``u_port7/xbar_req_grant``)
   * - func hold
     - -27.5 ps at TT, -46.4 ps at FF
     - met at every corner (+4.6 ps at FF)
   * - shift hold, FF
     - -46.4 ps, 222 endpoints
     - -38.3 ps, 206 endpoints, all D pins (200 ``core_clk`` configuration
       shadows, 6 AHB-Lite register file bits)
   * - slew misses, SS
     - 53 (worst 366.3 ps, a clock leaf buffer's input)
     - 37 (worst 455.4 ps, response crossbar), no clock buffer
   * - clock slew, TT
     - 60.5 ps, ``u_bank3/rsp_upper_q``
     - 72.6 ps, 18 pins (16 on one ``noc_clk`` leaf)
   * - router violations, shorts
     - 18, 6 shorts
     - 1 (M2 spacing against an SRAM), no short
   * - LVS, DRC
     - fail on the shorts
     - pass (the items fail only on the rows ``nmb:lvs`` and ``nmb:drc``,
       which had nothing left to hold; the rows are removed)
   * - port-buffer check
     - passes
     - passes
   * - core_clk skew over both levels, flat, SS
     - 141.0 ps
     - 56.1 ps (crossbar pairs up to 39.1 ps)
   * - receive lane skew, flat, SS
     - -23.3 to +46.1 ps
     - -23.3 to +33.5 ps
   * - flat func setup, SS
     - core_clk -81.6 ps, path delay -200.4 ps
     - core_clk -86.4 ps, path delay -198.1 ps
   * - flat hold, fast
     - core_clk -48.1 ps, noc_clk -3.2 ps, shift -48.1 ps (251)
     - core_clk met, noc_clk -8.5 ps (44), shift -31.2 ps (1,139)
   * - top cells, utilization
     - 34,078, 52.2%
     - 34,116, 52.3%
   * - power, IR drop
     - 178.0 mW
     - 178.0 mW; 1.16% VDD, 1.10% VSS

Sign-off gives ``SIGNOFF FAIL`` with 21 checks passed. drc and lvs fail
only on the pending rows ``nmb:drc`` and ``nmb:lvs`` ("nothing fails under
the pending row"); every other item of both passes, so the rows are taken
out of ``signoff/pending``. A run of those two groups alone on the same
database without the rows passes both (lvs 7 of 7 items, drc 3 of 3;
runs/r34_top_lvs_drc.txt).

What r34 shows
~~~~~~~~~~~~~~

- The guided upper nets route as the tree stage estimated them: func hold,
  which the tree stage repairs on placement parasitics, is met at every
  corner, and the ``core_clk`` skew over both levels falls from 141.0 to
  56.1 ps.
- The shift hold misses are D pins that the tree stage's shift hold step
  never saw. It times shift with ``scan_en`` at 1, and a session of the
  flow's timer set up that way reports ``u_ahb_regs/cfg_win_lo[0]``'s D
  pin as unconstrained on the routed top, while with ``scan_en`` left free
  it reads the pin 38.3 ps short at FF, as sign-off does (40.7 ps short on
  the tree stage's database). The cell library makes SDFHx1's D hold check
  only with the scan enable low (``when : "(!SE * SI)"`` and the like),
  but a test of two scan flops with SE held at 1 kept the check in both the
  flow's timer and sign-off's, so why the constant hides it in the design
  was not found.
- 16 of the 18 clock pins over the slew limit hang on the ``noc_clk`` leaf
  ``clknet_leaf_28_noc_clk_root``, which also carries the tree builder's
  dummy load buffer ``clkload31``, so the new guide rule took it for an
  upper net and gave each of its 18 registers a rib of its own.
- The setup miss on the grant loop is new at sign-off (r33: met by 1.5 ps);
  it was not examined further.
- Flat shift timing now misses hold at the D pins of the partitions'
  receive capture flops behind ``rx_link`` (-31.2 ps at the fast corner,
  1,139 endpoints). The shift budget of those inputs counts from the top's
  mean ``test_clk`` arrival, and the capture flops take ``test_clk`` about
  70 ps later through the partitions' receive clock muxes. Sign-off does not
  see these pins in shift (row ``nmb:constrained:clock/shift``).

The partition r34
-----------------

The partition's lane trim (``flow/nmb_port/lane_trim.tcl``) times every
receive bit on the lane ECO's second route, extracted, at the three
corners, and swaps flavours on the chain of each bit beyond 35 ps, one
flavour step at a time. It found ``rx_link[47]`` at 46.1 ps and made one
of its matched delays LVT (``match_rx_link_47__1212757``, BUFx2 RVT to LVT),
which brought it to 33.5 ps; the lane check then read every bit within
40 ps (-22.9 to +33.5 ps at the slow corner). The first version wrote the
database from the trim's own session, after the extraction, and the
partition's sign-off then failed routing (M2 to M4 minimum area and corner
spacing on thousands of wires) and lvs (13 wires missing from the GDS):
extract_parasitics drops the wires' patches. The trim now writes its swaps
to a file, and ``lane_trim_apply.tcl`` makes them on the route as written,
as the threshold-voltage ECO does. Sign-off gives ``SIGNOFF PASS nmb_port:
27 passed`` with setup +7.7 ps and hold +4.8 ps, as in r33; the scan flush
passes on all 7 chains.

Hand-off
--------

``make -k handoff`` rebuilt the views of both levels from r34 in
``build/handoff/``; the LEF check and the model check are given in
``signoff/pending`` (row ``model-check``) and in the integration notes.
