r28: the partition's fabric hold budget, its hold and transmit swaps, and a top trial of the tree and route changes
====================================================================================================================

Run r27l left the partition 0.98 ps short of hold at FF on four crossbar
response inputs, and the top 28.8 ps short at FF on 352 fabric inputs in
func and 55.8 ps in shift, with 555 routed slew misses, 87.0 ps of clock
slew on registers moved onto SRAM channel buffers, shift hold 82.5 ps short
on ten scan inputs and 41 M3 spacing faults at the partitions' edges
(runs/r27_rebuild_lane_eco.rst). This run changes both levels at those
causes. Two builds ran side by side:

- **r28**, the partition of commit ed85c1f built from synthesis, and the
  top of commit 22407a9 on it (build folder of the main checkout).
- **t28**, a trial of the top's changes (branch ``top28``, commits 1e31314
  and 9e69ade, merged at 22407a9) on run r27l's routed partition, whose
  views were written again with the abstract of commit 4e6633d, so that the
  top's tree, global route and detailed route could be judged while the
  partition was rebuilt.

The partition's changes
-----------------------

- **Fabric hold budget** (commit d1bcf6a). The fabric pins meet the top's
  by abutment, so only the partition can mend their hold. The top's
  sign-off of r27l read them 28.8 ps short at FF in func and 55.8 ps short
  in shift against a budget 40 ps ahead of the partition's mean
  ``fab_clk`` arrival: the path reports show the top's reference register
  at 326.5 ps and the partition's ``fab_clk`` pin at 316.8 ps at FF, while
  the tree stage had estimated the pins about 85 ps earlier, since the
  routed H-tree's nets run longer than their spans. The budget is now
  110 ps in func and shift, in both SDCs and in sign-off's port budgets.
  The inputs had at least 499.5 ps of setup slack at SS in r27l.
- **Hold buffers before the second route** (commit 2fb7ba3). The receive
  lane ECO routes the block again, so ``lane_eco.tcl`` now also turns
  every input buffer on a path from a port that its timing reads within
  6 ps of a hold miss, where the buffer's output has 40 ps of setup room,
  into the RVT hold buffer of its width. In r27l four such buffers kept
  their cell because their routing did not land on the hold buffer's pins.
- **Abstract at the edge** (commit 4e6633d). Obstruction boxes of routing
  layers other than the pin layer (M5) that end within 0.1 um of the
  outline are carried out to it.
- **Transmit port buffers** (commit ed85c1f), below.

Partition build
---------------

``make nmb_port-views`` from synthesis, seven threads from the tree on,
beside the trial top. The tree stage's repair met hold at the new budget
(worst hold +7.7 ps in the flow after the tree). The lane ECO on the first
detailed route:

::

    lane: 144 bits, worst skew 60.8 ps, 11 beyond 40 ps
    lane: 112 stages resized
    lane: 144 bits, worst skew 23.9 ps, 0 beyond 40 ps
    lane: 21 input buffers become hold buffers
    worst slack min 0.55
    lane: plan of 28 removed, 133 resized and 1 added stages

The 21 are 16 ``xbar_rsp_rdata``, 4 ``xbar_rsp_tag`` and one ``cfg_win_hi``
input. After the second route the check read every receive bit within
28.6 ps at the three corners (r27l: 25.9 ps). The threshold-voltage ECO
then read setup +5.16 ps and hold +3.54 ps in the flow's extraction.

The first sign-off of this partition (``signoff run
signoff/nmb_port.toml --record -j 3``) failed lvs and drc on the GDS, which
was still r27l's: ``make nmb_port-views`` builds the views from the final
database but not the GDS, so ``make nmb_port-gds`` had not run. Its slack
check read one new miss, shift output hold at FF:

::

    fail output_hold/shift/FF: -0.000802 ns (at least 0), u_tx_link/tx_link[142]$_SDFF_PN0_/QN to tx_link[142]; 4 of 447 endpoints miss, by 0.001748 ns in all

