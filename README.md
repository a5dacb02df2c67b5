# Rumoi-NMB

`nmb` is the eight-port NoC-attached memory block of a 7-nm NoC FPGA: 32 KB in
four banks of 2 x 2 `fakeram_256x64` macros, eight ports that each take read and
write packets from a 144-bit source-synchronous NoC link or valid/ready requests
from the fabric, an 8x4 request and a 4x8 response crossbar, AHB-Lite
configuration registers, and a 2 x 288-bit NoC pass-through. It is built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, in two levels: the port partition
`nmb_port`, hardened once and placed eight times, and the top `nmb`.

![The routed top nmb with its eight partitions (run r29), drawn from its GDS without the M8 and M9 grid and the boundary layer by scripts/gds_picture.py (hide=80,85,90,235); the partitions and channels show as one dense layer in the default colours](runs/nmb_r29_routed.png)

**Status: the partition is signed off; the top is not.** Run r29
(runs/r29_trunk_guides.rst) rebuilt both levels from synthesis on a new
machine. The partition of commit 0ca24fd repeats run r28's exactly, and its
full `signoff run` is `SIGNOFF PASS` (runs/r29_port_signoff.txt). The top
of commit ea14bde on it gives `SIGNOFF FAIL` with 20 checks passed
(runs/r29_top_signoff.txt; 21 with the levels item run again after the
partition's sign-off was repeated on its rewritten GDS). `make handoff`
built both levels' views from r29; the top's LEF check passes and its
model check fails at every corner (signoff/pending, model-check). Flat timing, the skew scripts and cell share
were run on r29 (runs/r29_flat_excerpts.txt). The RTL was frozen at
commit 75fe9d7; one change since, with its reason, is listed in
doc/plan.rst (the request bus as a chain of column taps, commit 995c4e7).

The partition `nmb_port` has a receive lane ECO in its build: its first
detailed route is timed at the three corners, each `rx_link` bit's matched
delays are sized again, input buffers that the same timing reads within
6 ps of a hold miss become hold buffers, the block is routed once more, and
a check stops the build on any bit beyond 40 ps. In run r29 its receive
bits lie within 28.6 ps at every corner by that check (60.8 ps before the
ECO); flat timing of both levels reads bit 28 of every port 41.0 ps late
at SS. Its fabric inputs carry a hold budget 110 ps ahead of the mean
`fab_clk` arrival, its threshold-voltage ECO puts every transmit bit's
port buffer one flavour slower for shift-mode output hold, and its
abstract obstructs each layer over the bounding box of its own shapes,
carried out to the outline where it ends within 0.1 um of it.

The top `nmb` has a 428.28 x 205.20 um outline (87,883 um2, inside the
die-area goal; runs r27 to r29, whose figures this file gives, had
428.28 x 203.04 um and 6.0 um strips), 7.08 um strips of cell rows on either side of the macro row,
and a threshold-voltage ECO on its routed database. Since run r29 its
H-trees' trunk nets get their own route guides (an M6 spine along each
driver's row) before the detailed route, each root branch has a repeater,
the tree stage adds shift-mode hold delay cells, and the ECO leaves clock
cells alone and swaps for hold only where every path through the cell has
setup room. In r29 the H-trees' pair buffers see about 50 ps of slew
(0.40 to 0.43 ns in r28), bank 2's SRAMs no longer miss hold, and shift
hold went from -168.4 ps to -34.2 ps. It still misses setup by 38.5 ps at
SS (8 endpoints), func hold by 55.7 ps at FF on a scan link from a
`fab_clk` lockup latch to a pass-through register, shift hold by 34.2 ps
at FF; 121 response crossbar pins are over the slew limit; 107.2 ps of
clock slew remains on column 0's arbiters; a lone stray register behind a
buffer of its own takes core_clk insertion to 598.4 ps (limit 590); and
the detailed route leaves 20 violations (3 shorts) by the south strip.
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
from their margins (run r19). Run r29 found these weaknesses in the top's flow: a stray register alone in its cluster gets a buffer at its own place, so its leaf driver still reaches it over the long wire and the buffer adds its delay (core_clk insertion 598.4 ps at `u_bank2/rsp_upper_q`); the shift-mode hold cells are sized at the tree stage on estimated wires, and the routed clocks leave 34.2 ps of shift hold at FF; func mode times the scan links' hold with `scan_en` at 0, and no stage after the tree mends the one from a `fab_clk` lockup latch to a pass-through register (-55.7 ps at FF); flat timing reads receive bit 28 at 41.0 ps at SS where the partition's own check reads 28.6 ps, a difference not yet explained; and sign-off's `port_buffers` item fails on the 4,528 abutted ports in r29, which r28's sign-off excerpt does not list, cause not found. The ECO session's own last report is not trusted: in r29's trial it read setup at -1,437 ps while a session of its own on the same database read -49.4 ps. The flat timing script restates the partition's crossing exceptions on the flat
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
| Partition routed, sign-off timing | setup and hold met in every mode and corner | met, worst setup +5.4 ps (func SS), worst hold +1.55 ps (shift FF, `tx_link[142]`), in r29 as in r28 | the partition's full sign-off run of run r29 (commit 0ca24fd; runs/r29_port_signoff.txt, runs/r29_trunk_guides.rst); run r28 (runs/r28_port_signoff.txt) |
| Placed WNS, top alone | no worse than -50 ps at placement | 0.0 ps | runs/r07_top_global_route.rst, r03 partition views |
| Flat grant loop at placement | met | +13.3 to +69.9 ps | runs/flat_timing.rst, commit b9b6693 |
| Flat timing, every mode and corner | met | func slow: core_clk setup -95.9 ps, noc_clk setup -53.4 ps, path delays -217.3 ps, noc_clk hold -36.5 ps; func typical: core_clk hold -10.0 ps, noc_clk hold -45.9 ps; func fast: core_clk hold -34.2 ps, fab_clk hold -6.2 ps, noc_clk hold -55.7 ps; shift setup met, test_clk hold -11.7 ps slow, -27.7 typical, -41.8 fast; open | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst), runs/r29_flat_excerpts.txt |
| Partition utilization | 58% | 58.1% placed; 73.4% routed (28,220 cells, after the tree, hold repair, matched delays and the receive lane ECO) | `make cell-share` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst) |
| Top utilization | 52% | 51.1% placed (the placement check, within 1.5 points; run r27l); 53.8% routed (33,791 cells); open while routed | `make cell-share` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst); the placement check of run r27l |
| SLVT share | at most 35% of cells | block 14.4% (37,299 of 259,551 cells, the eight partitions and the top); routed partition 15.8% (4,459 of 28,220); routed top 4.8% (1,627 of 33,791, after the threshold-voltage ECO) | `make cell-share` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst) |
| RX lane skew | within 40 ps of rx_fclk insertion | -12.4 to +41.0 ps at the slow corner (bit 28 of every port 41.0 ps), -10.6 to +22.4 typical, -10.5 to +12.6 fast; the partition's own check reads every bit within 28.6 ps; open at the slow corner by 1.0 ps | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst), runs/r29_flat_excerpts.txt; the per-bit tables of doc/lane_skew.rst are still those of run r27l (runs/lane_skew_r27l/) |
| TX lane skew | within 60 ps of tx_fclk's falling edge | +5.5 to +33.3 ps at the slow corner, +6.0 to +26.1 typical, +5.4 to +21.9 fast, every port; met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst), runs/r29_flat_excerpts.txt |
| rx_fclk insertion | at most 350 ps | 258.1 ps at the slow corner (capture flops 120.1 ps); met | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst), runs/r29_flat_excerpts.txt |
| core_clk skew and insertion | 100 ps, 590 ps | insertion from the pin 413.5 to 598.4 ps at the slow corner and skew over both levels 184.9 ps, both set by one register, `u_bank2/rsp_upper_q`, behind a stray buffer of its own; crossbar paths up to 152.5 ps slow and 108.3 ps fast, all to or from that register (limit 30); open (r27l: 550.6 ps, 80.5 ps, crossbar 54.7 ps) | `make -k -j4 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final` on run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst), runs/r29_flat_excerpts.txt |
| Static IR drop | 1% partition, 2% top (the locked limits; the requirement allows 3% per rail) | pass at both levels (r29, as in r28) | the full sign-off runs of run r29 (runs/r29_port_signoff.txt, runs/r29_top_signoff.txt) |
| Both levels signed off | SIGNOFF PASS | partition SIGNOFF PASS (27 checks); top SIGNOFF FAIL (20 checks pass in the full run; its levels item failed because the partition's GDS was written again after its sign-off, and passes on a second run of the item after the partition's sign-off was repeated on that GDS, see runs/r29_trunk_guides.rst; routing, drc, lvs, slack, clocks and electrical open; parasitics and constrained open under rows whose reasons begin with 'tool:'); open | the full sign-off runs of run r29 (top of commit ea14bde, partition of commit 0ca24fd; runs/r29_trunk_guides.rst) (runs/r29_port_signoff.txt, runs/r29_top_signoff.txt) |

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
