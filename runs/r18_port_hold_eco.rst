Partition hold ECO with delay cells (stopped)
=============================================

The partition of run r16 misses sign-off by 0.44 ps of hold at the fast
corner on three crossbar response inputs (``xbar_rsp_rdata[14]``, ``[10]``
and ``[6]``). Each path is the input port, one input buffer and the reorder
buffer's response register. The flavour ECO of r16 had already swapped that
buffer from LVT to RVT, which gains about 2 ps (10.1 to 12.1 ps at the fast
corner), and there is no slower flavour. We tried a placement and routing
ECO on the routed database of r16 that puts a delay cell (HB1xp67, RVT) in
front of each such register.

The ECO has two scripts. ``flow/nmb_port/eco_hold.tcl`` times the detailed
route (``5_2_route.odb``) with extracted parasitics in a session of its own
and lists the register pins to mend, and ``flow/nmb_port/eco_hold_apply.tcl``
inserts the cells, legalizes them with every other cell locked, routes their
nets again (incremental global route, then the detailed router) and writes
the database back before the fill. ``make nmb_port-eco-hold`` runs both.

Selection
---------

The flow's extraction reads these inputs' hold about 5 ps worse than
sign-off. The first rule (hold within 4 ps, no LVT or SLVT cell on the data
path) picked nine scan links into ``u_local_arbiter/skid_beat`` at +2.4 to
+3.8 ps and none of the response inputs, because in ``5_2_route.odb`` their
buffer is still LVT: the flavour swaps come after this point. The rule now
takes every register pin that the flow reads more than 4 ps short, with at
least 40 ps of setup to spare. It picked 13 pins, all response inputs of
the reorder buffer, with nothing else below -0.75 ps:

.. list-table::
   :header-rows: 1

   * - Register pins
     - Hold in the flow (ps)
     - Setup (ps)
   * - ``u_reorder_buffer/rsp_rdata[14,10,6,4,1,3,2,0]``
     - -6.88 to -5.33
     - 46.6 to 48.2
   * - ``u_reorder_buffer/rsp_tag[0..4]``
     - -5.54 to -4.60
     - 46.0 to 47.1

Placement and routing
---------------------

The 13 cells were legalized with a largest move of 2.5 um and no change of
wirelength. The detailed router then worked over the whole block again
(pin access 5 min 51 s, then its first pass): 116 violations at 30% of the
pass, 343 at 80% to 90%, and after 25 min it stopped::

    [ERROR DRT-1231] Pin u_rx_fifo_vc1/g_entry\[3\].entry\[100\]$_DFF_P_/D does not have access point

That register's net was not touched by the ECO. The script wrote nothing,
so the partition's databases, GDS and views stay those of r16. The
partition's own detailed route took 2 h 24 min at seven threads (r16), and
a route of every net again did not fit beside the top's detailed route in
this session.

Second try
----------

The apply script can name nets to route again, by a pin of each
(``ECO_REROUTE_PINS``): it destroys the net's wires and reconnects the pin,
which marks the net for the incremental global route. With the pin above
named (commit 193f144), the router went through its first pass without
DRT-1231, but it did not converge: 442 violations after the first pass and
439 after the second, while the partition's own route had needed 64 passes
and 2 h 24 min. The route was still running when the session ended, so the
partition's databases, GDS and views stay those of r16.

What is left
------------

The ECO is kept as a stage of its own (``make nmb_port-eco-hold``) outside
the partition's build, and ``nmb_port:slack`` in ``signoff/pending`` stays
open. The router re-examines the whole block on an ECO of 13 cells, so the
cheaper fix is to give these inputs their hold margin in the tree stage's
repair, where a delay cell costs no routing ECO.
