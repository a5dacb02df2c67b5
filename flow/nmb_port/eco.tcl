# Threshold-voltage ECO on the routed partition, before its final report
#
# The partition's second and third full runs came within a few picoseconds
# of sign-off (runs r13 and r15): one request output 1.6 ps late at the slow
# corner through an RVT inverter and an LVT port buffer, and a few crossbar
# response inputs 0.7 to 2.4 ps short of hold. Cells of one function and
# drive share their layout across ASAP7's threshold flavours, so a swap of
# flavour changes neither placement nor routing: on the endpoints within the
# margin of a miss, the data path's cells go to SLVT where setup is short and
# to a slower flavour where hold is short and setup has room. The flow then
# writes the final database, netlist and parasitics as usual.
#
# The extraction changes the database's wires (sign-off's routing and LVS
# checks then failed on the final database when this ran inside the final
# report), so this script runs in a session of its own on the routed
# database and writes the swaps to ECO_SWAPS; eco_apply.tcl makes them in
# the final report.

source [file join [file dirname [info script]] eco_timing.tcl]
eco_load_extracted $::env(FLOW_ODB) [file rootname $::env(FLOW_ODB)].sdc eco.spef

set eco_margin 4.0
set eco_setup_room 15.0
set eco_rounds 4

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# The data path's instances of a path end, from the end back to the first
# register or port
proc eco_data_cells {path_end} {
  set cells {}
  # The first pin is the end itself: a register's data pin or a port
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {$cell eq $::env(DESIGN_NAME)} {
      break
    }
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ICG* $cell]
        || [string match DLL* $cell] || [string match DHL* $cell]} {
      break
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# Swap an instance to another flavour; returns 1 when it did
proc eco_swap {name from_flavours to_flavour} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of bus registers escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return 0
  }
  if {$flavour ni $from_flavours} {
    return 0
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$to_flavour]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  lappend ::eco_swaps [list [$inst getName] [$target getName]]
  return 1
}
set ::eco_swaps {}

set eco_setup_swaps 0
set eco_hold_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set changed 0
  # The paths are read out before any swap, since a swap makes the timer's
  # path objects stale.
  set setup_cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend setup_cells {*}[eco_data_cells $path_end]
  }
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [list [$path_end pin] [eco_data_cells $path_end]]
  }
  set hold_paths {}
  foreach end $hold_ends {
    lassign $end pin cells
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= $eco_setup_room} {
      lappend hold_paths [list $pin $cells]
    }
  }
  # Setup: the data path to SLVT
  foreach name [lsort -unique $setup_cells] {
    if {[eco_swap $name {L R} SL]} {
      incr changed
      incr eco_setup_swaps
    }
  }
  # Hold: one step slower on one cell of the data path, where setup has
  # room. Registers stay as they are: with 26 of them swapped to RVT the
  # flow's worst setup fell to -1,112 ps, cause not found.
  foreach hold_path $hold_paths {
    lassign $hold_path pin cells
    set swapped 0
    foreach name $cells {
      if {[eco_swap $name {L} R] || [eco_swap $name {SL} L]} {
        set swapped 1
        break
      }
    }
    incr changed $swapped
    incr eco_hold_swaps $swapped
  }
  puts "eco: round $round swapped $changed cells"
  if {$changed == 0} {
    break
  }
}
puts "eco: $eco_setup_swaps swaps for setup, $eco_hold_swaps for hold"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set out [open $::env(ECO_SWAPS) w]
puts $out "# Threshold-voltage swaps, written by flow/nmb_port/eco.tcl: instance and new master"
foreach swap $::eco_swaps {
  puts $out [list {*}$swap]
}
close $out
