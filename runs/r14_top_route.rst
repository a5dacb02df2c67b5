Top global route and detailed route
===================================

The top ``nmb`` from its tree of run r12 (synthesis, placement and tree
against the routed partition of run r11, whose views the top reads from a
copy of that run's results: ``make nmb-gds PORT_VIEWS=...``), through the
global route and into the detailed route, with the routing settings of
commits 89fba0c (ten congestion iterations with congestion allowed in every
incremental route), f4349c9 (no repairs in the global-route stage, no
antenna step after the detailed route) and 7841b7e (the detailed route at
twelve threads, stamped on its own).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - first pass, ten congestion iterations
     - 2,059 gcells over capacity (M6 1,539, M4 458, M2 29, M7 18, M5 14,
       M3 1), the same as in run r12; total wire 1,283,104 um
   * - stage time
     - 19 min with its repairs left out
   * - repairs, first attempt with the stage's own repairs
     - repair_design 7 min (276 buffers in 159 nets for 183 slew
       violations); repair_timing setup pass took WNS from -34.5 ps after
       the tree to -40.5 ps (u_port3/xbar_req_grant), TNS -147.6 ps over 14
       endpoints; its hold pass found 1,871 endpoints, the worst -90.6 ps at
       SRAM write-data pins (u_bank3/u_sram_lower_half1/u_macro/wd_in[25]),
       and added about one buffer an iteration (152 in 18 min). The stage
       was stopped there and run again without its repairs.

Where the overflow lies
-----------------------

The congestion report of the first pass (``congestion.rpt``) puts 2,011 of
the 2,034 overflowing track units on horizontal layers, 1,487 of them in the
20 um column from x = 220 to 240 um and all of them in the band (y = 80 to
121 um). The nets named in the band's middle are those of the bank modules
and the response crossbar: u_response_crossbar 2,811 times, u_bank0 to
u_bank3 1,424 to 1,584 times each, then xbar_req_wdata (346) and
bank_rsp_rdata (305).

Where the placer put those modules (cell locations of the tree database,
read with a one-off OpenROAD script; counts per 40 um column from x = 0):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Own SRAMs at x (um)
     - Cells at x (um)
     - Centre x (um)
   * - u_bank0
     - 1,843
     - 12.6 to 103.5
     - 36 to 350
     - 165.4
   * - u_bank1
     - 1,484
     - 116.7 to 207.5
     - 139 to 313
     - 208.1
   * - u_bank2
     - 1,261
     - 220.7 to 311.6
     - 210 to 313
     - 244.8
   * - u_bank3
     - 1,717
     - 324.8 to 415.7
     - 210 to 390
     - 286.0
   * - u_response_crossbar
     - 7,240
     - (none)
     - 39 to 389, 3,144 of them between 280 and 320
     - 257.7

Each bank's request bus takes the write data of all eight ports (an
AND-OR of eight 128-bit words), and the response crossbar ORs the four
banks' 128-bit read data for each of the eight ports. The placer drew the
bank logic towards the middle of the die, away from the bank's own SRAMs
(bank 0's logic is centred 110 um east of its macros), so that the macro
pins, the port buses and the crossbar all cross the middle of the band,
where the macros block M1 to M4 and rows exist only in the 12 um channels
between macros. The band's horizontal capacity is then mostly M6. Keeping
each bank's logic within its own macros' span (a region per bank) and
building the response crossbar as one OR per port near that port's column
would take those wires off the middle; neither is tried yet.

Detailed route
--------------

Started at 09:42 on the global route above, at eight threads beside the
partition's run r15 (commit ca48241 set the count back from twelve). Its
violations after each pass, read from the stage's log while it ran: 19,679,
7,944, 6,987, 3,097, 2,579, 2,297, 2,132, 1,910, 1,800, 1,719, 1,604 and
1,360 after the twelfth of its twenty passes, at about 12:06. The session
ended there, the run with it, and its machine and build area were not
kept, so the log is lost and the route has no result.
