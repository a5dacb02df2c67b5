Design review
=============

Each row is a fault found in the plan with a worked case, and the change
that closed it. DR rows are from the review of the first plan and SR rows
from the review of its revised link, reorder and reset scheme. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A write to A on the write VC is slowed by other writes, and a later
       read of A on the read VC overtakes it and returns old data. Read
       responses sharing a VC with read requests can also deadlock behind
       them in the NoC.
     - high
     - VC0 carries reads and VC1 writes. Order holds within a VC and is
       free between them, as the interface specification states. The node
       keeps our responses in the NoC's response class.
     - ``+test=ordering``
   * - DR-02
     - The fabric holds ``rsp_ready`` low, reads R1 to R4 fill the four
       response slots, write W5 issues and reads R6 to R9 take the slots
       freed later. W5's acknowledgement then has no place, and the port
       hangs or the FIFO overflows.
     - high
     - Every request has its response place before it issues, a write
       included. The place is a NoC ring entry, or a fabric ring entry
       (see SR-2).
     - ``+test=fabric``, which holds off the link credits of two ports and
       ``rsp_ready`` of a third
   * - DR-03
     - With eight credits per VC and a credit loop of 8 to 10 cycles, a
       write stream ran at 0.64 to 0.89 flit per cycle.
     - high
     - Receive FIFOs of 12 entries on VC0 (15 on VC1, see SR-5), with the
       node's credit turnaround stated in the integration notes.
     - ``+test=stream``
   * - DR-04
     - A cycle model of the held-slot arbitration gave 407 beats per 1,000
       cycles for the lowest port with random addresses, and 400 to 500
       with NoC and fabric streams mixed, against 500.
     - medium
     - The goal is defined for spread addresses, one source streaming
       consecutive beats per port, after the pipeline fills. The random
       figure is recorded, not held.
     - ``+test=workload``, ``+test=random``
   * - DR-05
     - The two ends leave reset on different edges, and the node's one-time
       grant of eight credits arrives before our receive domain is out of
       reset. It is lost and no response ever leaves.
     - high
     - Credits are running counts sent in every word, each sender starts
       with the peer's full depth, the first flit waits eight cycles, and
       the releases of the shared ``core_rst_n`` are at most four cycles
       apart.
     - ``+test=reset_core``, with the node's release moved by up to four
       cycles either way
   * - DR-06
     - A received credit count moves from 5 to 7, the synchronizer catches
       a Gray code in between that decodes as 4, the credits wrap to the
       maximum and a flit overruns the node.
     - high
     - A Gray counter in ``rx_fclk`` follows the received count one step
       per cycle, and only it crosses.
     - ``+test=parity``, sign-off's crossings check
   * - DR-07
     - ``fab_rst_n`` alone clears a fabric FIFO's write pointer from 6 to 0
       while the read pointer stays at 5. The core side sees three entries
       and repeats old writes. A core reset alone makes the other side
       overwrite unread entries.
     - high
     - Each reset crosses into the other domain and clears both halves of
       every fabric FIFO. Ready and valid stay low until both halves are
       out of reset.
     - ``+test=reset_fab``, ``+test=reset_core``
   * - DR-08
     - Parity covered only the flit. An upset credit bit added eight
       credits for good, an upset valid bit made a phantom flit, and a
       corrupted header wrote to a wrong address.
     - medium
     - Four parity bits cover all 140 other bits. A failing word is never
       stored, its credits are ignored, and its request gets an error
       response and is counted.
     - ``+test=parity``
   * - DR-09
     - A column 0 port writing to bank 3 must request, receive the grant
       and drive about 890 um of bus in one cycle, which takes 0.88 to
       1.10 ns before any skew between the levels.
     - critical
     - Grants are registered at the bank taps and the data crosses in the
       next cycle from the transfer register. The arbiters are copied per
       column if the grant loop fails. Skew between the levels on these
       paths is held to 30 ps.
     - flat timing at placement
   * - DR-10
     - The capture clock takes about 165 ps to its flops and a data bit
       about 35 ps, so every bit misses the 40 ps window by about 90 ps.
     - high
     - Each data bit gets a matched delay of about three cells of the
       clock path's kinds, about 430 cells per partition.
     - lane-skew table
   * - DR-11
     - The macros have their supplies only as M4 stripes under their
       obstruction, and the via stacks landed on M5 straps that did not
       exist. All 16 macros were unpowered.
     - medium
     - M5 straps over each macro are joined to its stripes by V4 and
       stacked to M8, and their drop counts in the top's 2%.
     - unconnected-supply check in CI, sign-off's grid and ir checks
   * - DR-12
     - Counted pin to pin, the header's early arrival, a phase of up to
       1.15 cycles and the output delay add about 0.7 cycle, and the
       registered grant one more, so the worst read is 11.7 cycles, not 10.
     - medium
     - Latency is specified pin to pin, and the spare cycle is kept only
       for a third synchronizer stage.
     - ``+test=latency``
   * - DR-13
     - A 442 x 176 um die less eight 96 x 62 um partitions leaves
       30,176 um2 for 14,236 um2 of SRAM and cells, which is 47%.
     - low
     - Channels of 8 um and margins of 10 um give about 51%, to be redone
       after the first synthesis.
     - utilization check in CI
   * - SR-1
     - A link error on the valid or VC bit loses a credit or creates one,
       and it stays lost or created for good.
     - high
     - Idle words carry the sender's sent counts, and a shortfall is
       stored as one loss marker that gives the credits back. A failing
       word is never stored. The link model then found MC-1 below.
     - ``+test=parity``
   * - SR-2
     - Reserving the fabric response slot at issue holds it through the
       whole round trip, which limits fabric reads to 0.33 beat per cycle.
     - medium
     - A separate fabric ring of four entries, with the response slot
       claimed at retirement. The round trip of the 4-entry asynchronous
       FIFOs still bounds the fabric rate.
     - ``+test=fabric``, which prints ``fabric_beats_per_kcycle``: 499
       with a fab_clk response register in front of the pins
   * - SR-3
     - After a fabric reset alone, a read issued before the reset returns
       its data to the first read after it.
     - high
     - Fabric requests outstanding at the reset are flushed. Their
       responses are discarded at retirement and the port stays closed
       until the last has gone.
     - ``+test=reset_fab``
   * - SR-4
     - A reset crossed as a raw asynchronous assertion reaches
       synchronously reset flops of a running domain at any point in the
       cycle.
     - high
     - A crossed reset is synchronized on both edges. The register block
       crosses each reset with a reset bridge, whose source side is held
       until the other side acknowledges. The fabric port takes the core
       reset into ``fab_clk`` through a reset synchronizer and a two-flop
       synchronizer, so its outputs change only after ``fab_clk`` edges and
       it closes two or three edges after the fall. The core side stays
       closed, pointers kept, until it sees the fabric side closed. The
       requests that the core side had not executed, those accepted up to
       the close included, are dropped without a response.
     - ``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_edges``
       (the fabric pins move only at ``fab_clk`` edges around a core reset,
       and ``ahb_hreadyout`` is high in a fabric reset), sign-off's
       crossings check
   * - SR-5
     - A write whose last flit is bad must make no access, so it has to be
       held until that flit is checked, and the extra wait does not fit in
       12 credits.
     - medium
     - A write issues only after its last flit is checked, and VC1 has a
       15-entry FIFO and 15 credits.
     - ``+test=stream`` (writes at one flit per cycle), ``+test=parity``
   * - SR-6
     - A core reset alone clears the shadows while the AHB registers keep
       their values, so the core runs with settings that differ from the
       registers.
     - high
     - Every shadow is reloaded after either reset, and the unpacker and
       the fabric port take no request until the load is done.
     - ``+test=reset_core``, ``+test=window``
   * - MC-1
     - Found by the link model: H0 D0 H1 D1 on VC1 with D0 and H1 failing
       parity leaves H0 followed by D1 in the FIFO, and the write executes
       with D1's data before any idle word shows the loss.
     - high
     - Each flit's parity also covers the sender's sequence count on its
       VC, so every flit after a loss is discarded until an idle word, and
       one marker covers the whole gap.
     - ``+test=parity`` (the model's case replayed at the pins)
   * - MC-2
     - With the sequence term, a flipped valid or VC bit changes which count
       the check folds in and cancels its own parity error one time in 16,
       so a data flit could pass as an idle word.
     - high
     - Bit 130 carries valid XOR vc, and a word whose check bit is wrong is
       discarded.
     - ``+test=parity`` (flips of every field, the check bit included)
   * - MC-3
     - Found by the fabric crossing model: the reset crossing as first
       drawn lets a fabric reset clear the write pointer while the core
       half is open, which replays requests, and a core reset presents
       stale responses.
     - high
     - Counted holds: the fabric side closes (at once on a fabric reset,
       two or three fab_clk edges after a core reset falls) and holds for
       eight fab_clk cycles, each side clears its pointers only
       while the other is known closed, and reopens only when it reads the
       other side's pointers as zero. The crossing model checks a
       four-phase handshake instead, so the counted holds of the RTL rest
       on the bench runs alone.
     - ``+test=reset_fab``, ``+test=reset_core`` (the model's cases
       replayed at the pins)
   * - MC-4
     - Found by the link model: with one reorder ring shared by NoC and
       fabric and the slot claimed at retirement, a stalled fabric stops
       the NoC.
     - medium
     - Separate NoC and fabric rings, and the local arbiter passes over a
       source whose ring is full.
     - ``+test=stream`` (fabric held while NoC reads stream)

Floorplan review
----------------

The floorplan's change to strip rows and placement by data flow had a
review of its own, on the requirements and the changed plan section alone.
FR rows are its findings. Several rest on figures that the section did not
give (the partition's outline, for example), and the answer then says
where they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Id
     - Finding
     - Severity
     - Answer
     - Covered by
   * - FR-01
     - The outline only adds up with 74.52 um partitions, which the section
       did not state, and the Sizes table still gave 96 x 62 um.
     - high
     - The partition has been 96.024 x 74.52 um since its run r21, and the
       Sizes table now derives the outline from it.
     - the top's floorplan check (utilization, partition placement) and
       sign-off's die_area goal
   * - FR-02
     - 52% leaves about 110 um2 for the top's cells to grow, and the plan
       used both 51% and 52%.
     - medium
     - 52% is the target, and the placed top must lie within 1.5 points
       of it (50.5% to 53.5%).
     - the top's placement check, and ``make cell-share`` on the routed top
   * - FR-03
     - The Sizes subsection still described the first plan.
     - medium
     - Rewritten from the routed partition and the new outline.
     - the floorplan check's utilization line
   * - FR-04
     - The east-west wiring may need two to three times the M6 tracks of
       the band.
     - high
     - The buses already run over the partitions on M6 (the plan's layer
       table), as in every run since r07. The count at each column cut is
       reported at the first global route.
     - ``make nmb-grt`` (m6_cut_load.rpt) and the global route's overflow
   * - FR-05
     - The wiring from the partitions' pins through the strips into the
       channels is not planned, and the taps of banks 0 and 1 take port
       c + 4's request across the macro row.
     - medium
     - The macros block M1 to M4 only, so requests cross them on M5 and
       M7. The global route shows the strips and channel ends.
     - global route overflow and the detailed route's violations by area
   * - FR-06
     - The strips are not a whole number of rows, and have no keep-outs
       against the macros and partitions.
     - medium
     - The rows stop 0.54 um (two rows) short of the macros and partitions,
       and the grid's halo of 0.45 um keeps the strips' M5 straps off the
       partitions' pins.
     - the floorplan check's strip-rows line, the legalizer's check and
       sign-off's drc
   * - FR-07
     - The via stacks from M5 to M8 cost M6 and M7 tracks, the macro row's
       grid is not described, and the IR limit is not split between levels.
     - medium
     - The power section gives the split (1% partition, 2% top) and the
       macro grid. Each strip has an M8 pair centred on it, and the stacks
       keep four cut rows.
     - sign-off's grid and ir checks
   * - FR-08
     - The clock trunks' east-west runs have no stated layer and compete
       with the buses on M6.
     - medium
     - Open. A balance on the global route's wires before the detailed
       route (flow/nmb/trunk_balance.tcl) was tried in run r26 and spread
       the partitions' pins instead of closing them, so it is off. The
       trunks still route long, and the fabric inputs' hold and the
       crossbar skew stay open.
     - run r26 (runs/r26_top_strips.rst), sign-off's clocks and slack,
       flat clock skew
   * - FR-09
     - The strips' registers and their clocking, and the hold of the short
       paths between the partitions and the strips, are not stated.
     - medium
     - The arbiters' and taps' registers hang on the core_clk register
       tree. Hold is met by the flow's repairs at the top, and at the
       partitions' inputs by their own hold budgets.
     - sign-off's hold slack at FF, flat timing
   * - FR-10
     - Receive-clock test muxes in the west margin would break the rx_fclk
       targets.
     - medium
     - Each partition selects test_clk for its receive registers inside
       itself (the plan's clock section); only core_clk, fab_clk and
       noc_clk have their muxes in the west margin.
     - the lane-skew check and rx_fclk insertion (make nmb-lane-skew)
   * - FR-11
     - The bank write path crosses the die twice in one cycle.
     - high
     - The request leaves a register in the partition, and the arbiter's
       and tap's legs now start beside the ports' pins. The remaining
       cross-die leg is the tap chain to the bank, and its slack at the
       SRAM pins is judged on the routed top.
     - sign-off's setup slack at the SRAM pins
   * - FR-12
     - The grant loop is only half shortened: the request leg still spans
       about 370 um.
     - medium
     - Known. The copies make the grant leg local, and the loop is the
       first setup class of the closure.
     - sign-off's setup slack at xbar_req_grant
   * - FR-13
     - The response crossbar's path and its broadcast are not timed or
       buffered in the plan.
     - medium
     - Holding each port's select beside its pins made the broadcast cross
       the band eight times (run r26's first placement: 11,102 gcells over
       capacity at the first global route), so the crossbar is placed
       freely and the repairs buffer it. Figures rest on the typical-only
       SRAM model and are estimates.
     - sign-off's setup slack at xbar_rsp_rdata
   * - FR-14
     - The 16 arbiter copies must stay in lock-step, and nothing checks
       that only one copy grants a bank.
     - high
     - Synthesis keeps the copies apart (hierarchical synthesis, 16
       arbiter instances found by the region query). Every copy takes its
       requests, weights and reset in the same cycle by construction in
       the RTL. A bench of its own around the top's bench watches every
       port's request pins and fails on a bank granted to two ports, or to
       none while requested; sign-off's bench may not reach inside the
       design, so it runs apart. The core-reset test releases the reset
       into contended traffic on every bank.
     - ``make grant-check`` (in CI), ``+test=reset_core``
   * - FR-15
     - The regions' kind, their queries and logic shared between ports are
       ambiguous.
     - medium
     - The strip regions were exclusive and held the taps and arbiter
       copies by instance name, and the floorplan log gave each region's
       members and fill. Both region trials routed worse than a free band
       (6,687 and 11,102 gcells over capacity, against 1,646 in run r25),
       so the strips are now free and only the margin regions remain.
     - the floorplan stage's region lines
   * - FR-16
     - Integration needs pin coordinates, the M8/M9 supply pins and a
       complete pin list.
     - medium
     - The integration notes and the hand-off's LEF abstract give them.
     - the hand-off's LEF check
   * - FR-17
     - The partition's outer edge is densely pinned.
     - low
     - The partition routes clean at its edges.
     - the partition's sign-off (drc, routing)
