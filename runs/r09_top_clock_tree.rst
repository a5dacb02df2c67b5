Top clock tree
==============

The top's first clock trees were built on its placement of commit c47ff3e
against the partition's timing views from its global-routed database (the
routed views did not exist yet). The clock hook takes the partitions' and
SRAMs' clock pins off ``core_clk`` before the tree builder runs, hangs each
SRAM on the nearest leaf of the register tree afterwards, and reaches the
eight partitions by an H-tree of BUFx16f cells. The latencies below are at
the slow corner with estimated parasitics.

.. image:: nmb_cts.png

The first run reached the partitions' clock pins about 500 ps after the
block pin. The clock mux, an AO21 cell, took 100 ps driving the trunk and
the register tree's root, and the trunk's first repeater, 75 um away,
another 106 ps::

   51.30  551.30 v core_clk (in)
   35.80  587.10 v u_core_clock_mux/wire11082/Y (BUFx12f_ASAP7_75t_SL)
  102.42  689.52 v u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)
  106.52  796.04 v core_htree_trunk1/Y (BUFx16f_ASAP7_75t_L)

A BUFx16f at the mux now takes all of the mux's loads, and the trunk's
first repeater sits beside it (f001fcc, then 3043395 after a first attempt
hung the trunk on a placement repeater). The pins are now reached about
480 ps after the block pin (falling edge; 980 ps on the 500 ps edge)::

   60.42  647.52 v u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_L)
   31.51  679.02 v u_core_clock_mux/core_clock_source11092/Y (BUFx16f_ASAP7_75t_L)
   30.05  709.07 v core_htree_trunk1/Y (BUFx16f_ASAP7_75t_L)
   41.95  751.02 v core_htree_trunk2/Y (BUFx16f_ASAP7_75t_L)
   41.21  792.22 v core_htree_trunk3/Y (BUFx16f_ASAP7_75t_L)
   48.74  840.96 v core_htree_root/Y (BUFx16f_ASAP7_75t_L)
   65.52  906.48 v core_htree_pair0/Y (BUFx16f_ASAP7_75t_L)
   36.46  942.94 v core_htree_column58/Y (BUFx16f_ASAP7_75t_L)
   35.34  978.28 v u_port0/core_clk (nmb_port)

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, mean (ps)
     - Partition registers, mean (ps)
   * - first run
     - 551
     - 777
   * - buffer at the mux
     - 494
     - 708

The partition's own insertion is 253 ps on average (its views' clock
summary), so its registers see ``core_clk`` about 710 ps after the block
pin, against the limit of 590 ps. The hook then delays the top's register
tree until the means agree, which takes the top's registers to about
700 ps as well. The insertion limit is missed by about 120 ps and stays
open in ``signoff/pending``.

What would close it: the 147 ps ahead of the tree (the pin's driver, the
port buffer and the clock mux) and seven BUFx16f stages of 30 to 65 ps
each leave too little of the 590 ps for the partition's 253 ps. Fewer,
longer stages on M7, the mux's output pin placed at the band's middle
rather than the west margin, and a shallower tree inside the partition
(its tree builder inserted two delay buffers at the root to balance the
gated branches) are the next steps. None of them has been tried.

Timing after the tree
---------------------

The top's tree stage then repaired against the built tree, with both
corners loaded and the transmit outputs left out::

   tns max -3846.84
   wns max -153.35
   worst slack min -49.58

Repair added 1,076 hold buffers and resized 2,761 cells. The setup misses
follow from the balance, which delays the top's registers by about 215 ps
against the H-tree's partitions, and the worst hold miss is on an input
(-49.6 ps), whose budget counts from the mean arrival that the balance
moved. Neither was worked further in this run.
