# Rumoi-NMB

`nmb` is the eight-port NoC-attached memory block of a 7-nm NoC FPGA: 32 KB in
four banks of 2 x 2 `fakeram_256x64` macros, eight ports that each take read and
write packets from a 144-bit source-synchronous NoC link or valid/ready requests
from the fabric, an 8x4 request and a 4x8 response crossbar, AHB-Lite
configuration registers, and a 2 x 288-bit NoC pass-through. It is built on
ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, in two levels: the port partition
`nmb_port`, hardened once and placed eight times, and the top `nmb`.

![Placed top level (run r05): partitions and macros blue, flops red, other cells green](runs/nmb_placed.png)

**Status: not signed off.** The block is placed at both levels. Clock trees,
routing, GDS and the full `signoff` runs are not done yet, and every target
that needs them is open. The flat grant loop still fails by up to 97 ps,
and the top's global route still has 10,044 gcells over capacity with the
macro band's M6 at 97 to 99% of its tracks (runs/r05_top_place_free_arbiters.rst),
so routing waits for those.

Known weaknesses: two mutants survive, a lost reset on the first stage of a
reset synchronizer and an inverted clock at one clock-gate cell, for which
no test at the pins has been found in zero-delay simulation. The fabric reset crossing
of the RTL uses counted holds, which the crossing model does not check; it
rests on the bench's reset runs.

The locked planned sizes in `signoff/*.limits.toml` (44,000 cells for
`nmb_port`, 34,000 for `nmb`) are twice the customer's estimates of about
22,000 and 17,000 cells. They stay as locked, and `signoff/pending` lists
the difference.

## Targets and results

| Target | Specification | Result | From |
|---|---|---|---|
| Throughput, all ports busy on spread addresses | at least 500 beats per 1,000 cycles, lowest port | 500 | bench run `test=workload`, commit db3a45c |
| Read latency, uncontended, pin to pin | at most 13 cycles | 12 | bench run `test=latency`, commit db3a45c |
| Random addresses (recorded, not held) | none | 467 beats per 1,000 cycles | bench run `test=random`, commit db3a45c |
| Fabric read stream | none | 499 beats per 1,000 cycles | bench run `test=fabric`, commit db3a45c |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants`, commit db3a45c |
| Placed WNS, partition | no worse than -50 ps at placement | -4.2 ps, TNS -68.4 ps | runs/r03_port_place_response_register.rst, RTL 150d242 |
| Placed WNS, top alone | no worse than -50 ps at placement | -0.6 ps | runs/r05_top_place_free_arbiters.rst, RTL 150d242 |
| Flat grant loop at placement | met | -40 to -97 ps with per-column arbiter copies (-101 to -186 ps with one arbiter per bank), open | runs/r05_top_place_free_arbiters.rst |
| Partition utilization | 58% | 58.7% | runs/r01_port_first_place.rst |
| Top utilization | 52% | 49.6% | runs/r05_top_place_free_arbiters.rst |
| SLVT share | at most 35% of cells | 24.0% partition, 0.0% top | runs/r01, r05 |
| RX lane skew | within 40 ps of rx_fclk insertion | not measured (no clock tree) | open |
| TX lane skew | within 60 ps of tx_fclk's falling edge | not measured | open |
| rx_fclk insertion | at most 350 ps | not measured | open |
| core_clk skew and insertion | 100 ps, 590 ps | not measured | open |
| Static IR drop | 1% partition, 2% top | not measured | open |
| Both levels signed off | SIGNOFF PASS | not run | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, integration notes, the review table |
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top level |
| `tb/` | the self-checking top-level testbench and the SRAM model |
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
Verilog, KLayout and Python 3, and `rumur` from Debian for `make model`
(outside CI). The ASAP7 platform is read where it is installed.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `.ci/run` calls it; the function checks of both levels (bench, and mutants at the top), the partition flow through global placement with its flow and floorplan checks, and `signoff run --early` on both levels |
| `make nmb_port-place`, `make nmb-place` | synthesis, floorplan, power grid and placement of each level |
| `make nmb_port-views` | the partition's abstract and timing views for the top |
| `make nmb-flat` | flat timing across the hierarchy at placement |
| `make model` | the protocol models and the reference model's self test |

`build/` holds every result and is rebuilt by make from committed files.
