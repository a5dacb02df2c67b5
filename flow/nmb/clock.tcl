# Top clock work after the tree: the core_clk and fab_clk H-trees to the
# partitions, the top's register trees on their roots, a core_clk branch to
# each bank's SRAMs, the balance between the levels, then timing repair
# against the built tree
source [file join [file dirname [info script]] ../lib/floorplan.tcl]
source [file join [file dirname [info script]] ../lib/clock.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

# Clock wires keep the platform's estimate, as in clock_pre.tcl.
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

set block [ord::get_db_block]
set detached {}
set list_file [open $::env(RESULTS_DIR)/4_detached_clock_pins.txt]
while {[gets $list_file line] >= 0} {
  lappend detached $line
}
close $list_file

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {0 0}
}

# Clock muxes beside their pins
# Placement puts each mux beside its pin, but after the tree builder the
# core_clk mux stood 14 um from it, and the pin's net ran through a
# long-wire buffer 85 um east of the pin and back. The mux output then came
# 126 ps after the pin (run r23's tree trial). The buffers on the pin's net
# are taken out and the mux cells go back beside the pin, outside the
# configuration region. noc_clk keeps its tree on the pin's net, which also
# feeds the mux's copy in the east margin.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach clock {core fab} {
  set port [$block findBTerm ${clock}_clk]
  set port_net [$port getNet]
  set bypassed 0
  while {1} {
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    bypass_buffer $buffer
    incr bypassed
  }
  set pin_box [$port getBBox]
  set x [expr {[$pin_box xMax] + 1000}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach name [clock_mux_cells u_${clock}_clock_mux] {
    set inst [$block findInst $name]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "clock: ${clock}_clk mux beside its pin, $bypassed buffers taken off the pin's net"
}

# noc_clk mux at its pin
# The pass-through registers stand in both margins, 420 um apart. The tree
# builder copies a clock gate for a far group of sinks, so the noc_clk mux
# got a copy in the east margin, and the pin's net carries a tree of its own
# to both copies' clock inputs. In func mode that tree balances the margins.
# In shift mode both copies took test_clk from the one AND gate in the west
# margin, over 420 um of wire, and the east margin's test clock came 410 ps
# after the west one's (run r23's sign-off: shift hold -202.8 ps at FF, with
# more than 1,100 endpoints missing at every corner). One mux now stands at
# the pin and drives the pin's tree, and each copy becomes a buffer on its
# branch, so both modes share every stage after the mux.
proc noc_clock_mux_at_pin {} {
  set block [ord::get_db_block]
  set port [$block findBTerm noc_clk]
  set port_net [$port getNet]
  set and_net ""
  set inv_net ""
  foreach name [clock_mux_cells u_noc_clock_mux] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      set and_net [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master]} {
      set inv_net [[$inst findITerm Y] getNet]
    }
  }
  if {$and_net eq "" || $inv_net eq ""} {
    error "clock: no test-clock AND gate or test_mode inverter under u_noc_clock_mux"
  }
  set gaters {}
  foreach iterm [$and_net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {![string match AO21* [[$inst getMaster] getName]] || [[$inst findITerm A2] getNet] ne $inv_net} {
        error "clock: [$inst getName] takes the noc_clk mux's test clock but is no copy of the mux"
      }
      lappend gaters $inst
    }
  }
  if {[llength $gaters] == 0} {
    error "clock: no noc_clk mux on the test-clock AND gate's net"
  }
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  set mux_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
  set index 0
  foreach gater $gaters {
    set input [[$gater findITerm A1] getNet]
    set output [[$gater findITerm Y] getNet]
    set x [lindex [$gater getLocation] 0]
    set y [lindex [$gater getLocation] 1]
    set name [$gater getName]
    foreach iterm [$gater getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $gater
    set buffer [odb::dbInst_create $block $buffer_master noc_clock_branch$index]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: noc_clk mux copy $name becomes buffer noc_clock_branch$index on [$input getName]"
    incr index
  }
  set mux [odb::dbInst_create $block $mux_master noc_clock_pin_mux]
  set muxed [odb::dbNet_create $block noc_clk_muxed]
  $muxed setSigType CLOCK
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $muxed
      incr moved
    }
  }
  [$mux findITerm A1] connect $port_net
  [$mux findITerm A2] connect $inv_net
  [$mux findITerm B] connect $and_net
  [$mux findITerm Y] connect $muxed
  set pin_box [$port getBBox]
  $mux setLocation [expr {[$pin_box xMax] + 1000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $mux setPlacementStatus PLACED
  puts "clock: noc_clk mux noc_clock_pin_mux beside its pin drives the pin's tree ($moved loads)"
}
noc_clock_mux_at_pin
detailed_placement
estimate_parasitics -placement

# SRAM channels
# The band's SRAMs stand in facing pairs with their clock pins toward a 12 um
# channel, two pins to a channel, two channels to a bank. Returns the free
# spans between the SRAMs along the band as {x0 x1} in dbu, west to east.
proc band_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no SRAMs in the band"
  }
  set spans {}
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}] 1]
    set east [lindex $boxes $index 0]
    if {$east > $west} {
      lappend spans [list $west $east]
    }
  }
  return $spans
}

