Interface specification
=======================

The ``nmb`` block is a 32 KB memory with eight ports. Each port takes read
and write requests from its NoC link or from its fabric port, turns them into
128-bit beats and sends them to four banks through a request crossbar. Read
data comes back through a response crossbar, and every request gets exactly
one response. A 2 x 288-bit NoC link also crosses the block in two
``noc_clk`` stages and touches nothing else.

This document says what is seen at the pins and registers. Everything a
testbench needs to check the block is stated here once.

Terms
-----

A *beat* is one 128-bit access to one bank. A *beat address* is 11 bits
(2,048 beats of 16 bytes). Beat address bits [1:0] select the bank, bit 10
selects the upper or lower macro pair of the bank, and bits [9:2] address the
macro row. Each beat has two 64-bit *halves*; half 0 is bits [63:0] and half 1
is bits [127:64]. A *half enable* of 1 writes that half.

A *packet* is a header flit and zero to four data flits. A *link word* is the
144 bits on a NoC link in one cycle.

Top-level ports
---------------

Index ``n`` runs from 0 to 7. Links and fabric ports 0 to 3 sit on the north
edge and 4 to 7 on the south edge. Every other port is on the west edge,
except ``pt_west_in`` and ``pt_east_out``, which are on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC row clock, 1.0 GHz, asynchronous; pass-through only
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric and AHB reset, active low
   * - ``noc_rst_n``
     - in
     - 1
     - async
     - pass-through reset, active low
   * - ``test_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz in shift
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``test_clk`` for every clock
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 59
     - test_clk
     - chains 0 to 55 are seven per port partition (port ``n`` has chains
       7n to 7n+6), chains 56 to 58 are the top's own
   * - ``scan_out``
     - out
     - 59
     - test_clk
     - chain outputs, as ``scan_in``
   * - ``rx_fclk<n>``
     - in
     - 1
     -
     - receive clock forwarded by the NoC node, 1.0 GHz
   * - ``rx_link<n>``
     - in
     - 144
     - rx_fclk<n>
     - receive link word, sampled on the rising edge
   * - ``tx_fclk<n>``
     - out
     - 1
     -
     - transmit clock, ``core_clk`` inverted
   * - ``tx_link<n>``
     - out
     - 144
     - tx_fclk<n>
     - transmit link word, launched on the rising edge of ``core_clk``
       (the falling edge of ``tx_fclk<n>``)
   * - ``fabric<n>_req_valid``
     - in
     - 1
     - fab_clk
     - request valid
   * - ``fabric<n>_req_ready``
     - out
     - 1
     - fab_clk
     - request accepted when valid and ready are both 1
   * - ``fabric<n>_req_write``
     - in
     - 1
     - fab_clk
     - 1 for a write, 0 for a read
   * - ``fabric<n>_req_addr``
     - in
     - 12
     - fab_clk
     - 64-bit word address
   * - ``fabric<n>_req_hen``
     - in
     - 2
     - fab_clk
     - half enables of a write in 128-bit mode, bit 0 for half 0
   * - ``fabric<n>_req_wdata``
     - in
     - 128
     - fab_clk
     - write data
   * - ``fabric<n>_rsp_valid``
     - out
     - 1
     - fab_clk
     - response valid
   * - ``fabric<n>_rsp_ready``
     - in
     - 1
     - fab_clk
     - response taken when valid and ready are both 1
   * - ``fabric<n>_rsp_write``
     - out
     - 1
     - fab_clk
     - 1 for a write acknowledgement, 0 for read data, 0 while valid is 0
   * - ``fabric<n>_rsp_err``
     - out
     - 1
     - fab_clk
     - the request was outside the port's window and made no access, 0 while valid is 0
   * - ``fabric<n>_rsp_rdata``
     - out
     - 128
     - fab_clk
     - read data; 0 for a write acknowledgement or an error
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab_clk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - transfer type; NONSEQ (2) and SEQ (3) start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - transfer size; every access is taken as 32 bits
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - always 0 (OKAY)
   * - ``pt_east_in``
     - in
     - 288
     - noc_clk
     - eastbound pass-through input, west edge
   * - ``pt_east_out``
     - out
     - 288
     - noc_clk
     - eastbound pass-through output, east edge
   * - ``pt_west_in``
     - in
     - 288
     - noc_clk
     - westbound pass-through input, east edge
   * - ``pt_west_out``
     - out
     - 288
     - noc_clk
     - westbound pass-through output, west edge

