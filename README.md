# Rumoi-NMB

`nmb` is the eight-port NoC-attached memory block of a 7-nm NoC FPGA: 32 KB in
four banks of 2 x 2 `fakeram_256x64` macros, eight ports that each take read and
write packets from a 144-bit source-synchronous NoC link or valid/ready requests
from the fabric, an 8x4 request and a 4x8 response crossbar, AHB-Lite
configuration registers, and a 2 x 288-bit NoC pass-through. It is built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, in two levels: the port partition
`nmb_port`, hardened once and placed eight times, and the top `nmb`.

![The routed top nmb with its eight partitions (run r34), drawn from its GDS without the M8 and M9 grid and the boundary layer by scripts/gds_picture.py (hide=80,85,90,235); the partitions and channels show as one dense layer in the default colours](runs/nmb_r34_routed.png)

**Status: the partition is signed off; the top is not.** Commit 1072e55
changed the RTL at both levels to mend two reset faults, and the bench's
run `reset_edges` (commit 70d4b4a) checks both at the pins. On a core
reset alone the fabric port's pins now change only after `fab_clk` rising
edges: the core reset reaches the fabric side through a two-flop
synchronizer behind its reset synchronizer, the port closes on the second
or third `fab_clk` edge after `core_rst_n` falls, and the requests that
the core side had not executed are dropped without a response. And
`ahb_hreadyout` is high while `fab_rst_n` is asserted, as AHB-Lite
requires. `reset_edges` fails on the RTL before 1072e55 with 11 errors and
passes on it, as do the other eleven runs at both levels. The RTL was
frozen at commit 75fe9d7; the two changes since, each with its reason, are
listed in doc/plan.rst (RTL freeze).

Run r34 (runs/r34_rebuild.rst) is the delivered layout, on that RTL. The
partition is run r33's with a receive lane trim after its lane ECO
(commit e117f10), which took `rx_link[47]` from 46.1 ps to 33.5 ps at the
slow corner; its full `signoff run` is `SIGNOFF PASS` with setup +7.7 ps
and hold +4.8 ps (runs/r34_port_signoff.txt). The top was built again from
the tree with the flow of commit 443be35: the upper buffers of its register
trees stand among their loads, every upper clock net gets route guides of
its own, and the detailed route has sixteen passes. Its sign-off is
`SIGNOFF FAIL` with 21 checks passed (runs/r34_top_signoff.txt). Against
run r33, func hold is met at every corner (r33: -46.4 ps at FF), every
item of LVS and DRC passes (the two groups fail in that run only on the
pending rows `nmb:lvs` and `nmb:drc`, which had nothing left to hold and
are taken out), the route ends with one M2 spacing fault and no short
(r33: 18 violations, 6 shorts), no clock buffer is over the slew limit, and in flat
timing the `core_clk` skew over both levels is met (56.1 ps at SS, r33:
141.0 ps) and every receive bit is within 40 ps (lane-skew-rx closed). What
is open at the top: func setup by 21.0 ps at SS on three endpoints of the
grant loop (r33: met by 1.5 ps), shift hold by 38.3 ps at FF at 206 D pins
(the `core_clk` configuration shadows fed from the AHB-Lite register file,
and six register file bits), 37 slew misses at SS (23 on response
crossbar pins), 72.6 ps of clock slew at TT at 18 register clock pins
(limit 60), and the route's one spacing fault. The shift hold misses were hidden from the tree
stage's repair, which timed shift with `scan_en` at 1: the flow's timer
then reports those D pins as unconstrained, while with `scan_en` free it
reads them as sign-off does (cause not found); 16 of the 18 clock pins
hang on a `noc_clk` leaf net to which the new guides gave one rib for each
register. The rows whose reasons begin with 'tool:' stay open
(signoff/pending). Flat
timing, the skew scripts, cell share, the port-buffer check and both scan
flushes were run on r34 (runs/r34_flat_excerpts.txt), and `make handoff`
rebuilt the hand-off views in `build/handoff/` from r34.

Run r35 (runs/r35_trial.rst) tried two changes to the top's flow on r34:
leaving `scan_en` free in the tree stage's shift hold step took the shift
hold misses at FF from 206 D pins to 8 (-7.6 ps), and guiding only clock
nets whose loads are at least half buffers took the clock slew to 60.6 ps
at one pin, and the route ended clean; but func setup was 26 ps worse
(-47.4 ps), the slew misses at SS rose from 37 to 60 and flat timing was
worse, so r34 stays the delivered run. Both changes are in the flow behind
`NMB_SHIFT_SCAN_EN_FREE=1` and `NMB_GUIDE_UPPER_HALF=1`, off by default.

