Design plan
===========

The ``nmb`` block is a 32 KB memory with eight ports on the device's NoC.
Each port takes read and write packets from its NoC node, or single-beat
requests from the fabric, and turns them into 128-bit beats. An 8x4 request
crossbar carries the beats to four SRAM banks, and a 4x8 response crossbar
brings the read data back to the port, which returns it in request order. A
2 x 288-bit NoC link crosses the block in two ``noc_clk`` stages and touches
nothing else. The block is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

Behaviour at the pins and registers is given in the interface specification
and is not repeated here. Figures marked as estimates come from hand
calculation and will be replaced by the run named beside them.

Structure
---------

We build the block in two levels. The port partition ``nmb_port`` is
hardened once and placed eight times. The top ``nmb`` holds the crossbars,
the bank arbiters, the banks, the AHB-Lite registers and the pass-through.
The sign-off limits use these level, clock, mode and port names, so they
must not change.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - ``nmb_port``
     - NoC receive
     - capture flops at the pins, parity check, loss markers, receive FIFOs
       into ``core_clk`` (12 entries on VC0, 15 on VC1), follower counters
       for the received credits
   * - ``nmb_port``
     - NoC transmit
     - launch flops at the pins, ``tx_fclk``, credit and sent counts
   * - ``nmb_port``
     - Unpacker
     - header decode, request checks, one beat request per cycle with
       64-bit half enables
   * - ``nmb_port``
     - Fabric port
     - valid/ready port in 64- or 128-bit mode, 4-entry asynchronous request
       and response FIFOs
   * - ``nmb_port``
     - Local arbiter
     - round robin between NoC and fabric beats for the port's crossbar slot
   * - ``nmb_port``
     - Reorder buffer
     - NoC ring of ``ROB_DEPTH`` entries and fabric ring of 4 entries, each
       retired in order, and the response flits
   * - ``nmb``
     - Request crossbar
     - weighted round-robin arbiter per bank, registered grants at the bank
       taps, one AND-OR bus per bank
   * - ``nmb``
     - Banks
     - four banks, each 2 x 2 ``fakeram_256x64`` (16 macros)
   * - ``nmb``
     - Response crossbar
     - one read-data bus per bank and a 4:1 select per port
   * - ``nmb``
     - Configuration
     - AHB-Lite registers in ``fab_clk`` and their shadows in ``core_clk``
   * - ``nmb``
     - Pass-through
     - 2 x 288 bits, two ``noc_clk`` stages in each direction

``ROB_DEPTH`` is the one sizing parameter. It accepts 8 to 14 and defaults
to 12. A port keeps its full read rate as long as its read round trip fits in
that many entries.

Port partition
--------------

Requests flow from the partition's outer edge, where its NoC and fabric pins
are, to its inner edge, where the crossbar pins are. Responses flow back the
other way.

NoC receive
~~~~~~~~~~~

A link word is the 128-bit flit with its valid bit, a type bit, a check bit
(valid XOR vc), the VC bit, a 4-bit credit count for each VC and four
even-parity bits, each of which covers 35 of the other 140 bits and, in a
flit, one bit of the sender's sequence count on the flit's VC. Every one of
the 144 bits carries function and is captured or launched by a flop at the
pins.

The 144 capture flops sit next to the ``rx_link`` pins with no logic in
front of them, and are clocked by ``rx_fclk`` through the partition's test
mux. In the next cycle the captured word is checked for parity and for its
check bit. A word that fails either check is dropped before the FIFO and
counted by the ``rx_fclk`` error counter (``stat_rx_errors``), and its credit
fields are ignored.

The receive side counts the flits it has accounted on each VC, modulo 16,
and folds that count into the parity check of every flit. So once a flit is
lost, every later flit of that VC fails too, until a sound idle word shows
the sent count. We then write one loss marker into that VC's FIFO, holding
the number lost, and move the count up to match. The marker always finds
room, because the lost flits used credits but no entries. When the marker
leaves the FIFO it frees as many credits as flits were lost, and the
unpacker sees missing flits at that place in the stream. For example, if
the third data flit of a lone four-beat write fails parity, the fourth fails
the sequence check, and the next idle word shows two more flits sent than
accounted. A marker with a count of 2 then takes the place of the last two
data flits, and the write is answered with a link error.

The sequence term was added after the link model found a write executed
with another packet's data: with parity alone, the losses of D0 and H1 in
H0 D0 H1 D1 left H0 followed by D1 in the FIFO, and the write ran before any
idle word showed the loss. The check bit was added because a flipped valid
or VC bit changes which count the check folds in, and one time in 16 that
cancels the flip's own parity error. A sender waiting for credit on one VC
sends an idle word at least once in every 12 cycles, even while the other
VC streams. After a loss the receiver frees nothing more on that VC, so an
idle word follows within one FIFO depth and 12 cycles, and no timer is
needed.

