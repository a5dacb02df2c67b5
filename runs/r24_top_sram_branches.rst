Top with SRAM branches of the H-tree and repair at global route
===============================================================

Run r24 took the top from synthesis into detailed routing against the
routed partition of run r21 (its views and GDS as rebuilt in r23). The flow
is that of commits 1b074d7 and c05e955. The functional SDC of commit
946d303, which sign-off reads, came after placement, and the tree stage's
``read_sdc`` adds it to the placed SDC, so the flow's stages kept the old
false path on ``scan_in`` beside the new bound. The detailed route did not
converge and was stopped, so r24 has no final database, no GDS and no
sign-off run. r23's routed top stays the last one signed off.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Finding in r23
     - Cause
     - Change
   * - core_clk at the SRAMs from 395.8 ps (bank 0) to 666.3 ps (bank 3) at
       the slow corner, skew 270.5 ps over both levels, hold -107.6 ps at FF
       into SRAM write-data pins
     - each SRAM hung on its own buffer from the net ahead of the nearest
       top register leaf, and the top's registers sit in the middle of the
       band, so bank 3's buffers hung on nets 115 to 190 um away
     - each bank gets a branch of the core_clk H-tree, a bank buffer beside
       the column buffer and a buffer in each of its two channels, delayed
       until the bank's SRAMs are within 10 ps of the partitions' registers
   * - 397.3 ps of clock slew at ``u_bank3/rsp_upper_q``
     - the tree builder left it on a register-tree net whose driver stood
       143 um away
     - a core_clk register more than 60 um from its clock driver moves to
       the nearest SRAM channel buffer
   * - static drop 16.4 mV at ``fab_htree_column266``
     - the core_clk and fab_clk column buffers sat at the west edge of a
       channel, 5 um of rail from its only M5 strap pair
     - column buffers in the middle of the channel beside their pair
       buffer, 1.62 um below and above the band's middle
   * - 2 ns of slew on ``test_mode``, and 480 ps on the core_clk reset
       synchronizer's output gate on the worst path to the grant inputs
     - both modes hold ``test_mode`` constant, so no repair buffered it
     - the tree stage's repair lifts the case analysis on ``test_mode`` as
       on ``scan_en``
   * - routed setup -391.7 ps
     - crossbar wires far longer than placement estimated, and no repair at
       global route
     - the global route's repairs, setup only, with critical-net priority
       and resistance-aware layer assignment
   * - a status synchronizer's first stage feeds ``scan_lockup_0_0``
     - the stitcher kept first stages off the end of a chain only
     - no clock group of a chain ends on a first stage (2 lockup latches,
       none after a first stage, no chain end on one)
   * - shift setup -700.3 ps from ``core_rst_n``
     - a 1.0 ns asynchronous bound on a pin that the test bypass passes to
       the registers' synchronous resets
     - the shift mode holds the resets inactive, as the scan flush does
   * - scan inputs' crossings without a bound (constrained, func)
     - a false path from ``scan_in``
     - the 1.0 ns crossing bound, with hold cut

Tree
----

Placement repeated r23's (WNS -20.1 ps, TNS -8,483.8 ps). The tree stage
gave each bank's SRAMs 388 ps before delays and 539.0 to 541.1 ps after
them, against 540.1 ps for the partitions' registers; the eight channels lie
at 533.9 to 546.8 ps. That took 28 SRAM delay buffers (BUFx4 SLVT), two
core_clk and three fab_clk balance buffers. These are estimates with the
platform's clock wire values, before routing.

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - r23
     - r24
   * - setup WNS / TNS
     - -21.5 / -96.1 ps
     - -16.4 / -32.5 ps
   * - hold
     - -4.6 ps
     - -2.9 ps
   * - core_clk at the top's registers, mean / latest
     - 523.8 / 618.4 ps
     - 528.8 / 586.5 ps
   * - SRAMs' core_clk, slow corner
     - not measured at the tree (395.8 to 666.3 ps routed)
     - 533.9 to 546.8 ps

Global route
------------