# Middle of the channel nearest to x on the side of toward
proc channel_middle {x toward} {
  set best ""
  set best_distance 1e30
  foreach span [band_channels] {
    lassign $span x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    if {($toward > $x && $middle < $x) || ($toward < $x && $middle > $x)} {
      continue
    }
    set distance [expr {abs($middle - $x)}]
    if {$distance < $best_distance} {
      set best $middle
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no band channel near x = [expr {$x / 1000.0}] um"
  }
  return $best
}

# H-trees to the partitions
# The eight partitions' core_clk and fab_clk pins sit side by side in the
# middle of the partitions' inner edges, in four columns on either side of
# the band. A buffer between each column's two pins, one between each pair
# of columns and one at the middle make an H-tree whose branches are all the
# same length. The first core_clk tree gave the trunk from the mux in the
# west margin to the middle a repeater every 70 um, seven stages in all,
# which put the partitions' registers about 120 ps over the insertion limit.
# The trunk now gets a repeater only where it is longer than the root's
# 104 um branches. A pair buffer driving its four pins directly, without the
# column buffers, was tried too: the wire to the pins then took 78 ps and the
# pins' slew was 243 ps, so the column buffers stay. The tree's cells are
# SLVT, about 15% faster than LVT. fab_clk had the tree builder's macro tree,
# which reached the partitions' pins with 238 ps of slew; it gets an H-tree
# of its own in the same places.
# A column's pins stand over the seam of two abutting SRAMs, so the
# legalizer put its buffer at the west edge of the next channel east, where
# the core_clk and fab_clk column buffers and the noc_clk tree's buffer made
# the top's worst static drop (16.4 mV on one rail 5 um from the channel's
# M5 strap, run r23's sign-off). Each column buffer now stands in the middle
# of the channel on the side of its pair buffer, at most 2.5 um from an M5
# strap, which also makes the pair-to-column wires the same length on both
# sides; core_clk's sits 1.62 um below the band's middle and fab_clk's as
# far above.
#
# The root's two 104 um branches to the pair buffers cross a bank of SRAMs,
# where M4 is blocked and M6 is the only horizontal layer left. In run r28
# the routed branch to the east pair buffer ran so far round that sign-off
# read 0.43 ns of slew at test_htree_pair1/A and 0.40 ns at
# core_htree_pair1/A at every corner, which is wire, not the driver (by the
# platform's wire resistance and capacitance, about three times the span on
# M4 and M5; the routed length was not read). The pair buffer then clocked bank 2's
# SRAMs late and set the top's worst hold (-49.6 ps at FF). Each branch now
# gets a repeater in the first SRAM channel from the root towards its pair
# (29 um from the root, 75 um before the pair), so that a detour of the same
# length costs about a quarter of that slew on each segment.
#
# The clock mux is an AO21 cell, which took 100 ps to drive the trunk and
# the register tree's root in the first run. It becomes SLVT, and a BUFx16f
# at the mux takes all its loads and is the trunk's first stage. The net
# keeps its name and loads and is driven by the new buffer. Returns the
# H-tree's input pin on that net.
set tree_cell BUFx16f_ASAP7_75t_SL
proc build_htree {prefix root_net pin_name detached tree_cell column_offset} {
  set block [ord::get_db_block]
  set trunk_span 110000
  set partitions {}
  foreach entry $detached {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "nmb_port" && $pin eq $pin_name} {
      set box [[$inst findITerm $pin] getBBox]
      lappend partitions [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $partitions] != 8} {
    error "expected 8 partitions on $pin_name, found [llength $partitions]"
  }
  set columns {}
  foreach partition $partitions {
    lassign $partition inst x y
    dict lappend columns [expr {round($x / 1000.0)}] $partition
  }
  set column_keys [lsort -integer [dict keys $columns]]
  if {[llength $column_keys] != 4} {
    error "expected 4 columns of partitions on $pin_name, found [llength $column_keys]"
  }
  set ys [lmap partition $partitions { lindex $partition 2 }]
  set middle_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set column_xs [lmap key $column_keys { lindex [dict get $columns $key] 0 1 }]
  set pair_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
    [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
  set root_x [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2}]

  lassign [net_driver_location $root_net] mux_x mux_y
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux_cell [$iterm getInst]
    }
  }
  set mux_master [[$mux_cell getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $mux_master _ASAP7_75t_SL mux_fast]} {
    replace_cell [$mux_cell getName] $mux_fast
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $tree_cell -net [get_nets [$root_net getName]] \
    -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]] \
    -buffer_name ${prefix}_clock_source -net_name ${prefix}_clock_source
  set trunk_net $root_net
  set span [expr {$root_x - $mux_x}]
  set segments [expr {max(1, int(ceil($span / double($trunk_span))))}]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$mux_x + $span * $index / $segments}]
    set y [expr {$mux_y + ($middle_y - $mux_y) * $index / $segments}]
    set trunk_net [clock_buffer "${prefix}_htree_trunk$index" $tree_cell $trunk_net [list $x $y]]
  }
  set htree_root [clock_buffer ${prefix}_htree_root $tree_cell $trunk_net [list $root_x $middle_y]]
  foreach pair {0 1} {
    # A repeater in the first SRAM channel from the root towards the pair
    set mid_x [channel_middle [expr {($root_x + [lindex $pair_xs $pair]) / 2}] $root_x]
    set mid_net [clock_buffer "${prefix}_htree_mid$pair" $tree_cell $htree_root [list $mid_x $middle_y]]
    set pair_net [clock_buffer "${prefix}_htree_pair$pair" $tree_cell $mid_net [list [lindex $pair_xs $pair] $middle_y]]
    foreach column [lrange $column_keys [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set members [dict get $columns $column]
      set column_x [channel_middle [lindex $members 0 1] [lindex $pair_xs $pair]]
      set column_net [clock_buffer "${prefix}_htree_column$column" $tree_cell $pair_net [list $column_x [expr {$middle_y + $column_offset}]]]
      foreach partition $members {
        [[lindex $partition 0] findITerm $pin_name] connect $column_net
      }
    }
  }
  return [expr {$segments > 1 ? "${prefix}_htree_trunk1/A" : "${prefix}_htree_root/A"}]
}

set core_root [clock_mux_net u_core_clock_mux]
set htree_input [build_htree core $core_root core_clk $detached $tree_cell -1620]
set fab_root [clock_mux_net u_fab_clock_mux]
set fab_htree_input [build_htree fab $fab_root fab_clk $detached $tree_cell 1620]

