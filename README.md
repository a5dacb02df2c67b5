# Rumoi-NMB

`nmb` is the eight-port NoC-attached memory block of a 7-nm NoC FPGA: 32 KB in
four banks of 2 x 2 `fakeram_256x64` macros, eight ports that each take read and
write packets from a 144-bit source-synchronous NoC link or valid/ready requests
from the fabric, an 8x4 request and a 4x8 response crossbar, AHB-Lite
configuration registers, and a 2 x 288-bit NoC pass-through. It is built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, in two levels: the port partition
`nmb_port`, hardened once and placed eight times, and the top `nmb`.

![Top level after its first clock tree (run r09): partitions and SRAMs blue, flops red, other cells green](runs/nmb_cts.png)

**Status: not signed off.** The RTL is frozen at commit 75fe9d7. The
partition has its scan chains, clock tree and global route, with setup and
hold met after global routing (+5.0 ps and +3.9 ps, run r06), and its
detailed route reached no violations after six passes, but its final
database and GDS were not yet written when this state was recorded
(runs/r08_port_route.rst). The top is placed and globally routed with 421
gcells over capacity (run r07), and its first clock tree reaches the
partitions' registers about 750 ps after the block pin, against a limit of
590 ps (run r09). No level has a GDS or a full `signoff` run yet, so every
target that needs them is open, and `signoff/pending` lists what is known
to miss.

Known weaknesses: two mutants survive, a lost reset on the first stage of a
reset synchronizer and an inverted clock at one clock-gate cell, for which
no test at the pins has been found in zero-delay simulation. The fabric reset crossing
of the RTL uses counted holds, which the crossing model does not check; it
rests on the bench's reset runs. The flow cannot time the transmit outputs
against `tx_fclk` with two corners loaded, so it leaves them out of its
repairs, and only sign-off and the lane-skew script judge them.

The locked planned sizes in `signoff/*.limits.toml` (44,000 cells for
`nmb_port`, 34,000 for `nmb`) are twice the customer's estimates of about
22,000 and 17,000 cells. They stay as locked, and `signoff/pending` lists
the difference.

## Targets and results

| Target | Specification | Result | From |
|---|---|---|---|
| Throughput, all ports busy on spread addresses | at least 500 beats per 1,000 cycles, lowest port | 500 | bench run `test=workload`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Read latency, uncontended, pin to pin | at most 13 cycles | 12 | bench run `test=latency`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Random addresses (recorded, not held) | none | 466 beats per 1,000 cycles | bench run `test=random`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Fabric read stream | none | 499 beats per 1,000 cycles | bench run `test=fabric`, commit 75fe9d7 and the CI run of 53ab0a7 |
| Coverage | 90% of lines and branches | 100% and 100% (573 lines, 230 branches at the top) | CI run of commit 53ab0a7 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | CI run of commit 53ab0a7 |
| No control output unknown after reset | four-state simulation | pass, 131 outputs | `make xcheck`, runs/xcheck.rst, commit a500775 |
| Scan chains flush | every chain | 7 of 7 on the placed partition | `make nmb_port-scan-flush`, runs/scan_flush.rst, commit 69b09df |
| Clock-domain crossings | every crossing listed and of its scheme | pass, both levels, on placed netlists | `signoff --only crossings`, commit 22f0840 |
| Placed WNS, partition | no worse than -50 ps at placement | -4.2 ps, TNS -68.4 ps | runs/r03_port_place_response_register.rst, RTL 150d242 |
| Partition after global route | setup and hold met | setup +5.0 ps, hold +3.9 ps (5 ps margins) | runs/r06_port_clock_tree.rst, commit 162dfac |
| Placed WNS, top alone | no worse than -50 ps at placement | 0.0 ps | runs/r07_top_global_route.rst, r03 partition views |
| Flat grant loop at placement | met | +13.3 to +69.9 ps | runs/flat_timing.rst, commit b9b6693 |
| Partition utilization | 58% | 58.1% placed, 69.0% after the clock tree and global route (19,719 and 25,917 cells) | `scripts/cell_figures.tcl` on the partition of commit 162dfac |
| Top utilization | 52% | 55.8% placed (cells, taps and SRAMs over the core less the partitions; 29,900 cells) | `scripts/cell_figures.tcl` on the top of commit c47ff3e |
| SLVT share | at most 35% of cells | 11.4% of the block (12.8% partition after global route, 1.5% top placed), 237,236 cells in all | `scripts/cell_share.tcl` on the same two databases |
| RX lane skew | within 40 ps of rx_fclk insertion | -30.4 to +18.9 ps at the slow corner, all 1,152 bits | runs/flat_timing.rst, and again at commit 3043395 |
| TX lane skew | within 60 ps of tx_fclk's falling edge | 78 to 93 ps early at the slow corner, with five and with two delay buffers on tx_fclk, measured before the top had a tree; open | runs/flat_timing.rst, `make nmb-lane-skew NMB_PORT_FLAT_FROM=4_cts` at commit 3043395 |
| rx_fclk insertion | at most 350 ps | 305.5 ps | runs/flat_timing.rst, and again at commit 3043395 |
| core_clk skew and insertion | 100 ps, 590 ps | about 750 ps to the partitions' registers on the top's first tree, open | runs/r09_top_clock_tree.rst |
| Static IR drop | 1% partition, 2% top | not measured | open |
| Both levels signed off | SIGNOFF PASS | not run | open |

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
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own scripts |
| `make nmb-flat`, `make nmb-lane-skew`, `make nmb-clock-skew` | flat timing, the lane-skew table and clock insertion across the levels (`FLAT_STAGE=final` for the routed netlists) |
| `make xcheck` | the four-state reset simulation |
| `make nmb_port-scan-flush`, `make nmb-scan-flush` | the scan shift simulation of each level's netlist |
| `make cell-share` | cell counts, SLVT share and utilization of both levels |
| `make model` | the protocol models and the reference model's self test |

`build/` holds every result and is rebuilt by make from committed files.
