Dropped beats after a core reset
================================

The interface specification (Resets) says that a core reset drops the
requests in flight without a response and that no request is decoded until
the load after it is done, and the design plan (Configuration registers)
says that ``cfg_ready`` is low from the start of a reset until the first
load after it has completed, and that the unpacker and the fabric port's
core side take no requests while it is low. This page records a bad input that the bench and the
grant check passed on commit 13a396b, why they passed it, and the two checks
added in commit 6a29a5e that fail on it.

The bad input
-------------

A local copy of ``rtl/`` (not committed) with one line changed in
``rtl/port/nmb_local_arbiter.sv``, line 101, the reset of the flag of the
local arbiter's skid register, which holds the beat behind the one that
waits for its bank in the arbitration register::

    old: skid_valid <= 1'b0;
    new: ;

With it, a beat that waits in the skid register when the core reset acts
stays there through the reset, and the arbiter moves it into the
arbitration register and presents it to its bank in the first cycle after
the partition's release.

Why nothing failed on 13a396b
-----------------------------

``signoff run signoff/nmb_port.toml --only design,bench`` on a copy of
13a396b with the fault passed: 14 of 14 design items and 18 of 18 bench
items. ``scripts/grant_check.sh --rtl COPY`` of 13a396b passed 12 of 12 runs.

A further copy with displays added to the RTL (not committed) showed what
happened. Core resets did find beats in skid registers, in
``test=reset_core`` and ``test=reset_edges``. Every such beat was granted
in the first cycle after the partition's release. The first new beat
entered a local arbiter 10 or more cycles after the release, behind the
load. So:

- a dropped write took effect after the release, which at the pins looks
  like a write in flight that executed before the reset; the bench's
  scoreboard lets such a write take effect or not (a write that had
  reached its bank may have executed);
- a dropped read's data went into its reorder entry before the port's
  next allocation set that entry again, so no response changed.

A pin can show the fault only when the dropped read's data arrives after
the port's first new read has taken the same reorder entry. In the runs
with displays the first allocation came 9 cycles after the release at the
earliest, and read data reaches its entry three cycles after the grant, so
the dropped read must be granted 7 or more cycles after the release (behind
six other dropped beats at its bank) and must hold the entry that the port
allocates first after a reset (entry 0).

The checks added
----------------

**Bench, test=reset_core** (``dropped_beats`` in ``tb/nmb_tb.sv``). After
the four contended releases, a first core reset leaves every port with one
read since its release. Then, in each of 32 rounds, every port streams
one-beat reads into bank 0, each port keeping four queued, so each waits
for its turn with more beats behind it. The core reset falls at one of 16
delays (0 to 15 cycles) after port 7's ninth response in the round, so
that in some rounds the read that holds entry 0 again is among the dropped
beats. While ``core_rst_n`` is low every port queues one read, which takes
entry 0 after the load. The release comes at a rising edge of ``fab_clk``
or one core cycle later, since the load's length moves with that phase.
The scoreboard checks every read as before. These rounds add about 5 us of
simulated time: ``test=reset_core`` now takes 13 us and 3.1 s of wall time
on its own (grant check: 12,958 cycles against 8,050 before).

With the fault, the bench (``signoff run signoff/nmb_port.toml --only
design,bench`` on a copy of 6a29a5e with the fault)::

    PASS  design       14 of 14 items passed, 4 s
    FAIL  bench        17 of 18 items passed, 32 s
            fail run/test=reset_core: BENCH FAIL (2 errors), after: ERROR 3916.000 ns: port 6: read of beat 6fc half 0 returned dddc7919532ab009, allowed 3cb9ba0533d491e7

The bench stops 100 cycles after its first error. In a copy whose stop was
taken out, 8 of the 32 rounds returned a wrong read (7 on port 7, 1 on port
6), all with the release at the ``fab_clk`` edge; the other phase gave
none, and neither did the delays that left entry 11 or entry 1 in the skid
register.

**Grant check** (``tb/nmb_grant_tb.sv``, run by ``scripts/grant_check.sh``,
``make grant-check`` and CI). Besides the grant rules, the monitor now
fails when a partition's ``xbar_req_valid`` is high between its core reset
and its ``cfg_ready``: the window opens at the falling edge of ``core_clk``
after a fall of the partition's ``core_rst_n`` is seen (a pulse shorter
than a cycle included), and closes at the first falling edge with
``core_rst_n`` and ``cfg_ready`` both high, after that edge's check. A run
also fails if fewer windows closed than there are ports. With the fault
(``scripts/grant_check.sh --rtl COPY`` of 6a29a5e)::

    grant check: test=reset_core: FAIL (ERROR 824.000 ns: port 0 presents a beat for bank 1 after a core reset, before cfg_ready); 914 cycles, 2471 grants, 751 bank cycles with two or more requests, 16 reset windows closed, 392 port cycles in them
    grant check: test=reset_edges: FAIL (ERROR 300.000 ns: port 0 presents a beat for bank 1 after a core reset, before cfg_ready); 390 cycles, 605 grants, 406 bank cycles with two or more requests, 24 reset windows closed, 688 port cycles in them
    grant check: FAIL (2 of 12 runs)

The same two runs fail, at the same times, with the partition's
``ROB_DEPTH`` default set to 8 in the copy (the top sets no value), and the
copy with ``ROB_DEPTH`` at 8 and no fault passes 12 of 12 runs.

Results on the RTL
------------------

On the tree of commit 6a29a5e:

- ``signoff run signoff/nmb.toml --only design,bench,coverage,mutants -j 6``:
  design 14 of 14, bench 26 of 26, coverage 100% of 575 lines and 235
  branches, mutants 29 of 30 and 20 of 20 (the survivor is number 21, the
  clock of entry 1 of port 7's VC0 receive FIFO, as before);
- ``signoff run signoff/nmb_port.toml --only design,bench,coverage,mutants
  -j 6``: design 14 of 14, bench 18 of 18, coverage 100% of 423 lines and
  183 branches, mutants 30 of 30 and 20 of 20;
- ``scripts/grant_check.sh --jobs 4``: 12 of 12 runs pass, with 8 to 520
  reset windows a run (``test=reset_core``: 520 windows, 11,776 port cycles
  in them).

Not run and open
----------------

- The new rounds were not run on the synthesized or final netlists
  (gatesim), and the grant check runs on the RTL only.
- The rounds aim at entry 0 through a response count and a delay range
  read from the RTL's own timing (about eight cycles a grant with eight
  ports on one bank, and the load's length after a release). A change of
  the pipeline can move the hits; the 16 delays and two phases cover more
  than one grant turn, but only the fault above was tried.
- At the block's pins the fault shows only in the narrow case above; the
  grant check is the check that sees it at the first cycle after every
  release.
- The bench's rounds were not run with ``ROB_DEPTH`` at 8.