Port partition ports
--------------------

The partition ``nmb_port`` has the NoC and fabric ports of one port without
the index (``rx_fclk``, ``rx_link``, ``tx_fclk``, ``tx_link``,
``fabric_req_*``, ``fabric_rsp_*``) on its outer edge, and these on its inner
edge. All crossbar and configuration signals are in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``fab_clk``, ``test_clk``
     - in
     - 1
     - clocks; ``core_clk`` and ``fab_clk`` arrive through the top's test muxes
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1
     - raw reset pins, synchronized inside the partition
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7
     - scan chains
   * - ``xbar_req_valid``
     - out
     - 1
     - the arbitration register holds a beat
   * - ``xbar_req_bank``
     - out
     - 2
     - its bank
   * - ``xbar_req_grant``
     - in
     - 1
     - the bank grants the beat in this cycle
   * - ``xbar_req_write``
     - out
     - 1
     - transfer register: write
   * - ``xbar_req_row``
     - out
     - 9
     - transfer register: beat address bits [10:2]
   * - ``xbar_req_hen``
     - out
     - 2
     - transfer register: half enables
   * - ``xbar_req_wdata``
     - out
     - 128
     - transfer register: write data
   * - ``xbar_req_tag``
     - out
     - 5
     - transfer register: reorder entry of a read
   * - ``xbar_rsp_valid``
     - in
     - 1
     - read data for this port
   * - ``xbar_rsp_tag``
     - in
     - 5
     - its reorder entry
   * - ``xbar_rsp_rdata``
     - in
     - 128
     - read data
   * - ``cfg_ready``
     - in
     - 1
     - the configuration shadows are loaded
   * - ``cfg_wide``
     - in
     - 1
     - fabric port in 128-bit mode
   * - ``cfg_win_lo``, ``cfg_win_hi``
     - in
     - 11
     - address window, inclusive beat addresses
   * - ``stat_rx_errors``
     - out
     - 8
     - Gray-coded count of discarded link words, in ``rx_fclk``
   * - ``stat_req_errors``
     - out
     - 8
     - Gray-coded count of the events of ``REQ_ERRORS``, in ``core_clk``,
       exact from 256 cycles after the last counted event

The request crossbar works as follows. ``xbar_req_valid`` and
``xbar_req_bank`` come from the arbitration register. The bank's arbiter
answers with ``xbar_req_grant`` in the same cycle. On a grant the beat moves
to the transfer register, whose fields (``xbar_req_write`` to
``xbar_req_tag``) the bank takes from its AND-OR bus in the next cycle, and
the next beat moves into the arbitration register. Read data for a beat
granted in cycle t arrives on ``xbar_rsp_*`` in cycle t + 2 and is registered
at the partition's edge.

Link word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:0]
     - flit
     - header or data flit; in an idle word, the sender's sent counts
   * - [128]
     - valid
     - 1 for a flit, 0 for an idle word
   * - [129]
     - type
     - 0 header, 1 data
   * - [130]
     - check
     - valid XOR vc
   * - [131]
     - vc
     - 0 for reads and read responses, 1 for writes and acknowledgements
   * - [135:132]
     - credit0
     - running count, modulo 16, of entries freed in the sender's VC0
       receive FIFO
   * - [139:136]
     - credit1
     - the same for VC1
   * - [143:140]
     - parity
     - even parity; bit 140 + i covers every bit j of [139:0] with
       j mod 4 = i, which is 35 bits each, and in a flit also bit i of
       the sender's sequence count on the flit's VC

An idle word carries the sender's running count of flits sent on VC0 in flit
bits [3:0] and on VC1 in bits [7:4], modulo 16. Its other flit bits are 0,
and it is sent with type and vc at 0. On receipt both are ignored, and its
check bit must equal vc.

The *sequence count* of a flit is the number, modulo 16, of flits that
its sender sent on its VC before it, so the first flit on a VC after reset
has count 0. The receiver keeps the same count of the flits it has accounted
on each VC, stored or lost.

