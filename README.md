# Rumoi-NMB

`nmb` is the eight-port NoC-attached memory block of a 7-nm NoC FPGA: 32 KB in
four banks of 2 x 2 `fakeram_256x64` macros, eight ports that each take read and
write packets from a 144-bit source-synchronous NoC link or valid/ready requests
from the fabric, an 8x4 request and a 4x8 response crossbar, AHB-Lite
configuration registers, and a 2 x 288-bit NoC pass-through. It is built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, in two levels: the port partition
`nmb_port`, hardened once and placed eight times, and the top `nmb`.

![The routed top nmb with its eight partitions (run r28), drawn from its GDS without the M8 and M9 grid and the boundary layer by scripts/gds_picture.py (hide=80,85,90,235); the partitions and channels show as one dense layer in the default colours](runs/nmb_r28_routed.png)

**Status: the partition is signed off; the top is not.** Run r28
(runs/r28_fabric_budget.rst) rebuilt the partition from commit ed85c1f,
whose full `signoff run` is `SIGNOFF PASS` (runs/r28_port_signoff.txt),
and the top of commit 22407a9 on it, whose full `signoff run` is
`SIGNOFF FAIL` with 21 checks passed (runs/r28_top_signoff.txt). Flat
timing and the skew scripts were not run on r28; their figures below come
from run r27l (runs/r27_rebuild_lane_eco.rst: partition of commit 3a092a2,
top of commit 6313753). The RTL was frozen at commit 75fe9d7;
one change since, with its reason, is listed in doc/plan.rst (the request
bus as a chain of column taps, commit 995c4e7).

The partition `nmb_port` has a receive lane ECO in its build: its first
detailed route is timed at the three corners, each `rx_link` bit's matched
delays are sized again, input buffers that the same timing reads within
6 ps of a hold miss become hold buffers, the block is routed once more, and
a check stops the build on any bit beyond 40 ps. In run r28 its receive
bits lie within 28.6 ps at every corner (60.8 ps before the ECO). Its
fabric inputs carry a hold budget 110 ps ahead of the mean `fab_clk`
arrival (40 ps in r27l, whose top missed them by 28.8 ps at FF in func and
55.8 ps in shift), its threshold-voltage ECO puts every transmit bit's port
buffer one flavour slower for shift-mode output hold, and its abstract
obstructs each layer over the bounding box of its own shapes, carried out
to the outline where it ends within 0.1 um of it.

