# Route guides of the clock trunks, before the top's detailed route
#
# The global router routes the H-trees' trunk nets with the signals, and
# they come last in its congestion iterations, since a clock net has no
# slack. In run r29's trial top (tree of commit 76bd760's clock script) the
# root's net of the core_clk H-tree, 210.6 um of half-perimeter, got
# 64.5 fF of wire on the global route against 30.4 fF estimated from
# placement: its guide from the west pair buffer climbed down over the
# south partitions to y = 37 um in a staircase of M6 and M7 and came back,
# and the pair buffers' inputs had 158 to 355 ps of slew on the global
# route's parasitics (5_1_trunks.rpt). In run r28 the same nets, routed in
# detail along such guides, gave 0.40 to 0.43 ns of slew at the pair
# buffers' inputs at sign-off.
#
# Here each trunk net (the nets that the H-trees' source, trunk, root,
# repeater and pair buffers drive, for core_clk, fab_clk and the test_clk
# copy) gets new guides in place of the global router's: a spine on M6
# three gcells high along the driver's row, from the westmost to the
# eastmost pin, and for each pin a stack from M1 to M5 at its gcell and a
# rib on M5 from its row to the spine. The detailed router then routes the
# trunk straight over the macros, where M6 is the only horizontal layer,
# and makes room for it among the signals' wires.

proc trunk_guide_layer {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "trunk guides: no layer $name"
  }
  return $layer
}

proc trunk_guide {net layer via_layer gx0 gy0 gx1 gy1 pitch term} {
  set box [odb::Rect]
  $box init [expr {$gx0 * $pitch}] [expr {$gy0 * $pitch}] [expr {($gx1 + 1) * $pitch}] [expr {($gy1 + 1) * $pitch}]
  set guide [odb::dbGuide_create $net [trunk_guide_layer $layer] [trunk_guide_layer $via_layer] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# The noc_clk tree's trunk: the tree builder's buffers from the mux at the
# west pin to the middle of the band and out to the branch buffers in both
# margins (noc_clock_branch0 and 1), about 420 um each way. In run r29 the
# west margin's pass-through registers took noc_clk 526 to 568 ps after the
# pin at the slow corner and the east margin's 467 to 495 ps, though both
# branches are as long: the west branch's last two nets came 51 ps slower
# than the east's, and sign-off read 60.1 ps of port skew on noc_clk (limit
# 50) and hold misses of up to 55.7 ps at FF into the west margin. Its nets
# get the same guides as the H-trees' trunks: every net from the mux's
# output through buffers with one load each or the tree builder's first
# levels, up to the branch buffers' inputs.
proc noc_trunk_drivers {block} {
  set mux [$block findInst noc_clock_pin_mux]
  if {$mux eq "NULL"} {
    error "trunk guides: no noc_clock_pin_mux"
  }
  set drivers {}
  set todo [list $mux]
  while {[llength $todo] > 0} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend drivers $inst
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match noc_clock_branch* [$load getName]]} {
        continue
      }
      if {![string match BUF* [[$load getMaster] getName]]} {
        error "trunk guides: [$load getName] on the noc_clk trunk is no buffer"
      }
      lappend todo $load
    }
    if {[llength $drivers] > 12} {
      error "trunk guides: the noc_clk trunk reaches more than 12 buffers before the branch buffers"
    }
  }
  return $drivers
}

