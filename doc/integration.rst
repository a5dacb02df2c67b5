Integration notes
=================

``nmb`` is delivered as one hard block with its eight ``nmb_port``
partitions inside. The chip connects only to the top's pins. The NoC links
and fabric ports of ports 0 to 3 are on the north edge and those of ports 4
to 7 on the south edge. Clocks, resets, AHB-Lite, test and the
``pt_east_in`` and ``pt_west_out`` ends of the pass-through are on the west
edge, and ``pt_west_in`` and ``pt_east_out`` are on the east edge. Pin and
register behaviour is given in the interface specification. The notes below
say what the NoC node, the fabric and the chip must provide around it.

NoC node
--------

Each port is one end of a link, and the NoC node is the other. The link
only works if the node keeps to the following rules.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Reason
   * - The node is reset by the same ``core_rst_n`` as the block, and its
       release is at most four ``core_clk`` cycles from the block's, earlier
       or later.
     - Both ends restart with full credits, so neither may run on while
       the other is cleared.
   * - The node sends its first flit no earlier than eight cycles after its
       own reset release.
     - With releases up to four cycles apart, the first flit then reaches
       the block at least four cycles after its release, when its receive
       side is already out of reset.
   * - The node's receive FIFOs are 12 entries deep on VC0 and 15 on VC1,
       and it starts with 12 and 15 credits towards the block.
     - The block starts with 12 and 15 credits towards the node and its own
       FIFOs have the same depths.
   * - When its own output is not blocked, the node frees a receive entry
       and shows it in its credit field within four cycles of receiving the
       flit.
     - With this turnaround the block's responses run at one flit per
       cycle on a VC.
   * - Every idle word carries the node's running counts of flits sent, VC0
       in flit bits [3:0] and VC1 in bits [7:4], with the other flit bits
       at 0.
     - The block finds flits lost on the link from these counts and gives
       their credits back.
   * - The node keeps the block's responses in the NoC's response class,
       apart from requests.
     - Read responses share VC0 with read requests, and would otherwise
       deadlock behind them.
   * - The node follows the link word, parity, discard and loss-marker rules
       of the interface specification on its own receive side.
     - The block relies on them for the credits of its responses.

Full rate into the block also needs the node to turn a returned credit into
a new flit quickly. The block's own part of that loop is about 5.7 cycles,
and about 9.7 on VC1 under a stream of four-beat writes. A VC therefore
carries one flit per cycle into the block when the node's flit reaches the
block's pins within four cycles of the block's credit reaching the node's
pins. A slower node costs throughput, not data.

Link timing
~~~~~~~~~~~

Both directions are single data rate and center-aligned.

.. list-table::
   :header-rows: 1

   * - Direction
     - At the block's pins
   * - receive (``rx_link<n>``, ``rx_fclk<n>``)
     - data valid from 380 ps before to 380 ps after the rising edge of
       ``rx_fclk<n>``
   * - transmit (``tx_link<n>``, ``tx_fclk<n>``)
     - data switches within 60 ps of the falling edge of ``tx_fclk<n>`` and
       is valid at least 380 ps on each side of its rising edge, where the
       node captures it

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Frequency
     - Source
     - Relation
   * - ``core_clk``
     - west
     - 1.0 GHz
     - chip core clock
     - main clock
   * - ``rx_fclk0`` to ``rx_fclk7``
     - north, south
     - 1.0 GHz
     - forwarded by each port's NoC node
     - same frequency as ``core_clk``, any phase
   * - ``tx_fclk0`` to ``tx_fclk7``
     - north, south
     - 1.0 GHz
     - ``core_clk`` inverted, output
     - generated from ``core_clk``
   * - ``fab_clk``
     - west
     - 500 MHz
     - fabric clock network
     - asynchronous
   * - ``noc_clk``
     - west
     - 1.0 GHz
     - NoC row clock
     - asynchronous, pass-through only
   * - ``test_clk``
     - west
     - 100 MHz in shift
     - tester
     - drives every clock when ``test_mode`` is 1

``core_clk``, ``fab_clk`` and ``noc_clk`` pass a test mux at the root of
their trees in the block's west margin, and each ``rx_fclk`` passes one in
its partition, so the chip needs no test mux of its own in front of them.
The insertion delay of ``core_clk`` inside the block is at most 590 ps and
is given in the Liberty model, so that the chip's tree can be balanced
against it.

Resets
------

``core_rst_n``, ``fab_rst_n`` and ``noc_rst_n`` are active low. Each may be
asserted at any time without regard to a clock, and is released inside the
block in step with its domain's clock. All three must be asserted together
at power-up. The clocks must be running whenever a reset is released,
because most flops are reset synchronously behind the synchronizers.

Each reset may also be asserted alone, with the effects listed in the
interface specification. Note that NoC and fabric requests in flight at a
core reset get no response, and that the responses of fabric requests in
flight at a fabric reset are discarded.

Fabric port
-----------

The fabric port is a request and response pair in ``fab_clk`` with
valid/ready handshakes. A transfer takes place at a rising edge of
``fab_clk`` where valid and ready are both 1.

- ``fabric<n>_req_ready`` does not depend on ``fabric<n>_req_valid``, so
  the fabric may wait for ready before raising valid.
- Once ``fabric<n>_rsp_valid`` is 1 it stays 1, with its data unchanged,
  until the response is taken, unless a reset intervenes.