The top `nmb` has a 428.28 x 203.04 um outline (86,958 um2, inside the
die-area goal), 6.0 um strips of cell rows on either side of the macro row,
and a threshold-voltage ECO on its routed database. In run r28 its static
drop and the levels check pass, and no fabric input misses hold any more.
It misses setup by 54.7 ps at SS on the grant loop and hold by 49.6 ps at
FF between the column taps and bank 2's SRAMs, whose clock comes late
through the core_clk H-tree's routed pair net (the H-tree trunks are
routed with the signals and without a non-default rule); shift hold misses
by 168.4 ps inside the AHB-Lite block's core reset bridge; 72 slew misses
and 92.4 ps of clock slew remain, the latter behind the tree stage's new
stray buffers; and the detailed route leaves 55 violations (12 shorts) in
the south strip, where the global route's repair buffers crowd it.
Three rows of `signoff/pending` give reasons that begin with 'tool:', where the `signoff` command cannot serve this design (tried again in the top's sign-off of run r27l, with the same result), and say which of the project's own checks stands in: sign-off takes one Liberty view a corner for the partition in every mode, so in shift mode its receive clock pins have no clock and 24 scan outputs are untimed (the flat shift-mode timing of `make nmb-flat` stands in), and its parasitics check counts the 4,536 nets joined by abutment as unextracted (the detailed route's hook `flow/nmb/detail_route_post.tcl`, which fails on any other net without a wire, stands in).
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
but it is not in `make` or CI and has not run on a netlist
(runs/grant_check.rst). The bench holds three reset synchronizers to their exact release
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
1.55 ps in run r28 (0.85 ps in r21, -0.98 ps in r27l); since r28 the lane
ECO turns those inputs' buffers into hold buffers before the second route,
because after it the routing of four of them did not land on a hold
buffer's pins. The partition's ECO session times func only, so shift-mode
output hold at the transmit pins rests on a fixed rule (every transmit port
buffer one flavour slower, run r28), which only sign-off checks. The
partition's timing views do not repeat on one arc: the falling-edge table
of the forwarded clock output `tx_fclk` against itself read -1,000.7 ps in
one session and `INF` or 5.1e34 in another (runs/r21_port_hold_buffers.rst).
The top of run r23 was synthesized and placed first against views written from the partition's tree stage, while the partition routed, and was then placed again against the routed partition's views before its tree, so the final top is the one that a clean `make` builds. `test_mode` is held constant in both modes, so no repair buffered it and sign-off's slew check failed on it in r23 (2 ns); from r24 the tree stage's repair lifts its case analysis and buffers it, and r25's sign-off finds no slew miss on it. The partition's abstract obstructs each layer over the bounding box of its own shapes (run r27l); where a routing layer's box ended 31 nm inside the inner edge, the top's detailed route left 41 M3 spacing faults against it, and since commit 4e6633d such a box is carried out to the outline (none left in run r28's trial top t28). The top's
global placement returned to an earlier state at an overflow of 0.25 once
its regions converged in run r19 (it converged to 0.0994 in run r20), and
without regions it puts the inverters behind the pass-through flops far
from their margins (run r19). The flat timing script restates the partition's crossing exceptions on the flat
clocks by hand; a change to those exceptions has to be made in both places. The top's Liberty models
miss flat timing by more than 10 ps on 1,567 of 17,618 arcs at SS (run r25's
model check): fabric input hold by up to 36.0 ps, `core_rst_n` at the receive
clocks by 23.1 ps and the scan inputs by 139.0 ps in func mode, because the
partition's own models assume an ideal edge at its pins. Each arc is one
value, so hold on the chip's side of the ports is optimistic by the early to
late spread (40.4 ps on `tx_fclk0` at SS), and shift mode is not modelled.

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
| Coverage | 90% of lines and branches | 100% and 100% (569 lines, 230 branches at the top; 417 lines, 178 branches in the partition) | `signoff run signoff/nmb.toml --only bench,coverage,mutants` and the same for `signoff/nmb_port.toml` on the tree of commit b0365da (runs/bench_rx_window.rst) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 20 of 20 (top); 30 of 30 and 20 of 20 in the partition's draw | `signoff run signoff/nmb.toml --only bench,coverage,mutants` and the same for `signoff/nmb_port.toml` on the tree of commit b0365da (runs/bench_rx_window.rst) |
| No control output unknown after reset | four-state simulation | pass, 131 outputs | `make xcheck`, runs/xcheck.rst, commit a500775 |
| Scan chains flush | every chain | 7 of 7 on the routed partition's final netlist; 59 of 59 on the routed top's final netlist with its partitions | `make nmb_port-scan-flush`, run r21; `make nmb-scan-flush`, run r25 (runs/r25_top_density_noc_mux.rst; run r23 in runs/scan_flush.rst) |
| Clock-domain crossings | every crossing listed and of its scheme | pass at both levels (446 crossings at the top in r25; 11 of 11 items at the top and 8 of 8 in the partition in r27l) | the full sign-off runs of run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst) (runs/r27l_top_signoff.txt, runs/r27_port_signoff.txt) |
| Placed WNS, partition | no worse than -50 ps at placement | -4.2 ps, TNS -68.4 ps | runs/r03_port_place_response_register.rst, RTL 150d242 |
| Partition after global route | setup and hold met | setup +5.0 ps, hold +3.9 ps (5 ps margins) | runs/r06_port_clock_tree.rst, commit 162dfac |
| Partition routed, sign-off timing | setup and hold met in every mode and corner | r28: met, worst setup +5.4 ps (func SS), worst hold +1.55 ps (shift FF, `tx_link[142]`); r27l: hold -0.98 ps at FF on 4 crossbar response inputs | the partition's full sign-off run of run r28 (commit ed85c1f; runs/r28_port_signoff.txt, runs/r28_fabric_budget.rst); run r27l (runs/r27_port_signoff.txt) |
| Placed WNS, top alone | no worse than -50 ps at placement | 0.0 ps | runs/r07_top_global_route.rst, r03 partition views |
| Flat grant loop at placement | met | +13.3 to +69.9 ps | runs/flat_timing.rst, commit b9b6693 |
| Flat timing, every mode and corner | met | func slow: core_clk setup -92.6 ps, noc_clk setup -9.4 ps, path delays -277.6 ps (a func-mode scan-input bound); func typical met; func fast: core_clk hold -10.8 ps, fab_clk hold -1.1 ps; shift setup met, test_clk hold -93.9 ps slow, -71.9 typical, -79.0 fast; open | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst), runs/r27l_flat_excerpts.txt |
| Partition utilization | 58% | 58.1% placed; 73.0% routed (27,954 cells, after the tree, hold repair, matched delays and the receive lane ECO) | `make cell-share` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst) |
| Top utilization | 52% | 51.1% placed (the placement check, within 1.5 points); 53.3% routed; open while routed | the placement check and `make cell-share` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst) |
| SLVT share | at most 35% of cells | block 14.5% (37,187 of 256,270 cells, the eight partitions and the top); routed partition 16.0% (4,467 of 27,954); routed top 4.4% (1,451 of 32,638, after the threshold-voltage ECO) | `make cell-share` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst) |
| RX lane skew | within 40 ps of rx_fclk insertion | -15.1 to +37.4 ps at the slow corner (bit 130 the latest), -12.8 to +19.3 typical, -12.6 to +9.7 fast, every bit of every port; met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst), runs/r27l_flat_excerpts.txt, runs/lane_skew_r27l/, doc/lane_skew.rst |
| TX lane skew | within 60 ps of tx_fclk's falling edge | -2.0 to +23.1 ps at the slow corner, +2.0 to +20.4 typical, +2.7 to +18.1 fast, all 1,152 bits; met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst), runs/r27l_flat_excerpts.txt, runs/lane_skew_r27l/ |
| rx_fclk insertion | at most 350 ps | 257.1 ps at the slow corner (capture flops 120.4 ps); met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst), runs/r27l_flat_excerpts.txt |
| core_clk skew and insertion | 100 ps, 590 ps | insertion from the pin 470.2 to 550.6 ps at the slow corner, 380.0 to 448.1 typical, 331.2 to 399.4 fast; skew over both levels 80.5 ps slow, 68.1 typical, 68.1 fast (met); crossbar paths up to 54.7 ps slow, 48.4 typical and 52.0 fast (limit 30); open | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r27l (top of commit 6313753, partition of commit 3a092a2; runs/r27_rebuild_lane_eco.rst), runs/r27l_flat_excerpts.txt |
| Static IR drop | 1% partition, 2% top (the locked limits; the requirement allows 3% per rail) | pass at both levels (r28; r27l's top read 20.3% on one strip rail before the grid of commit eb58548) | the full sign-off runs of run r28 (runs/r28_port_signoff.txt, runs/r28_top_signoff.txt) |
| Both levels signed off | SIGNOFF PASS | partition SIGNOFF PASS (27 checks); top SIGNOFF FAIL (21 checks pass; drc fails; routing, lvs, slack, clocks and electrical open; parasitics and constrained open under rows whose reasons begin with 'tool:'); open | the full sign-off runs of run r28 (partition of commit ed85c1f, top of commit 22407a9; runs/r28_port_signoff.txt, runs/r28_top_signoff.txt) |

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