# The other upper clock nets: every clock net driven by a buffer that also
# drives a buffer or a clock gate, and whose farthest load stands 20 um or
# more from the driver (Manhattan). That takes a leaf net with one buffer
# among its loads too: in run r34 the noc_clk leaf
# clknet_leaf_28_noc_clk_root, which carries the tree builder's dummy load
# buffer clkload31, got a spine and one M5 rib for each of its 18 registers,
# and sign-off read up to 72.6 ps of clock slew at TT on its 16 pass-through
# registers (limit 60). NMB_GUIDE_UPPER_HALF=1 takes only nets of whose
# loads at least half are buffers or clock gates (run r35: 60.6 ps at one
# bank register; off by default). In run r33 these nets (the register
# trees' roots and trunks, the tree builder's upper levels, the SRAM bank
# buffers) were routed with the signals, and the branch of
# clkbuf_1_1__f_core_clk_root_regs ran from the band's north strip over the
# north partitions on M6 and M7 and back to leaf buffers 105 um away:
# 366.3 ps of slew at SS at their inputs and func and shift hold misses of
# 46.4 ps at FF behind them. The H-trees' own source buffers in the clock
# mux cells (u_core_clock_mux/core_clock_source*, u_fab_clock_mux/...),
# which the names above do not match, are among them.
proc upper_clock_drivers {block} {
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set upper 0
    set loads 0
    set far 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      incr loads
      if {[string match BUF* $master] || [string match ICG* $master]} {
        incr upper
      }
      set load_box [$load getBBox]
      set far [expr {max($far, abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x)
        + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y))}]
    }
    set enough [expr {$upper > 0}]
    if {[info exists ::env(NMB_GUIDE_UPPER_HALF)] && $::env(NMB_GUIDE_UPPER_HALF)} {
      set enough [expr {2 * $upper >= $loads}]
    }
    if {$enough && $far >= 20 * [$block getDbUnitsPerMicron]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc trunk_guides {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  if {[lindex $xs 0] != 0 || [lindex $ys 0] != 0 || [lindex $ys 1] - [lindex $ys 0] != $pitch} {
    error "trunk guides: the gcell grid does not start at the origin with square cells"
  }
  set rows [expr {[llength $ys] - 1}]
  set columns [expr {[llength $xs] - 1}]
  set nets 0
  set drivers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(core|fab|test)_(clock_source\d*|htree_trunk\d+|htree_root|htree_mid\d|htree_pair\d)$} [$inst getName]]} {
      lappend drivers $inst
    }
  }
  lappend drivers {*}[noc_trunk_drivers $block]
  set trunk_count [llength $drivers]
  lappend drivers {*}[upper_clock_drivers $block]
  set guided [dict create]
  set upper_nets 0
  foreach inst $drivers {
    set name [$inst getName]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "trunk guides: $name drives no net"
    }
    set net [$output getNet]
    if {[dict exists $guided [$net getName]]} {
      continue
    }
    dict set guided [$net getName] 1
    if {[incr trunk_count -1] < 0} {
      incr upper_nets
    }
    set cells {}
    set driver_row ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set gx [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2) / $pitch)}]
      set gy [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2) / $pitch)}]
      lappend cells [list $gx $gy]
      if {$iterm eq $output} {
        set driver_row $gy
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "trunk guides: [$net getName] reaches a block pin"
    }
    set gxs [lmap cell $cells {lindex $cell 0}]
    set spine_low [expr {max(0, $driver_row - 1)}]
    set spine_high [expr {min($rows - 1, $driver_row + 1)}]
    $net clearGuides
    trunk_guide $net M6 M6 [tcl::mathfunc::min {*}$gxs] $spine_low [tcl::mathfunc::max {*}$gxs] $spine_high $pitch 0
    foreach cell [lsort -unique $cells] {
      lassign $cell gx gy
      trunk_guide $net M1 M2 $gx $gy $gx $gy $pitch 1
      trunk_guide $net M2 M3 $gx $gy $gx $gy $pitch 0
      trunk_guide $net M3 M4 $gx $gy $gx $gy $pitch 0
      trunk_guide $net M4 M5 $gx $gy $gx $gy $pitch 0
      set rib_row [expr {min(max($gy, $spine_low), $spine_high)}]
      trunk_guide $net M5 M5 $gx [expr {min($gy, $rib_row)}] $gx [expr {max($gy, $rib_row)}] $pitch 0
      trunk_guide $net M5 M6 $gx $rib_row $gx $rib_row $pitch 0
    }
    incr nets
    puts [format "trunk guides: %s, %d pins, spine on M6 at rows %d to %d from x %.2f to %.2f um" [$net getName] \
      [llength $cells] $spine_low $spine_high [expr {[tcl::mathfunc::min {*}$gxs] * $pitch / 1000.0}] \
      [expr {([tcl::mathfunc::max {*}$gxs] + 1) * $pitch / 1000.0}]]
  }
  if {$nets == 0} {
    error "trunk guides: no trunk nets found"
  }
  if {$upper_nets == 0} {
    error "trunk guides: no upper clock nets found"
  }
  puts "trunk guides: $nets nets, $upper_nets of them upper clock nets"
}
trunk_guides