# Register trees from the H-tree root
# The tree builder grows the top's register tree from the mux, so for
# core_clk it ran a trunk of its own 180 um along the band beside the
# H-tree's, and the balance then delayed the top's registers at the mux
# with a chain of buffers against the partitions' wires. Every branch that
# the tree builder hung on the mux (its register tree and its long-wire
# buffers) now hangs on a root buffer beside the H-tree root, with a
# repeater every 110 um of the way. Both levels then share the trunk, and
# the balance below only stands in for the partitions' own trees (run
# r23's tree trials: after the tree setup -32.1 to -21.6 ps, hold -14.6 to
# -4.0 ps, latest core_clk register 666.4 to 617.2 ps).
proc move_register_branches {prefix root_net htree_input tree_cell} {
  set block [ord::get_db_block]
  set branches {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ne $htree_input} {
      lappend branches $iterm
    }
  }
  if {[llength $branches] == 0} {
    error "no register branch on [$root_net getName]"
  }
  set target [[[$block findInst ${prefix}_htree_root] findITerm Y] getNet]
  lassign [net_driver_location $target] x0 y0
  set regs_net [clock_buffer ${prefix}_regs_root $tree_cell $target [list $x0 $y0]]
  foreach branch $branches {
    set box [[$branch getInst] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set segments [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 110000.0)))}]
    set net $regs_net
    set label [regsub -all {[^A-Za-z0-9]+} [[$branch getInst] getName] _]
    for {set index 1} {$index < $segments} {incr index} {
      set x [expr {$x0 + ($x1 - $x0) * $index / $segments}]
      set y [expr {$y0 + ($y1 - $y0) * $index / $segments}]
      set net [clock_buffer "${prefix}_regs_trunk${index}_$label" $tree_cell $net [list $x $y]]
    }
    $branch disconnect
    $branch connect $net
    puts "clock: $prefix register branch [[$branch getInst] getName] ([[[$branch getInst] getMaster] getName]) from ${prefix}_regs_root, [expr {$segments - 1}] repeaters"
  }
  return ${prefix}_regs_root/A
}

set core_regs_input [move_register_branches core $core_root $htree_input $tree_cell]
set fab_regs_input [move_register_branches fab $fab_root $fab_htree_input $tree_cell]
# SRAM trees
# In run r23 each SRAM had a buffer of its own on the net ahead of the top
# register leaf nearest to it. The top's registers sit in the middle third
# of the band, so bank 3's SRAMs hung on nets 115 to 190 um away, and the
# SRAMs' clock spread from 395.8 ps (bank 0) to 666.3 ps (bank 3) at the
# slow corner, which made both ends of the 270.5 ps of core_clk skew over the
# two levels and most of the routed hold misses at the SRAMs' write-data
# pins (routed flat timing and sign-off). Each bank now gets a branch of the
# core_clk H-tree of its own: a bank buffer beside the column buffer above
# it, on the pair's net, then a buffer in each of the bank's two channels
# beside the two SRAM clock pins there. Delays ahead of the bank buffer and
# then ahead of each channel buffer bring the SRAMs to the partitions'
# registers (after the balance between the levels, below).
set sram_cell BUFx8_ASAP7_75t_SL
set sram_channels {}
foreach entry $detached {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set channel ""
  foreach span [band_channels] {
    lassign $span x0 x1
    if {$x >= $x0 - 1000 && $x <= $x1 + 1000} {
      set channel [expr {($x0 + $x1) / 2}]
    }
  }
  if {$channel eq ""} {
    error "the clock pin $name/$pin faces no band channel"
  }
  dict lappend sram_channels $channel [list $inst $pin $y]
}
set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^core_htree_column(\d+)$} [$inst getName] -> key]} {
    dict set columns $key $inst
  }
}
if {[dict size $columns] != 4} {
  error "expected 4 core_clk column buffers, found [dict size $columns]"
}
set sram_banks {}
dict for {channel members} $sram_channels {
  set best ""
  foreach key [dict keys $columns] {
    if {$best eq "" || abs($channel - 1000 * $key) < abs($channel - 1000 * $best)} {
      set best $key
    }
  }
  dict lappend sram_banks $best $channel
}
set sram_bank_items {}
set sram_channel_items {}
dict for {key channels} $sram_banks {
  set column [dict get $columns $key]
  lassign [net_driver_location [[$column findITerm Y] getNet]] column_x column_y
  set pin_ys {}
  foreach channel $channels {
    foreach member [dict get $sram_channels $channel] {
      lappend pin_ys [lindex $member 2]
    }
  }
  set pin_y [expr {[tcl::mathfunc::min {*}$pin_ys]}]
  set bank_net [clock_buffer core_sram_bank$key $sram_cell [[$column findITerm A] getNet] \
    [list $column_x [expr {$pin_y - 8000}]]]
  set bank_sinks {}
  foreach channel $channels {
    set members [dict get $sram_channels $channel]
    set channel_name core_sram_channel[expr {round($channel / 1000.0)}]
    set channel_net [clock_buffer $channel_name $sram_cell $bank_net [list $channel [expr {$pin_y - 2000}]]]
    set sinks {}
    foreach member $members {
      lassign $member inst pin
      [$inst findITerm $pin] connect $channel_net
      lappend sinks "[$inst getName]/$pin"
      puts "clock: [$inst getName]/$pin from $channel_name, bank buffer core_sram_bank$key"
    }
    lappend sram_channel_items [list $channel_name $channel_name/A $sinks]
    lappend bank_sinks {*}$sinks
  }
  lappend sram_bank_items [list core_sram_bank$key core_sram_bank$key/A $bank_sinks]
}

