Partition placement with the fabric response register
=====================================================

The partition was synthesized and placed again from the RTL of commit
150d242, which registers every ``fabric_rsp`` pin in ``fab_clk`` and has
seven scan chains. Flow and constraints are those of run r01.

::

   tns max -68.4
   wns max -4.2
   xbar_req_wdata[63] (output)           120.00  120.89   -0.89 (VIOLATED)
   tx_link[105] (output)                  70.00   74.23   -4.23 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
   * - WNS (ps)
     - -100.2
     - -4.2
   * - TNS (ps)
     - -12,101.9
     - -68.4
   * - Worst group
     - ``fabric_rsp`` crossing bound
     - ``tx_link`` against ``tx_fclk``
   * - Scan chains
     - 6
     - 7 of 1,057 to 1,060 flops

The fabric responses now leave a fab_clk register and meet their budget
with 670 ps to spare. What is left fails by a few picoseconds. The
``tx_link`` outputs are timed against ``tx_fclk`` before the tree exists, so
the inverter and buffers of the forwarded clock count for nothing yet, and
the ``xbar_req`` outputs miss their 120 ps budget by 1 ps. Both are for the
clock tree stage, where ``tx_fclk`` is built from the launch flops' own
branch and the budgets are read again.

The link change of commit 19e1157 (sequence parity and the check bit) came
after this run. It adds about 60 cells to the receive and transmit links,
whose worst ``rx_fclk`` path has 213 ps of slack here.
