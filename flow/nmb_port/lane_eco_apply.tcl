# Receive lane ECO: makes the changes that lane_eco.tcl planned on the
# detailed route, legalizes the new and resized stages with every other cell
# locked, and routes the block into LANE_OUTPUT.
#
# The changes go into the global route (FLOW_ODB is 5_1_grt.odb), and the
# detailed router then routes the whole block once more. On the detailed
# route itself the incremental route stopped twice with DRT-1231, on pins
# that the ECO had not touched (run r26p, as the hold ECO of run r18 did),
# each time after 15 to 20 minutes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) $::env(ECO_SDC)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc lane_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "lane: no instance $name"
  }
  return $inst
}

# Capture flop of a bit: the first cell after the buffers from its pin
proc lane_capture_flop {bit} {
  set bterm [[ord::get_db_block] findBTerm $bit]
  if {$bterm eq "NULL"} {
    error "lane: no pin $bit"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "lane: [$net getName] on the way from $bit has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set moved {}
set counts [dict create remove 0 resize 0 add 0]
set plan [open $::env(LANE_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set action [lindex $line 0]
  switch -- $action {
    remove {
      set inst [lane_find_inst [lindex $line 1]]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    resize {
      set inst [lane_find_inst [lindex $line 1]]
      set master [[ord::get_db] findMaster [lindex $line 2]]
      if {$master eq "NULL"} {
        error "lane: no cell [lindex $line 2]"
      }
      $inst swapMaster $master
      lappend moved $inst
    }
    add {
      set bit [lindex $line 1]
      set flop [lane_capture_flop $bit]
      set box [$flop getBBox]
      regsub -all {[^A-Za-z0-9]+} $bit _ label
      dict incr counts add
      set count [dict get $counts add]
      insert_buffer -buffer_cell [lindex $line 2] -load_pins [get_pins [$flop getName]/D] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name lane_${label}_$count -net_name lane_${label}_net$count
      continue
    }
    default {
      error "lane: cannot read the plan line '$line'"
    }
  }
  dict incr counts $action
}
close $plan

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] != [dict get $counts add]} {
  error "lane: [llength $added] new cells for [dict get $counts add] added stages"
}
global_connect
puts "lane: [dict get $counts remove] stages removed, [dict get $counts resize] resized, [dict get $counts add] added"

# Only the new and resized stages move in the legalization
set movable [dict create]
foreach inst [concat $added $moved] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "lane: nets left unrouted"
}
orfs_write_db [file join $::env(RESULTS_DIR) $::env(LANE_OUTPUT)]
