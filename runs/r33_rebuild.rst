r33: both levels rebuilt on the reset fixes
===========================================

Commit 1072e55 changed the RTL at both levels. In the partition, a core
reset alone reaches the fabric port's ``fab_clk`` side through a two-flop
synchronizer behind its reset synchronizer, so the fabric pins change only
after ``fab_clk`` edges, and the core side keeps its FIFO pointers until
it sees the fabric side closed. At the top, ``ahb_hreadyout`` is high
while ``fab_rst_n`` is asserted. The bench's ``reset_edges`` run (commit
70d4b4a) fails on the RTL before the change with 11 errors:

::

    ERROR 12.320 ns: ahb: hreadyout 0 in fabric reset
    ERROR 80.702 ns: fabric 0: req_ready falls 0.332 ns after a fab_clk rising edge
    ERROR 80.702 ns: fabric 1: req_ready falls, rsp_valid falls 0.332 ns after a fab_clk rising edge

and passes on 1072e55, as do the other eleven runs at both levels.

Both levels were then built again from synthesis by make in the main
checkout's build folder: ``make nmb_port-gds nmb_port-views`` and then
``make nmb-gds``, each signed off with ``signoff run --record``. The
partition's stages from the tree on took fourteen threads (commit bbee0f4,
seven before), and the top's flow is that of commit ddb8471, which adds
shift hold delay cells at the ports to the tree stage (run r32).

The partition r33
-----------------

The receive lane ECO found the bits from -31.0 to +116.1 ps at the slow
corner on the first detailed route (r31: up to 60.8 ps), planned 62
removed, 79 resized and 1 added stages, and turned 13 input buffers into
hold buffers. After the second route every bit but one is within 40 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - First route
     - As planned
     - Second route
   * - slow
     - -31.0 to +116.1 ps
     - -20.0 to +22.8 ps
     - -22.9 to +46.1 ps
   * - typical
     - -21.9 to +74.4 ps
     - -14.8 to +11.4 ps
     - -16.0 to +29.5 ps
   * - fast
     - -17.7 to +52.1 ps
     - -12.4 to +5.9 ps
     - -12.6 to +18.9 ps

The one bit beyond the limit is ``rx_link[47]``: 30.4 ps on the first
route, planned at -9.3 ps with one stage fewer, and 46.1 ps on the second
route. The plan times a rejoined net with its pin loads only, so a removed
stage whose net then carries a long wire comes out later than planned.
The lane check stopped the build on it. From commit 92ea81d the check's
failure is reported and the build goes on, so the miss is listed
(``lane-skew-rx``) and the rest of the partition could be signed off.

The partition's threshold-voltage ECO made 110 swaps (2 for setup, 108 for
hold) and put the 144 transmit port buffers one flavour slower. Sign-off
gives ``SIGNOFF PASS nmb_port: 27 passed`` with setup +7.7 ps and hold
+4.8 ps (r31: +5.4 and +1.55; runs/r33_port_signoff.txt). The scan flush
passes on all 7 chains and ``make xcheck`` passes on 131 outputs.

The top r33
-----------

From the stage logs (the flow's own timing, func mode):

- **tree:** 2 core_clk and 3 fab_clk balance buffers, 28 SRAM delay
  buffers, 45 scan input delay cells and 143 shift hold delay cells
  between registers (140 endpoints in the first round, worst -40.3 ps).
  The new shift hold step at the ports found 1,530 endpoints within 30 ps
  at the fast corner (worst -4.8 ps on placement parasitics), of which
  1,015 are pins of partitions or SRAMs, and put in 515 delay cells.
- **global route:** 35 units of overflow in the first pass (r31: 51);
  repair_design put in 1,324 buffers in 610 nets and the setup repair 14.
- **detailed route** (fourteen threads, with the trunk guides): 18
  violations after the last pass (r31: 3).
- **threshold-voltage ECO:** 1,029 swaps for setup and 64 for hold.

Sign-off gives ``SIGNOFF FAIL`` with 21 checks passed
(runs/r33_top_signoff.txt). Flat timing and the skew scripts are in
runs/r33_flat_excerpts.txt.

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r33
   * - func setup, SS
     - -51.7 ps, 6 endpoints
     - met (+1.5 ps)
   * - func hold
     - met
     - -27.5 ps at TT (9), -46.4 ps at FF (22), ``xbar_req_tag`` into the banks' ``rsp_tag``
   * - shift hold, FF
     - -45.5 ps, 135 endpoints, the AHB-Lite inputs
     - -46.4 ps, 222 endpoints, the AHB-Lite register file into the ``core_clk`` shadows; the inputs met
   * - slew misses, SS
     - 73 (worst 466.6 ps)
     - 53 (worst 366.3 ps, a ``core_clk`` leaf buffer's input; 20 on the response crossbar)
   * - clock slew, TT
     - 63.2 ps, 18 pass-through registers
     - 60.5 ps, ``u_bank3/rsp_upper_q``
   * - router violations, shorts
     - 3, none
     - 18, 6 shorts by the response crossbar (LVS and DRC fail on them)
   * - port-buffer check
     - fails on ``scan_out[58]``
     - passes
   * - core_clk skew, flat, SS
     - 139.5 ps
     - 141.0 ps (crossbar up to 122.9 ps, all at ``u_bank2/rsp_upper_q``)
   * - flat func setup, SS
     - core_clk -102.2 ps, path delay -234.8 ps
     - core_clk -81.6 ps, path delay -200.4 ps
   * - top cells, utilization
     - 33,624, 52.1%
     - 34,078, 52.2%
   * - power
     - 178.2 mW
     - 178.0 mW

Both hold misses sit behind one branch of the ``core_clk`` register tree.
The tree builder drove ten leaf buffers, spread over about 90 um, from one
BUFx8 (``clkbuf_1_1__f_core_clk_root_regs``), and sign-off reads 366.3 ps
of slew at those leaf buffers' inputs at SS (345.3 ps at FF, so the wire
sets it). Their registers, the AHB-Lite shadows and the banks'
``rsp_tag`` among them, clock late, so paths into them from registers on
other branches miss hold. In run r31 the leaf buffers of the same names
were driven by BUFx12f. The flow repairs hold only at the tree stage, on
placement parasitics, so no later repair saw the late branch. The shorts lie in two spots of the response crossbar's strip
(x 221 and 272 um), as in run r32.