Run r32 (runs/r32_route_eco.rst) tried the repair ECO on the routed top
(`NMB_ECO=1`) on r31's database, with the flow's guides kept on every net
that the ECO leaves alone. It cut the slew misses from 73 to 20 and shift
hold at the ports from 135 endpoints to 4, but left setup 14.6 ps worse
and 3 shorts, so it stays off by default; its shift hold cells at the
ports went into the tree stage from commit ddb8471, where they met the
AHB-Lite inputs in r33.

The partition `nmb_port` has a receive lane ECO in its build: its first
detailed route is timed at the three corners, each `rx_link` bit's matched
delays are sized again, input buffers that the same timing reads within
6 ps of a hold miss become hold buffers, and the block is routed once
more. A lane trim then swaps flavours on the chains of the bits that the
second route left within 5 ps of the limit, without routing again, and a
check times every bit and reports any bit beyond 40 ps; the build goes on
so that the rest can be signed off. In r33 and r34 the ECO took the bits
from up to 116.1 ps to within 40 ps on all but `rx_link[47]` (46.1 ps after
the second route, as the plan times a net that loses a stage with its pin
loads only), and in r34 the trim made one of its buffers LVT (33.5 ps). Its fabric inputs carry a hold budget 110 ps ahead of the mean
`fab_clk` arrival, its threshold-voltage ECO puts every transmit bit's
port buffer one flavour slower for shift-mode output hold, and its
abstract obstructs each layer over the bounding box of its own shapes,
carried out to the outline where it ends within 0.1 um of it.