The receive FIFOs are written in ``rx_fclk`` and read in ``core_clk``. Their
entries are clock-gated flops, and only the write count crosses, as a Gray
count. There is no full flag because the sender's credits bound the
occupancy. VC0 carries only read requests, which are single header flits,
so its entries keep just the header bits [35:0] with the marker and type
bits. VC1 entries keep the whole flit.

The credit fields of sound words are the peer's running counts of freed
entries. Such a count jumps by more than one whenever a word is dropped, so
it is never crossed directly. Instead a Gray counter in ``rx_fclk`` follows
it by one step per cycle, and only this follower crosses into ``core_clk``.

NoC transmit
~~~~~~~~~~~~

The 144 launch flops sit next to the ``tx_link`` pins on their own branch of
``core_clk``. ``tx_fclk`` is ``core_clk`` inverted, taken from the same
branch through a path matched to the flops' clock-to-output delay. The data
therefore switches on the falling edge of ``tx_fclk`` and the node captures
it on the rising edge, in the middle of the eye.

Every word carries the freed counts of our two receive FIFOs in its credit
fields. When no flit is ready an idle word goes out with our sent counts in
its flit field. The credits of a VC are the peer's depth (12 or 15) plus the
peer's synchronized freed count less the flits we have sent, and no flit
leaves in the first eight cycles after reset.

Unpacker
~~~~~~~~

The unpacker takes packets from the two FIFO heads, alternating between the
VCs at packet boundaries. A header is checked as it is read into the header
register, and the beat stage then issues one beat request per cycle, each
with its beat address and half enables, or a single error response. A
request makes bank accesses only if every flit arrived sound, its opcode
matches its VC and all its beats fall inside the window.

A write header is read only once all of its data flits are in the FIFO, so
a write whose last flit is lost never leaves a partial write in the bank,
and its beats follow each other without a gap. A loss marker or a header in
place of a data flit breaks the write, and a header found there starts the
next packet. Data flits found where a header is expected are dropped and
counted.

The unpacker takes no request while ``cfg_ready`` is low. Meanwhile flits
wait in the receive FIFOs, which the credits keep from overflowing.

Fabric port
~~~~~~~~~~~

A fabric request is one beat. The request FIFO and the response FIFO each
hold four entries and cross between ``fab_clk`` and ``core_clk`` with Gray
pointers. On the core side a request is checked against the window and
turned into a beat request. In 64-bit mode the half is taken from
``fabric_req_addr[0]`` and becomes the only half enable, and the low 64 bits
of write data are copied into both halves. A read returns the addressed half
in the low 64 bits.

Local arbiter and crossbar slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port owns one slot in the request crossbar, made of an arbitration
register and a transfer register at the inner edge. The local arbiter fills
the arbitration register from the unpacker or the fabric port, alternating
per beat when both wait. Every beat has its reorder place before it gets
there.

The beat stays in the arbitration register until its bank grants it. The
grant comes back late in the same cycle and moves the beat into the transfer
register and the next beat into the arbitration register. Because the grant
arrives late, it only steers these registers and a skid register, and the
ready signals back to the unpacker and fabric port come from flops. A port's
beats reach each bank in issue order.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer has two rings of 128-bit entries in clock-gated flops.
The NoC ring has ``ROB_DEPTH`` entries and the fabric ring four. Each read
beat takes an entry at issue, and its 5-bit tag names the entry (0 to
``ROB_DEPTH`` - 1 in the NoC ring, 16 to 19 in the fabric ring). Read data
from the crossbar is registered at the inner edge and written into its
entry by tag in the next cycle. A write takes one entry for its
acknowledgement, and all its beats carry that entry's tag. The entry
completes in the cycle after the last beat is granted. A request that failed
its checks also takes one entry, which is complete at once.

Each ring retires from its head, in issue order, into its own output. The
NoC ring sends a read's response header as soon as its first beat is
present, and then the data flits. The fabric ring moves a finished response
into the response FIFO and claims a slot there only at that moment. A
fabric master that holds ``fabric_rsp_ready`` low therefore stops only the
fabric ring, and NoC responses keep leaving. No request issues without its
entry, so the banks never stall on the response path and no response ever
lacks a place.

Top
---

Bank mapping
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat address bits
     - Selects
   * - [1:0]
     - bank
   * - [10]
     - lower or upper 256 rows of the bank, that is which two macros
   * - [9:2]
     - row within the macro

Consecutive beats go to consecutive banks. A bank is four macros, two wide
and two deep. Each 64-bit half of a beat is held in one macro, so a half
enable is that macro's write enable. For example, beat address 0x40D is
bank 1, upper rows, macro row 3.

Request crossbar
~~~~~~~~~~~~~~~~

Each bank has a weighted round-robin arbiter over the eight ports. Every
port shows its arbitration register's valid bit and bank number, and the
arbiter answers with ``xbar_req_grant`` in the same cycle. First place is
kept as a registered mask, so the grant is only a request decode and two
short priority chains. The grant is also registered one-hot at the bank's
taps. In the next cycle the taps AND the transfer register of the granted
port onto the bank's bus, the bus ORs the taps of all eight ports, and the
bank's macros sample it at the end of that cycle.

