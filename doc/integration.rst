Integration notes
=================

``nmb`` is delivered as one hard block with its eight ``nmb_port``
partitions inside, and the chip connects only to the top's pins. The
partitions stand in two rows of four against the north and south edges, so
each port's NoC link and fabric port come out on its own partition's outer
edge. The macro band between the rows holds the 16 SRAMs and the crossbars,
and the west and east margins hold the pass-through stages, the AHB-Lite
registers and the clock muxes. Behaviour at the pins is given in the
interface specification. These notes give what the engineer who places the
block needs around it.

Unless a figure names another run, it comes from run r34, the delivered
layout: the routed top of commit 443be35 linked with the routed partition
of commit e117f10, both on the RTL of commit 1072e55 (runs/r34_rebuild.rst).
The partition is signed off; the top is not (``SIGNOFF FAIL``, 21 checks
passed), and its misses are listed under `Known weaknesses and open items`_.

Floorplan figures
-----------------

Every size and position of the outline is given in this table and nowhere
else in these notes, so a new floorplan changes only this table and the run
named in its heading.

.. list-table:: Floorplan of run r27 (commit 33f9c40)
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - die
     - 428.28 x 205.20 um (87,883 um2)
     - ``DIE_AREA``, sign-off figure ``die_area_um2``
   * - partition outline
     - 96.024 x 74.52 um
     - top floorplan, Outline
   * - partition columns, west edge of column 0 to 3
     - x = 10.032, 114.096, 218.16 and 322.224 um (pitch 104.064 um)
     - ``PORT_MARGIN``, ``PORT_CHANNEL``
   * - north row (ports 0 to 3, placed N)
     - y = 130.68 to 205.20 um
     - floorplan script
   * - south row (ports 4 to 7, placed FS)
     - y = 0 to 74.52 um
     - floorplan script
   * - macro band
     - y = 74.52 to 130.68 um, macros at y = 81.60 to 123.60 um, a strip
       of cell rows 7.08 um high on either side
     - ``SRAM_BAND_GAP``
   * - M8 supply straps
     - 1.6 um wide, 9.6 um pitch, east-west, a pair centred on each strip
     - power grid script
   * - M9 supply straps and pins
     - 1.6 um wide, 20 um pitch, north-south, 22 of each supply
     - power grid script, sign-off's ir check

Pins
----

Every signal pin is on the die edge. The north and south pins are on M5 and
the west and east pins on M4.

.. list-table::
   :header-rows: 1
   :widths: 16 30 40 14

   * - Edge
     - Span
     - Pins
     - Count
   * - north
     - over each partition of the north row
     - NoC link and fabric port of ports 0 to 3, 567 pins a port
     - 2,268
   * - south
     - over each partition of the south row
     - NoC link and fabric port of ports 4 to 7
     - 2,268
   * - west
     - beside the north row
     - ``pt_east_in``
     - 288
   * - west
     - beside the macro band
     - AHB-Lite, ``core_rst_n``, ``fab_rst_n``, ``noc_rst_n``, ``test_clk``,
       ``core_clk``, ``fab_clk``, ``noc_clk``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 213
   * - west
     - beside the south row
     - ``pt_west_out``
     - 288
   * - east
     - beside the north row
     - ``pt_east_out``
     - 288
   * - east
     - beside the south row
     - ``pt_west_in``
     - 288

Port n sits in column n mod 4, counted from the west. Along its partition,
from west to east, a port has its fabric requests, its receive link with
``rx_fclk<n>`` in the middle of the 144 data pins, its transmit link with
``tx_fclk<n>`` in the middle of its 144 data pins, and its fabric responses.
The south row is mirrored only north to south, so that order holds on both
edges. The clock pins sit near the middle of the west edge's band span.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Clock
     - Pin
     - Frequency
     - Relation
     - Reaches
   * - ``core_clk``
     - west
     - 1.0 GHz
     - main clock
     - partitions and top through one H-tree from the middle of the band
   * - ``rx_fclk0`` to ``rx_fclk7``
     - north, south
     - 1.0 GHz
     - forwarded by each port's NoC node, same frequency as ``core_clk``
       with any phase
     - capture flops, receive FIFO write side and credit followers of its
       port
   * - ``tx_fclk0`` to ``tx_fclk7``
     - north, south
     - 1.0 GHz
     - output, ``core_clk`` inverted in the partition
     - the NoC node, as the strobe of ``tx_link<n>``
   * - ``fab_clk``
     - west
     - 500 MHz
     - asynchronous
     - fabric sides of the fabric FIFOs, AHB-Lite registers
   * - ``noc_clk``
     - west
     - 1.0 GHz
     - asynchronous
     - pass-through flops only
   * - ``test_clk``
     - west
     - 100 MHz in shift
     - drives every clock when ``test_mode`` is 1
     - every register, through the test muxes