The first pass left 1,543 units of overflow (r23: 1,560). repair_design then
inserted 822 buffers in 398 nets and resized 27 cells (20 minutes, 415 slew
and one capacitance violation), and the setup repair resized 210 cells and
inserted 39 buffers. It ended at -31.0 ps with two endpoints failing, both at
the grant inputs (``u_port3/xbar_req_grant``), against -312.0 ps on r23's
global route without repairs. Timed again with both corners loaded and
global-route parasitics, setup was -32.1 ps (``u_port3`` through column 3's
arbiter back to ``u_port3``) and hold -12.4 ps (fabric inputs into the
partitions' fab_clk registers, pass-through inputs at -9.1 ps). The SRAM
write-data pins met hold by 9.2 ps.

Detailed route
--------------

The router went from 32,581 violations after the first pass to 2,307 after
twelve (11,854, 9,710, 4,130, 3,434, 3,173, 2,975, 2,822, 2,728, 2,629,
2,380), while r23 had 73 after twelve. From the eighth pass on each pass
took 6 to 17 minutes and cut 3 to 9%, and the run was stopped in its
thirteenth pass. After the eleventh, 2,148 of the 2,380 violations lay in
x = 240 to 250 um, y = 80 to 100 um, the bottom of bank 2's first channel,
on M2 to M4.

That spot is the densest of the band. Cell area per 6 um of height in each
channel, from the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Channel (x from, um)
     - 29.3 (bank 0)
     - 178.8 (bank 1)
     - 237.5 (bank 2)
     - 282.9 (bank 2)
     - 341.5 (bank 3)
   * - y 80.5 to 86.5
     - 12%
     - 92%
     - 95%
     - 53%
     - 11%
   * - y 86.5 to 92.5
     - 8%
     - 70%
     - 96%
     - 44%
     - 15%
   * - y 110.5 to 116.5
     - 1%
     - 57%
     - 50%
     - 45%
     - 19%

The response crossbar (567 cells) and the column taps of columns 2 and 3
fill the bottom of the channel. Between x = 237.4 and 249.5 um and y = 79
and 100 um, on about 206 um2 of rows, the cells took 90.8 um2 after global
placement and 103.7 um2 after the placement's repair_design, which put
another 50 um2 of buffers over the SRAMs' edges within 12 um either side.
Legalization moved those into the rows (171.7 um2), and the global route's
repairs brought 185.1 um2. The first channels of banks 0 and 3 stay nearly
empty. In r23 the same placement, without the global route's repairs,
routed to 73 violations in the same square.

Trials toward the next run
--------------------------

The static drop of r23's grid was analysed again with sign-off's own
instance powers, on r23's routed top and on r24's tree. PDNSim and the grid
solver of the earlier study reproduce sign-off's two worst spots to
0.01 mV (16.4 mV VDD, 16.5 mV VSS), so the set-up is the same, not an
independent check. In the third north partition channel the rows end 0.1 um
short of the second M5 pair, which therefore meets no rail, and every rail
there runs up to 5 um to the west pair. Rails, M5 and the stacks make 6.5,
5.0 and 3.1 mV of the 16.5 mV. The channel's 812 pass-through repeaters draw
only 13% more than those of the other north channels. r24's column buffers
moved beside the strap, but the noc_clk tree's buffer stayed at the old
spot, which still estimates 16.1 mV VDD.

.. list-table::
   :header-rows: 1

   * - Grid (estimate, not sign-off)
     - Worst, VDD / VSS
     - Partition channels
   * - r23's grid
     - 16.41 / 16.50 mV
     - 14.95 / 16.50 mV
   * - one more M5 pair in each partition channel
     - 16.41 / 16.45 mV
     - 7.29 / 7.00 mV
   * - that, and two more pairs in each of the two SRAM channels with one
     - 11.32 / 11.91 mV (1.62 / 1.70%)
     - 7.29 / 7.00 mV

The last grid closes 8 more M5 tracks of the 167 in each partition channel
(16 in the third) and 16 of the 250 in each of the two SRAM channels, and
adds no M6 blockage. A copy of r24 with that grid reached the global route
with 1,577 units of overflow and -66.6 ps after the repairs (four
endpoints, again at ``u_port3/xbar_req_grant``); it was stopped before its
detailed route to give r24's router the cores.

With r24's SDCs, ``signoff run signoff/nmb.toml --only constrained,slack``
and ``--only sdc,exceptions`` were run on r23's routed database. The shift
setup items now pass (r23: -700.3 ps from ``core_rst_n``), constrained passes
17 of 19 items (r23: 15), with crossings and inputs in func passing, and sdc
and exceptions pass (16 exceptions over 949 endpoints, against 1,899). Still
failing are the partitions' ``rx_fclk`` pins without a clock in shift, 24
scan outputs left untimed there, and shift hold (-202.8 ps at FF), which
comes from the resizer's copy of the noc_clk mux in the east margin: its
test-clock input hangs on a 90.6 fF wire from the AND gate in the west
margin, and the margins' test clocks arrive 410 ps apart.

Two ways to cap the band's density were tried at global placement on r24's
floorplan. Soft blockages with ``create_blockage -max_density 65`` and
then 80 over the eleven band channels, and a padding of two sites a side
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2``), each made the placer diverge
(GPL-0305), as the timing- and routability-driven modes had before. With the
padding, the configuration region's cells fill 62.4% of it (46% without),
above the 0.55 target density, and the top level diverged after the regions
had finished. With the soft blockages the regions themselves did not
converge (overflow 1.1 to 1.7); that cause was not found. The same padding
with a target density of 0.70 did not converge either (this record said it
did until run r25 read its log again): its regions finished, then the top
level diverged (GPL-0324) and the placer went back to its snapshot of
iteration 250, at 25% overflow, which the legalization spread. After that
placement (repair included) the square held 129.9 um2 of cells (171.7 in r24), with 89% and
58% of the rows used in the channel's two lowest 6 um bins (r24: 95% and
96%). Its placement repair ended at +3.5 ps (r24: +0.4 ps). That placement
was not taken to the tree or the global route.

Not done
--------

No final database, GDS, sign-off run, flat timing, lane or clock skew of a
routed r24 top. The routed timing, the SRAMs' routed clock and the new grid
are therefore unmeasured. The global route's repairs gave the timing that
the routed runs had missed, but they grow the densest channel past what the
router can finish. The next run needs that channel relieved before the
repairs, by placement or by moving logic to the empty channels of banks 0
and 3.
