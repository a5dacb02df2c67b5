Top with a padded placement, a denser grid and one noc_clk mux
==============================================================

Run r25 took the top from synthesis to its final database, GDS and a full
sign-off run, against the routed partition of run r21 (its views and GDS as
rebuilt in run r23). The flow is that of commits 1d8ebfd (placement and
grid) and c3baa99 (the noc_clk mux), with ``make nmb-gds NMB_ECO=0``. It is
the first routed top since run r23 and the first full sign-off run of the
top since then.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Finding in r24
     - Cause
     - Change
   * - the detailed route did not converge: 2,307 violations after twelve
       passes, 2,148 of them at the bottom of bank 2's first channel, whose
       rows were 95% full
     - the placement repair's buffers were legalized into the channel
       (171.7 um2 of cells in x = 237.4 to 249.5 um, y = 79 to 100 um)
     - global placement pads each cell by one site a side at a target
       density of 0.65 (0.55, no padding before)
   * - static drop 2.34% VDD and 2.36% VSS at r23's sign-off (limit 2%)
     - the rows of the third north partition channel end short of its second
       M5 pair, and two SRAM channels have a single pair
     - one more M5 pair in each partition channel and two more in each of
       those SRAM channels (the candidate grid of r24's study)
   * - shift hold -202.8 ps at FF (r23's database with r24's SDCs), more
       than 1,100 endpoints missing at every corner
     - the tree builder copies the noc_clk mux for the east margin's
       registers; the copy took test_clk from the west margin's AND gate
       over 420 um of wire, so the margins' test clocks came 410 ps apart
     - one mux at the noc_clk pin drives the pin's tree, and each copy
       becomes a buffer on its branch (``noc_clock_mux_at_pin`` in
       ``flow/nmb/clock.tcl``), so both modes share every stage after the
       mux

The placement settings were chosen from global-placement trials on r24's
floorplan (one site at 0.65, 0.70, two sites at 0.70, 0.75, 0.80), each
taken through the placement repair and legalization and measured with an
own probe of the crowded square. One site at 0.65 converged and left
121.7 um2 there, with no band-channel bin of 6 um over 69%. The trials ran
the placement with the tree stage's list of barred cells, in which the hold
buffers are free, while the flow's placement bars every xp cell; the
placement repair of the run itself then inserted 6,183 buffers (5,666 in the
trial) and left 162.1 um2 in the square, so the trial overstated the relief.

Before committing the mux change, the tree stage was run on the run's own
placement in a scratch area, and a probe with the shift SDC and placement
parasitics read hold TNS -12,538 ps and a worst of -122.9 ps there, against
-139,969 ps and -166.2 ps on r24's tree. Func setup after the tree was
-19.6 ps and hold -2.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Source
   * - global placement
     - converged (iteration 336); 85.9 um2 of cells in the square
     - ``3_3_place_gp.log``, own probe
   * - placement
     - setup -20.1 ps, TNS -8,487.9 ps, hold +12.3 ps (ideal clocks);
       162.1 um2 in the square (r24: 171.7)
     - ``placed_timing.rpt``, own probe
   * - tree
     - setup -19.6 ps, TNS -61.8 ps, hold -2.3 ps; the SRAM banks at 538.7
       to 540.8 ps and the channels at 533.6 to 546.5 ps against 539.7 ps for
       the partitions' registers; the noc_clk mux copy and the mux became
       ``noc_clock_branch0`` and ``noc_clock_branch1``
     - ``4_1_cts.log``
   * - global route
     - 1,646 units of overflow (1,612 on M6); of the congestion report's
       887 gcells, 85 lie in the band and one in x = 240 to 280 um,
       y = 75 to 100 um, the rest over the partitions' rows; its repairs added 611 buffers in 309
       nets and 22 more for setup, and ended at -62.7 ps with six endpoints,
       all at ``xbar_req_grant``; with both corners loaded and global-route
       parasitics, setup -100.0 ps and hold -90.4 ps
     - ``5_1_grt.log``, own probe
   * - detailed route
     - 29,359 violations after the first pass, 270 after twelve (r24: 2,307),
       in 47 min 36 s at fourteen threads; 247 of them in x = 240 to 250 um,
       y = 80 to 90 um, and 23 in x = 180 to 190 um at the same height
     - ``5_2_route.log``, ``5_route_drc.rpt``
   * - final
     - GDS with the partition's GDS merged
     - ``6_report.log``
   * - utilization and SLVT
     - top's own 55.6% (33,201 cells, 2.0% SLVT), block 14.2% SLVT of 255,977
       cells (limit 35%)
     - ``make cell-share``
   * - scan flush
     - PASS on 59 chains of the final netlists (61,530 scan flops)
     - ``make nmb-scan-flush``

The square still holds 172.5 um2 of cells on the routed top: 162.1 after
placement, 163.6 after the tree and 172.5 after the global route's repairs,
mostly the response crossbar (419 cells), bank 2 (143) and the column taps
of columns 2 and 3 (605). The violations that remain are end-of-line
keep-outs, cut spacing and shorts on M2 to M5 among those cells and the
bank's read-data wires.

Sign-off
--------

``signoff run signoff/nmb.toml --record -j 14`` on the run's final database
(runs/r25_top_signoff.txt): ``SIGNOFF FAIL`` with 21 checks passed (r23:
19). Failed: routing, drc, lvs, slack, clocks and electrical. Open:
parasitics and constrained, under the three rows of ``signoff/pending``
whose reasons begin with ``tool:``.

.. list-table::
   :header-rows: 1

   * - Check
     - r25
     - r23
   * - ir
     - pass: 1.39% VDD (9.71 mV at ``u_bank2/_352_``), 1.36% VSS
     - 2.34% and 2.36%
   * - crossings
     - pass (446 crossings)
     - failed on a first stage feeding a lockup latch
   * - slack, func setup SS / TT / FF
     - -192.7 ps (205 endpoints; ``u_port7/xbar_req_bank[1]`` to
       ``u_port3/xbar_req_grant``) / +39.2 / +62.6
     - -391.7 / -78.1 / met
   * - slack, func hold SS / TT / FF
     - -89.3 / -105.2 / -113.5 ps, worst ``fabric2_rsp_ready`` into
       ``u_port2``; 1,069 to 1,291 endpoints
     - -43.6 / -80.8 / -107.6
   * - slack, shift setup / hold
     - met (+1,039.7 ps SS) / -126.0, -144.4, -153.3 ps (SS, TT, FF), worst
       again ``fabric2_rsp_ready``; shift output hold -0.06 ps at FF on one
       pass-through output
     - -700.3 / -159.9, -189.2
   * - clocks
     - 60.3 ps of slew at ``u_bank3/rsp_upper_q`` at TT (limit 60); port
       skew of noc_clk 48.2 ps (limit 50)
     - 397.3 ps of slew at 17 of bank 3's register pins
   * - electrical
     - slew over 320 ps at 618 pins at SS (worst 608 ps at
       ``u_response_crossbar/_06589_/A``), 82 at TT and 27 at FF; one
       response crossbar output at 47.2 fF (limit 46.08)
     - 2 ns on ``test_mode``, four bank drivers over 92.16 fF
   * - routing, lvs, drc
     - the router's violations above; 19 shorts; 16 M4.S.2 and 2 M5.S.2
       faults, those named at x = 242 to 243 um, y = 86 to 87 um
     - 73 router violations, 12 shorts
   * - levels
     - pass (the partition's sign-off of run r23)
     - failed until the partition's run

The fabric inputs' hold misses are at partition pins that their top pins
reach by abutment, with no wire or cell between them, so no repair at the
top can mend them. Their clock at the partition's ``fab_clk`` pin comes
444.5 ps after the pin at SS, while the top's fab_clk registers, whose mean
the inputs' budget follows, sit at 452.6 ps; the partition's own hold
requirement at ``fabric_rsp_ready`` is 103.8 ps. At the tree both levels'
fab_clk registers were within 5.2 ps of each other (estimated); routed,
the H-tree's root net takes 209 ps to reach ``fab_htree_pair1``, with
479 ps of slew at TT.

That is the largest finding of the run: the H-tree's long nets are routed
far longer than their spans. The root net of the fab_clk H-tree spans
208.9 um and has 528.4 um of wire (M7 314.8 um, M6 212.1 um), and that of
core_clk 209.2 and 435.2 um; the trunk and register-root nets are 1.5 to
1.8 times their spans (own probe of the routed database). The band's M6,
which the buses fill, leaves the horizontal trunk no straight track. The
tree stage balanced against the platform's clock-wire estimate, so the
detours come on top of it. The next run has to keep those nets straight,
for example by routing them ahead of the buses.

Flat timing, lane and clock skew
--------------------------------

``make -k -j6 nmb-flat nmb-lane-skew nmb-clock-skew FLAT_STAGE=final``
with ``make -k -j3 nmb-clock-skew FLAT_STAGE=final`` again (the first call
left the clock-skew reports of run r23 in place; the second made them),
on the final netlists and SPEF of both levels (runs/r25_flat_excerpts.txt,
runs/lane_skew_r25/). Every report but the lane skew at typical and fast
failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - func core_clk setup / hold (ps)
     - -238.8 / met
     - -7.1 / met
     - met / -14.3
   * - func fab_clk hold (ps)
     - -49.4
     - -60.8
     - -62.3
   * - func noc_clk setup, path delays (ps)
     - -108.2, -273.4
     - met, -9.9
     - met
   * - shift setup / test_clk hold (ps)
     - met / -204.8
     - met / -189.9
     - met / -189.8
   * - RX lane skew (ps, limit 40)
     - -20.0 to +63.9, 50 bits over, bit 81 the worst in every port
     - -15.6 to +36.7
     - -14.2 to +21.9
   * - TX lane skew (ps, limit 60)
     - -1.8 to +21.0
     - +1.9 to +20.2
     - +3.1 to +19.3
   * - rx_fclk insertion to the capture flops / all registers (ps)
     - 119.5 to 119.9 / 256.3 to 256.5
     - 84.4 to 84.6 / 192.1 to 192.2
     - 65.1 to 65.4 / 157.9 to 158.0
   * - core_clk insertion from the pin (ps, limit 590)
     - 477.0 to 544.1
     - 383.8 to 450.7
     - 328.3 to 402.6
   * - core_clk skew over both levels (ps, limit 100)
     - 67.1
     - 66.9
     - 74.3
   * - crossbar skew, worst (ps, limit 30)
     - 52.8
     - 62.2
     - 67.7

The SRAMs' branches of r24 hold: core_clk insertion is within 590 ps and
the skew over both levels within 100 ps at every corner (r23: 395.8 to
666.3 ps and 270.5 ps at the slow corner). The crossbar skew still misses,
between the partitions' request registers and the column arbiters' and
taps' registers.

The shift hold misses in flat timing are inside the partitions, on
functional crossings from the receive domain into the core domain: in shift
the partition's receive registers take test_clk through its own mux from its
``test_clk`` pin (337.2 ps at the slow corner), and its core registers take it
through the top's core_clk mux and H-tree (631.7 ps), so
``u_port0/u_rx_link/credit_gray[4]`` into ``u_tx_link/u_credit_sync/stage1[4]``
misses by 204.8 ps.

Trial after the route
---------------------

More detailed-route passes were started on the routed database in a
scratch area (``detailed_route`` with the stage's options, six threads).
Its first pass went over the whole block again and was at 70% after
22 minutes, with 243 violations found so far, and was stopped; no figure
from it is used.

A second trial in a scratch area read the run's tree database, set the
global route's M6 capacity as the stage does, and gave the router only the
19 long nets of the two H-trees and their register roots
(``set_nets_to_route``). On an empty grid it routed them at their spans:
211.5 um for each root net (routed at 528.4 and 435.2 um in the run) and
62.1 to 108.3 um for the others. The list stays set for later calls in the
session, so a full route after it routed the same 19 nets again; a flow
that routes the rest around them still has to be found.

Not done
--------

No timing ECO ran on the routed top (``NMB_ECO=0``), and the flavour-swap
ECO of run r24 stays uncommitted. The partition was not rebuilt, so the
receive lane skew at the slow corner is unchanged.