In shift the transmit flops take ``test_clk`` from the launch tree at
91.9 ps and the reference register of the outputs' budget is at 132.2 ps
(FF); each bit leaves its flop through an inverter and an LVT ``BUFx2``.
The flow's ECO session times func only, so ``eco.tcl`` now swaps every
transmit bit's port buffer one flavour slower, all 144 alike so that the
lanes keep their skew; func setup at these outputs had at least 18.4 ps at
SS. ``make nmb_port-gds nmb_port-views`` then made the swaps (144), the
final database, the GDS and the views.

The second sign-off (same command) passed every check but one, slack,
which failed only because the pending row ``nmb_port:slack`` had nothing
left under it: setup +5.4 ps, hold +1.55 ps. With the row removed, the
third run of the same command gave ``SIGNOFF PASS nmb_port: 27 passed``
(runs/r28_port_signoff.txt). Its worst slacks, from the run's timing
reports:

::

    func  SS  setup +5.4 ps (xbar_req_write)    hold +9.9 ps
    func  TT  setup +29.9 ps (tx_link[95])      hold +9.5 ps
    func  FF  setup +40.6 ps (tx_link[95])      hold +6.7 ps
    shift SS  setup +107.4 ps                   hold +24.2 ps
    shift TT  setup +339.5 ps                   hold +12.0 ps (tx_link[142])
    shift FF  setup +450.6 ps                   hold +1.55 ps (tx_link[142])

The views of the second ECO changed the Liberty models only: the abstract
is the same file (the top's synthesis stamp, which hashes it, is
unchanged). The r28 top below was built on the views written before the
transmit swaps, and signed off with those after them.

The trial top t28
-----------------

The top's changes, judged on r27l's partition:

- **Stray registers** (commit 1e31314). A core_clk register more than
  60 um from its clock driver moves to an SRAM channel buffer only if that
  buffer stands within 20 um; the other strays of a net get a BUFx8 at
  their centroid. The tree stage moved one register to a channel buffer
  (5.7 um away) and put 16, 2 and 1 strays behind three new buffers.
- **Scan inputs** (commit 1e31314). Each scan input gets up to two RVT
  HB4xp67 delay cells at its loads, as many as keep 150 ps of its func
  bound's slack at 120 ps a cell: 49 cells.
- **Global route repair margins** (commit 9e69ade). repair_design at
  global route with 25% slew and 15% capacitance margins: 793 slew and 17
  capacitance misses, 1,412 buffers in 645 nets (r27l: 273 and 500),
  overflow 141 units in the first pass (r27l: 144), setup +2.9 ps after
  the repairs (r27l: +5.3 ps).
- **Detailed route:** 25,624 violations after the first pass and 20 after
  twelve (r27l: 60): 10 shorts, 5 metal spacings, 3 end-of-line keep-outs,
  1 end-of-line spacing and 1 cut spacing, nearly all at x 190 to 225 um in
  the south strip. No M3 spacing against the partitions' edges is left.
- **ECO:** the routed worst setup -63.2 ps and hold -136.1 ps (flow's
  extraction); 765 swaps for setup and 1,081 for hold in four rounds; after
  them setup -88.6 ps and hold -122.4 ps. The hold swaps slow cells where
  the hold path's own endpoint has 15 ps of setup room, and some of those
  cells also lie on other endpoints' setup paths.

``signoff run signoff/nmb.toml --only slack,clocks,electrical,routing,lvs,ir
--out /var/cache/nmb-scratch/t28_signoff -j 5`` on t28:

- **ir:** passes (2 of 3 items: the third fails only because the pending
  row ``nmb:ir`` has nothing left under it). The grid of commit eb58548
  gives every strip rail its via stacks.
- **clocks:** 68.8 ps of clock slew at TT at
  ``u_column0_arbiter0/mask_q[7]`` (14 pins over 60 ps; r27l: 87.0 ps, 21
  pins), and noc_clk's port skew 59.6 ps at SS (limit 50).
- **electrical:** 153 slew misses at SS (r27l: 555), the worst
  ``core_htree_pair1/A`` at 566.7 ps, the core_clk H-tree's pair buffer
  input, then response crossbar pins up to 504 ps.
