Partition hold buffers of one footprint
=======================================

Run r16's partition misses sign-off by 0.44 ps of hold at the fast corner
on three crossbar response inputs (``xbar_rsp_rdata[14]``, ``[10]`` and
``[6]``), each through one RVT ``BUFx2`` input buffer into the reorder
buffer's response register. The flavour ECO has no slower flavour for that
buffer, and the delay-cell ECO of run r18 did not get through its detailed
route. This run mends them without moving or rerouting anything.

Cause and fix
-------------

ASAP7's hold buffer ``HB2xp67`` has the width of ``BUFx2`` (0.270 um), the
same input pin and the same output bar; only its output's two horizontal
stubs are shorter (x = 0.202 to 0.252 um instead of 0.145 to 0.252 um), and
its internal M1 lies 24 nm further east. Where the router reached a
buffer's pins on the shapes that both cells share, the hold buffer can take
its place with the routing as it is. A probe on r16's final database at the
fast corner (6_final.sdc and 6_final.spef, OpenSTA in OpenROAD) gave:

.. list-table::
   :header-rows: 1

   * - Change at the three endpoints
     - Hold at ``u_reorder_buffer/rsp_rdata[14]``
   * - none (r16 as signed off)
     - -0.67 ps (sign-off: -0.44 ps)
   * - capture register to RVT
     - -1.45 ps
   * - capture register to SLVT
     - -0.58 ps
   * - every RVT response input buffer to ``HB2xp67_ASAP7_75t_R``
     - +8.96 ps, setup at the same corner 84.8 to 75.5 ps

``flow/nmb_port/eco.tcl`` now has a last step for hold: where a short
path's cells have no slower flavour left and its endpoint has 40 ps of
setup to spare, a ``BUFx2``, ``BUFx3`` or ``BUFx4`` on it becomes the hold
buffer of its width and flavour, if the routing still serves
(``eco_pins_fit``): every M1 shape that the route left on the buffer's
signal pins (wires, and the M1 boxes of its vias) must overlap the same pin
of the hold buffer, and stay as far from the hold buffer's other shapes as
it was from the buffer's, or twice M1's spacing (36 nm, beyond its
end-of-line keep-out), whichever is less. ``eco_apply.tcl`` makes these
swaps in the final report with the flavour swaps, and refuses any other
change of cell.

The check refuses where it should: ``input393`` (``xbar_rsp_rdata[2]``) and
``input343`` (``[0]``) have their output via at x = 0.162 to 0.180 um, on
the stub that ``HB2xp67`` lacks, and it kept them, as it did ``input473``
and ``input474`` (``xbar_rsp_tag[2]`` and ``[3]``). A first version that
asked every M1 box to lie wholly inside one pin shape refused buffers whose
via boxes reach 9 nm past the pin, as the router draws them on both cells;
the rule above replaced it.

Run
---

``make nmb_port-gds nmb_port-views`` on the routed database of run r16,
with the flow change of this record: the ECO, the final report, the GDS and
the three timing views, 6 min 44 s at seven threads. Placement and routing
are r16's (``5_route.odb`` unchanged). The ECO's log:

::

   eco: round 0 swapped 88 cells
   eco: round 1 swapped 9 cells
   eco: round 2 swapped 1 cells
   eco: round 3 swapped 1 cells
   eco: 2 swaps for setup, 97 for hold (8 of them to hold buffers)
   worst slack max 6.66
   worst slack min -3.89

The eight hold buffers: ``input376``, ``input354``, ``input437``,
``input415``, ``input382``, ``input404``, ``input471`` and ``input472``
(``xbar_rsp_rdata[14]``, ``[10]``, ``[6]``, ``[4]``, ``[1]``, ``[3]`` and
``xbar_rsp_tag[0]``, ``[1]``). The flow's own extraction still reads the
four kept inputs 3.9 ps short, about 4.5 ps worse than sign-off reads them,
as before.

Sign-off
--------

The first full run (``signoff run signoff/nmb_port.toml --record -j 8``)
passed every check and failed only because the pending row for slack had
nothing left under it (``nothing fails under the pending row
nmb_port:slack: remove the row``). The row was removed and the run
repeated, on the tree of the commit that adds this record (which also
holds the top's request-bus taps, read by the bench through the top):

::

   PASS  slack        36 of 36 items passed, 141 s
   PASS  drc          3 of 3 items passed, 942 s
   SIGNOFF PASS nmb_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The whole output is in ``runs/r21_port_signoff.txt``. Its figures, in
``runs/signoff.csv``: hold slack +0.845 ps (was -0.439 ps), setup slack
+5.267 ps (unchanged), power 5.777 mW. The partition is signed off. Its
hold margin at the fast corner is under 1 ps: the four inputs whose
buffers kept their cell are the closest.

The cell count and area are r16's (27,847 cells, 72.7%): a hold buffer
has the width of the buffer it replaces. The views that the top reads
changed only in the timing of these inputs.

Rebuilt from the committed scripts
----------------------------------

The ECO's two instance lookups were then folded into one procedure
(``eco_find_inst``), and ``make nmb_port-gds nmb_port-views`` ran again
(18 min 41 s, beside the top's detailed route). Its swap list and final
netlist are byte for byte those of the signed-off run, and its DEF differs
only in its date line. Its slow and fast timing views did not repeat: the
falling-edge table of the arc that ``write_timing_model`` gives the
forwarded clock output ``tx_fclk`` against itself read -1,000.7 to -768.8
ps in the signed-off views, and ``INF`` (fast) and 5.1e34 (slow) in the
new ones; every other line is the same. The work area keeps the
signed-off views, and the top is judged with a copy of them. Which value
the writer takes for that arc is not found; it is listed as a weakness.