- ``fabric<n>_rsp_ready`` may be held low for any length of time. Fabric
  requests then back up until ``fabric<n>_req_ready`` goes low, and the
  port's NoC traffic carries on.
- Responses come back in request order. A request outside the port's
  window returns with ``fabric<n>_rsp_err`` set and makes no access.
- The width of the port follows ``FAB_WIDE`` of the port's ``PORT_CTRL``
  register, which is 1 (128 bits) after reset.

The port is closed, with ready low, while either domain is in reset and,
after a fabric reset, until the responses of earlier requests have been
discarded. While the configuration is being loaded, requests are still
accepted into the request FIFO and wait there.

AHB-Lite
--------

The registers sit behind an AHB-Lite slave in ``fab_clk``. Reads complete
with no wait state. A write completes at once unless the configuration is
being loaded into the core, in which case ``ahb_hreadyout`` stays low until
the load is done. ``ahb_hreadyout`` is also low while the fabric domain is
in reset. ``ahb_hresp`` is always OKAY.

A new setting takes effect only after the load that follows the write.
Software that must know when a new window or width applies reads
``STATUS`` until ``BUSY`` is 0.

Ordering for masters
--------------------

Reads travel on VC0 and writes on VC1, and the block keeps no order between
the two VCs. A master that writes an address and then reads it over the
other VC must wait for the write's acknowledgement before it sends the
read. The same holds between the NoC link and the fabric port of a port, and
between different ports.

Pin budgets
-----------

The block is timed with these delays at its pins. The chip must meet the
same figures on its side.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay
     - Output delay
   * - ``fabric<n>_*``
     - ``fab_clk``
     - 800 ps
     - 900 ps
   * - ``ahb_*``
     - ``fab_clk``
     - 1,000 ps
     - 900 ps
   * - ``pt_*``
     - ``noc_clk``
     - 450 ps
     - 500 ps

The pass-through budgets are those of the neighbouring NoC nodes, and the
link pins follow the link timing above.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on the top's M8 and M9 mesh
with its pins on the M9 stripes. The chip connects its grid to those stripes
from above. The partition abstract has its supply pins on M5. The block is
signed off with a static drop of at most 3% of 0.63 V inside it, so the
chip's grid must hold its own drop to the block's M9 pins within the chip's
budget.

Scan
----

.. list-table::
   :header-rows: 1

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
     - chains 0 to 55 are seven per partition, port ``n`` holding chains
       7n to 7n+6, and 56 to 58 are the top's own

Each chain holds about 1,200 flops. Lockup latches are already in place
where a chain crosses clock branches. In functional mode ``test_mode`` and
``scan_en`` must be held at 0.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their routed runs
into ``build/handoff/nmb/`` and ``build/handoff/nmb_port/``, each folder with
a ``SHA256SUMS`` file, and then checks the top's abstract and models. It
builds from committed files only, and no view is committed.

.. list-table::
   :header-rows: 1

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
  clock pin, the partitions' own insertion included (``core_clk`` 433.1 to
  542.1 ps at SS in run r25, an estimate because of the SRAM's typical
  view).
- ``test_clk``, ``test_mode`` and ``scan_en`` have no arcs, because the
  models cover the ``func`` mode only. ``VDD`` and ``VSS`` appear as input
  pins without capacitance.

Note that each arc is a single value: the late arrival for outputs and the
early clock path for ``tx_fclk``. Hold checks on the chip's side of these
pins are therefore optimistic by the early to late spread, which flat
timing without derates puts at 40.4 ps on ``tx_fclk0`` at SS. The SDC files
source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so the
chip needs that file or must restate those delays against its own clocks.

Checks
~~~~~~

``scripts/lef_check.py`` holds the top's abstract to its GDS: the size
against the die area, every signal pin's layer and box against the GDS's
labelled pin shapes, the supply pins against the GDS's metal, and the
obstructed layers against the metals that the GDS uses. It passes on run
r25.

``scripts/model_check.tcl`` times the hand-off netlists and SPEF files of
both levels flat at each corner, with the same SDC and without derates or
driving cells, and compares every arc of that corner's model with it. An
arc fails when it is more than 10 ps, 1% of the ``core_clk`` period, from
flat timing. On run r25 (commit 91628d7) it fails at every corner, on 1,567
of 17,618 arcs at SS, 292 at TT and 162 at FF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Model against flat timing, worst at SS
   * - ``rx_link``, ``tx_link``, ``tx_fclk``, ``pt_*``, ``ahb_*``
     - within 9.2 ps
   * - fabric inputs
     - hold up to 36.0 ps short, setup up to 35.1 ps too long
   * - ``fabric<n>_req_ready``
     - up to 28.8 ps late
   * - ``core_rst_n`` at the receive clocks
     - up to 23.1 ps late
   * - ``fab_clk`` insertion
     - latest register 15.2 ps early
   * - ``scan_in`` in ``func`` mode
     - setup up to 139.0 ps short

The misses follow the slew that the top brings to the partitions' pins,
which the partitions' models, written with an ideal edge at every pin, do
not see. Until they are mended, the chip should time the fabric ports and
the resets with these margins added, or flat with the hand-off netlists and
SPEF files. The run record "Hand-off views of run r25 and their checks"
gives the figures of every corner.
