# Top clock work after the tree: SRAMs onto the register tree, the core_clk
# H-tree to the partitions, the balance between the levels, then timing
# repair against the built tree
source [file join [file dirname [info script]] ../lib/floorplan.tcl]
source [file join [file dirname [info script]] ../lib/clock.tcl]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

set block [ord::get_db_block]
set detached {}
set list_file [open $::env(RESULTS_DIR)/4_detached_clock_pins.txt]
while {[gets $list_file line] >= 0} {
  lappend detached $line
}
close $list_file

# Leaf nets of a clock tree: nets driven by a tree buffer that reach
# register clock pins
proc register_leaf_nets {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          incr registers
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {0 0}
}

# SRAMs
# Each SRAM's clock pin goes onto the nearest leaf net of the register tree,
# so that the SRAMs are clocked with the registers around them.
set core_root [clock_mux_net u_core_clock_mux]
set leaves [register_leaf_nets $core_root]
if {[llength $leaves] == 0} {
  error "no register leaf nets under [$core_root getName]"
}
foreach entry $detached {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [net_driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm $pin] connect $best
  puts "clock: $name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# H-tree to the partitions
# The eight partition pins sit in the middle of the partitions' inner edges,
# in four columns on either side of the band. A buffer between each column's
# two pins, one between each pair of columns and one at the middle make an
# H-tree whose branches are all the same length. The trunk from the clock
# mux in the west margin to the middle gets a repeater at the mux and then
# one every 70 um.
set partitions {}
foreach entry $detached {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "nmb_port"} {
    set box [[$inst findITerm $pin] getBBox]
    lappend partitions [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 partitions on core_clk, found [llength $partitions]"
}
set columns {}
foreach partition $partitions {
  lassign $partition inst x y
  dict lappend columns [expr {round($x / 1000.0)}] $partition
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "expected 4 columns of partitions, found [llength $column_keys]"
}

set tree_cell BUFx16f_ASAP7_75t_L
set ys [lmap partition $partitions { lindex $partition 2 }]
set middle_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
set column_xs [lmap key $column_keys { lindex [dict get $columns $key] 0 1 }]
set pair_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set root_x [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2}]

# The clock mux is an AO21 cell, which took 100 ps to drive the trunk and
# the register tree's root in the first run. A BUFx16f at the mux takes all
# its loads, and the first repeater of the trunk sits beside it. The net
# keeps its name and loads and is driven by the new buffer.
lassign [net_driver_location $core_root] mux_x mux_y
estimate_parasitics -placement
insert_buffer -buffer_cell $tree_cell -net [get_nets [$core_root getName]] \
  -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]] \
  -buffer_name core_clock_source -net_name core_clock_source
set trunk_net $core_root
set span [expr {$root_x - $mux_x}]
set repeaters [expr {max(1, int(ceil($span / 70000.0)))}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$mux_x + $span * ($index - 1) / $repeaters}]
  set y [expr {$mux_y + ($middle_y - $mux_y) * ($index - 1) / $repeaters}]
  set trunk_net [clock_buffer "core_htree_trunk$index" $tree_cell $trunk_net [list $x $y]]
}
set root_net [clock_buffer core_htree_root $tree_cell $trunk_net [list $root_x $middle_y]]
foreach pair {0 1} {
  set pair_net [clock_buffer "core_htree_pair$pair" $tree_cell $root_net [list [lindex $pair_xs $pair] $middle_y]]
  foreach column [lrange $column_keys [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set members [dict get $columns $column]
    set column_net [clock_buffer "core_htree_column$column" $tree_cell $pair_net [list [lindex $members 0 1] $middle_y]]
    foreach partition $members {
      [[lindex $partition 0] findITerm core_clk] connect $column_net
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Balance between the levels
# A partition's registers see core_clk at the pin's arrival plus the
# partition's own insertion, from its run at the slow corner. The top's
# registers are compared with that, and the earlier side gets buffers ahead
# of its first branch until the means are within 10 ps.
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
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc partition_core_latency {partitions port_insertion} {
  set sum 0.0
  foreach partition $partitions {
    set name [[lindex $partition 0] getName]
    set sum [expr {$sum + [get_property [get_pins $name/core_clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $partitions] + $port_insertion}]
}

set added 0
for {set round 0} {$round < 12} {incr round} {
  set top [top_core_latency]
  set ports [partition_core_latency $partitions $port_insertion]
  puts [format "clock: core_clk mean latency, top registers %.1f ps, partition registers %.1f ps" $top $ports]
  if {abs($top - $ports) <= 10.0} {
    break
  }
  if {$top < $ports} {
    set htree_input core_htree_trunk1/A
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$core_root getName]] -filter "direction == input"] {
      if {[get_full_name $pin] ne $htree_input} {
        lappend loads $pin
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name "core_top_delay$added" -net_name "core_top_delay$added"
  } else {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins core_htree_root/A] \
      -buffer_name "core_htree_delay$added" -net_name "core_htree_delay$added"
  }
  incr added
  detailed_placement
  estimate_parasitics -placement
}
puts "clock: $added balance buffers"
clock_latency_summary {core_clk noc_clk fab_clk} $::env(REPORTS_DIR)/4_clock_latency.rpt

# With two corners in one session, OpenSTA mixes them in a generated clock's
# latency (slow data against a fast strobe), so the tx_link outputs show
# misses here that a session with one corner does not. They come straight
# from the partitions' launch flops through port buffers, which the top's
# repairs leave alone. Sign-off and the lane-skew script time them one
# corner at a time.
set_false_path -to [get_ports tx_link*]

# Repair against the tree
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_input_hold 5 HB2xp67_ASAP7_75t_L
report_tns
report_wns
report_worst_slack -min
global_connect