# Registers far from their leaf
# The tree builder's clusters of the top's own registers span the band: in
# run r29 clknet_leaf_10_core_clk_root_regs, driven from (143.9, 87.9) um,
# took registers of column 0's arbiters 32 um west and two bank registers
# 70 and 97 um east, with 64.7 fF on the net, and sign-off read 107.2 ps of
# clock slew at TT on column 0's arbiter registers (limit 60). Leaf nets of
# one tree stand at one depth, so a register more than 30 um from its leaf
# driver moves to the nearest leaf driver of the same tree that stands
# within 20 um of it (and nearer than its own), while that leaf drives at
# most 24 registers.
proc register_tree_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_core_clk_root_regs [$net getName]]} {
      lassign [net_driver_location $net] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set register_leaves [register_tree_leaves $block]
set leaf_moves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![string match clknet_leaf_*_core_clk_root_regs [$net getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [net_driver_location $net] driver_x driver_y
  set own [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$own <= 30000} {
    continue
  }
  lassign [nearest_leaf $register_leaves $x $y] leaf distance
  if {$leaf eq "" || $leaf eq $net || $distance > 20000 || $distance >= $own} {
    continue
  }
  set leaf_name [$leaf getName]
  if {![dict exists $leaf_moves $leaf_name]} {
    dict set leaf_moves $leaf_name [expr {[llength [$leaf getITerms]] - 1}]
  }
  if {[dict get $leaf_moves $leaf_name] >= 24} {
    continue
  }
  dict incr leaf_moves $leaf_name
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts [format "clock: %s from %s, %.1f um away, instead of %s, %.1f um away" [$inst getName] $leaf_name \
    [expr {$distance / 1000.0}] [$net getName] [expr {$own / 1000.0}]]
}

# Stray registers
# The tree builder left u_bank3/rsp_upper_q on a net of its register tree
# whose driver stood 143 um away, and sign-off found 397.3 ps of clock slew
# there (run r23). A core_clk register more than 60 um from its clock driver
# is a stray. Moving every stray to the nearest SRAM channel buffer, which
# arrives with the SRAMs, served while there was one (r25), but with the
# band's rows of runs r27p and r27l it moved 20 registers of the AHB-Lite
# block, the banks and column 0's arbiter and tap onto channel buffers 25 to
# 60 um away, and sign-off read 87.0 ps of clock slew on them at TT (limit
# 60) and hold 10.8 ps short at FF from a channel buffer that drove 11 of
# them over about 55 um (r27l). A stray now moves to a channel buffer only
# if that buffer stands within 20 um of it. The others keep their net, and
# the strays of one net get a buffer of the tree's own cell at their
# centroid, which the net's driver reaches over one wire.
set channel_nets {}
foreach item $sram_channel_items {
  set name [lindex $item 0]
  lappend channel_nets [[[$block findInst $name] findITerm Y] getNet]
}
set stray_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![string match *core_clk* [$net getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [net_driver_location $net] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= 60000} {
    continue
  }
  set best ""
  set best_distance 1e30
  foreach channel_net $channel_nets {
    lassign [net_driver_location $channel_net] channel_x channel_y
    set distance [expr {abs($channel_x - $x) + abs($channel_y - $y)}]
    if {$distance < $best_distance} {
      set best $channel_net
      set best_distance $distance
    }
  }
  if {$best_distance <= 20000} {
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "clock: %s from %s, %.1f um away, instead of %s" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}] [$net getName]]
  } else {
    dict lappend stray_groups [$net getName] [list $inst $x $y]
  }
}
# One buffer at the centroid of all the strays of a net served where they
# stood together, but core_stray_buffer0 of run r28 drove 16 registers of
# the AHB-Lite block and column 0's arbiters spread across the band, and
# sign-off read 92.4 ps of clock slew at TT behind it (limit 60). The strays
# of a net are therefore clustered first: a stray joins the first cluster
# whose seed stands within 25 um of it (Manhattan), and each cluster gets
# a buffer at its centroid.
# A cluster's buffer takes its clock from the leaf driver of the register
# tree nearest to the cluster, which may be another leaf than the strays'
# own. A lone stray's buffer stands beside that driver, 2 um toward the
# register, and drives the long wire itself: in run r29 core_stray_buffer3
# stood at its one register, u_bank2/rsp_upper_q, 97 um from its leaf
# driver, whose net then carried that wire to the buffer, and the flat
# check read 598.4 ps of insertion there (limit 590), 108 ps through the
# buffer at FF, and a shift hold miss of 34.2 ps at FF.
set stray_reach 25000
set stray_buffers 0
dict for {net_name strays} $stray_groups {
  set clusters {}
  foreach stray [lsort -integer -index 1 $strays] {
    lassign $stray inst x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] seed_x seed_y members
      if {abs($seed_x - $x) + abs($seed_y - $y) <= $stray_reach} {
        lappend members $stray
        lset clusters $index [list $seed_x $seed_y $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list $stray]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach stray $members {
      lassign $stray inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set pin [sta::find_pin "[$inst getName]/CLK"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock: no pin [$inst getName]/CLK"
      }
      lappend pins $pin
    }
    set x [expr {$sum_x / [llength $members] / 1000.0}]
    set y [expr {$sum_y / [llength $members] / 1000.0}]
    set source $net_name
    if {[string match clknet_leaf_*_core_clk_root_regs $net_name]} {
      lassign [nearest_leaf $register_leaves [expr {$x * 1000}] [expr {$y * 1000}]] leaf distance
      if {$leaf ne ""} {
        set source [$leaf getName]
      }
    }
    lassign [net_driver_location [$block findNet $source]] source_x source_y
    set source_x [expr {$source_x / 1000.0}]
    set source_y [expr {$source_y / 1000.0}]
    if {[llength $members] == 1} {
      set span [expr {abs($x - $source_x) + abs($y - $source_y)}]
      if {$span > 2.0} {
        set x [expr {$source_x + 2.0 * ($x - $source_x) / $span}]
        set y [expr {$source_y + 2.0 * ($y - $source_y) / $span}]
      }
    }
    set buffer_name core_stray_buffer$stray_buffers
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer_name -net_name core_stray_net$stray_buffers
    # The command appends a number to the name; the buffer is the driver of
    # the strays' new net
    set buffer ""
    set first [lindex [lindex $members 0] 0]
    foreach iterm [[[$first findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
      error "clock: no buffer $buffer_name after its insertion"
    }
    if {$source ne $net_name} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [$block findNet $source]
    }
    puts [format "clock: %d strays of %s behind %s at (%.1f, %.1f) um, clocked from %s at (%.1f, %.1f) um" \
      [llength $members] $net_name [$buffer getName] $x $y $source $source_x $source_y]
    incr stray_buffers
  }
}

# Upper levels of the register trees among their loads
# The tree builder places its upper buffers for the sinks as they stood
# before the register branches moved to the H-tree root, and before the leaf
# and stray moves above. In run r33 clkbuf_1_1__f_core_clk_root_regs stood
# at (145.6, 129.3) um and drove nine leaf buffers at x = 180 to 237 um in
# the band; the routed net ran over the north partitions on M6 and M7 and
# back, and sign-off read 366.3 ps of slew at its far leaves at SS. The leaf
# buffer clkbuf_leaf_10_core_clk_root_regs then took 150.3 ps at FF where
# the tree stage's estimate gave 63.7, its registers clocked late, and
# func and shift hold missed by 46.4 ps at FF (u_bank2/rsp_tag). Each upper
# buffer of the top's core_clk and fab_clk register trees (the tree
# builder's clkbuf_<level>_ cells, leaves apart) that belongs to no region
# now moves to the centroid of its loads, the deepest level first, and the
# legalization below puts it on the nearest free site; those in the
# configuration region (the fab_clk tree's and clkbuf_1_0__f_core_clk_root)
# stay. In run r34 four buffers moved. The pattern names the
# AHB-Lite shadow tree too, but its cells' names carry an escaped slash
# (clkbuf_0_u_ahb_regs\/shadow_clk), so they do not match and stay where
# the tree builder put them. The route then gives these nets guides of
# their own (trunk_guides.tcl).
proc center_register_tree_buffers {block} {
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_\S*(core_clk_root_regs|core_clk_root|fab_clk_root|u_ahb_regs/shadow_clk)$} [$inst getName] -> level]
        && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
      dict lappend levels $level $inst
    }
  }
  set moved 0
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName] drives no net"
      }
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} {
          continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
      if {$loads == 0} {
        error "clock: [$inst getName] drives no load"
      }
      set box [$inst getBBox]
      set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {round($sum_x / $loads)}]
      set y [expr {round($sum_y / $loads)}]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "clock: %s (%d loads) from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] $loads \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr moved
    }
  }
  if {$moved == 0} {
    error "clock: no upper buffer of the register trees found"
  }
  puts "clock: $moved upper register tree buffers among their loads"
}
center_register_tree_buffers $block