The top `nmb` has a 428.28 x 205.20 um outline (87,883 um2, inside the
die-area goal), 7.08 um strips of cell rows on either side of the macro
row, and a threshold-voltage ECO on its routed database. Its H-trees' and
noc_clk's trunk nets, and every other clock net that drives a buffer or
a clock gate over 20 um or more, get their own route guides (an M6 spine
along each driver's row) before the detailed route, the tree builder's
upper register-tree buffers move to their loads' centroid, each root branch
has a repeater, the tree stage adds shift-mode hold delay cells between registers and at
the ports (against the shift budgets at each corner's mean `test_clk`
arrival) and moves registers far from their leaf to a nearer one, and the
ECO leaves clock cells alone and swaps for hold only where every path
through the cell has setup room. The repair ECO on the routed database
(`NMB_ECO=1`, flow/nmb/route_eco.tcl) is off by default (run r32).
Four rows of `signoff/pending` give reasons that begin with 'tool:', where the `signoff` command cannot serve this design (tried again in the top's sign-off of run r34, with the same result), and say which of the project's own checks stands in: sign-off takes one Liberty view a corner for the partition in every mode, so in shift mode its receive clock pins have no clock and 24 scan outputs are untimed (the flat shift-mode timing of `make nmb-flat` stands in), and its parasitics check counts the 4,536 nets joined by abutment as unextracted (the detailed route's hook `flow/nmb/detail_route_post.tcl`, which fails on any other net without a wire, stands in), and its port_buffers item finds no buffer on the 4,528 ports that are partition pins by abutment, whose buffers stand inside the partition (`make abutted-port-buffers` stands in, and passes on run r34).
`signoff/pending` lists every known miss with its figure.

Known weaknesses: in the runs of `signoff run signoff/nmb.toml --only
bench,coverage,mutants` and `signoff run signoff/nmb_port.toml --only
bench,coverage,mutants` on commit b0365da, one mutant survives at the top
and none in the partition's draw. The survivor inverts the clock at the
clock gate of entry 1 of port 7's VC0 receive FIFO. That entry takes its
word from the capture flops, which change only on the rising edge, so it
loads the same word half a cycle early, and the read side looks at an entry
only behind the synchronized write count. No input at the pins shows it in
zero-delay simulation, only timing would. The bench's NoC node drives each
`rx_link` word only in its valid window, with random bits between windows,
which fails a copy of the RTL that captures on the falling edge but passes
one with this clock gate inverted (runs/bench_rx_window.rst). Sign-off's bench may not reach inside the design, so it cannot watch the
partitions' crossbar pins, and a bank arbiter copy that falls out of step
shows at the block's pins only through the lost or corrupted beat of a
double grant. `scripts/grant_check.sh` runs every bench run with a monitor of
those pins (exactly one grant per requested bank in every cycle) on the RTL,
as `make grant-check` and in CI (`scripts/ci.sh`), but has not run on a
netlist (runs/grant_check.rst). Since commit 6a29a5e the monitor also fails
when a partition presents a beat at those pins between a core reset and the
first load after it, and `test=reset_core` has 32 rounds in which a dropped
read that still reached its bank after the release would return its data
for the port's next read. A fault that keeps the local arbiter's skid beat
through the reset passed every bench run and the grant check before; at the
block's pins it shows only in that narrow case (8 of the 32 rounds), and
both checks now fail on it (runs/dropped_beats.rst). The bench holds three reset synchronizers to their exact release
edge (the partition's receive one and its one on `fab_rst_n`, and the
top's `noc_clk` one). A lost first-stage reset in any of the others could
survive another draw. The fabric reset
crossing of the RTL uses counted holds, which the crossing model does not
check; it rests on the bench's reset runs. The flow cannot time the
transmit outputs against `tx_fclk` with two corners loaded, so it leaves
them out of its repairs, and only sign-off and the lane-skew script judge
them. The partition's flow times func only, so shift-mode hold at the scan
inputs is met by a fixed rule (two delay cells behind each scan input whose
chain starts on a receive-clock flop), which only sign-off checks. The
flow's extraction reads the crossbar response inputs' hold about 4.5 ps
worse than sign-off. The partition's hold margin at the fast corner is
4.8 ps in run r34 (1.55 ps in r28, -0.98 ps in r27l); since r28 the lane
ECO turns those inputs' buffers into hold buffers before the second route,
because after it the routing of four of them did not land on a hold
buffer's pins. The partition's ECO session times func only, so shift-mode
output hold at the transmit pins rests on a fixed rule (every transmit port
buffer one flavour slower, run r28), which only sign-off checks. The
partition's timing views once did not repeat on one arc: the falling-edge
table of the forwarded clock output `tx_fclk` against itself read
-1,000.7 ps in one session and `INF` or 5.1e34 in another
(runs/r21_port_hold_buffers.rst); the views now give that pin one arc from
`core_clk` with the delay and slew read from its clock path
(flow/lib/views.tcl), and the arc against itself is not written.
The top of run r23 was synthesized and placed first against views written from the partition's tree stage, while the partition routed, and was then placed again against the routed partition's views before its tree, so the final top is the one that a clean `make` builds. `test_mode` is held constant in both modes, so no repair buffered it and sign-off's slew check failed on it in r23 (2 ns); from r24 the tree stage's repair lifts its case analysis and buffers it, and r25's sign-off finds no slew miss on it. The partition's abstract obstructs each layer over the bounding box of its own shapes (run r27l); where a routing layer's box ended 31 nm inside the inner edge, the top's detailed route left 41 M3 spacing faults against it, and since commit 4e6633d such a box is carried out to the outline (none left in run r28's trial top t28). The top's
global placement returned to an earlier state at an overflow of 0.25 once
its regions converged in run r19 (it converged to 0.0994 in run r20), and
without regions it puts the inverters behind the pass-through flops far
from their margins (run r19). Run r34 shows these weaknesses in the top's flow: the flow repairs hold only at the tree stage, on placement parasitics, so a clock net that the router takes round a crowded region clocks its registers later than that repair saw (r33's late branch; from r34 the upper clock nets have guides, but the leaf nets and the data nets do not); the tree stage's shift hold repair times shift with `scan_en` at 1, where the flow's timer reports the D pins of the scan flops as unconstrained (with `scan_en` free it reads them as sign-off does; cause not found), so the 206 D pins that sign-off reads short at FF in shift were never repaired; the guides took the `noc_clk` leaf net `clknet_leaf_28_noc_clk_root` for an upper net, since the tree builder hung a dummy load buffer on it, and gave it one M5 rib for each of its 18 registers, and its 16 pass-through registers read up to 72.6 ps of clock slew at TT; the detailed route leaves a spacing fault against an SRAM's edge by the response crossbar (1 in r34, 18 with 6 shorts in r33); the receive lane ECO times a net that loses a stage with its pin loads only, so a bit can land later than planned, which the lane trim then mends by flavour swaps alone; flat shift timing reads hold 31.2 ps short at the fast corner at 1,139 D pins behind the `rx_link` inputs, whose shift budgets count from the top's mean `test_clk` arrival while the partitions' receive capture flops take `test_clk` about 70 ps later, and sign-off does not see these pins in shift (`nmb:constrained:clock/shift`); the pin checks of the bench's `reset_edges` run (fabric pins that move only at `fab_clk` edges on a core reset, `ahb_hreadyout` high at every edge of a fabric reset) run in that test only; the top's power in sign-off counts the eight partitions (6.35 mW each) only when the partition's own sign-off run is in the same build folder (r34: 178.0 mW; run r35's folder and run r29 without it: 127.4 and 128.1 mW; runs/r35_trial.rst); and sign-off's `port_buffers` item fails on the 4,528 abutted ports, which r28's sign-off excerpt does not list, cause not found. The ECO session's own last report is not trusted: in r29's trial it read setup at -1,437 ps while a session of its own on the same database read -49.4 ps. The flat timing script restates the partition's crossing exceptions on the flat
clocks by hand; a change to those exceptions has to be made in both places. The top's Liberty models
miss flat timing by more than 10 ps on 1,272 of 17,618 arcs at SS, 72 at TT
and 57 at FF (run r34's model check, `make -k handoff`): the scan inputs'
func-mode setup by up to 109.0 ps, `core_rst_n` by 27.7 ps and the fabric
pins by 13.2 ps, because the partition's own models assume an ideal edge
at its pins. Each arc is one
value, so hold on the chip's side of the ports is optimistic by the early to
late spread (38.6 ps on `tx_fclk0` at SS in run r34), and shift mode is not modelled.

The locked planned sizes in `signoff/*.limits.toml` (44,000 cells for
`nmb_port`, 34,000 for `nmb`) are ceilings, about twice the customer's
estimates of 22,000 and 17,000 cells, because synthesis settings alone move
the count by about half. Synthesis gives 19,823 cells for the partition
(its sign-off run on the bench of b0365da) and 18,621 of the top's own (run
r25), close to the estimates, and the size check passes at both levels.

## Targets and results

| Target | Specification | Result | From |
|---|---|---|---|
| Throughput, all ports busy on spread addresses | at least 500 beats per 1,000 cycles, lowest port | 500 | bench run `test=workload`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Read latency, uncontended, pin to pin | at most 13 cycles | 12 | bench run `test=latency`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Random addresses (recorded, not held) | none | 466 beats per 1,000 cycles | bench run `test=random`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Fabric read stream | none | 499 beats per 1,000 cycles | bench run `test=fabric`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Coverage | 90% of lines and branches | 100% and 100% (575 lines, 235 branches at the top; 423 lines, 183 branches in the partition) | the full sign-off runs of run r34 (runs/r34_top_signoff.txt, runs/r34_port_signoff.txt) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 20 of 20 (top); 30 of 30 and 20 of 20 in the partition's draw | the full sign-off runs of run r34 (runs/r34_top_signoff.txt, runs/r34_port_signoff.txt) |
| No control output unknown after reset | four-state simulation | pass, 131 outputs | `make xcheck` on commit 1072e55 (run r33), runs/xcheck.rst |
| Scan chains flush | every chain | 7 of 7 on the routed partition's final netlist; 59 of 59 on the routed top's final netlist with its partitions | `make nmb_port-scan-flush` and `make nmb-scan-flush` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) |
| Clock-domain crossings | every crossing listed and of its scheme | pass at both levels (11 of 11 items at the top, 8 of 8 in the partition) | the full sign-off runs of run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) (runs/r34_top_signoff.txt, runs/r34_port_signoff.txt) |
| Placed WNS, partition | no worse than -50 ps at placement | -4.2 ps, TNS -68.4 ps | runs/r03_port_place_response_register.rst, RTL 150d242 |
| Partition after global route | setup and hold met | setup +5.0 ps, hold +3.9 ps (5 ps margins) | runs/r06_port_clock_tree.rst, commit 162dfac |
| Partition routed, sign-off timing | setup and hold met in every mode and corner | met, worst setup +7.7 ps (func SS), worst hold +4.8 ps | the partition's full sign-off run of run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) (runs/r34_port_signoff.txt) |
| Placed WNS, top alone | no worse than -50 ps at placement | 0.0 ps | runs/r07_top_global_route.rst, r03 partition views |
| Flat grant loop at placement | met | +13.3 to +69.9 ps | runs/flat_timing.rst, commit b9b6693 |
| Flat timing, every mode and corner | met | func slow: core_clk setup -86.4 ps, path delays -198.1 ps, hold met; func typical: met; func fast: noc_clk hold -8.5 ps (`pt_east_in`), core_clk and fab_clk met; shift setup met, test_clk hold -10.8 ps slow, -25.5 typical, -31.2 fast (the receive capture flops' D pins); open | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst), runs/r34_flat_excerpts.txt |
| Partition utilization | 58% | 58.1% placed; 73.4% routed (28,229 cells, after the tree, hold repair, matched delays and the receive lane ECO) | `make cell-share` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) |
| Top utilization | 52% | 51.1% placed (the placement check, within 1.5 points; run r27l); 52.3% routed (34,116 cells), 0.3 point over; open while routed | `make cell-share` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst); the placement check of run r27l |
| SLVT share | at most 35% of cells | block 14.0% (36,338 of 259,948 cells, the eight partitions and the top); routed partition 15.6% (4,401 of 28,229); routed top 3.3% (1,130 of 34,116, after the threshold-voltage ECO) | `make cell-share` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) |
| RX lane skew | within 40 ps of rx_fclk insertion | -23.3 to +33.5 ps at the slow corner, -17.9 to +21.0 typical, -15.8 to +12.0 fast, every port; met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst), runs/r34_flat_excerpts.txt; doc/lane_skew.rst (runs/lane_skew_r34/) |
| TX lane skew | within 60 ps of tx_fclk's falling edge | +3.7 to +25.4 ps at the slow corner, +4.1 to +20.8 typical, +3.6 to +18.2 fast, every port; met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst), runs/r34_flat_excerpts.txt; doc/lane_skew.rst |
| rx_fclk insertion | at most 350 ps | 271.7 ps at the slow corner (capture flops 139.2 ps); met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst), runs/r34_flat_excerpts.txt |
| core_clk skew and insertion | 100 ps, 590 ps | insertion from the pin 434.1 to 490.2 ps at the slow corner and skew over both levels 56.1 ps slow, 50.1 typical, 50.2 fast (met); crossbar paths up to 39.1 ps slow, 42.4 typical and 45.4 fast (limit 30), most of them from the ports' `xbar_req_bank` registers to `u_column0_tap1/grant_q[0]`; open | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst), runs/r34_flat_excerpts.txt |
| Static IR drop | 1% partition, 2% top (the locked limits; the requirement allows 3% per rail) | pass at both levels: top 1.16% on VDD, 1.10% on VSS; partition 0.36% | the full sign-off runs of run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) (runs/r34_port_signoff.txt, runs/r34_top_signoff.txt) |
| Both levels signed off | SIGNOFF PASS | partition SIGNOFF PASS (27 checks); top SIGNOFF FAIL (21 checks pass; routing, slack, clocks and electrical open; parasitics, constrained and electrical's port_buffers open under rows whose reasons begin with 'tool:'); open | the full sign-off runs of run r34 (RTL of commit 1072e55, top flow of commit 443be35, partition flow of commit e117f10; runs/r34_rebuild.rst) (runs/r34_port_signoff.txt, runs/r34_top_signoff.txt) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top level |
| `tb/` | the self-checking top-level testbench, the SRAM model, the four-state and scan shift benches |
| `model/` | Murphi protocol models (`make model`) and the reference model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level, shared procs in `flow/lib/` |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration of each level; the `.limits.toml` files are locked copies |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus
Verilog 13 or later, KLayout and Python 3, and `rumur` from Debian for
`make model` (outside CI). The ASAP7 platform is read where it is installed.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `.ci/run` calls it; the function checks of both levels (bench and coverage, and mutants at the top), the partition flow through global placement with its flow and floorplan checks, and `signoff run --early` on both levels |
| `make nmb_port-place`, `make nmb-place` | synthesis, floorplan, power grid, scan and placement of each level |
| `make nmb_port-gds`, `make nmb-gds` | clock tree, routing, final report and GDS of each level |
| `make nmb_port-views` | the partition's abstract and its timing views, one corner a session |
| `make handoff` | the hand-off views of both levels (GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC by mode) in `build/handoff/<level>/` with checksums, then the top's LEF check and model check |
| `make nmb_port-handoff`, `make nmb-handoff` | the views of one level alone |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own scripts |
| `make nmb-flat`, `make nmb-lane-skew`, `make nmb-clock-skew` | flat timing, the lane-skew table and clock insertion across the levels (`FLAT_STAGE=final` for the routed netlists) |
| `make xcheck` | the four-state reset simulation |
| `make nmb_port-scan-flush`, `make nmb-scan-flush` | the scan shift simulation of each level's netlist |
| `make cell-share` | cell counts, SLVT share and utilization of both levels |
| `make model` | the protocol models and the reference model's self test |

`build/` holds every result and is rebuilt by make from committed files.
