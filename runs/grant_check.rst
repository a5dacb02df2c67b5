Bank grant check
================

Each partition column holds its own copy of the four bank arbiters, and a
port takes its grant from the copies in its column. The copies agree only
while their requests, weights and reset reach all of them in the same
cycle. If one copy fell out of step, two columns could grant the same bank
in one cycle and the bank's bus would carry the OR of two beats. The design
review (row FR-14) asks for a testbench check of at most one grant per bank
per cycle, with a core reset in mid-traffic and with weight writes.

What a grant is
---------------

The interface specification (Port partition ports) gives the crossbar
request pins of ``nmb_port``. Port n holds a beat for bank b in a cycle when
its ``xbar_req_valid`` is 1 and ``xbar_req_bank`` is b, and the bank grants
that beat when ``xbar_req_grant`` is 1 in the same cycle. Bank arbitration
in the same document makes every bank a round-robin arbiter over the eight
ports, so a bank with requests grants exactly one of them. The check reads
the pins at the falling edge of ``core_clk``, because the grant answers the
arbitration register late in the cycle, and it fails on:

- a bank granted to two or more ports in one cycle,
- a bank requested by some port and granted to none, outside a core reset
  and while the clocks run,
- a grant on a port whose arbitration register holds no beat.

Where the check can run
-----------------------

Sign-off's bench may not reach inside the design. A trial reference to
``dut.u_port0.xbar_req_grant`` in ``tb/nmb_tb.sv``, not committed, failed the
design check (``signoff run signoff/nmb.toml --only design -j 2``)::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/nmb_tb.sv:1966 dut.u_port0

The gate-level runs could not use such a path either, because the netlists
that sign-off flattens for them name the partitions ``u_u_port0`` to
``u_u_port7``. So the check is split in two.

- Sign-off's bench watches only the pins of ``nmb``, where a double grant
  shows as a lost response or a corrupted beat. ``test=reset_core`` now
  starts with four contended releases (commit 44bc8a8), one for each bank.
  Every port sets a weight that is not zero, the ports load the banks for
  100 to 119 cycles, and ``core_rst_n`` falls in that traffic. While it is
  low every port queues three four-beat reads that start at the bank, so
  after the load all eight first beats meet at that bank in one cycle. A
  copy that kept its first place or its run count through the reset then
  grants another port than the other copies.
- ``scripts/grant_check.sh`` (commit 4782a5f) builds ``tb/nmb_grant_tb.sv``,
  which instantiates the whole bench and reads the crossbar pins of the
  eight partitions, and runs every bench run of ``design.json`` with it.
  It runs on the RTL only, and ``--rtl DIR`` takes another RTL folder.

Tests with weight writes are ``test=reset_core``, ``test=random`` (random
weights while every source runs), ``test=reset_fab``, ``test=window`` (five
weight cases) and ``test=ordering`` (weight 3 on bank 2). ``test=workload``
keeps every weight at 0.

Bad inputs
----------

We made two local copies of ``rtl/top/nmb.sv``, not committed. In the first,
``u_column2_arbiter1`` has its ``rst_n`` tied to 1. In the second, the same
copy takes weights of 0. For a wider view a third copy selected one of the
16 copies at run time and gave it one of the two faults. The bench was
built by Verilator with sign-off's options, and ``test=reset_core`` was run
for the reset faults and the five weight tests for the weight faults.

.. list-table::
   :header-rows: 1

   * - Fault, in one copy at a time
     - Bench of commit c442c69
     - Bench of commit 44bc8a8
     - ``scripts/grant_check.sh``
   * - reset tied to 1
     - 15 of 16 caught by ``test=reset_core``. Column 2, bank 1 passes all
       11 runs.
     - 16 of 16 caught by ``test=reset_core``, 3.8 to 8.2 us into the run
     - 16 of 16 caught by ``test=reset_core``, each in the first cycles of
       its own bank's contended release
   * - weights tied to 0
     - 16 of 16 caught by ``test=random``, ``test=reset_fab`` and
       ``test=window``, and the four bank 2 copies by ``test=ordering``
     - 16 of 16, as before and by ``test=reset_core``
     - 16 of 16, in the same runs