A word that fails parity, or whose check bit is not valid XOR vc, is
*discarded*. It is never stored, its credit fields are ignored, and
``RX_ERRORS`` counts it. Because a flit's parity includes the sequence
count, every flit of a VC after a lost one is discarded too. When a sound
idle word shows a sent count above the receiver's count, the difference is
the number of flits lost on that VC. The receiver then stores one *loss
marker* in that VC's FIFO and sets its count to the sent count. The marker
frees as many entries as flits were lost when it leaves the FIFO, so the
sender's credits are restored, and it tells the unpacker that flits are
missing at that place in the stream.

The checks catch any single bit error, so a flipped valid or VC bit costs
no credit for good, no word is stored that the sender did not send, and a
packet never takes a flit of another packet. Two errors in one parity group
can pass. They can both be in one word. A flit that follows a lost flit on
its VC also passes when its sequence count differs from the receiver's count
in one bit and the word has one more error in that bit's parity group.

For example, a write H0 D0 followed by a write H1 D1 loses D0 to a bit
error. H1 and D1 then fail the sequence check as well. The sender has sent
four flits and the receiver has accounted one, so the next idle word shows
three more flits sent than accounted and a marker of 3 follows H0. The
first write gets a link error response, and the second gets no response.

A sender that holds a flit for a VC without credit sends an idle word at
least once in every 12 cycles, even if the other VC has flits ready. The
block sends only idle words while its next response waits for credit,
because its responses leave in issue order, and the node keeps to this by
a rule of the integration notes (NoC node). After a loss the receiver frees
nothing more on that VC, and the sender runs out of credit within one FIFO
depth of flits. The idle word that follows within 12 cycles shows the loss,
and the link recovers without a timer.

Credits
~~~~~~~

Each side has a receive FIFO of 12 entries on VC0 and 15 on VC1. The VC1
FIFO is deeper because a write issues only once its last data flit is in the
FIFO, which adds up to four cycles to that VC's credit loop. A sender leaves
reset with 12 credits on VC0 and 15 on VC1, spends one for each flit it
sends on that VC, and gets back every entry that the peer's credit field
reports freed. The credit fields are sent in every word, so a lost word
loses no credit. A side sends its first flit no earlier than eight
``core_clk`` cycles after its own reset release.

The NoC node is assumed to free an entry and show it in its credit field
within four cycles of receiving the flit, when its own output is not
blocked. With that, one VC carries one flit per core cycle from a single
source.

Request packets
~~~~~~~~~~~~~~~

A request is a header flit (type 0) and, for a write, one data flit (type 1)
for each beat. Reads travel on VC0 and writes on VC1.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - [1:0]
     - opcode
     - 0 read, 1 write, 2 and 3 reserved
   * - [3:2]
     - beats
     - number of beats minus 1
   * - [15:8]
     - tag
     - returned in the response
   * - [26:16]
     - address
     - beat address of the first beat; beat k uses address + k
   * - [35:28]
     - half enables
     - two bits for each beat of a write. Bit 28 + 2k enables half 0
       (bits [63:0]) of beat k and bit 29 + 2k its half 1. Ignored for a
       read.

Other header bits are ignored. Data flit k of a write is the write data of
beat k.

The opcode alone sets the packet's length. A header with opcode 1 is
followed by one data flit for each beat on its own VC, whichever VC that
is, and any other header comes alone. The data flits of a write opcode on
VC0 are therefore dropped without a count behind its status 3 response, and
data flits after a read or reserved opcode are orphans (see Request checks).

Response packets
~~~~~~~~~~~~~~~~

A read response on VC0 is a header flit followed by one data flit for each
beat. A write acknowledgement on VC1 is a header flit alone. An error
response is a header flit alone, on the request's VC.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Description
   * - [1:0]
     - opcode
     - 2 read response, 3 write acknowledgement
   * - [3:2]
     - beats
     - the request's beats field
   * - [5:4]
     - status
     - 0 done, 1 link error, 2 window error, 3 bad opcode
   * - [15:8]
     - tag
     - the request's tag
   * - [26:16]
     - address
     - the request's address

Other bits are 0. A request with a reserved opcode, or with a read opcode on
VC1 or a write opcode on VC0, gets status 3 on the VC it arrived on; its
opcode field in the response is 2 on VC0 and 3 on VC1.

Request checks
~~~~~~~~~~~~~~

A request makes bank accesses only when all of its flits arrived sound and
every beat lies inside the port's window (``WIN_LO`` to ``WIN_HI``,
inclusive, with no wrap past 2,047). Otherwise it makes no access at all, and
its response carries the first failing status in this order: link error,
bad opcode, window error.