Each bank's bus is a chain of four taps (``nmb_bank_tap``), one in each
partition column. The tap of column c registers the bank's grant for ports
c and c + 4 from the column's own arbiter copy, ANDs their transfer
registers with it and ORs them into the bus that reaches it from the
neighbouring column. The chains run from column 0 east and from column 3
west to the bank's own column, whose tap ends both and drives the macros.
Each port's words then stay in its column, and only the four buses of 149
bits (valid, write, row, half enables, data, tag and port number) cross
between columns. Up to commit 75fe9d7 each bank's bus was one eight-port
AND-OR inside the bank, which the placer drew to the middle of the band
with every port's words (runs r14, r17 and r19).

Registering the grant keeps the grant loop and the data transfer in
separate cycles. A single-cycle crossbar would have to carry a request from
a column 0 port to the bank 3 arbiter, return the grant and drive the data
over about 890 um of bus within one 1.0 ns cycle.

The grant loop itself still crosses the die twice with one arbiter per bank:
the first flat timing at placement had it failing by 101 to 186 ps, worst
from port 3 in the north-east to bank 0's arbiter in the west and back to
port 7 in the south-east. So each partition column holds its own copy of
all four bank arbiters, fed by every port's request bits. A port takes its
grant from the copies in its own column (column c serves ports c and c + 4),
and only the request bits cross the die. The copies see the same requests,
weights and reset, so they hold the same state and give the same grants.
The taps of column c take their grants from the copies in column c.

Response crossbar
~~~~~~~~~~~~~~~~~

At the end of the bus cycle, while its macros sample the beat, a bank
registers the port, tag and upper-row bit of a read. In the next cycle the
macro outputs pass a 2:1 select on that bit and go out on the bank's read
bus with the port and tag. Each port picks its bank from the four buses with
a 4:1 AND-OR select and registers the result at its inner edge. A port has
at most one beat granted per cycle, so at most one bank answers it in a
given cycle. Read data for a beat granted in cycle t is on ``xbar_rsp_*`` in
cycle t + 2.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite registers live in ``fab_clk`` in the west margin. The core uses
shadow copies in ``core_clk``, which drive ``cfg_wide`` and ``cfg_win_*`` to
each partition and the weights to the bank arbiters. A load is a toggle
handshake. The fabric side toggles a request, and the core side clocks every
shadow through one clock gate in the cycle it sees the toggle and answers
with its own toggle. The register values are held still meanwhile, because
a write that arrives during a load waits with ``ahb_hreadyout`` low. The
shadows can therefore sample the registers without a synchronizer per bit.

A load follows every register write and either reset. A write in the very
cycle that a load starts may or may not be seen by it, so another load is
kept pending behind it. ``cfg_ready`` is low from the start of a reset of
either domain until the first load after it has completed, and the
unpacker and the fabric port's core side take no requests while it is low.
Reloading after a core reset alone matters because the shadows are lost
while the registers keep their values.

Pass-through
~~~~~~~~~~~~

Each direction is two ``noc_clk`` stages of 288 flops. Stage 1 sits in the
margin by the input edge and stage 2 in the margin by the output edge, so
the input and output paths stay short and the path from stage 1 to stage 2
gets the whole cycle for the 410 um across the die. The eastbound bus runs
over the north row of partitions and the westbound bus over the south row,
on M6, with repeaters in the channels between partitions. Only the valid
bit and the credit bits of each 144-bit half are reset, which is 72 of the
1,152 flops.

Link credits
------------

A sender may have as many flits in flight on a VC as the peer's FIFO has
entries. It keeps up one flit per cycle only if every freed entry comes back
as a credit, and is used, before the credits run out, so the credit loop
sets the FIFO depth. We count two loops in core cycles, one through our
receive FIFO and one through the node's.

.. list-table::
   :header-rows: 1

   * - Loop through our receive FIFO
     - Cycles
   * - flit valid at the ``rx_link`` pins before its capture edge
     - 0.38
   * - capture to FIFO write
     - 1
   * - write to read, through the pointer synchronizer (p up to 1.15)
     - 2 + p
   * - read and freed count to the launch flops
     - 1
   * - launch flops to the ``tx_link`` pins
     - 0.15
   * - node, from our credit at its pins to its next flit at ours
     - 4
   * - total
     - 9.7

.. list-table::
   :header-rows: 1

   * - Loop through the node's receive FIFO
     - Cycles
   * - launch flops to the ``tx_link`` pins
     - 0.15
   * - node, from our flit at its pins to its credit field at ours
     - 4
   * - credit valid at the ``rx_link`` pins before its capture edge
     - 0.38
   * - capture to follower counter
     - 1
   * - follower through the synchronizer (p up to 1.15)
     - 1 + p
   * - registered credit flag, then the next launch
     - 2
   * - total
     - 9.7

