Partition rebuilt with its new budgets and margins, and its ECO
================================================================

The partition from synthesis (the SDC changed) through routing, fill, GDS
and views with the flow of commit ca48241 at seven threads, built in a
second work area while the top's detailed route ran in the first and then
moved into the first: the crossbar request outputs get 180 ps of the cycle
(output delay 820 ps), the crossbar responses keep their 30 ps minimum in
shift, and hold is repaired with 10 ps to spare. Its sign-off run
(``signoff run signoff/nmb_port.toml --record`` at commit ca48241) left
only slack open, by 1.6 ps of setup and 0.7 to 2.4 ps of hold. The final
report was then run again with the threshold-voltage ECO of commit 318e571
in front of it, and the GDS, the views and the sign-off run after it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis to placement
     - about 10 min; 19,823 cells synthesized (18,285 logic cells)
   * - tree, 6 min 32 s
     - 534 matched delays on rx_link (330, 143, 61 in three passes), bit
       delay against the capture flop's clock -9.0 to +36.6 ps in the
       flow's estimate; 14 scan port buffers and 4 delay cells; 147 SLVT
       request-output flops; 24 input hold cells; setup WNS -4.2 ps,
       TNS -31.0 ps; worst hold +7.7 ps
   * - global route, 6 min 12 s
     - no overflow; 3 setup and 46 hold buffers; worst hold 9.1 ps
       against the 10 ps margin (``u_reorder_buffer/rsp_rdata[14]``)
   * - detailed route, 1 h 16 min beside the top's
     - 10,446, 1,519, 1,105, 53 and 0 violations after its five passes
   * - views
     - core_clk inside the partition 176.1 to 215.0 ps, mean 197.2 ps at
       the slow corner; rx_fclk at most 269.5 ps; fab_clk mean 181.5 ps
   * - abstract
     - the obstructions' west edge at 1.075 um (run r11: 0.535 um)

Sign-off before the ECO
-----------------------

``SIGNOFF OPEN``: 25 checks passed, slack open under its pending row:
every check but slack passes, among them electrical, clocks, crossings,
routing, drc, lvs, gatesim, equiv, rtl, bench, coverage (100% of lines and
branches) and mutants (93.3% of 30, 85% of 20).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - slack output_setup/func/SS
     - -1.6 ps, 1 of 447 outputs (``xbar_req_wdata[23]``: SLVT flop, then
       an RVT inverter and an LVT port buffer)
   * - slack hold/func
     - -0.7 ps (SS, 4 endpoints), -1.5 ps (TT, 8), -2.4 ps (FF, 12), all
       ``xbar_rsp_rdata`` into the reorder buffer's response register
   * - shift
     - setup, hold and output hold all met at every corner

Figures: 27,847 placed cells, 72.7% utilization, 147.9 mm of wire, power
5.78 mW, IR drop 0.33%, core_clk skew 143.8 ps inside the partition
(sign-off's figure over all its registers).

ECO
---

``flow/nmb_port/eco.tcl`` runs on the routed database in a session of its
own: it extracts the wires' parasitics, as the final report does, and on the
paths within 4 ps of a miss swaps cells between flavours of one layout: the
data path to SLVT where setup is short, and one cell one step slower where
hold is short and setup has 15 ps of room. It writes the swaps to a list,
and the final report makes them first (``flow/nmb_port/eco_apply.tcl``), so
placement and routing stay as they are. In the flow's own extraction the
worst setup went from -0.19 to +6.66 ps and the worst hold from -6.88 to
-4.94 ps (2 swaps for setup, 89 for hold in four rounds); the flow's
extraction reads these hold paths about 4.5 ps worse than sign-off.

Two first versions failed and are kept out:

- Run inside the final report, the extraction changed the database's
  wires: sign-off's routing check then found thousands of minimum-area and
  corner-spacing violations and its LVS check seven wires missing from the
  GDS, on a database whose routing had passed before. Its timing was as
  above (hold -0.44 ps at the fast corner on 3 endpoints, setup met).
- Swapping a hold endpoint's register to RVT where its path had no slower
  cell left (26 registers) took the flow's worst setup to -1,112 ps; the
  cause was not found, and registers are no longer swapped.

Sign-off after the ECO
----------------------

Recorded below when the run has ended.