A write is *broken* when a loss marker or a header arrives where one of its
data flits should be. It gets a link error response, and a header that
arrives in its place starts the next packet. Data flits that arrive after
its loss marker are dropped without a count until they and the flits before
them, lost flits included, make up its number of beats.

Any other data flit that arrives where a header is expected is an *orphan*,
usually of a packet whose header was lost. Orphans are discarded and
counted in ``REQ_ERRORS``, and nothing answers them. A read request has no
data flit, so a lost read gets no response.

A write issues its first beat only when its last data flit has been checked.

Fabric port
-----------

The fabric port is a valid/ready request and response pair in ``fab_clk``.
Each request is one beat. Its mode comes from the port's ``FAB_WIDE`` bit.
``fabric_req_valid`` may fall before the request is accepted. A response
stays unchanged while ``fabric_rsp_valid`` is 1 and ``fabric_rsp_ready`` is
0.

In 128-bit mode the beat address is ``fabric_req_addr[11:1]``, bit 0 is
ignored, a write uses ``fabric_req_hen`` and all 128 data bits, and a read
returns 128 bits.

In 64-bit mode the beat address is ``fabric_req_addr[11:1]`` and the half is
``fabric_req_addr[0]``. A write puts ``fabric_req_wdata[63:0]`` into that
half and ignores ``fabric_req_hen``. A read returns that half in
``fabric_rsp_rdata[63:0]`` with bits [127:64] at 0.

A request outside the window makes no access and gets a response with
``fabric_rsp_err`` set. Responses come back in request order. The request
and response FIFOs hold four entries each.

The port is closed (``fabric_req_ready`` and ``fabric_rsp_valid`` low) while
either domain is in reset. A fabric reset closes it at once. A core reset
reaches the fabric side through a synchronizer, so the port closes on the
second or third rising edge of ``fab_clk`` after ``core_rst_n`` falls, and
its outputs change only after ``fab_clk`` rising edges. Until it closes it
can still accept requests and deliver responses that are already in its
response FIFO. A request that the core side had not executed when
``core_rst_n`` fell is dropped without a response, whether the port accepted
it before or after the fall. Once the fabric side is closed, both halves of
each FIFO are cleared, and the port reopens when each side sees the other's
pointers at zero.

AHB-Lite registers
------------------

Registers are 32 bits wide, at byte addresses on ``ahb_haddr``. Every
transfer is taken as a 32-bit word, ``ahb_haddr[1:0]`` are ignored, and
``ahb_hresp`` is always OKAY. Unmapped addresses read as 0 and ignore
writes. Port ``n`` has its registers at ``0x20 * n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``PORT_CTRL``
     - RW
     - [0] ``FAB_WIDE``, [5:4] ``WEIGHT``
     - 0x01
     - fabric port in 128-bit mode; the port may take ``WEIGHT`` + 1
       grants in a row at each bank
   * - 0x04
     - ``WINDOW``
     - RW
     - [10:0] ``WIN_LO``, [26:16] ``WIN_HI``
     - 0x07FF0000
     - inclusive window of beat addresses
   * - 0x08
     - ``RX_ERRORS``
     - RO
     - [7:0]
     - 0
     - discarded link words, modulo 256
   * - 0x0C
     - ``REQ_ERRORS``
     - RO
     - [7:0]
     - 0
     - error responses, the fabric port's included, and orphan data
       flits, modulo 256. The count steps once a core cycle behind a running
       total of the events, so after a burst it can trail by up to 255
       steps. A read is exact from 300 ``core_clk`` cycles after the last
       counted event.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x100
     - ``STATUS``
     - RO
     - [0] ``LOADED``, [1] ``BUSY``
     - 0
     - ``LOADED``: the first load after the last reset is done.
       ``BUSY``: a load is pending or in progress.

The registers live in ``fab_clk``. The core uses copies (shadows) in
``core_clk``, which are loaded by a handshake after each register write and
after every reset. A write that arrives while a load is in progress waits
with ``ahb_hreadyout`` low until the load is done. Reads never wait. The new
settings apply to requests that reach the unpacker or the bank arbiter after
the load. During a core reset ``STATUS`` reads ``LOADED`` 0 and ``BUSY`` 1,
and register writes complete without waiting. The load after the release
takes them. The error counters in ``RX_ERRORS`` and ``REQ_ERRORS`` are
cleared by the reset of the domain that counts them (``core_rst_n``).