- **slack:** setup -88.6 ps at SS (18 endpoints), the worst from
  ``u_port4/xbar_req_wdata[23]`` to bank 3's SRAM; hold -119.9 ps at FF on
  2,269 endpoints, the worst from ``u_column2_tap2/grant_q[1]`` to bank 2's
  SRAM address. The path report shows the cause: ``core_htree_pair1``
  takes 211 ps at FF behind its slow input, so bank 2's SRAMs get core_clk
  at 546 ps while the tap's register gets it at 347 ps. The routed wire
  from the H-tree root to the pair buffer is a trunk fault: the trunks are
  routed with the signals and without a non-default rule, and their
  latency is not checked before the signals are routed in detail.
- **routing:** 23 violations in sign-off's count: 16 at the south-strip
  spot (x 190 to 225 um), one M5 spacing against ``u_port6`` at y = 74.516
  um, and 6 M1 faults of the rule NS_Metal on nets at the west and east
  die edges (x = 0.371 and 427.511 um); **lvs:** 9 shorts at the
  south-strip spot.

The top r28
-----------

``make nmb-gds`` from commit 22407a9 on the r28 partition, with the
partition's views written before its transmit swaps (the abstract is the
same file; the Liberty models changed by the swaps). The build ran with
the top's pinned thread counts (eight to the tree, fourteen in the
detailed route).

- **tree:** the same stray and scan changes as t28 (one register to a
  channel buffer, 19 strays behind three buffers, 49 scan input delay
  cells); the levels' balance read core_clk 538.9 ps at the top's registers
  against 540.4 ps at the partitions' (slow, late) and fab_clk 341.7 ps
  against 347.8 ps (fast, early).
- **global route:** 112 units of overflow; repair_design with the margins
  found 814 slew misses and put in 1,468 buffers in 652 nets; the setup
  repair ended at -12.3 ps on ``u_port4/xbar_req_grant``.
- **detailed route:** 25,767 violations after the first pass and 55 after
  twelve: 23 shorts, 15 end-of-line keep-outs, 8 metal spacings, 5
  end-of-line spacings, 3 cut shorts and 1 cut spacing, 53 of them in the
  south strip at x 180 to 300 um, y 70 to 80 um.
- **ECO:** routed setup -81.7 ps and hold -65.7 ps (flow's extraction);
  758 swaps for setup and 690 for hold; after them setup -54.7 ps and hold
  -52.2 ps.

``signoff run signoff/nmb.toml --record -j 14`` on the r28 top, with the
partition's signed-off views and GDS, gave ``SIGNOFF FAIL`` with 21 checks
passed (runs/r28_top_signoff.txt; r27l: 19). ir and levels now pass (the
grid of commit eb58548; the partition's SIGNOFF PASS). Open or failed:

- **slack:** setup -54.7 ps at SS on 12 endpoints, the grant loop from
  ``u_port3/xbar_req_bank[0]`` to ``u_port4/xbar_req_grant``; func hold
  -49.6 ps at FF on 163 endpoints, the worst from
  ``u_column2_tap2/grant_q[1]`` to bank 2's SRAM address (the H-tree pair
  net, as in t28, milder here); no fabric input among the misses; shift
  hold -168.4 ps at SS inside the AHB-Lite block's core reset bridge,
  whose registers now hang on a stray buffer of their own.
- **clocks:** 92.4 ps of clock slew at TT at
  ``u_column0_arbiter2/mask_q[4]`` (9 pins), behind the new stray buffers;
  noc_clk port skew 52.2 ps (limit 50).
- **electrical:** 72 slew misses at SS (r27l: 555), the worst
  ``test_htree_pair1/A`` at 432.8 ps; one capacitance miss.
- **routing, lvs, drc:** the router's 55 violations, 12 shorts and 12 DRC
  faults at the south-strip spot, and M1 faults by the west die edge.
- parasitics and constrained stay open under their rows with 'tool:'
  reasons (unchanged).

runs/nmb_r28_routed.png is this top's routed picture, drawn from its GDS
by scripts/gds_picture.py (hide=80,85,90,235, width 1000).

Not done in this run
--------------------

- The trunk nets of the H-trees are still routed with the signals and
  without a non-default rule; in t28 they set the top's worst hold and
  slew.
- The top ECO's hold swaps are not checked against the setup of the other
  paths through the swapped cell.
- Flat timing, the lane-skew and clock-skew scripts, cell share and the
  hand-off views were not run on r28's levels.
