# Places and routes the hold delay cells that eco_hold.tcl picked, on the
# routed partition before its fill, and writes the database back

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) $::env(ECO_SDC)

set pins {}
set list [open $::env(ECO_HOLD)]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend pins [lindex $line 0]
}
close $list
if {[llength $pins] == 0} {
  puts "eco hold: no endpoint, database unchanged"
  exit
}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# One delay cell in front of each register pin, at the register. The
# command appends a number to the names that it is given.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
set index 0
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -net $net -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend touched [sta::sta_to_db_net $net]
  incr index
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] != [llength $pins]} {
  error "eco hold: [llength $added] new cells for [llength $pins] pins"
}
global_connect

# Only the new cells move in the legalization
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Their nets are routed again
foreach inst $added {
  lappend touched {*}[lmap term [$inst getITerms] {$term getNet}]
}
foreach net [lsort -unique $touched] {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Nets that the router is to route again as well, by a pin of each: in run
# r18 it stopped with DRT-1231 on a pin whose net the ECO had not touched.
# Reconnecting a pin marks its net for the incremental global route.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_name $::env(ECO_REROUTE_PINS) {
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
      error "eco hold: no pin $pin_name"
    }
    set net [$term getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $term disconnect
    $term connect $net
    puts "eco hold: [$net getName] routed again"
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco hold: nets left unrouted"
}
puts "eco hold: [llength $added] delay cells"
orfs_write_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]