``core_clk``, ``fab_clk`` and ``noc_clk`` pass a test mux beside their pins
in the west margin, and each ``rx_fclk`` passes one in its partition, so
the chip needs no test mux of its own. The block is timed with a setup
uncertainty of 30 ps (60 ps on ``fab_clk``), a hold uncertainty of 8 ps and
5% derates on cells and wires.

The chip balances its own clock trees against the insertion inside the
block. These are the routed insertions of run r34, flat over both levels,
counted from the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion (ps)
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` to every register and SRAM clock pin
     - 434.1 to 490.2
     - 342.4 to 392.6
     - 292.9 to 343.2
   * - ``core_clk`` skew over both levels
     - 56.1
     - 50.1
     - 50.2
   * - ``rx_fclk`` to the capture flops, largest
     - 138.8 to 139.2
     - 98.0 to 98.2
     - 75.7 to 75.9
   * - ``rx_fclk`` to any register of the receive clock, largest
     - 271.5 to 271.7
     - 203.0 to 203.1
     - 167.1 to 167.2
   * - falling edge of ``tx_fclk`` at its pin after ``core_clk`` at its pin
     - 499.7 to 553.7
     - 386.8 to 428.4
     - 327.0 to 361.2

The ``core_clk`` figures are from ``make nmb-clock-skew FLAT_STAGE=final``
and the forwarded clocks from ``make nmb-lane-skew FLAT_STAGE=final``, whose
per-port tables are given in Lane skew per port. Sign-off of run r34 puts
the mean insertion of the top's registers at the slow corner at 457.4 ps on
``core_clk``, 418.7 ps on ``fab_clk`` and 385.9 ps on ``noc_clk``, and reads
a port skew of 47.9 ps on ``noc_clk`` (limit 50 ps, at
``u_pass_through/east_stage1_q[33]``) and 4.1 ps on ``fab_clk``. No
committed run reports the insertion of the partitions' ``fab_clk``
registers.

Port budgets
------------

The block is timed with these delays at its pins, and the chip must meet
the same figures on its side. The link budgets are taken against the
forwarded clock at the pin. The fabric, AHB-Lite and pass-through budgets
are taken against the block's register whose clock arrives nearest the
mean insertion of that clock, so the chip's registers on those paths must be
balanced to the block's insertion, not to its pin.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 30 16 27 27

   * - Pins
     - Clock
     - Input delay, min / max (ps)
     - Output delay, min / max (ps)
   * - ``rx_link<n>``
     - ``rx_fclk<n>``
     - 380 / 620
     -
   * - ``tx_link<n>``
     - ``tx_fclk<n>``
     -
     - -380 / 380
   * - ``fabric<n>_*``
     - ``fab_clk``
     - 0 / 800
     - 0 / 900
   * - ``ahb_*``
     - ``fab_clk``
     - 0 / 1,000
     - 0 / 900
   * - ``pt_*``
     - ``noc_clk``
     - 0 / 450
     - 0 / 500
   * - ``core_rst_n``, ``fab_rst_n``, ``noc_rst_n``, ``scan_in``
     - own domain
     - at most 1.0 ns to the first flop, no hold
     -
   * - ``scan_out``
     -
     -
     - not timed in this mode

On the receive side, data is valid from 380 ps before to 380 ps after the
rising edge of ``rx_fclk<n>`` at the pins. On the transmit side, data
switches within 60 ps of the falling edge of ``tx_fclk<n>`` and is valid at
least 380 ps on either side of its rising edge, where the node captures it.
In the block's timing every input is driven by a BUFx4 and every output
drives 4 fF.

.. list-table:: Scan shift mode (``shift``)
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Clock
     - Input and output delay, min / max (ps)
   * - every data input, every output and the ``rx_fclk`` pins
     - ``test_clk``
     - 0 / 3,500
   * - ``test_mode``, ``scan_en``, ``core_rst_n``, ``fab_rst_n``,
       ``noc_rst_n``
     - static
     - held at 1

The functional pins toggle during shift, so they get the same 3.5 ns.

.. list-table:: Timing at the pins in run r34
   :header-rows: 1
   :widths: 25 50 25

   * - Pins
     - Result
     - Source
   * - ``rx_link<n>``, ``tx_link<n>``
     - lane skew met on every bit at every corner: receive -23.3 to
       +33.5 ps at SS, -17.9 to +21.0 ps at TT and -15.8 to +12.0 ps at FF
       (limit 40 ps); transmit +3.6 to +25.4 ps (limit 60 ps)
     - flat timing, Lane skew per port
   * - fabric inputs and outputs
     - met in both modes at every corner; least hold slack 36.8 ps at FF
       (``fabric3_rsp_rdata[19]``, func)
     - sign-off
   * - ``ahb_*``
     - func met; shift hold missed at FF on a few ``ahb_hwdata`` bits, into
       the D pins of the register file (``nmb:slack``)
     - sign-off
   * - ``pt_*``
     - met in both modes at every corner; least setup slack 24.7 ps at SS
       and least hold slack 12.9 ps at FF, both at ``pt_east_in``
     - sign-off
   * - ``scan_in``, ``scan_out``
     - met in shift; 24 scan outputs of the partitions are untimed there
       (``nmb:constrained:endpoints/shift``)
     - sign-off, flat shift timing

NoC node
--------

Each port is one end of a link, and the NoC node is the other. The link
works only if the node keeps to these rules.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - The node is reset by the same ``core_rst_n`` as the block, and its
       release is at most four ``core_clk`` cycles from the block's,
       earlier or later. It is also no earlier than two ``core_clk`` cycles
       after ``core_rst_n`` falls.
     - Both ends restart with full credits, so neither may run on while the
       other is cleared. The block sends all-zero idle words from the first
       rising edge of ``core_clk`` after the fall. After a pulse shorter
       than half a cycle, a node that left reset at once could capture the
       last word launched before the reset and take its credit counts as
       freed entries.
   * - The node sends its first flit no earlier than eight cycles after its
       own reset release.
     - The first flit then reaches the block at least four cycles after the
       block's release, when its receive side is out of reset.
   * - The node's receive FIFOs are 12 entries deep on VC0 and 15 on VC1,
       and it starts with 12 and 15 credits towards the block.
     - The block starts with the same credits towards the node and has the
       same depths.
   * - When its own output is not blocked, the node frees a receive entry
       and shows it in its credit field within four cycles of receiving the
       flit.
     - With this turnaround the block's responses run at one flit per cycle
       on a VC.
   * - Every idle word carries the node's running counts of flits sent, VC0
       in flit bits [3:0] and VC1 in bits [7:4], with the other flit bits
       at 0.
     - The block finds flits lost on the link from these counts and gives
       their credits back.
   * - While a flit waits without credit on one VC, the node sends an idle
       word at least once in every 12 cycles, even if the other VC has
       flits ready.
     - A loss is found only from a sound idle word. A node that sent a flit
       on the other VC in every cycle would leave the VC that lost a flit
       without credit for as long as the other VC streams.
   * - The node keeps the block's responses in the NoC's response class,
       apart from requests.
     - Read responses share VC0 with read requests, and would otherwise
       deadlock behind them.
   * - The node follows the link word, parity, discard and loss-marker rules
       of the interface specification on its own receive side.
     - The block relies on them for the credits of its responses.

A VC carries one flit per cycle into the block when the node's next flit
reaches the block's pins within four cycles of the block's credit reaching
the node's pins. A slower node costs throughput, not data.

The fabric port and the AHB-Lite slave are in ``fab_clk``. Fabric requests
and responses come back in request order, and the port is closed (ready low)
while either of its domains is in reset. A fabric reset closes it at once. A
core reset reaches the fabric side only at ``fab_clk`` edges, so the port
closes on the second or third rising edge of ``fab_clk`` after
``core_rst_n`` falls. Until then it can still accept requests, which are
dropped without a response, and deliver responses already in its response
FIFO. A register write takes effect after the shadow load that follows it,
and software that must know when a new window or width applies reads
``STATUS`` until ``BUSY`` is 0. Reads travel on VC0 and writes on VC1, and
the block keeps no order between the two, so a master that writes an address
and then reads it over the other VC or another port must wait for the
write's acknowledgement first.

Pass-through
------------

The NoC row's link crosses the block as 2 x 288 bits in exactly two
``noc_clk`` stages each way and touches nothing else. The eastbound bus
enters at ``pt_east_in`` on the west edge, is captured by stage 1 in the
west margin, crosses the die over the north row on M6 to stage 2 in the
east margin and leaves at ``pt_east_out``. The westbound bus does the same
from ``pt_west_in`` to ``pt_west_out`` over the south row. The path from
stage 1 to stage 2 gets the whole cycle, and the pins' paths stay short.

At the neighbour nodes the budgets are those of the table above. The node
that drives ``pt_east_in`` or ``pt_west_in`` may use 450 ps of the cycle,
and the node that receives ``pt_east_out`` or ``pt_west_out`` needs 500 ps
of it. Both are taken against the block's mean ``noc_clk`` insertion, so
the neighbour nodes' ``noc_clk`` must be balanced to that insertion.
``noc_rst_n`` clears only the valid bit [128] and the credit bits [139:132]
of each 144-bit half in both stages.

In run r34 the pass-through meets setup and hold at sign-off (see Timing at
the pins), while flat timing of both netlists reads ``noc_clk`` hold 8.5 ps
short at the fast corner at ``pt_east_in[53]`` (44 endpoints, row
``flat-timing``); the cause of the difference was not examined.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps
of both supplies, which run north to south over the whole die (see the
floorplan table), and the chip connects its grid to them from above. M8
carries the mesh east to west below them. The block uses no M6 or M7
straps.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - power at the bench's workload (``+test=workload``, 684 to 2,684 ns,
       all ports busy), typical corner
     - 178.0 mW, of which the partitions and SRAMs 144.2 mW and each
       partition 6.35 mW; the SRAMs' share rests on their model (estimate)
     - r34 sign-off
   * - current per rail (178.0 mW at the typical corner's 0.7 V)
     - about 254 mA into ``VDD`` and out of ``VSS`` (estimate)
     - derived from r34
   * - static drop inside the top, fed at its M9 pins
     - 1.16% on ``VDD`` (8.13 mV), 1.10% on ``VSS`` (7.68 mV)
     - r34 sign-off
   * - static drop inside a partition, fed at its M5 pins
     - 0.36% (2.5 mV)
     - r34 sign-off

The specification gives the block 3% per rail, and the drops of the two
levels add. The limits share it out as 1% to the partition and 2% to the
top, which leaves none of the 3% to the chip's grid above the M9 pins. The
chip must therefore hold its own drop to those pins within a budget of its
own. Measured, the block uses at most 1.52% on ``VDD`` and 1.46% on
``VSS``, so 1.48% and 1.54% of the 3% are unused. That margin is an
estimate, because it rests on the SRAMs' model.

Test mode and scan
------------------

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. With
``test_mode`` at 1, every clock of the block, the receive clocks included,
is ``test_clk``, and ``test_mode`` is static in test. With ``scan_en`` at
1, each chain shifts one bit per rising edge of ``test_clk`` from
``scan_in`` to ``scan_out``. The tester holds the three resets at 1 while
the chains shift, and the functional clock pins are unused then (the scan
flush holds them at 0).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Use
   * - ``test_clk``
     - 1
     - shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - 1 selects ``test_clk`` for every clock, static
   * - ``scan_en``
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 59
     - chains 0 to 55 are seven per partition, port n holding chains 7n to
       7n + 6, and 56 to 58 are the top's own

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Chains
     - Length
     - Run
   * - 0 to 55, partitions
     - 1,057 to 1,063 flops each
     - routed partition, r34
   * - 56, 57, 58, top
     - 692, 692 and 690 flops
     - routed top, r34
   * - all 59
     - 61,554 scan flops, every chain flushes
     - ``make nmb-scan-flush``, r34

Every flop is a rising-edge scan flop, so a chain takes one ``test_clk``
cycle per flop, and the longest takes 1,063 cycles (about 10.6 us at
100 MHz) to load. Lockup latches sit where a chain crosses clock branches,
and no chain ends on a synchronizer's first stage. The reset synchronizers
are on no chain, and in shift they are bypassed so that each reset pin
drives its registers directly.

Reset order
-----------

``core_rst_n``, ``fab_rst_n`` and ``noc_rst_n`` are active low. At power-up
all three are asserted together. The clocks must run before any reset is
released, because every flop outside the synchronizers is reset
synchronously. Each domain's logic leaves reset on the second rising edge
of its own clock after the pin rises, and the receive domains are reset by
``core_rst_n``. A transfer presented after that edge is handled normally.
An AHB-Lite master must start no transfer to the block before the third
rising edge of ``fab_clk`` after ``fab_rst_n`` rises, on every bus wiring,
because ``ahb_hreadyout`` is high during the reset and even a bus with the
block as its only slave does not hold the master off. The specification
sets no order between the three releases.

1. Assert all three resets, with the clocks running.
2. Release ``core_rst_n``. The NoC nodes, which share it, must release
   within four ``core_clk`` cycles of the block and send no flit for eight
   cycles after their own release.
3. Release ``fab_rst_n`` and ``noc_rst_n`` in any order.
4. The block loads its configuration shadows after the later of the core
   and fabric releases. Until the load is done, NoC requests wait in the
   receive FIFOs, fabric requests wait in the request FIFO and AHB-Lite
   writes that arrive during the load wait with ``ahb_hreadyout`` low.
   ``STATUS.LOADED`` then reads 1.

Each reset may also be asserted alone at any time, with the effects given in
the interface specification. NoC and fabric requests in flight at a core
reset get no response, and so do fabric requests accepted after the fall of
``core_rst_n`` before the port closes. The responses of fabric requests in
flight at a fabric reset are discarded.

Abutted pins
------------

Every NoC and fabric pin of the block is the pin of the partition under it.
The top pin has the same M5 box as the partition pin, on the same track at
the die edge, so the 4,536 nets (every ``rx_link``, ``tx_link`` and fabric
bit and the forwarded clocks, 567 a port) have no top-level wire or buffer.
The chip's wire drives, or is driven by, the partition's own cells at the
pin, and the partition's Liberty view gives their load and drive. Nothing
in the top can change the timing of these pins.

This is why the fabric inputs' hold is mended inside the partition, not at
the top. The partition's fabric inputs carry a hold budget 110 ps ahead of
its own mean ``fab_clk`` arrival, in func and shift, which the partition's
flow meets, and the top's sign-off of run r34 meets hold at every fabric
input in both modes (see Timing at the pins). The chip's fabric data may
therefore change as early as the block's budget at the pins allows.

Sign-off's parasitics check counts these nets as unextracted. The detailed
route's hook lists every net whose terminals all share one box, fails on
any other net without a wire, and found the 4,536 nets and no other on the
routed top of run r34.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their routed runs
into ``build/handoff/nmb/`` and ``build/handoff/nmb_port/``, each folder with
a ``SHA256SUMS`` file, and then checks the top's abstract and models. It
builds from committed files only, and no view is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Files of the top
     - Use
   * - GDS
     - ``nmb.gds``
     - layout for the chip's merge, the partitions' GDS merged in; the
       SRAM cells are empty, as the kit's fakeram macros have no layout
   * - LEF
     - ``nmb.lef``
     - abstract: every signal pin on its layer and box, ``VDD`` and ``VSS``
       as the whole M8 and M9 stripes of the mesh, and M1 to M9 obstructed
       over the whole block
   * - Liberty
     - ``nmb_slow.lib``, ``nmb_typ.lib``, ``nmb_fast.lib``
     - timing model of the ``func`` mode at each corner
   * - Verilog netlist
     - ``nmb.v``
     - gate-level simulation, equivalence and flat timing
   * - SPEF
     - ``nmb_slow.spef``, ``nmb_typ.spef``, ``nmb_fast.spef``
     - parasitics for flat timing; the kit has one set of extraction rules,
       so the three files are the same extraction under the names of the
       corners
   * - SDC
     - ``nmb.func.sdc``, ``nmb.shift.sdc``
     - constraints by mode

The partition's folder holds the same views under ``nmb_port`` names.

Timing models
~~~~~~~~~~~~~

Each model of the top is written from the routed top in a session with one
corner loaded, the partitions timed by their own model of that corner and
the SRAMs by their single typical view. The arcs are not derated, so the
chip applies its own derates. The SDC is read without its driving cells,
which the model writer would otherwise count into every arc.

- Every input has setup and hold arcs to the clock pin of the registers it
  reaches, and every output a clock-to-output arc.
- Each ``tx_fclk<n>`` has one inverting arc from ``core_clk``, so the chip
  finds the forwarded clock's latency through the block.
- ``core_clk``, ``fab_clk``, ``noc_clk`` and ``rx_fclk0`` to ``rx_fclk7``
  carry the insertion delay to their earliest and latest register or SRAM
  clock pin, the partitions' own insertion included (``core_clk`` 413.8 to
  534.3 ps at SS in run r34, an estimate because of the SRAM's typical
  view).
- ``test_clk``, ``test_mode`` and ``scan_en`` have no arcs, because the
  models cover the ``func`` mode only. ``VDD`` and ``VSS`` appear as input
  pins without capacitance.

Note that each arc is a single value: the late arrival for outputs and the
early clock path for ``tx_fclk``. Hold checks on the chip's side of these
pins are therefore optimistic by the early to late spread, which flat
timing without derates puts at 38.6 ps on ``tx_fclk0`` at SS in run r34. The SDC files
source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so the
chip needs that file or must restate those delays against its own clocks.

Checks
~~~~~~

``scripts/lef_check.py`` holds the top's abstract to its GDS: the size
against the die area, every signal pin's layer and box against the GDS's
labelled pin shapes, the supply pins against the GDS's metal, and the
obstructed layers against the metals that the GDS uses. It passes on run
r34.

``scripts/model_check.tcl`` times the hand-off netlists and SPEF files of
both levels flat at each corner, with the same SDC and without derates or
driving cells, and compares every arc of that corner's model with it. An
arc fails when it is more than 10 ps, 1% of the ``core_clk`` period, from
flat timing. On run r34 it fails at every corner, on 1,272 of 17,618 arcs
at SS, 72 at TT and 57 at FF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Model against flat timing, worst at SS
   * - ``rx_link``, ``tx_link``, ``tx_fclk``, ``pt_*``, ``ahb_*``
     - within 9.5 ps
   * - fabric inputs
     - hold up to 12.2 ps short, setup up to 11.0 ps too long
   * - fabric outputs
     - up to 13.2 ps late (``fabric3_req_ready``)
   * - ``core_rst_n``, ``fab_rst_n``
     - setup up to 27.7 ps and 15.6 ps short
   * - ``fab_clk`` insertion
     - latest register 14.2 ps early
   * - ``scan_out`` in ``func`` mode
     - up to 14.3 ps early
   * - ``scan_in`` in ``func`` mode
     - setup up to 109.0 ps short

The misses follow the slew that the top brings to the partitions' pins,
which the partitions' models, written with an ideal edge at every pin, do
not see. Until they are mended, the chip should time the fabric ports and
the resets with these margins added, or flat with the hand-off netlists and
SPEF files. The reports of every corner are written by ``make handoff`` to
``build/handoff/checks/``.

Estimates on the SRAM model
---------------------------

The ``fakeram_256x64`` macro has a typical-only timing view and no power of
its own beyond the 3 mW that the limits assume. These figures rest on it and
are estimates:

- every setup and hold figure on a path that starts or ends at an SRAM,
  which the SDC derates by 10% instead of 5%, for example the partitions'
  crossbar response inputs (``xbar_rsp_rdata``) at 4.3 ps of setup slack at
  SS and the SRAMs' address pins at 5.8 ps of setup slack at SS and 8.8 ps
  of hold slack at FF (r34 sign-off)
- the block's power, its current per rail and its static drop, with the
  share of the IR budget left to the chip
- the ``core_clk`` insertion at the SRAM clock pins and the crossbar skew of
  the pairs that start or end at an SRAM (up to 37.1 ps at the slow corner,
  r34 flat)

Known weaknesses and open items
-------------------------------

The partition is signed off (``SIGNOFF PASS``, 27 checks, run r34). The
top is not, and the items below stand open in run r34. A row with a key
names a row of the project's list of open items, ``signoff/pending``,
which gives that item's figures and the run that measured them; this table
gives only what the item means for the chip. Rows without a key are
weaknesses that no sign-off item measures.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - State in run r34
     - Effect on integration
   * - ``nmb:slack``
     - func hold met at every corner; func setup missed at SS on a few
       endpoints of the crossbar's grant loop; shift hold missed at the D
       pins of the ``core_clk`` configuration shadows and of some AHB-Lite
       register bits
     - the block is not signed off for 1.0 GHz at SS, and shift is not
       signed off at any rate until the D pins' hold is mended
   * - ``nmb:routing``
     - an M2 spacing fault left by the detailed route, between a response
       crossbar net and an SRAM's edge; no short, and LVS and DRC pass
     - the GDS is not clean and must not be merged for tape-out
   * - ``nmb:electrical``
     - response crossbar pins over the 320 ps slew limit at SS; no
       capacitance miss
     - none outside the block
   * - ``nmb:clocks``
     - clock slew over the 60 ps limit at TT on the pass-through registers
       of one ``noc_clk`` leaf and on two bank registers
     - none outside the block
   * - ``core-clk-skew``
     - insertion and the skew over both levels are met; a few crossbar
       pairs exceed the 30 ps crossbar limit
     - none outside the block
   * - ``flat-timing``
     - flat timing of both netlists misses func setup at the slow corner,
       ``noc_clk`` hold at the fast corner at ``pt_east_in``, and shift
       hold at the receive capture flops' D pins
     - in flat timing the neighbour node's hold budget at ``pt_east_in``
       is tighter than the SDC's by the figure of the row
   * - ``top-utilization``
     - routed utilization just over the 52% target; the outline is inside
       the die-area goal
     - none
   * - ``model-check``
     - the top's Liberty models miss flat timing by more than 10 ps on
       some arcs, most of them the scan inputs' func-mode setup
     - time the fabric ports, resets and scan inputs with the margins of
       the row, or flat with the hand-off netlists and SPEF files
   * - ``nmb:constrained:clock/shift``, ``nmb:constrained:endpoints/shift``
     - sign-off times the partition in shift by its func-mode view, so the
       partitions' receive clock pins have no clock there and some of their
       scan outputs are untimed (flat shift timing stands in)
     - shift timing at those scan outputs rests on flat timing
   * - ``nmb:parasitics``
     - sign-off counts the abutted nets as unextracted (the route's hook
       stands in)
     - none, see `Abutted pins`_
   * - ``nmb:electrical:port_buffers``
     - sign-off finds no buffer on the abutted ports, whose buffers stand
       inside the partition; ``make abutted-port-buffers`` stands in and
       passes
     - none
   * - timing ECO
     - the routed top's threshold-voltage ECO swaps flavours only; it
       leaves clock cells alone and cannot buffer a net; the repair ECO
       that can (``NMB_ECO=1``) is off by default (run r32)
     - none
   * - top views
     - ``make handoff`` writes the top's abstract and a Liberty model per
       corner from run r34; see ``model-check``
     - the models' arcs carry the partition models' ideal-edge assumption
   * - transmit outputs in the flow
     - the flow cannot time ``tx_link`` against ``tx_fclk`` with two corners
       loaded, so only sign-off and the lane-skew script judge them
     - none while the lane skew is met
   * - partition hold margin
     - the partition's sign-off of run r34 reads hold 4.8 ps at FF in
       shift and 5.9 ps in func; the top's flat timing reads hold inside a
       partition against the top's slew at its pins
     - none outside the block
   * - partition shift hold
     - met by a fixed rule (two delay cells behind each scan input whose
       chain starts on a receive-clock flop), checked only by sign-off
     - none outside the block
   * - surviving mutant
     - one at the top, a clock inverted at the gate of entry 1 of port 7's
       VC0 receive FIFO, which zero-delay simulation cannot see
     - none known
   * - reset synchronizers
     - the bench holds three of them to their exact release edge, and the
       fabric reset crossing's counted holds rest on the bench's reset runs
     - a lost first-stage reset in another synchronizer could go unseen
   * - scan capture
     - only shift is constrained and simulated, and capture with ``scan_en``
       low is neither
     - test patterns need their own capture timing
   * - flat timing exceptions
     - the flat timing script restates the partition's crossing exceptions
       by hand
     - none outside the block
   * - top global placement
     - returned to an earlier state at an overflow of 0.25 in run r19 once
       its regions converged, and without regions leaves the inverters
       behind the pass-through flops far from their margins
     - none outside the block
