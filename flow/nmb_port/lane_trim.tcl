# Receive lane trim on the lane ECO's route
#
# The lane ECO (lane_eco.tcl) plans each bit's chain of matched delays on
# the first detailed route and times a net that loses a stage with its pin
# loads only; the block is then routed again. In run r33 rx_link[47] was
# planned at -9.3 ps with one stage fewer, and the second route gave the
# rejoined net a long wire: the bit came out at 46.1 ps at the slow corner
# (limit 40) in the lane check, in flat timing and in every port. This
# step times every bit on the second route, extracted, and a bit beyond
# trim_target at any corner changes the threshold-voltage flavour of its
# chain's stages, one flavour step at a time (RVT, LVT, SLVT), faster for a
# late bit and slower for an early one, keeping at each step the one swap
# that brings its worst skew over the three corners nearest zero. A swap
# keeps the cell's footprint and pins, as the partition's threshold-voltage
# ECO (eco.tcl) relies on, so the route stays as it is. The stages are the
# buffers on the bit's timed path, its port buffer among them. The swaps go
# to LANE_SWAPS, since the extraction here changes the database's wires (a
# database written from this session lost the wires' patches: thousands of
# M2 to M4 area and corner spacing faults at sign-off), and
# lane_trim_apply.tcl makes them on the route as it was written.
# lane_check.tcl then judges every bit.

source [file join [file dirname [info script]] lane_timing.tcl]
lane_load $::env(FLOW_ODB) $::env(ECO_SDC)

set trim_target [expr {$lane_limit - 5.0}]
set most_swaps 4
set faster {R L L SL}
set slower {SL L L R}

set bits [lane_bits]
set skews [lane_measure $bits]
lane_write $skews $::env(REPORTS_DIR)/5_2_lane_trim_before.rpt \
  "Receive lane skew of the lane ECO's route, before the trim (ps)"

# One flavour step of an instance in the given direction; returns the old
# master's name, or "" when there is no step
proc lane_flavour_step {inst steps} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return ""
  }
  if {![dict exists $steps $flavour]} {
    return ""
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $flavour]]
  if {$target eq "NULL"} {
    return ""
  }
  $inst swapMaster $target
  return $master
}

# Buffers on a bit's path to its capture flop, from the port on
proc lane_trim_stages {bit} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -from [get_ports $bit] -path_delay max -corner slow \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "lane trim: $bit has [llength $ends] timed paths at the slow corner"
  }
  set stages {}
  foreach pin [[[lindex $ends 0] path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
      set db_inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$db_inst ne "NULL" && [string match BUF* [[$db_inst getMaster] getName]] && $db_inst ni $stages} {
      lappend stages $db_inst
    }
  }
  if {[llength $stages] == 0} {
    error "lane trim: no buffer on the path of $bit"
  }
  return $stages
}

set swaps {}
foreach bit $bits {
  for {set count 0} {$count < $most_swaps} {incr count} {
    set worst [lane_worst [dict get $skews $bit]]
    if {abs($worst) <= $trim_target} {
      break
    }
    set steps [expr {$worst > 0 ? $faster : $slower}]
    set best {}
    set best_worst [expr {abs($worst)}]
    foreach inst [lane_trim_stages $bit] {
      set old [lane_flavour_step $inst $steps]
      if {$old eq ""} {
        continue
      }
      set trial [dict get [lane_measure [list $bit]] $bit]
      if {abs([lane_worst $trial]) < $best_worst - 0.5} {
        set best [list $inst [[$inst getMaster] getName] $trial]
        set best_worst [expr {abs([lane_worst $trial])}]
      }
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
    if {$best eq ""} {
      puts [format "lane trim: %s at %.1f ps, no swap brings it nearer zero" $bit $worst]
      break
    }
    lassign $best inst master trial
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict set skews $bit $trial
    lappend swaps [list [$inst getName] $old $master]
    puts [format "lane trim: %s from %.1f to %.1f ps, %s from %s to %s" $bit $worst [lane_worst $trial] \
      [$inst getName] $old $master]
  }
}

set skews [lane_measure $bits]
lane_write $skews $::env(REPORTS_DIR)/5_2_lane_trim.rpt \
  "Receive lane skew of the lane ECO's route after the trim, routed and extracted (ps)"
puts "lane trim: [llength $swaps] flavour swaps"
set out [open $::env(LANE_SWAPS) w]
puts $out "# Lane trim swaps, written by flow/nmb_port/lane_trim.tcl: instance and new master"
foreach swap $swaps {
  lassign $swap name old master
  puts $out [list $name $master]
}
close $out
