r31e and r32: the route ECO on run r31's swapped top
====================================================

Both runs start from run r31's routed top after its threshold-voltage ECO
(``5_5_vt_eco.odb``, partition of commit 2d12041) and run the repair ECO
of ``flow/nmb/route_eco.tcl`` with ``NMB_ECO=1``: repair_design, setup and
hold repair on the extracted wires, legalization of what changed, every
wire cleared and the top routed again in detail at fourteen threads. They
differ in where the guides of that route come from and in what else the
ECO does.

- **r31e** (commit 2d12041) gives every net the guides of a new global
  route of the whole top. Its repairs add 18 slew, 35 setup and 1 hold
  buffer (125 new or resized cells).
- **r32** (commit 3f62264) keeps the flow's guides on every net that the
  ECO leaves alone (40,248 nets) and gives only the 2,075 changed nets a
  new global route's. It also moves the second load off ``scan_out[58]``'s
  port net, puts 1,059 shift hold delay cells at the ports against the
  shift budgets (30 ps margin at each corner's mean ``test_clk`` arrival),
  and makes the one register-only clock leaf over 70 ps of slew at the
  slow corner (``clkbuf_leaf_28_noc_clk_root``) a BUFx16f.

Both were signed off without drc, bench, coverage, mutants and rtl, in a
copy of their commit with r31's partition views
(runs/r31e_top_signoff.txt, runs/r32_top_signoff.txt).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r31 (no route ECO)
     - r31e
     - r32
   * - func setup, SS
     - -51.7 ps, 6 endpoints
     - -124.9 ps, 68 endpoints
     - -66.3 ps, 8 endpoints (grant loop)
   * - func hold
     - met
     - -32.7 ps at FF, 12 endpoints
     - met
   * - shift hold, FF
     - -45.5 ps, 135 endpoints (AHB-Lite inputs)
     - -47.4 ps, 258 endpoints (AHB-Lite registers)
     - -25.8 ps, 4 endpoints (``scan_in[57]``)
   * - shift output hold, FF
     - -0.3 ps, 1 endpoint
     - -9.5 ps, 247 endpoints
     - met
   * - slew misses, SS
     - 73 (worst 466.6 ps)
     - 135 (worst 633.3 ps)
     - 20 (worst 457.1 ps)
   * - clock slew, TT
     - 63.2 ps, 18 pins
     - 100.3 ps, 23 pins
     - 84.9 ps, 18 pins
   * - router violations at the end
     - 3
     - 0
     - 20
   * - routing and LVS
     - 3 M3 spacing faults
     - pass
     - 3 shorts and 17 rule faults by the response crossbar (x 272 to 273 um)

The new global route of r31e moved wires of nets that the ECO never
touched, the clock nets among them, and every timing figure got worse.
Keeping the flow's guides in r32 keeps most of r31's timing and adds what
the ECO's own changes give: the slew misses fall from 73 to 20, func hold
stays met, and shift hold at the ports falls from 135 endpoints to 4. The
last of them, ``scan_in[57]`` into an AHB-Lite scan input, had no func
setup room left for a cell. But setup is 14.6 ps worse than r31's on the
same grant loop, the upsized clock leaf reads 84.9 ps of clock slew where
r31 read 63.2 ps, and the detailed route ends with 20 violations, three of
them shorts, in one spot of the response crossbar. Why the leaf got worse
was not examined.

The ECO therefore stays off by default. The shift hold cells at the ports
are the part that worked, so from commit ddb8471 the tree stage puts them
in (``flow/nmb/shift_port_hold.tcl``), where the later repairs and the
route see them.