The node's four cycles in the second loop are the interface specification's
assumption. We take the same four cycles for its sending side in the first
loop, and the integration notes ask for them. Twelve entries cover either
loop with about two cycles to spare, so VC0 has 12 entries at each end and
each sender starts with 12 credits.

On VC1 a write header is read only once the whole packet is in the FIFO.
Under a stream of four-beat writes the header, and behind it every data
flit, stays in the FIFO four cycles longer than on VC0, which stretches the
first loop to about 13.7 cycles. VC1 therefore has 15 entries and 15
credits. Fifteen is also the most that a 4-bit running count can follow,
since 16 flits in flight would look like none.

The credit fields are running counts sent in every word, so a dropped word
costs nothing once a later word arrives. Both ends are reset by
``core_rst_n`` and both restart with full credits. The node's first flit
comes at least eight cycles after its release, which is at most four cycles
from ours, so the flit arrives at least four cycles after our release. Our
receive domain is out of reset by then, because its synchronizer releases
within three cycles.

Read latency
------------

The table follows an uncontended read, counted in core cycles from the
``rx_fclk`` edge that captures the header. The phase p between ``rx_fclk``
and ``core_clk`` lies between 0 and about 1.15 cycles. It can exceed one
cycle because the write pointer's clock-to-output delay and the first
synchronizer's setup time can miss the nearest core edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register reached
   * - 0.38 ns before 0
     - header valid at the ``rx_link`` pins
   * - 0
     - header in the capture flops
   * - 1
     - receive FIFO entry and Gray write pointer
   * - 1 + p, 2 + p
     - write pointer through two synchronizer flops in ``core_clk``
   * - 3 + p
     - header register after the FIFO read and checks
   * - 4 + p
     - beat request register
   * - 5 + p
     - arbitration register at the inner edge, while the bank arbiter
       decides
   * - 6 + p
     - grant registered at the bank taps, beat in the transfer register
   * - 7 + p
     - beat sampled by the SRAM from the AND-OR bus
   * - 8 + p
     - response register at the inner edge
   * - 9 + p
     - reorder buffer entry
   * - 10 + p
     - response header flit in the launch flops
   * - 10 + p + 0.15 ns
     - response header flit at the ``tx_link`` pins

Counted pin to pin, the worst case is 0.38 + 10 + 1.15 + 0.15, about 11.7
cycles, which rounds up to 12 against the bound of 13. The spare cycle is
kept for a third synchronizer stage and will be spent only if the MTBF of
the pointer synchronizers calls for it. The crossbars cannot take another
stage.

Throughput
----------

A NoC link carries one flit per core cycle on each VC, as the credit loops
above show. The four banks serve four beats per cycle in all, so with all
eight ports busy each port can get one beat per two cycles. This holds for
spread addresses, by which we mean that each port streams consecutive beats
from one source. Each port then walks through the banks in turn, the ports
settle into a rotation, and every bank grants a beat in every cycle once the
pipeline is full.

With random beat addresses a port waits in its arbitration register behind
a busy bank while other banks sit idle. A cycle model of this arbitration
gives about 0.41 beat per cycle for the lowest port. That figure is
recorded by the random run and is not held to the 0.5 goal.

The fabric port is bounded by its 4-entry asynchronous FIFOs rather than by
the fabric ring. An entry of the request FIFO comes back to the fabric side
about five to six ``fab_clk`` cycles after it was written (two core
synchronizer stages, the read, and two fabric synchronizer stages), so four
entries carry about 0.7 to 0.8 request per ``fab_clk`` cycle. That is about
350 to 400 beats per 1,000 core cycles, an estimate that the fabric run
replaces.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - ``port_beats_per_kcycle``, spread addresses
     - at least 500
     - ``+test=workload``
   * - ``random_beats_per_kcycle``
     - about 410, recorded only
     - ``+test=random``
   * - ``fabric_beats_per_kcycle``
     - about 350 to 400 (estimate), to be filled in from the run
     - ``+test=fabric``
   * - ``read_latency_cycles``
     - 12 (11.7 before rounding), at most 13
     - ``+test=latency``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``core_clk``
     - west pin, test mux at the root
     - 1.0 ns
     - partitions and top through one balanced tree
   * - ``rx_fclk0`` to ``rx_fclk7``
     - north or south pin, test mux in the partition
     - 1.0 ns
     - capture flops, receive FIFO write side, credit followers
   * - ``tx_fclk0`` to ``tx_fclk7``
     - ``core_clk`` inverted in the partition
     - 1.0 ns
     - output pin only, generated clock
   * - ``fab_clk``
     - west pin, test mux at the root
     - 2.0 ns
     - fabric side of the fabric FIFOs, AHB-Lite registers
   * - ``noc_clk``
     - west pin, test mux at the root
     - 1.0 ns
     - pass-through flops only
   * - ``test_clk``
     - west pin
     - 10 ns
     - every clock through the test muxes in shift

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and
each clock runs from its own pin. In ``shift`` both are 1 and every register,
including those on the receive clocks, runs from ``test_clk`` at 100 MHz.
The receive clocks are mesochronous with ``core_clk``, with the same
frequency and an unknown phase, and ``fab_clk`` and ``noc_clk`` are
asynchronous to it. Clock muxes, clock gates and synchronizers are
instantiated through wrappers.

