Partition rebuilt from its tree, second full sign-off run
=========================================================

The partition from the placement of run r11 through a new tree stage,
global and detailed routing, fill, GDS and views (``make nmb_port-gds
nmb_port-views``), with the flow of commits 27b08b2 and fa88bb9 at seven
threads: the buffer tree on ``scan_en``, a BUFx2 at each scan port, two
HB4xp67 behind the buffer of each scan input whose chain starts on an
rx_fclk flop (``scan_in[5]`` and ``scan_in[6]``), SLVT flops for the 132
registers that drive crossbar request outputs, matched delays within 8 ps,
and no antenna step after the detailed route. Then ``signoff run
signoff/nmb_port.toml --record`` at commit fa88bb9.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree, 5 min 24 s
     - 528 matched delays on rx_link in three passes (306, 142, 80); bit
       delay against the capture flop's clock -9.0 to +35.0 ps in the
       flow's estimate; 14 scan port buffers and 4 delay cells; 132 SLVT
       flops; 133 input hold cells; setup WNS -6.0 ps, TNS -160.9 ps; worst
       hold -17.0 ps (``xbar_rsp_valid`` at the fast corner, held to a
       minimum of 0 in this run)
   * - global route, 6 min 9 s
     - no overflow; 59 setup and 336 hold buffers; the hold repair left
       ``u_reorder_buffer/rsp_rdata[4]`` at -33.2 ps against the minimum
       of 0 that this run gave the crossbar responses
   * - detailed route, 1 h 4 min
     - 10,663, 1,237, 962, 31, 2, 2 and 0 violations after its seven
       passes (run r11: 2 h 20 min at eight threads)
   * - fill, final report, GDS, views
     - 4 min; core_clk inside the partition 172.2 to 220.7 ps, mean
       195.4 ps at the slow corner; rx_fclk at most 264.8 ps
   * - abstract
     - the west edge of the obstructions moved from 0.535 um (run r11) to
       1.08 um, as the cells nearest that edge moved; the top reads the
       abstract in synthesis, so a top built on this partition starts from
       synthesis

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed; electrical and exceptions failed, and
slack is open under its pending row. Against run r11, electrical now
passes all its own items (the scan enable's tree and the scan port
buffers; it fails only because its pending row had nothing left under
it), the scan inputs' shift hold (-120.2 ps) is gone, and the output setup
miss fell from -20.7 ps on 116 outputs to -14.6 ps on 49.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack output_setup/func/SS
     - -14.6 ps, 49 of 447 outputs (``xbar_req_wdata[100]`` worst),
       -172 ps in all; TT and FF pass
     - SLVT flop, inverter and port buffer against the 150 ps that the
       0.85 ns output budget leaves
   * - slack hold/func
     - -4.0 ps (SS), -3.0 ps (TT), 2 endpoints; -6.8 ps (FF), 17
       endpoints
     - ``xbar_rsp_rdata[4]`` into the reorder buffer; at the fast corner
       the receive capture flops (shallow branch) into the receive FIFO
       (``u_rx_link/captured[38]`` to ``u_rx_fifo_vc1/g_entry[11]``); the
       flow repaired hold with 5 ps to spare on estimated parasitics
   * - slack hold/shift
     - -20.2 ps (SS), 122 to 144 endpoints over the corners
     - the crossbar responses, which the shift SDC gave a minimum of 0
       against func's 30 ps
   * - slack output_hold/shift/FF
     - -0.9 ps, 3 endpoints (``tx_link[138]``)
     - transmit outputs in shift at the fast corner
   * - exceptions
     - 4 of 17 exceptions "have no reason"
     - the constraint files were edited while this run went on (the
       changes of commit ca48241), and the check read the comments of the
       edited files at the line numbers of the old ones; the lines it
       names carry their reasons in both versions. To be judged again on
       the next run.

Figures: 25,520 placed cells, 69.2% utilization, 145.6 mm of wire, power
5.75 mW, IR drop 0.32% (2.2 mV), DRC clean, LVS clean, coverage 100% of
lines and branches, mutants 93.3% and 85%.

Fixes taken into the next run (commit ca48241, from synthesis since the
SDC changed): the request outputs get 180 ps of the cycle (output delay
820 ps), since their flop, inverter and port buffer take 134 ps and the
top's request bus had 241 ps to spare in flat timing; the crossbar
responses keep their 30 ps minimum in shift, as the same SRAMs and
response registers drive them in both modes; hold is repaired with 10 ps to
spare, in the tree stage and after it.
