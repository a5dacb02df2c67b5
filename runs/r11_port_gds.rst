Partition to GDS and its first full sign-off run
=================================================

The partition was built from its placement (RTL 75fe9d7, placement stages
of commit e9931ff) through the clock tree, global and detailed routing,
fill, the final report, GDS and its timing views, with the flow of commit
6d334dc: the tree of SLVT buffers and eight threads for every stage from
the tree on (``make nmb_port-gds nmb_port-views``). Then ``signoff run
signoff/nmb_port.toml --record`` ran every check on it, at commit 4a0b345.

.. image:: nmb_port_routed.png

The picture is the flow's own image of the routed partition
(``final_routing.webp.png`` of the final report), scaled down.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - 433 matched delays on rx_link, worst capture skew -14.5 ps in the
       flow's estimate; 14 input hold cells
   * - global route
     - no overflow; 54 setup and 319 hold buffers added by its repair;
       17 min, of which the antenna repair (no antenna rules in the kit)
       took most
   * - detailed route
     - 13,461, 1,447, 1,080, 85, 28, 15 and 0 violations after its seven
       passes; 2 h 20 min on eight threads
   * - after the route
     - the antenna repair found no diode cell and no violation, and took
       about 30 min before the final check
   * - cells
     - 25,108 (taps and fill left out), 67.7% of the core; SLVT 4,602
       (18.3%); ``make build/figures/nmb_port.txt``
   * - views
     - core_clk inside the partition 170.2 to 220.8 ps, mean 195.2 ps at
       the slow corner (221.4 ps mean in the views of the global route);
       rx_fclk at most 265.1 ps; fab_clk mean 176.8 ps

Sign-off
--------

``SIGNOFF FAIL``: 23 checks passed; slack, clocks and electrical failed.

Passed: lock, design, bench (17 items), coverage (100% of lines and
branches), mutants (93.3% of 30, 85% of 20 in control logic), gatesim,
size (18,285 logic cells against 44,000 planned), equiv, rtl, structure,
crossings, placement, grid, routing (no router violation), power
(5.71 mW), ir (0.33%, 2.3 mV), drc, lvs, corners, parasitics,
constrained, exceptions, sdc. Not applicable: frozen, macros, antenna
(the kit has no antenna rules), rebuilt, levels, goals, faults, record
(the run wrote runs/signoff.csv).

Failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack output_setup/func/SS
     - -20.7 ps, 116 of 447 outputs, -875 ps in all
     - the ``xbar_req_wdata`` registers reach their pins through an LVT
       scan flop (82 ps to QN), an inverter and the port buffer, 134 ps in
       all, against the 150 ps that the 0.85 ns output budget leaves; the
       flow's repair with estimated parasitics did not see them
   * - slack hold/func
     - -4.9 ps (SS), 11 endpoints
     - ``xbar_rsp_rdata`` straight into the reorder buffer's registers
       against its 30 ps minimum input budget
   * - slack hold/shift
     - -120.2 ps (SS), 134 endpoints
     - ``scan_in`` ports straight into scan inputs in shift mode; the
       ports have no buffer (see electrical)
   * - slack output_hold/shift/FF
     - -1.1 ps, 7 endpoints
     - ``tx_link`` outputs in shift mode
   * - electrical slew
     - 96 ns at 7,499 pins, every mode and corner
     - ``scan_en`` drives every scan flop's SE with no buffer tree: the
       flow holds it at 0 by case analysis, so its repairs never sized the
       net
   * - electrical port_buffers
     - 10 ports
     - ``scan_in[4:6]`` and ``scan_out`` bits meet logic without a buffer
   * - clocks port_skew rx_fclk
     - 121.6 ps (SS) against 50 ps
     - the 144 capture flops on their shallow branch, by design; listed
       now under ``[[timing.offset]]`` in signoff/nmb_port.toml

Each stands in ``signoff/pending``. The fixes need a new tree and route of
the partition (a buffer tree on ``scan_en`` and buffers on the scan ports,
SLVT launch flops or a larger output budget share for ``xbar_req_wdata``,
hold margin on ``xbar_rsp_rdata``), which did not fit in this run's time.

Own scripts on the routed partition
-----------------------------------

- Scan flush (``make nmb_port-scan-flush`` on ``6_final.v``): 7 of 7
  chains pass, 7,432 scan flops, 1,060 to 1,062 flops a chain.
- Lane skew and clock skew: runs/flat_timing.rst, with the top's tree of
  run r10.