Clock trees and lane skew
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` is an H-tree from the middle of the band, fed from the west
pin. It reaches each partition's ``core_clk`` pin at the middle of the inner
edge, and the top's own registers and SRAM clock pins at a depth that
matches a partition's internal insertion. Skew must stay within 100 ps
across both levels and insertion at 590 ps or less. On the crossbar paths
between the levels we hold the skew to 30 ps.

``noc_clk``'s test mux stands at its west pin and drives one tree to the
pass-through flops of both margins. The tree builder makes a copy of a clock
gate for a far group of sinks; the flow turns its copies of the mux into
plain buffers on their branches, so that ``func`` and ``shift`` share every
stage after the mux and the margins stay balanced in both modes.

``rx_fclk`` reaches the 144 capture flops through the test mux and one
level of four buffers (BUFx6f), which the partition's clock hook builds after
the tree builder has run, because the tree builder would balance the capture
flops with the receive FIFO's write side, about 300 ps deep. A data bit's
own path from the pin is only about 25 ps, so each bit gets a matched delay
of BUFx2 cells of the same kind as the clock path until it lies within
15 ps of the clock's insertion at its flop. That is about three cells a
bit, 432 a partition, and it tracks the clock across corners. The receive
FIFO's write side stays on the tree builder's deeper branch of the same
clock, and its insertion stays under 350 ps.

On the transmit side, ``tx_fclk`` is ``core_clk`` inverted. The tree
builder leaves the clock inverter on the ``core_clk`` pin's net, ahead of
the whole tree, so the hook moves the 144 launch flops and the inverter onto
a branch of their own, built of inverters so that the clock's duty cycle is
kept (a BUFx4 passes a rising edge in about 26 ps and a falling one in
14 ps at the slow corner, so a chain of buffers narrows the high phase and
moves the rising edge of ``tx_fclk``). The branch is delayed by inverter
pairs to the mean latency of the other ``core_clk`` registers, so that the
paths into the launch flops see the usual skew. Two BUFx4 cells ahead of
``tx_fclk``'s port buffer then place its falling edge with the data, within
the 60 ps of the lane-skew target at every corner. The lane-skew table is
measured flat, one corner at a time, by ``make nmb-lane-skew``.

With two corners in one session, OpenSTA mixes them in a generated clock's
latency (slow data against a fast strobe), so the flow cannot judge the
transmit outputs. Its repairs after the tree leave them alone, and sign-off
and the lane-skew script, which load one corner at a time, judge them.

The top reaches the eight partitions' ``core_clk`` pins by an H-tree of
BUFx16f cells from the middle of the band, and hangs the tree builder's
tree for its own registers on a root buffer beside the H-tree's root. The
earlier side then gets delay cells until the mean latency of the top's
registers and that of the partitions' registers (pin arrival plus the
partition's own insertion from its timing run) are within 10 ps. Each bank's
SRAMs have a branch of the H-tree of their own, a bank buffer beside the
column buffer above the bank and a buffer in each of the bank's two
channels, delayed to the same mean. A top register that the tree builder
leaves far from its clock driver goes onto the nearest of those channel
buffers.

Clock-domain crossings
----------------------

Every crossing carries either a Gray count that moves by at most one step
per source cycle, or data that is held still while a synchronized control
signal says it may be read. All synchronizers are plain two-flop
synchronizers without reset.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - receive FIFO write count
     - ``rx_fclk``, ``core_clk``
     - 4-bit Gray count, entries read only behind it
   * - received credits
     - ``rx_fclk``, ``core_clk``
     - follower Gray counter per VC
   * - fabric request FIFO
     - ``fab_clk``, ``core_clk``
     - Gray write and read pointers, each synchronized into the other
       domain
   * - fabric response FIFO
     - ``core_clk``, ``fab_clk``
     - as the request FIFO
   * - shadow load
     - ``fab_clk``, ``core_clk``
     - request and acknowledge toggles, register values held during the
       load
   * - ``RX_ERRORS``
     - ``rx_fclk``, ``fab_clk``
     - 8-bit Gray count, decoded after the read select
   * - ``REQ_ERRORS``
     - ``core_clk``, ``fab_clk``
     - 8-bit Gray count, one counted event per cycle at most
   * - local resets
     - ``core_clk`` and ``fab_clk``, each to the other
     - reset bridges with acknowledge in the register block, a synchronized
       level and a busy level back in the fabric port (see Resets)

Every crossing path has a maximum delay of 1.0 ns, which is one period of
the fastest source clock. The bits of a Gray count then never arrive more
than one source cycle apart, so the destination sees either the old or the
new value. The pass-through crosses nothing.

Resets
------

Each domain has its own reset pin, ``core_rst_n``, ``fab_rst_n`` and
``noc_rst_n``. The ``rx_fclk`` domains are reset by ``core_rst_n``. Each
partition synchronizes the reset pins into its own ``core_clk``,
``rx_fclk`` and ``fab_clk`` domains, and the top does the same for its own
registers. Assertion is asynchronous and release takes two edges of the
domain's clock. ASAP7 has no scan flop with an asynchronous reset, so only
the synchronizer flops have one and every other flop is reset synchronously
from a synchronizer output. In ``shift`` the synchronizers are bypassed and
the pin drives the reset directly.

A reset also crosses between ``core_clk`` and ``fab_clk``, for the fabric
FIFOs and for the shadow handshake. A raw asynchronous assertion would reach
synchronously reset flops of a running domain at any point in the cycle, so
a reset enters the other domain only through a synchronizer, and both its
assertion and its release are seen at that domain's clock edges.

The top's AHB-Lite register block crosses each domain's reset into the
other with a reset bridge (``nmb_reset_bridge``). The source side raises a
flag while in reset and holds it until the flag has come back through a
two-flop synchronizer in each direction, so even a one-cycle pulse is
never missed. The source side also stays held until it has seen the flag
drop on the other side, which flushes both synchronizers before either
side runs again.

The fabric port takes the core reset into ``fab_clk`` through a reset
synchronizer followed by a two-flop synchronizer. The reset synchronizer
catches a pulse of any length, and the two flops behind it let the fabric
side see the assertion and the release only at ``fab_clk`` rising edges,
because the fabric domain and its masters keep running. A fabric reset
closes the fabric side at once, since the fabric domain is then in reset
itself. Each side also tells the other that it is closed by a registered
busy level through a two-flop synchronizer.

The closing sequence is the same for either reset. The fabric side closes
(request port not ready, response port not valid) and stretches the reset
into a hold of eight ``fab_clk`` cycles, so the core side sees even a short
pulse. It clears its pointers from the fourth hold cycle on, when the core
side has seen it busy and stopped, which holds as long as ``fab_clk`` is
not faster than ``core_clk``. The core side clears its pointers while it
sees the fabric side busy. On a core reset alone the fabric side closes on
the second or third rising edge of ``fab_clk`` after the fall and may still
accept requests and deliver responses until then. The core side therefore
stays closed with its pointers kept until it sees the fabric side closed,
and the requests accepted in that time are cleared with the FIFO and get no
response. The port reopens only when each side sees the other's pointers at
zero. The crossing model of ``make model`` checks a four-phase request and
acknowledge scheme instead of these counted holds, so this sequence rests
on the bench's reset runs, which replay the model's counterexamples at the
pins.

On a fabric reset alone, the fabric requests that have already issued still
complete at the banks. The core side flushes the fabric ring, discarding
each response as it retires, and keeps the fabric port closed until the
ring is empty. Without this an old read's data would answer the first new
read. The shadows are then loaded with the registers' reset values, and NoC
requests wait for that load.

On a core reset alone, the core side drops every request in flight, both
links restart with full credits, both halves of every fabric FIFO are
cleared once the fabric side has closed, and the shadows are reloaded from
the registers, which kept their values.

``noc_rst_n`` clears only the valid and credit bits of the pass-through.

Floorplan
---------

The block is a rectangle with the partitions in two rows of four. The north
row is placed N and the south row FS, so the NoC and fabric pins of every
partition lie on the block's north or south edge, ports 0 to 3 on the north
and 4 to 7 on the south. The partitions abut those edges.

The band between the rows holds the 16 macros in one row as eight facing
pairs, each an FN macro, a 12 um channel and an N macro, with the pins of
both macros facing the channel. A facing pair is one 64-bit half of a bank,
lower and upper rows, and bank b lies under partition column b. Between the
macro row and each partition row there is a strip of standard-cell rows,
6.0 um high, with its own M5 straps and an M8 pair of each supply over it.
Global placement places the band's logic (the taps, the arbiter copies, the
response crossbar and the banks' own cells) in the channels, the gaps
between banks and the strips.

We tried to place the band by its data flow, in exclusive regions of the
strips, and both trials routed worse than the free band of run r25, whose
first global route left 1,646 gcells over capacity.

.. list-table::
   :header-rows: 1

   * - Held in the strips (run r26)
     - Gcells over capacity at the first global route
   * - each port's response select under its ``xbar_rsp`` pins, and each
       column's taps and arbiter copies under its request pins
     - 11,102, 7,176 of them on M6 over the macro row
   * - each column's taps and arbiter copies only
     - 6,687, 2,315 of them over bank 0

With the selects held beside their ports, every bank's read data ran
across the band to eight strips. With the taps held in their columns, all
four banks' 149-bit buses crossed every column boundary in the strips, which
hold about 300 horizontal tracks each, and spilled onto the macro row's M6.
In run r25, which had no strip rows, global placement drew the taps and
response selects to the middle of the die, and 172.5 um2 of cells ended up
in one 206 um2 corner of bank 2's first channel, where the detailed route
left 247 of its 270 violations. The strips now give that logic room beside
the middle channels.

The strips set the outline. With 6.0 um strips the die is 428.28 x
203.04 um (86,958 um2), inside the die-area goal of 86,700 to 88,000 um2.
Run r26's 6.54 um strips (87,420 um2) left the placed top at 50.3%, under
the 52% target's floor of 50.5%. Two rows fewer in each strip brought run
r27's placed top to 51.1% (cells 3,818 um2 and the 16 SRAMs' 11,236 um2 on
29,480 um2), and its first global route left 615 units of overflow (M6
582), against r26's 498.
Cells have grown since r27 (scan insertion, hold cells and the global
route's repairs), and routed run r29 filled 53.8% of the 6.0 um strips'
outline, over the 53.5% ceiling. The strips are now 7.08 um, so the die is
428.28 x 205.20 um (87,883 um2), still inside the die-area goal, and the
same cells fill about 52.1% of its 30,406 um2.

The pass-through flops sit in the west and east margins. The AHB-Lite
registers, the shadows and the clock muxes sit in the west margin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top pins
     - Edge
   * - NoC link n
     - ``rx_fclk<n>``, ``rx_link<n>``, ``tx_fclk<n>``, ``tx_link<n>``
     - north for ports 0 to 3, south for 4 to 7
   * - fabric port n
     - ``fabric<n>_req_*``, ``fabric<n>_rsp_*``
     - beside link n
   * - AHB-Lite
     - ``ahb_*``
     - west
   * - pass-through, west ends
     - ``pt_east_in``, ``pt_west_out``
     - west
   * - pass-through, east ends
     - ``pt_west_in``, ``pt_east_out``
     - east
   * - clocks, resets, test
     - ``core_clk``, ``fab_clk``, ``noc_clk``, ``*_rst_n``, ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west

On its outer edge a partition has, from west to east, the fabric requests,
the receive link, the transmit link and the fabric responses. Each forwarded
clock sits in the middle of its 144 data pins, which keeps the lane skew
symmetric. On the inner edge the crossbar requests leave west of the middle
and the responses enter east of it, each beside its own half of the
partition. ``core_clk`` enters at the exact middle, where the top's tree
reaches it, with the test and reset pins beside it. The capture, launch and
crossbar registers are kept in bands along the edges next to their pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1 to M5
     - partitions, signals and grid, pins on M5 on the north and south
       edges and on M4 on the east and west edges, and the top's local
       routing
   * - M6
     - top east-west buses, over the band and over the partitions
   * - M7
     - top north-south buses and the clock trunk
   * - M8, M9
     - power only

A partition routes on M1 to M5 and the top on M1 to M7.

Sizes
~~~~~

The first plan drew the partition as 96 x 62 um from an estimate of
3,500 um2 of cells. Synthesis and placement gave more, and the partition
is now 96.024 x 74.52 um at 58% (its run r21). The outline follows from it.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - partition
     - placed at 58%, 96.024 um wide
     - 96.024 x 74.52 um
   * - die width
     - 4 x 96.024 partitions, 3 x 8.04 channels, 2 x 10.032 margins
     - 428.28 um
   * - die height
     - 2 x 74.52 partitions, 42 um macro row, 7.08 um strip on either side
     - 205.20 um (760 rows)
   * - macro row
     - 4 banks at the 104.064 um column pitch, each 2 x (2 x 16.72 + 12)
     - 402.9 um of the 408.2 um between the margins
   * - top core less partitions
     - 428.28 x 202.50 (the core rows) - 8 x 96.024 x 74.52
     - 29,480 um2
   * - top utilization
     - (11,236 um2 of SRAM + 3,818 um2 of cells as placed in run r27) /
       29,480 um2
     - 51.1% placed

Partition utilization is its cells over its core, and top utilization is
the top's cells and SRAMs over the core less the partitions. The strips
set the top's figure. Each micrometre of strip height adds 857 um2 of core
to the top (428.28 um of die width, twice), about 1.5 points of
utilization. The floorplan check holds the placed top within 1.5 points of
52%.

East-west wiring
~~~~~~~~~~~~~~~~

The east-west wiring sets the height of the band. At the cut through the
middle column, the bits that cross on M6 are:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
   * - request AND-OR buses, four banks of 145 bits, with request and
       grant lines
     - about 600
   * - read buses, four banks of 128 data bits with port, tag and valid
     - about 540
   * - pass-through, both directions
     - 576
   * - total
     - about 1,716

The die's 176 um height gives about 2,700 M6 tracks at the 64 nm pitch, so
the cut is about 64% full. Broadcasting every port into an 8:1 mux at each
bank would have added about 600 more bits, which is why we use AND-OR buses.
These counts are estimates until the first global route of ``nmb``, which
must report the M6 load at each column cut.

Power
-----

The partition grid has M1 and M2 rails and M5 straps, and its supply pins
are on M5. The top's own cell rows in the band and the margins get the same
rails and straps. The top has an M8 and M9 mesh, with via stacks from M8
down to the M5 straps of the partitions and of the macros. There are no
straps on M6 or M7, which stay free for the buses. The macros bring VDD and
VSS out only as M4 stripes under their obstruction, so the top adds M5
straps over each macro and joins them to those stripes with V4 vias.

The 3% static IR limit is shared between the levels because their drops
add. A partition may drop 1% (6.3 mV) inside itself and the top 2%
(12.6 mV), which includes the 16 macros at 3 mW each carried through their
via stacks. Sign-off's grid and ir checks measure both levels.

Scan
----

Scan chains are stitched by location, at most 1,200 flops each. Each
partition has seven chains and the top three, 59 in all, numbered as in the
interface specification. A lockup latch is placed wherever a chain crosses
from one clock branch to another, and no chain ends on the first stage of a
synchronizer. The scan ports are in the RTL of both levels.

The first synthesis of ``nmb_port`` gave 7,332 flops, most of them in the
VC1 FIFO (15 x 130 bits), the reorder buffer (16 entries of 128 data bits),
the fabric FIFOs and the crossbar slot. Six chains would hold 1,222 flops
each, over the limit, so the partition has seven, of about 1,050. The top
has about 2,000 flops, 1,152 of them in the pass-through, which three chains
hold easily.

Protocol models
---------------

``make model`` runs three Murphi models with rumur, outside CI, at the
smallest sizes where requests collide, and seven more runs that keep the
counterexamples of rejected designs reproducible. Each model checks
ownership (no FIFO or reorder entry is overwritten while live, and credits
never exceed the depth), data (a read returns the last write in the defined
orders, and a write executes only with its own data), order (responses in
issue order, exactly one per request) and freedom from deadlock. A message
that a state does not expect is an error.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - States
   * - fabric_crossing
     - fabric FIFOs of 2, a ring of 2, both resets pulsing any number of
       times, four-phase handshake
     - 258,110
   * - link_protocol
     - VC FIFOs of 2 and 3, NoC and fabric rings of 2, one NoC and one
       fabric read and write, one damaged word, one core and one fabric
       reset
     - 4,646,294
   * - link_errors
     - two NoC writes and two reads, three damaged words, no resets
     - 837,395
   * - port_pipeline
     - two ports, two banks, eight beats, registered grants, reorder
       allocation and retirement
     - 919,098

The models leave out multi-beat packets, window and opcode errors (the
reference model covers those) and parity aliasing: every damaged word is
taken as detected. The pipeline model keeps port 1's transmit side always
ready. The arbitration figures for eight ports come from the cycle model in
``model/nmb_ref.py``: 500 beats per 1,000 cycles for the lowest port on
spread addresses and 406 on random ones.

What the models found went into this plan. Credits granted once at link
start deadlock when the grant word is lost, and running counts do not. The
loss of D0 and H1 in H0 D0 H1 D1 let a write run with D1's data, which led
to the sequence term in the parity. The crossing as first drawn replayed
requests after a fabric reset and presented stale responses after a core
reset. One reorder ring shared by NoC and fabric, with the response slot
claimed at retirement, let a stalled fabric stop the NoC, which led to the
separate rings, and the local arbiter must pass over a source whose ring is
full. The bench replays each of these cases at the pins.


RTL freeze
----------

The RTL is frozen at commit 75fe9d7, after the changes that the first clock
trees called for: the local arbiter's beat registers load through clock
gates (fd56508), the fabric response's control bits are masked by valid
(a500775), and the error count keeps a running total of registered events
against the steps taken (b9b6693, 75fe9d7). A later change to ``rtl/``
needs a reason from a report, a review or a failing test, named in its
commit.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 995c4e7
     - each bank's request bus as a chain of column taps
       (``nmb_bank_tap``), the grant registers moved from one per bank into
       the taps; the bus carries the same bits; bench 25 of 25 items,
       coverage 100% of 569 lines and 230 branches, mutants 29 of 30 and 20
       of 20, the one survivor as before
     - the top's global routes of runs r17 and r19 (18,916 units of overflow
       in the band's middle after ten iterations), where the bank's one
       eight-port AND-OR drew every port's words to the middle of the band
   * - 1072e55
     - the core reset enters the fabric port's ``fab_clk`` side through a
       two-flop synchronizer behind its reset synchronizer, and the core
       side keeps its FIFO pointers until it sees the fabric side closed;
       ``ahb_hreadyout`` is high while ``fab_rst_n`` is asserted; bench 26
       of 26 items with the new run ``reset_edges``, coverage 100% of 575
       lines and 235 branches, mutants 29 of 30 and 20 of 20, the one
       survivor as before
     - the bench's ``reset_edges`` run (commit 70d4b4a), which fails on the
       RTL before this change: on a core reset alone the fabric pins moved
       0.332 ns after a ``fab_clk`` edge, and ``ahb_hreadyout`` was low
       during a fabric reset, where AHB-Lite requires it high