Bank arbitration
----------------

Each bank has a weighted round-robin arbiter over the eight ports. The port
that was granted last keeps first place until it has had ``WEIGHT`` + 1
grants in a row, and then first place moves to the next port number. With
every ``WEIGHT`` at 0 this is plain round robin.

Within a port, the NoC and the fabric share the port's crossbar slot. When
beats of both wait, they take the slot in turn, one beat each.

Ordering
--------

The block gives these guarantees, and no others.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests from one source of one port (VC0, VC1 or fabric) to
       one address
     - executed in arrival order
   * - A write on VC1 and a read on VC0 of one port to one address
     - order free; the read returns the old or the new data of each beat.
       A read sent after the write's acknowledgement has arrived returns
       the new data.
   * - A NoC request and a fabric request of one port to one address
     - order free, as above
   * - Requests of two ports to one address
     - order free. Each beat is atomic: a read returns all of the old or
       all of the new beat. Beats of different packets may interleave, so a
       multi-beat write is not atomic.
   * - Responses of one port's NoC link
     - leave in the order in which the port issued the requests, across
       both VCs
   * - Responses of one port's fabric port
     - in request order

A write acknowledgement leaves only after every beat of the write has been
granted by its bank, so any read issued after the acknowledgement is seen
reads the new data.

Throughput and latency
----------------------

A NoC link takes one flit per core cycle on one VC. With all eight ports
streaming consecutive beats from one source each, every port gets at least
one beat per two core cycles once the pipeline is full.

Read latency is counted from the start of the header's valid window at the
``rx_link`` pins (380 ps before its ``rx_fclk`` capture edge) to the first
response flit at the ``tx_link`` pins, in core cycles, rounded up. An
uncontended read takes at most 13 cycles at every phase between
``rx_fclk`` and ``core_clk``.

Resets
------

Every reset pin is asserted asynchronously and released synchronously in
each clock domain. All three are asserted together at power-up.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears the receive and transmit links, unpackers, reorder buffers,
       crossbars, bank arbiters, shadows and error counters. Requests in
       flight are dropped without a response. From the first rising edge of
       ``core_clk`` after ``core_rst_n`` falls, the transmit links send
       all-zero idle words, and both link ends restart with full credits.
       The fabric ports close on the second or third rising edge of
       ``fab_clk`` after the fall and drop the requests that the core side
       had not executed (see Fabric port). After the release the shadows are loaded again from the
       AHB registers. The NoC receive FIFOs accept flits, but no request is
       decoded until the load is done.
   * - ``fab_rst_n``
     - Returns the AHB registers to their reset values and clears both
       halves of every fabric FIFO. Fabric requests already issued still
       complete at the banks, but their responses are discarded. The fabric
       port stays closed until the last of them is gone and both halves are
       out of reset. The shadows are then loaded with the reset values.
       NoC requests wait, without error, until that load is done.
       ``ahb_hreadyout`` is high while the fabric domain is in reset, and
       the registers ignore transfers.
   * - ``noc_rst_n``
     - Clears the valid bit [128] and credit bits [139:132] of both 144-bit
       halves of both pass-through stages. The other bits are not reset.

No port accepts a transfer while the logic behind it is in reset. The one
exception is a fabric port after ``core_rst_n`` falls, which accepts
requests until it closes and then drops them.

Each domain's logic leaves reset on the second rising edge of its own clock
after the pin rises, and a transfer presented after that edge is handled
normally. An AHB-Lite address phase that the block samples earlier is lost,
so a master must start no transfer to the block before the third rising
edge of ``fab_clk`` after ``fab_rst_n`` rises. This applies to every bus
wiring, a bus on which the block is the only slave included, because
``ahb_hreadyout`` is high during the reset.

Pass-through
------------

``pt_east_out`` equals ``pt_east_in`` delayed by exactly two ``noc_clk``
cycles, and ``pt_west_out`` equals ``pt_west_in`` delayed by exactly two
cycles, apart from the reset bits above.

Scan
----

With ``test_mode`` at 1 every clock of the block, the receive clocks
included, is ``test_clk``. With ``scan_en`` at 1 each chain shifts one bit
per ``test_clk`` rising edge from ``scan_in`` to ``scan_out``. In functional
mode ``test_mode`` and ``scan_en`` are 0.
