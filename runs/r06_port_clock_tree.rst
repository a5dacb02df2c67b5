Partition clock tree
====================

The partition was taken through its first clock trees with the scan chains
stitched after global placement (seven chains of 1,060 to 1,062 flops, two
lockup latches). Five tree runs were stopped or failed before the one that
went on to routing, each for a cause that the next one fixed. All figures
are at the slow corner unless a line says otherwise, from the tree stage's
log (``4_1_cts.log``) and, for the lane skew, from the flat lane-skew run.

Transmit clock
--------------

In the first run every ``tx_link`` bit missed setup by about 125 ps. The
tree builder had left ``tx_fclk``'s clock inverter on the ``core_clk`` pin's
net, ahead of the whole tree, while the launch flops sat at its leaves
250 ps later. The launch flops and the inverter were moved onto a branch of
their own, delayed to the mean latency of the other ``core_clk`` registers.

Built of buffers, that branch made things worse (-151 ps)::

   25.81  135.55 ^ tx_launch_root_delay22629/Y (BUFx4_ASAP7_75t_L)
   13.91  568.85 v tx_launch_root_delay22629/Y (BUFx4_ASAP7_75t_L)

A BUFx4 passes a rising edge in 26 ps and a falling one in 14 ps, so nine
stages moved the rising edge of ``tx_fclk``, which comes from the falling
edge of ``core_clk``, by about 100 ps. The branch is now built of
inverters, which pass both edges alike.

The run after that still showed setup -122 ps and hold -121 ps on the same
outputs. The clock path of ``tx_fclk`` in the setup report used the fast
corner's delays (3.5 ps an inverter against 8 ps on the data side). With
two corners in one session, OpenSTA mixes them in a generated clock's
latency. The flow therefore leaves the transmit outputs out of its repairs
after the tree, and they are judged by sign-off and the flat lane-skew
script, one corner a session.

With five BUFx4 ahead of ``tx_fclk``'s port buffer, the flat lane-skew run
on that tree found the data switching 78 to 93 ps ahead of ``tx_fclk``'s
falling edge at the slow corner and 37 to 45 ps at the fast one. Each cell
adds about 24 ps at the slow corner, so two are used now.

Hold
----

Every scan link is a bare wire from one flop's QN to the next one's SI,
and the SI hold check of the ASAP7 scan flops has no condition on SE, so
it is timed in func mode too. The first run found 8,356 endpoints with
hold violations and stopped after 4,557 buffers with RSZ-0060 (the cap of
a fifth of the instances). From the tree on, the HB delay cells are free to
use, the margin is 5 ps and the cap 40%.

That left hold misses of up to -20.8 ps on the response inputs
(``xbar_rsp_rdata`` into ``rsp_rdata``), where the register is clocked
about 33 ps after the mean that the port budget counts from. The resizer
does not buffer paths from the ports, and the same paths had only 12 ps of
setup slack, so delay cells would not fit either. The response inputs now
have a minimum budget of 30 ps: the top changes them no sooner than 30 ps
after the mean edge, as the partition's outputs allow the top 30 ps below
it. Inputs that still miss hold get delay cells from the clock hook.

Setup
-----

Two paths in the error count missed setup after the tree, both from the RTL
change that made ``REQ_ERRORS`` count modulo 256 (20c16db): an 8-bit add,
subtract and zero test in one cycle (-26 ps), and then the window check
from ``cfg_win_hi`` (500 ps budget) into the running total's add (-37 ps).
The count now keeps a running total against the steps taken (b9b6693), and
the events are registered before the add (75fe9d7).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Stopped by
   * - 1, buffer defaults
     - -125 (tx_link)
     - -20.8
     - 4,557
     - RSZ-0060
   * - 2, buffer launch branch
     - -151 (tx_link)
     - not reached
     - none
     - stopped
   * - 3, inverter launch branch
     - -122 (tx_link, mixed corners)
     - -121 (tx_link)
     - none
     - stopped
   * - 4, HB cells, tx_link left out
     - -26 (error count)
     - -20.8 (response inputs)
     - 3,475
     - stopped for the RTL change
   * - 5, running total
     - -37 (window into the total)
     - -16.5 (response inputs)
     - 3,817
     - stopped for the RTL change
   * - 6, registered events, 30 ps response budget
     - -6.8 (TNS -12.3)
     - +4.8
     - 3,743
     - went on to routing

Run 6 was built from commit 162dfac, before the scan ports got their
func budget of a tenth of the cycle (e9931ff), which changes no path that
the flow repairs.
