Receive link window in the bench
================================

The bench's NoC node used to change ``rx_link`` on the falling edge of
``rx_fclk``, so each word stood still for a whole cycle. From commit b0365da
the node drives a word only inside the valid window given in the
integration notes (Link timing), from 380 ps before to 380 ps after the
``rx_fclk`` rising edge that captures it. At 380 ps after the edge the node
puts random bits on all 144 lines, and the next word follows at one of five
points of the 240 ps gap, from at once to the opening of its own window.
Verilator has two states, so the unknown part of the cycle is modelled by
random bits and not by X. Read latency is still counted from the opening of
the header's window.

The first version wrapped the call of ``next_word`` in a plain if on the
node's reset. Verilator called it on the reset arm as well, so the node
popped and lost flits during its own reset, and ``test=reset_core`` failed
with 312 errors (responses to reads that the node had already dropped). The
reset test now sits inside ``next_word``.

Survivor 21 of the top
----------------------

The change was aimed at the top's one surviving mutant, which inverts the
clock at the clock gate of entry 1 of port 7's VC0 receive FIFO. It still
survives, and we found no input at the pins that shows it. The entry takes
``write_data`` from the capture flops through the link checks, and those
flops change only on the rising edge. With its clock inverted the entry
loads at the falling edge the same word that it would load at the next
rising edge, and the write count still moves on that rising edge. The
window of the node cannot reach it, because no register behind the capture
flops sees the pins. Only timing would show the mutant, as a half-cycle path
from the capture flops to that entry.

We checked both claims on local copies of the RTL that were not committed,
each simulated with the old and the new node by ``signoff run
signoff/nmb.toml --only bench -j 2``.

.. list-table::
   :header-rows: 1

   * - RTL copy
     - Node of commit 74d742e
     - Node of commit b0365da
   * - capture flops in ``nmb_rx_link`` on the falling edge of ``rx_clk``
     - 10 of 11 runs pass (``test=reset_core`` reads ``RX_ERRORS`` one
       short on ports 0 to 6, and ``test=latency`` reports 11 cycles)
     - 0 of 11 runs pass
   * - entry 1's clock gate on the inverted ``write_clk`` in every receive
       FIFO of every port
     - 11 of 11 runs pass
     - 11 of 11 runs pass

The first failures with the new node and the falling-edge capture. The
block captured random bits, and a word among them that passed its link
checks freed credits that the node never spent::

    ERROR 38.000 ns: port 6: VC0 credit field 15 frees 15 entries for 0 flits sent
    ERROR 38.000 ns: port 6: VC1 credit field 5 frees 5 entries for 0 flits sent
    BENCH FAIL

Results
-------

The function checks ran on the tree of commit b0365da with ``signoff run
signoff/nmb.toml --only bench,coverage,mutants -j 2`` (697 s) and the same
for ``signoff/nmb_port.toml`` (509 s). The "before" bench figures come from
``signoff run signoff/nmb.toml --only bench -j 2`` on commit 74d742e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (74d742e)
     - After (b0365da)
   * - bench runs passed
     - 11 of 11
     - 11 of 11 at both levels
   * - ``test=workload``, lowest port
     - 500 beats per 1,000 cycles
     - 500 beats per 1,000 cycles
   * - ``test=latency``, worst uncontended read
     - 12 cycles
     - 12 cycles
   * - ``test=random``, lowest port
     - 466 beats per 1,000 cycles
     - 466 beats per 1,000 cycles
   * - ``test=fabric``, lowest port
     - 499 beats per 1,000 cycles
     - 499 beats per 1,000 cycles
   * - RTL simulation time of the 11 runs
     - 11.8 s
     - 20.0 s (top), 22.3 s (partition)
   * - coverage, top
     - 100% of 569 lines and 230 branches (commit 995c4e7)
     - 100% of 569 lines and 230 branches
   * - coverage, partition
     - 100% of 417 lines and 178 branches (run r21)
     - 100% of 417 lines and 178 branches
   * - mutants, top
     - 29 of 30 and 20 of 20 (commit 995c4e7)
     - 29 of 30 and 20 of 20, survivor 21
   * - mutants, partition
     - 30 of 30 and 20 of 20 (run r21)
     - 30 of 30 and 20 of 20, one set aside by rule (9)

The top's draw and the run that caught each mutant are the same as before.
``make xcheck`` and the scan flush do not use the node model. ``make
xcheck`` still passes (131 outputs), and the scan flush was not run. The
gate-level runs of the bench (gatesim) were not run either, because this
work area has no synthesized or final netlists.
