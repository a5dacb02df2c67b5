# Repair ECO on the routed top, after the threshold-voltage swaps
#
# The top's last repairs of buffers and sizes run at the global route, on
# its estimated wires, and the routed top of run r29 still missed at
# sign-off: 121 slew misses at SS on response crossbar nets (up to 627 ps,
# limit 320), setup by 38.5 ps on cfg_ready's broadcast to the ports, and
# func hold by up to 55.7 ps at FF on scan links into the west margin's
# pass-through registers. A flavour swap reaches none of them. Here the
# repairs run again on the extracted wires of the routed database, in three
# bounded steps: repair_design for slew and capacitance, then setup and hold
# repair with at most 1% new buffers each. What they add or resize is
# legalized in place of the fillers, every wire goes, the whole top is
# routed again, globally and in detail, and the rows are filled again. The repairs see the func mode only; the shift
# mode is read at sign-off.
#
# Runs r20 and r25 tried the same on crowded tops with the stage's wide
# repairs: the incremental global route of r20 was still running after
# 20 minutes, and r25's detailed route, run over the old wires, still had
# 25,000 violations after 19 minutes. The bounded repairs here change a
# few hundred nets, and the old wires go before the detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) 5_route.sdc
foreach name {ECO_ODB RCX_RULES NMB_DISPLACEMENT_LIMITS FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_eco: $name is not set"
  }
}
set block [ord::get_db_block]
# The global route's own settings: M6 capacity and routing layers, the top's
# displacement limits on every legalization, and the stage's congestion
# iterations on the incremental route
source [file join [file dirname [info script]] global_route_pre.tcl]

# Nets with no wire before the ECO: those joined by abutment at the
# partitions' outer pins (detail_route_post.tcl). After the ECO's route no
# other net may be without one.
proc wireless_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}
set wireless_before [wireless_nets $block]
puts "route_eco: [llength $wireless_before] nets with no wire before the ECO"

proc eco_report {label} {
  puts "route_eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_4_eco_routed.spef]
write_spef $spef
read_spef $spef
file delete $spef
eco_report "routed, before the repair"

# Repair
# The fillers come out, so that new and larger cells find room next to
# where they are needed; the rows are filled again at the end.
set instances_before [dict create]
remove_fillers
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 0 -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose
eco_report "after the repair, changed nets estimated"

# New cells and cells of another master
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "route_eco: [llength $changed] new or resized cells"

# Only they move in the legalization
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} {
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

# The detailed router routes every net that has guides and takes no
# account of the wires already in the database: on run r29's top it
# assigned tracks to all 436,461 wires again over the old ones and had
# 3.45 million violations after its first pass. Every signal and clock wire
# therefore goes, and the whole top is routed again.
#
# The guides come from a global route of the whole top with the stage's
# own options (route.mk), not from an incremental one. On run r30's top an
# incremental route, opened after the repairs and given each touched net by
# reconnecting one of its pins, was followed by a detailed route that left
# 18 of those nets without a wire, and the stage stopped. The cause was not
# found (the 18 match the number of repair_design's new buffers, which
# suggests nets that the incremental router did not know); a route of the
# whole top gives every net a guide whatever the cause.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route_eco: wires of $cleared nets cleared"
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
if {![info exists ::env(GLOBAL_ROUTE_ARGS)] || $::env(GLOBAL_ROUTE_ARGS) eq ""} {
  error "route_eco: GLOBAL_ROUTE_ARGS is not set"
}
global_route_stock -congestion_report_file $::env(REPORTS_DIR)/5_6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source [file join [file dirname [info script]] trunk_guides.tcl]
# The detailed route's options as the flow's route stage sets them
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args

set wireless_after [wireless_nets $block]
set new_wireless {}
foreach name $wireless_after {
  if {[lsearch -sorted -exact $wireless_before $name] < 0} {
    lappend new_wireless $name
  }
}
if {[llength $new_wireless] > 0} {
  error "route_eco: [llength $new_wireless] nets with no wire after the ECO's route: [lrange $new_wireless 0 9]"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_ODB)]
puts "route_eco: wrote $::env(ECO_ODB)"
