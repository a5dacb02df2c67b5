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

``make handoff`` builds every view of both levels from a clean checkout,
after the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for the chip's merge
   * - LEF
     - abstract for placement and routing
   * - Liberty
     - timing models at the slow, typical and fast corners
   * - Verilog netlist
     - gate-level simulation and equivalence
   * - SPEF
     - parasitics for flat timing
   * - SDC
     - constraints by mode, ``func`` and ``shift``
