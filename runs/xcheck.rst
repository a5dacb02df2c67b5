Four-state reset simulation
===========================

``make xcheck`` (``scripts/xcheck.sh``) simulates the whole ``nmb`` top in
Icarus Verilog 13.0 with ``tb/xcheck_tb.sv``, the SRAM model
``tb/fakeram_256x64.sv`` and a behavioural model of the ICG cell
(``tb/icg_model.sv``). It was run on the RTL of commit fd56508 and takes
about 1.2 s.

Stimulus and checks
-------------------

Every input starts at X. The three resets go low at 0.1 ns, before the
clocks start, and are released together 20 core cycles later. After 10
cycles of reset the inputs that the chip drives from its own reset take
their idle values, and the data inputs stay X for the whole run.

.. list-table::
   :header-rows: 1

   * - Inputs
     - During the first 10 reset cycles
     - From then on
   * - ``test_mode``, ``scan_en``
     - 0
     - 0
   * - ``test_clk``
     - held at 0
     - held at 0
   * - ``rx_link<n>``
     - X
     - 0 (idle word with zero counts)
   * - ``fabric<n>_req_valid``, ``fabric<n>_rsp_ready``
     - X
     - 0, 1
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - X
     - 0, IDLE, 1
   * - ``pt_*_in`` valid and credit bits
     - X
     - 0
   * - request address, data, half enables and write bits, all other
       AHB inputs, ``scan_in``, the other ``pt_*_in`` bits
     - X
     - X

``core_clk``, ``noc_clk`` and the eight ``rx_fclk`` run at 1 GHz and
``fab_clk`` at 500 MHz, each on its own phase. The outputs are sampled
twice per core cycle between clock edges, from 4 cycles before the release
to 50 cycles after it (110 samples). The check fails if any of these
131 outputs is X or Z at any sample:

- every field of ``tx_link<n>`` (flit, valid, type, check, VC, both credit
  fields, parity), because the interface specification defines every bit of
  an idle word, and ``tx_fclk<n>``
- ``fabric<n>_req_ready``, ``fabric<n>_rsp_valid``, ``fabric<n>_rsp_write``
  and ``fabric<n>_rsp_err`` at all times, and ``fabric<n>_rsp_rdata``
  while ``fabric<n>_rsp_valid`` is 1
- ``ahb_hreadyout`` and ``ahb_hresp``
- the valid bit and the credit bits of both halves of ``pt_east_out`` and
  ``pt_west_out``, which are the only pass-through bits that are reset
- all 59 ``scan_out`` bits

The run also fails unless every ``fabric<n>_req_ready`` and
``ahb_hreadyout`` are 1 at the end, to show that the block really left
reset and loaded its shadows.

Result
------

::

   xcheck: fabric0_rsp_write unknown in 110 of 110 samples, first at 17.47 ns as x
   xcheck: fabric0_rsp_err unknown in 110 of 110 samples, first at 17.47 ns as x
   ...
   xcheck: fabric7_rsp_err unknown in 110 of 110 samples, first at 17.47 ns as x
   xcheck: 131 outputs, 110 samples from 17.47 ns to 71.97 ns, resets released at 21.45 ns
   xcheck: FAIL (16 outputs unknown)

Every other output is known throughout. ``fabric<n>_rsp_write`` and
``fabric<n>_rsp_err`` come straight from the payload register after the
response FIFO in ``nmb_fabric_port``. That register loads through its clock
gate only when a response is taken from the FIFO, and it has no reset, so
both bits stay X from power-up until the first fabric response. A fabric
that only looks at them with ``fabric<n>_rsp_valid`` high is not affected,
but they are status outputs and are checked as such. Two ways out are to
AND both bits with ``fabric<n>_rsp_valid`` or to clear the two flops with
the read pointer. The first was tried on a copy of the RTL:

.. code-block:: systemverilog

   assign fabric_rsp_write = rsp_out_write & fabric_rsp_valid;
   assign fabric_rsp_err = rsp_out_err & fabric_rsp_valid;

The masking has to use ``fabric_rsp_valid`` rather than the register's own
valid bit, because that bit is only cleared several ``fab_clk`` cycles
after the release, when the fabric side clears its pointers.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - commit fd56508
     - FAIL, 16 outputs (``rsp_write`` and ``rsp_err`` of every port)
   * - with the two lines above
     - PASS
   * - with the two lines above and no reset on ``sent_count`` in
       ``nmb_tx_link``
     - FAIL, 16 outputs (flit and parity of every ``tx_link<n>``)

The masking was then taken into the RTL at commit a500775, where
``make xcheck`` gives::

   xcheck: 131 outputs, 110 samples from 17.47 ns to 71.97 ns, resets released at 21.45 ns
   xcheck: PASS

The last row shows that the check catches a register without reset. The
sent counts ride in bits [7:0] of every idle word and in its parity, and
they stay X from the first word after the release (sample at 23.97 ns):

::

   xcheck: tx_link0[127:0] flit unknown in 97 of 110 samples, first at 23.97 ns as 000000000000000000000000000000xx
   xcheck: tx_link0[143:140] parity unknown in 97 of 110 samples, first at 23.97 ns as xxxx

A missing reset that does not reach the pins in an idle run passes. This is
harmless for a register whose input is already known in reset, such as the
``tx_link`` launch flops. It is not harmless for the reorder buffer's
``noc_count``, which was also tried: its X is masked by the entry flags,
which are reset, until the first request arrives, and this run sends none.

Tools
-----

Icarus 13.0 compiles the RTL as it is, with 408 notes that an
``always_comb`` reading part of a vector is made sensitive to the whole
vector. That only costs run time. The script allows this note and fails on
any other ``sorry`` message. The Icarus 12.0 in ``/usr/bin`` never leaves
time 0 on this RTL (the run hit the 60 s limit), so the script insists on
version 13 or later. It also fails on a missing tool or source, a compile
error, a crash or a time-out.

Not covered
-----------

- Only the power-up case is run, with all three resets together. A core,
  fabric or NoC reset alone, or a reset in mid-traffic, is not simulated.
- No transfer is made, so read data on ``fabric<n>_rsp_rdata`` and
  ``ahb_hrdata`` is never checked, and the pass-through flit, type, check,
  VC and parity bits are not checked because they are not reset.
- RTL simulation treats an unknown ``if`` condition as false, which can
  hide an X that the netlist would propagate.
- Only functional mode and one phase set of the clocks are simulated, and
  the ICG model is our own, not the library's.
- The interface specification gives no minimum reset length. The 20 core
  cycles used here are longer than the fabric port's 8-cycle closing hold.