With the copy of column 2, bank 1 never reset, the bench of c442c69 passed
11 of 11 runs. With the bench of 44bc8a8 sign-off's bench fails
(``signoff run`` on a local configuration whose ``design.json`` names the
RTL copy, ``--only bench -j 2``)::

    FAIL  bench        24 of 25 items passed, 48 s
            fail run/test=reset_core: BENCH FAIL (3 errors), after: ERROR 7756.000 ns: port 0 still busy: 0 and 0 flits queued, 0 NoC and 8 fabric responses due

and the grant check finds the disagreement three cycles into the bank 1
release (``scripts/grant_check.sh --rtl COPY --jobs 2``)::

    ERROR 1413.000 ns: bank 1 requested by ports 10111100 and granted to none
    ERROR 1414.000 ns: bank 1 requested by ports 10111101 and granted to none
    grant check: test=reset_core: FAIL (ERROR 1413.000 ns: bank 1 requested by ports 10111100 and granted to none); 1503 cycles, 2960 grants, 1067 bank cycles with two or more requests
    grant check: FAIL (1 of 11 runs)

With that copy's weights tied to 0 it finds double grants::

    grant check: test=reset_fab: FAIL (ERROR 872.000 ns: bank 1 granted to ports 00001100 in one cycle); 962 cycles, 2362 grants, 679 bank cycles with two or more requests
    grant check: test=window: FAIL (ERROR 6409.000 ns: bank 1 granted to ports 01100000 in one cycle); 6499 cycles, 5589 grants, 3246 bank cycles with two or more requests
    grant check: FAIL (4 of 11 runs)

Reset windows
-------------

Since commit 6a29a5e the monitor also fails when a partition presents a
beat at ``xbar_req_valid`` between its core reset and the first cycle with
``cfg_ready`` high after it, and its summary line counts those windows;
runs/dropped_beats.rst gives the rule, the fault it was written for and the
results.

Results
-------

On the tree of commit 4782a5f, ``signoff run signoff/nmb.toml --only
bench,coverage,mutants -j 2`` took 751 s of wall time and the same for
``signoff/nmb_port.toml`` 400 s, both on a machine loaded by other runs.
``scripts/grant_check.sh --jobs 2`` passed 11 of 11 runs in 57 s, with 72 to
21,180 grants a run and 0 to 10,794 bank cycles with two or more requests
(0 only in ``test=latency``, whose reads are uncontended).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench on c442c69, coverage and mutants on b0365da)
     - After (4782a5f)
   * - bench runs passed, top
     - 11 of 11
     - 11 of 11 (25 of 25 items)
   * - bench runs passed, partition
     - 11 of 11 (b0365da)
     - 11 of 11 (17 of 17 items)
   * - workload, latency, random and fabric figures
     - 500, 12, 466, 499
     - 500, 12, 466, 499
   * - ``test=reset_core``, simulated and wall time
     - 6 us, 1.3 s
     - 8 us, 1.8 s
   * - wall time of the 11 runs
     - 13.2 s
     - 15.6 s
   * - sign-off's bench check, with its build
     - 41 s
     - 150 s, while coverage and mutants were built beside it
   * - coverage, top
     - 100% of 569 lines and 230 branches
     - 100% of 569 lines and 230 branches
   * - coverage, partition
     - 100% of 417 lines and 178 branches
     - 100% of 417 lines and 178 branches
   * - mutants, top
     - 29 of 30 and 20 of 20, survivor 21
     - 29 of 30 and 20 of 20, survivor 21
   * - mutants, partition
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20, one set aside by rule

Not run and open
----------------

The grant check is not in ``make`` or CI, and it did not run on the
synthesized or final netlists. The gate-level runs of sign-off's bench
(gatesim) were not run. In sign-off's bench a copy that misses its reset
shows only through what follows a double grant, so a fault that only costs
cycles (a bank granted to none) passes it. Mid-traffic fabric resets and
register loads are seen by the grant check but have no contended case of
their own.
