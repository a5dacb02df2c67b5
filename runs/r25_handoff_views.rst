Hand-off views of run r25 and their checks
==========================================

The hand-off views of both levels were written with ``make handoff`` from
the routed top of run r25 and the routed partition of run r21 (as rebuilt
in run r23), at commit 91628d7. Every tool ran at two threads. The top's
stamps did not match that commit (a comment in ``flow/nmb/config.mk`` and
the driving-cell switch in ``constraints/nmb.func.sdc`` changed after the
run), so make was told to take the routed databases and GDS of both levels
as they were (``make -o`` on ``6_final.odb``, ``6_final.gds`` and the
partition's abstract). A clean ``make handoff`` rebuilds the top first.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - abstract of the top (``flow/nmb/abstract.tcl``)
     - 6 s
     - 5,901 signal pins, VDD and VSS with 20 M8 and 22 M9 stripes each,
       M1 to M9 obstructed
   * - Liberty model of the top, one session a corner (``flow/nmb/views.tcl``)
     - 42 to 53 s each
     - 5,903 pins, 17,618 arc values a corner
   * - LEF check (``scripts/lef_check.py``)
     - 8 s
     - PASS
   * - model check, one session a corner (``scripts/model_check.tcl``)
     - 3 min 32 s to 3 min 51 s each, about 3 min of it reading both
       levels' SPEF files
     - FAIL at every corner: 1,567 arcs past 10 ps at SS, 292 at TT, 162 at FF

The whole ``make -k handoff`` took 13 min 33 s.

Clock insertion
---------------

The first model check found the models' clock pins wrong. write_timing_model
gives each clock pin a min and max clock tree path, but at the top it left
out the partitions' own insertion behind their clock pins, and for fab_clk
its maximum came out below its minimum. The writer now replaces both arcs of
every clock pin with the earliest and latest arrival of either edge at a
register or SRAM clock pin of the top, or at a partition's clock pin plus the
partition's own clock tree path. Rising edge at the slow corner:

.. list-table::
   :header-rows: 1

   * - Pin
     - write_timing_model (ps)
     - Rewritten (ps)
     - Flat timing (ps)
   * - ``core_clk``
     - 293.3 to 542.1
     - 433.1 to 542.1
     - 438.4 to 542.6
   * - ``fab_clk``
     - 469.5 to 420.3
     - 469.5 to 604.8
     - 469.5 to 617.1
   * - ``noc_clk``
     - 390.8 to 480.8
     - 390.8 to 480.8
     - 390.8 to 480.8
   * - ``rx_fclk0``
     - 0.0 to 0.0
     - 102.5 to 256.7
     - 99.8 to 253.9

The SRAM has a typical view only, which the slow and fast sessions read as
well, so the core_clk figures of those corners are estimates. The
forwarded clocks got the same rewrite as in the partition's view, one
inverting arc from core_clk each, which flat timing matches within 2.4 ps.

Model check
-----------

The check times the hand-off netlists and SPEF files of both levels flat
with the func SDC, without derates and driving cells, as the model was
written, and compares every arc. From the slow corner's report:

::

  Model check, slow corner: nmb_slow.lib against flat timing without derates
  17618 model values, 17618 flat values from 26840 input path ends and 5858 output paths, tolerance 10.0 ps
  fabric_req_valid setup_rising        16      31.9      35.1  fabric2_req_valid fall (-211.1 / -246.2)
  fabric_req_wdata setup_rising      2048       9.3      13.0  fabric2_req_wdata[65] rise (-402.3 / -415.3)
  rx_link setup_rising               2304      -1.9      -2.5  rx_link0[127] fall (41.5 / 44.0)
  scan_in setup_rising                118     -24.1    -139.0  scan_in[22] rise (16.4 / 155.4)
  tx_link rising_edge                2304       5.6       9.2  tx_link7[83] rise (606.9 / 597.7)
  0 arcs on one side only, 1567 arcs past the tolerance
  model check slow: FAIL

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count a corner
     - Worst difference, SS / TT / FF (ps)
   * - ``rx_link`` setup and hold
     - 4,608
     - 2.6 / 2.5 / 2.5
   * - ``tx_link`` clock to output
     - 2,304
     - 9.2 / 6.5 / 5.3
   * - ``tx_fclk`` from core_clk
     - 16
     - 2.4 / 2.2 / 1.8
   * - ``pt_*``, ``ahb_*``, ``noc_rst_n``
     - 3,647
     - 0.6 / 0.6 / 0.6
   * - ``fabric*_rsp_*`` outputs
     - 2,096
     - 10.6 / 8.4 / 9.7
   * - fabric inputs (``fabric*_req_*``, ``fabric*_rsp_ready``)
     - 4,640
     - 36.0 / 32.1 / 28.8
   * - ``fabric*_req_ready``
     - 16
     - 28.8 / 23.2 / 20.4
   * - ``core_rst_n`` and ``fab_rst_n``
     - 11
     - 23.1 / 17.3 / 13.1
   * - clock insertion of ``core_clk``, ``fab_clk``
     - 8
     - 15.2 / 13.3 / 11.6
   * - clock insertion of ``noc_clk``, ``rx_fclk0`` to ``rx_fclk7``
     - 36
     - 3.5 / 3.6 / 3.7
   * - ``scan_in``, ``scan_out`` (func mode)
     - 236
     - 139.0 / 101.4 / 75.9

The misses follow the slew that the top brings to the partitions' pins. The
partition's Liberty views are written with no driving cell, so their single
setup and hold values and clock tree paths assume an ideal edge at every
pin. The rx_link and rx_fclk pins reach the partitions by abutment, with an
ideal edge in the flat session as well, and agree within 2.6 ps. fab_clk
reaches the partitions' clock pins through the top's H-tree with about 26 to
30 ps of slew at SS, and the fabric arcs miss by up to 36.0 ps. The top's
scan nets to the partitions are long wires without buffers (496.6 ps of
slew at ``u_port3/scan_in[1]`` in the model's session), and there the
model is up to 139.0 ps early.

For the chip, the model asks up to 36.0 ps less hold than flat timing at
the fabric inputs (472.8 against 508.8 ps at ``fabric2_req_valid``, SS), and
more setup. It lets ``core_rst_n`` arrive up to 23.1 ps later at the
rx_fclk reset synchronizers than flat timing does, and puts the
``fabric*_req_ready`` outputs up to 28.8 ps later than they switch, which
is optimistic for the fabric's hold. In the func model the scan inputs'
setup is optimistic by up to 139.0 ps.

Writing the partition's views with the top's slew at its clock, reset and
scan pins would remove most of this, but it changes the partition's views,
and the top would be rebuilt from its tree. It was not tried.

The check was also run once on a copy of the slow model with one arc
changed (``pt_east_in[7]``, setup against noc_clk, rising data, -294.3 ps
made -94.3 ps):

::

  Model check, slow corner: nmb_slow.lib against flat timing without derates
  pt_east_in setup_rising             576       0.3     200.0  pt_east_in[7] rise (-94.3 / -294.3)
  0 arcs on one side only, 1568 arcs past the tolerance
    failed: {pt_east_in[7]} noc_clk setup_rising rise: model -94.3 ps, flat -294.3 ps
  model check slow: FAIL

The altered arc is the first of the 1,568 misses, one more than on the
model as written.

LEF check
---------

The check passes on the top: size 428.28 x 200.88 um as the GDS's die
area, all 5,901 signal pins on the same layer and box as the GDS's labelled
pin shapes, VDD and VSS on metal of the GDS, and M1 to M9 both used and
obstructed. The GDS also marks the rails' ends at the west edge as supply
pins on M1 and M2 (743 shapes each), which the abstract leaves out. On a
copy of the abstract with the box of ``rx_fclk0`` moved by one M5 track:

::

  size: LEF 428.28 x 200.88 um, GDS die area 428.28 x 200.88 um
  signal pins: 5901 in the LEF, 5901 labelled in the GDS
    failed: pin rx_fclk0: LEF M5 (47.184 200.688 47.208 200.88), GDS M5 (47.136 200.688 47.16 200.88)
  lef check nmb: FAIL

Run by hand on the partition's abstract, the check stops at ``layer LVTN
of the LEF is not in the layer map``: the partition's abstract obstructs the
threshold-voltage layers, which the kit's KLayout map does not name. On a
copy without those six obstructions it passes: size, 911 signal pins, VDD
and VSS on M5, and M1 to M5 agree with the partition's GDS.

Not checked
-----------

- The shift mode, for which no model is written.
- Early arcs: each arc of a model is one value, the late arrival for the
  outputs and the early clock path for tx_fclk. Flat timing without derates
  puts tx_fclk0 at 555.1 ps early and 595.5 ps late at the slow corner.
- The SRAM's own timing at the slow and fast corners, since both sides of
  the model check read its typical view.
- The partition's Liberty models against the partition's own netlist.
- Whether the chip can read the SDC files: both source the sign-off
  command's ``sdc.tcl`` for ``at_mean_arrival``.
