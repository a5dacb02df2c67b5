# Clock latency of the top's registers and the partitions' pins

# Mean latency of a clock at the top's own registers, and at the
# partitions' pins of that clock
# Only flip-flops count: the lockup latches of the scan chains sit on the
# other phase, and their arrivals (-500 ps on core_clk, -1000 ps on fab_clk)
# pulled a first fab_clk mean down to 86 ps.
proc mean_register_latency {clock property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

proc mean_pin_latency {pin_name partitions property} {
  set sum 0.0
  foreach partition $partitions {
    set name [[lindex $partition 0] getName]
    set sum [expr {$sum + [get_property [get_pins $name/$pin_name] $property]}]
  }
  return [expr {$sum / [llength $partitions]}]
}

# A partition's own mean insertion of a clock, from its views' summary
proc port_clock_mean {file_name clock} {
  set file [open $file_name]
  set value ""
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $clock} {
      set value [lindex $line 3]
    }
  }
  close $file
  if {![string is double -strict $value]} {
    error "no $clock line in $file_name"
  }
  return $value
}