set core_pairs [get_pins {core_htree_mid0/A core_htree_mid1/A}]
set fab_pairs [get_pins {fab_htree_mid0/A fab_htree_mid1/A}]
set partitions {}
foreach entry $detached {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "nmb_port" && $pin eq "core_clk"} {
    lappend partitions [list $inst]
  }
}
detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
estimate_parasitics -placement

# Balance between the levels
# A partition's registers see core_clk at the pin's arrival plus the
# partition's own insertion, from its run at the slow corner. The top's
# registers are compared with that, and the earlier side gets buffers ahead
# of its first branch until the means are within 12 ps, or until the side
# that is earlier changes. One buffer moves a side by about 22 ps, so a
# bound of 10 ps made the loop of run r30's tree trial overshoot from
# 10.9 ps early to 11.0 ps late and buffer both sides in turn, five
# buffers that delayed every core_clk register by 33 ps.
set port_clock_file $::env(PORT_VIEWS)/nmb_port_clock_slow.txt
if {![file exists $port_clock_file]} {
  error "missing $port_clock_file"
}
set port_insertion ""
set port_file [open $port_clock_file]
while {[gets $port_file line] >= 0} {
  if {[lindex $line 0] eq "core_clk"} {
    set port_insertion [lindex $line 3]
  }
}
close $port_file
if {$port_insertion eq ""} {
  error "no core_clk line in $port_clock_file"
}

proc top_core_latency {} {
  return [mean_register_latency core_clk arrival_max_rise]
}

proc partition_core_latency {partitions port_insertion} {
  set sum 0.0
  foreach partition $partitions {
    set name [[lindex $partition 0] getName]
    set sum [expr {$sum + [get_property [get_pins $name/core_clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $partitions] + $port_insertion}]
}

# Balance delays are SLVT, like the H-tree and the partitions' own trees.
# With LVT delay buffers, balanced at the fast corner, the top's fab_clk
# registers came 90 ps late at the slow corner, which the fabric outputs'
# hold missed by as much (run r23's tree trial).
set delay_cell BUFx4_ASAP7_75t_SL
set added 0
set last_gap 0.0
for {set round 0} {$round < 12} {incr round} {
  set top [top_core_latency]
  set ports [partition_core_latency $partitions $port_insertion]
  puts [format "clock: core_clk mean latency, top registers %.1f ps, partition registers %.1f ps" $top $ports]
  set gap [expr {$top - $ports}]
  if {abs($gap) <= 12.0 || $gap * $last_gap < 0} {
    break
  }
  set last_gap $gap
  if {$top < $ports} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $core_regs_input] \
      -buffer_name "core_top_delay$added" -net_name "core_top_delay$added"
  } else {
    insert_buffer -buffer_cell $tree_cell -load_pins $core_pairs \
      -buffer_name "core_htree_delay$added" -net_name "core_htree_delay$added"
  }
  incr added
  detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
  estimate_parasitics -placement
}
puts "clock: $added balance buffers"

# SRAMs to the partitions' registers
# Each bank, then each channel, gets delay buffers ahead of its buffer until
# the mean late arrival at its SRAMs is within 10 ps of the partitions'
# registers. Each round puts in as many as fit in the gap at the delay that
# one buffer of that item gave in the round before (20 ps to begin with; a
# tree trial on r23's placement found about 22 ps, and rounding up then left
# every bank 21 to 23 ps late).
proc mean_pin_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

proc balance_sram_items {items target delay_cell} {
  set added 0
  set steps {}
  set last {}
  set counts {}
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    foreach item $items {
      lassign $item label input sinks
      set mean [mean_pin_arrival $sinks]
      set step 20.0
      if {[dict exists $last $label] && [dict get $counts $label] > 0 && $mean > [dict get $last $label]} {
        set step [expr {max(5.0, ($mean - [dict get $last $label]) / [dict get $counts $label])}]
      } elseif {[dict exists $steps $label]} {
        set step [dict get $steps $label]
      }
      dict set steps $label $step
      dict set last $label $mean
      dict set counts $label 0
      puts [format "clock: %s SRAMs %.1f ps late, partition registers %.1f ps" $label $mean $target]
      if {$mean > $target + 10.0} {
        puts [format "clock: %s SRAMs %.1f ps after the partition registers, no delay taken out" $label [expr {$mean - $target}]]
        continue
      }
      if {$target - $mean <= 10.0} {
        continue
      }
      set count [expr {max(1, int(($target - $mean) / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $input] \
          -buffer_name "${label}_delay$added" -net_name "${label}_delay$added"
        incr added
      }
      dict set counts $label $count
      incr inserted $count
    }
    if {$inserted == 0} {
      break
    }
    detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
    estimate_parasitics -placement
  }
  return $added
}

set sram_target [partition_core_latency $partitions $port_insertion]
set sram_added [balance_sram_items $sram_bank_items $sram_target $delay_cell]
incr sram_added [balance_sram_items $sram_channel_items $sram_target $delay_cell]
puts "clock: $sram_added SRAM delay buffers"

# fab_clk
# The fabric inputs, whose budgets count from the mean arrival at the top's
# fab_clk registers, run straight to the partitions' pins. In the first
# trials the tree builder balanced the top's registers against those pins,
# as if the partitions had no tree of their own; their registers came about
# 84 ps after the top's at the fast corner and the fabric inputs missed hold
# by 45 ps. The register tree's root (or the H-tree, if the top is the
# later) is now delayed until the means agree at the fast corner, where
# hold binds. The early arrivals are the fast corner's.
set fast_clock_file $::env(PORT_VIEWS)/nmb_port_clock_fast.txt
set fab_insertion [port_clock_mean $fast_clock_file fab_clk]
# Without the partitions the tree builder's fab_clk tree is short (about
# 90 ps at the fast corner, against about 320 ps to the partitions'
# registers), so each round puts in as many delay buffers as the gap needs
# at the delay that one buffer gave in the round before.
set fab_added 0
set step 13.0
for {set round 0} {$round < 8} {incr round} {
  set top [mean_register_latency fab_clk arrival_min_rise]
  set ports [expr {[mean_pin_latency fab_clk $partitions arrival_min_rise] + $fab_insertion}]
  puts [format "clock: fab_clk mean early latency, top registers %.1f ps, partition registers %.1f ps" $top $ports]
  if {abs($top - $ports) <= 10.0} {
    break
  }
  if {$round > 0 && $count > 0 && $top != $last_top} {
    set step [expr {max(5.0, abs($top - $last_top) / $count)}]
  }
  set count [expr {max(1, int(round(abs($ports - $top) / $step)))}]
  set last_top $top
  for {set index 0} {$index < $count} {incr index} {
    if {$top < $ports} {
      set loads [get_pins $fab_regs_input]
      set cell $delay_cell
    } else {
      set loads $fab_pairs
      set cell $tree_cell
    }
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -buffer_name "fab_balance_delay$fab_added" -net_name "fab_balance_delay$fab_added"
    incr fab_added
  }
  detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
  estimate_parasitics -placement
}
puts "clock: $fab_added fab_clk balance buffers"

# Test clock at the partitions
# In shift every clock pin of a partition carries test_clk, and the
# partition's shift constraints take one arrival at its test_clk, core_clk
# and fab_clk pins. The core_clk pins get it through the core_clk mux and
# H-tree. The test_clk pins, which clock the receive registers through the
# partition's own mux, hung on the port's buffer tree and came 14 to 359 ps
# before the core_clk pins at SS on run r25's tree, and in that run's flat
# timing the receive-to-core crossings inside the partitions missed shift
# hold by up to 204.8 ps. The test_clk pins now get a copy of the core_clk
# H-tree, with a buffer of the same cell beside each of its buffers, fed
# from the test_clk input of the core_clk mux. Delay buffers stand in for
# the mux until the pins' mean arrival meets that of the core_clk pins at
# SS and at FF. The rest of the block stays locked while the copy is
# legalized. The copy's nets are dont_touch, because test_clk is no clock
# in func and the repairs below would buffer them as data. Its cells are
# not, since global_connect skips dont_touch cells and leaves them without
# supplies.
proc test_clock_offsets {partitions} {
  # The session holds the func constraints, which have no test clock, so a
  # temporary one is timed with test_mode at 1 and taken out again.
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name test_clock_balance -period 10000 [get_ports test_clk]
  set_propagated_clock [get_clocks test_clock_balance]
  set offsets {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set sum 0.0
    foreach partition $partitions {
      set name [$partition getName]
      set core [get_property [get_pins $name/core_clk] $property]
      set test [get_property [get_pins $name/test_clk] $property]
      if {![string is double -strict $core] || ![string is double -strict $test] || abs($core) > 1e6 || abs($test) > 1e6} {
        error "no test_clk arrival at $name/core_clk or $name/test_clk"
      }
      set sum [expr {$sum + $core - $test}]
    }
    lappend offsets [expr {$sum / [llength $partitions]}]
  }
  delete_clock [get_clocks test_clock_balance]
  set_case_analysis 0 [get_ports test_mode]
  return $offsets
}

proc legalize_new_cells {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

proc build_test_clock_tree {delay_cell} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nmb_port"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 8} {
    error "expected 8 partitions, found [llength $partitions]"
  }

  # Tap ahead of the core_clk mux
  set tap ""
  foreach name [clock_mux_cells u_core_clock_mux] {
    set inst [$block findInst $name]
    if {![string match AND2* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] { $bterm getName }] test_clk] >= 0} {
        set tap [$iterm getNet]
      }
    }
  }
  if {$tap eq ""} {
    error "no test_clk input on the core_clk mux"
  }

  # Copy of the H-tree
  set copies {}
  set names {}
  set old_nets {}
  foreach partition $partitions {
    set chain {}
    set net [[$partition findITerm core_clk] getNet]
    while {1} {
      if {$net eq "NULL"} {
        error "the core_clk tree to [$partition getName] is broken"
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} {
        error "[$net getName] has no driver"
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {![string match u_core_clock_mux/* [$driver getName]]} {
      error "[$partition getName]/core_clk comes from [$driver getName], not from the core_clk mux"
    }
    set input $tap
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      if {![dict exists $copies [$output getName]]} {
        set name [regsub {^.*core_} [$buffer getName] test_]
        if {$input eq $tap} {
          set source $name
        }
        dict set copies [$output getName] [clock_buffer $name [[$buffer getMaster] getName] $input [$buffer getLocation]]
        dict set names $name 1
      }
      set input [dict get $copies [$output getName]]
    }
    set pin [$partition findITerm test_clk]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $input
  }
  set removed [clock_prune [lsort -unique $old_nets]]
  legalize_new_cells $names
  puts "clock: test_clk H-tree of [dict size $names] buffers from [$tap getName], $removed buffers taken off the old test_clk net"

  # Delay for the mux
  # One delay buffer goes in a round, for as long as another one would bring
  # both corners closer. On run r25's tree a buffer gave 22 ps at SS and
  # 13 ps at FF, where the mux gave 66 and 40 ps, so the rounds stop at the
  # smallest error rather than at a match.
  set source_pin [[$block findInst $source] findITerm A]
  set steps {20.0 12.0}
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    lassign [test_clock_offsets $partitions] slow fast
    puts [format "clock: test_clk pins %.1f ps (late, SS) and %.1f ps (early, FF) before the core_clk pins" $slow $fast]
    if {$round > 0} {
      set steps [list [expr {$last_slow - $slow}] [expr {$last_fast - $fast}]]
    }
    lassign $steps slow_step fast_step
    if {max(abs($slow - $slow_step), abs($fast - $fast_step)) >= max(abs($slow), abs($fast))} {
      break
    }
    set last_slow $slow
    set last_fast $fast
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $source/A] \
      -buffer_name test_clock_delay$added -net_name test_clock_delay$added
    foreach pin [[$source_pin getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        dict set names [[$pin getInst] getName] 1
      }
    }
    incr added
    legalize_new_cells $names
  }
  foreach name [dict keys $names] {
    [[[$block findInst $name] findITerm Y] getNet] setDoNotTouch 1
  }
  puts "clock: $added test_clk delay buffers"
}
build_test_clock_tree $delay_cell
clock_latency_summary {core_clk noc_clk fab_clk} $::env(REPORTS_DIR)/4_clock_latency.rpt

# CLOCK_TREE_ONLY=1 stops here, to judge a tree before its repair.
if {[info exists ::env(CLOCK_TREE_ONLY)] && $::env(CLOCK_TREE_ONLY)} {
  report_clock_min_period
  return
}

# With two corners in one session, OpenSTA mixes them in a generated clock's
# latency (slow data against a fast strobe), so the tx_link outputs show
# misses here that a session with one corner does not. They come straight
# from the partitions' launch flops through port buffers, which the top's
# repairs leave alone. Sign-off and the lane-skew script time them one
# corner at a time.
set_false_path -to [get_ports tx_link*]

# Long wires
# The noc_clk reset synchronizer's output reaches the pass-through's reset
# gates at both margins, and placement left a stretch of about 330 um of it
# behind one buffer: 332 ps in one wire, on the top's worst setup path after
# the tree (-162 ps before repair, -153 ps after). Wires longer than 170 um
# are split before the repair; the resizer gives 173 um as the length below
# which splitting adds delay, and a trial at 100 um added 4,454 buffers.
#
# scan_en and test_mode
# The SDC holds scan_en at 0, so the timer sees a constant, and no repair
# built the net's buffer tree: sign-off found 42.5 ns of slew at its 2,084
# pins (run r20). As in the partition's tree stage, the case analysis is
# lifted for this repair and set again after it. test_mode, which the
# partitions, the clock muxes and the reset synchronizers' bypasses take,
# had the same fault: 2 ns of slew at its pins in both modes, and 480 ps on
# the core_clk reset synchronizer's output gate, which is on the top's worst
# setup path to the partitions' grant inputs (run r23's sign-off).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 170
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
estimate_parasitics -placement

# Scan inputs in shift
# The shift budgets of the scan inputs count from the mean test_clk arrival
# at the top's registers, which the core_clk tree's registers set, while
# registers on the fab_clk tree and the partitions' chains take test_clk
# later. Run r27l's sign-off read shift hold 82.5 ps short at FF on
# scan_in[57] into an AHB-Lite register on the fab_clk tree, and on
# scan_in[4] and scan_in[32] into partitions, with ten scan inputs short in
# all; the scan inputs met their loads over bare wires. This session times
# func only, where scan_in has a 1 ns crossing bound and no hold check, so
# no repair sees those paths. Each scan input gets up to two RVT HB4xp67
# delay cells at its loads (47 ps each at FF in that sign-off, about 110 ps
# at SS), as many as keep 150 ps of its func bound's slack after 120 ps a
# cell: those ten inputs had 385 to 528 ps of it, while the inputs to the
# partitions' far chains had 40 ps and get none.
set scan_delay_cell HB4xp67_ASAP7_75t_R
set scan_delays 0
foreach port [get_ports scan_in*] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  set count [expr {min(2, int(floor(($slack - 150.0) / 120.0)))}]
  set name [get_full_name $port]
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
      error "clock: no block pin for $name"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] == 0} {
      break
    }
    lassign [clock_centre [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]] x y
    regsub -all {[^A-Za-z0-9]+} $name _ label
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name "scan_delay_${label}_$index" -net_name "scan_delay_${label}_$index"
    incr scan_delays
  }
}
puts "clock: $scan_delays scan input delay cells"
detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
estimate_parasitics -placement

# Repair against the tree
repair_timing_helper -max_buffer_percent 40
detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
estimate_parasitics -placement
repair_input_hold 5 HB2xp67_ASAP7_75t_L

# Hold in shift
# This session times func, where scan_en holds every scan input's path off
# and the crossings between the clocks are bounds without a hold check, so
# no repair sees the paths that shift times: there every register takes
# test_clk, through the core_clk, fab_clk and noc_clk trees alike. Run
# r28's sign-off read shift hold 168.4 ps short at SS (203 endpoints, 356
# at FF), the worst inside the AHB-Lite block's core reset bridge, from a
# register of the core_clk tree to one of the noc_clk tree. Here test_clk
# is timed as shift times it (test_mode and scan_en at 1, the resets held,
# 8 ps of hold uncertainty). With scan_en at 1 the flow's timer reports the
# scan flops' D pins as unconstrained (cause not found), while sign-off
# checks them in shift: in run r34 that hid 206 D pins, most of them the
# core_clk configuration shadows fed from the AHB-Lite register file on
# fab_clk, whose hold sign-off read 38.3 ps short at FF. NMB_SHIFT_SCAN_EN_FREE=1
# leaves scan_en free here (run r35, with NMB_GUIDE_UPPER_HALF as well:
# 8 such pins left, 7.6 ps short at FF, and 591 delay cells in place of
# 143; the run's func setup was 26 ps worse, cause not examined; off by
# default). Each endpoint of a register-to-register
# path within 10 ps of a hold miss gets an RVT HB4xp67 ahead of its pin
# (47 ps at FF, about 110 ps at SS in r27l's sign-off), one a round for up
# to four rounds. An endpoint that func times gets only as many cells as
# keep 60 ps of its func setup slack at 120 ps a cell.
proc shift_timing {on} {
  set held {test_mode scan_en core_rst_n fab_rst_n noc_rst_n}
  if {[info exists ::env(NMB_SHIFT_SCAN_EN_FREE)] && $::env(NMB_SHIFT_SCAN_EN_FREE)} {
    set held {test_mode core_rst_n fab_rst_n noc_rst_n}
  }
  if {$on} {
    if {"scan_en" ni $held} {
      unset_case_analysis [get_ports scan_en]
    }
    set_case_analysis 1 [get_ports $held]
    create_clock -name test_clock_hold -period 10000 [get_ports test_clk]
    set_propagated_clock [get_clocks test_clock_hold]
    set_clock_uncertainty -hold 8 [get_clocks test_clock_hold]
  } else {
    delete_clock [get_clocks test_clock_hold]
    unset_case_analysis [get_ports $held]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
}

proc shift_hold_delays {margin cell rounds} {
  set block [ord::get_db_block]
  set added 0
  set allowed [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    shift_timing 1
    set failing {}
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay min -from [get_clocks test_clock_hold] \
        -to [get_clocks test_clock_hold] -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set worst [expr {min($worst, [get_property $path_end slack])}]
      if {[lsearch -exact $failing $name] < 0} {
        lappend failing $name
      }
    }
    shift_timing 0
    puts [format "clock: shift hold round %d: %d endpoints within %.0f ps, worst %.1f ps" $round [llength $failing] $margin \
      [expr {[llength $failing] ? $worst : 0.0}]]
    if {[llength $failing] == 0} {
      break
    }
    set inserted 0
    foreach name $failing {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock: no pin $name"
      }
      if {![dict exists $allowed $name]} {
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup > 1e6} {
          dict set allowed $name $rounds
        } else {
          dict set allowed $name [expr {max(0, int(floor(($setup - 60.0) / 120.0)))}]
        }
      }
      if {[dict get $allowed $name] <= 0} {
        continue
      }
      dict incr allowed $name -1
      regsub -all {[^A-Za-z0-9]+} $name _ label
      set inst_name [get_full_name [$pin instance]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "clock: no instance $inst_name"
      }
      set box [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name "shift_hold_${label}_$added" -net_name "shift_hold_${label}_$added"
      incr added
      incr inserted
    }
    puts "clock: shift hold round $round: $inserted delay cells"
    if {$inserted == 0} {
      break
    }
    detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS)
    estimate_parasitics -placement
  }
  puts "clock: $added shift hold delay cells"
}
shift_hold_delays 10.0 HB4xp67_ASAP7_75t_R 4

# Hold in shift at the ports
source [file join [file dirname [info script]] shift_port_hold.tcl]
shift_port_hold [ord::get_db_block] $::shift_port_inputs 30.0 HB4xp67_ASAP7_75t_R 4 \
  {detailed_placement {*}$::env(NMB_DISPLACEMENT_LIMITS); estimate_parasitics -placement}
report_tns
report_wns
report_worst_slack -min
global_connect
