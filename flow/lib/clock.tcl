# Clock branches and matched delays

proc clock_mux_cells {prefix} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix/*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no cells under $prefix"
  }
  return $names
}

# Output net of the instance under a prefix whose output drives clock pins
proc clock_mux_net {prefix} {
  set block [ord::get_db_block]
  foreach name [clock_mux_cells $prefix] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 && ![string match "$prefix/*" [[lindex [clock_loads $net] 0] getName]]} {
          return $net
        }
      }
    }
  }
  error "no clock output under $prefix"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc clock_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc clock_buffer {name master_name input_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# Remove tree buffers and inverters that no longer drive anything, working up
# towards the root. Cells of the RTL (named u_*) are never removed.
proc clock_prune {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [clock_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match u_* [$driver getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Move sinks onto a branch of their own: an optional root buffer on the given
# net and leaf buffers, each over a slice of the sinks ordered by x.
proc clock_branch {root_net sink_names name root_cell leaf_cell leaves} {
  set block [ord::get_db_block]
  set sinks {}
  foreach sink_name $sink_names {
    set inst [$block findInst $sink_name]
    if {$inst eq "NULL"} {
      error "no sink $sink_name"
    }
    set box [$inst getBBox]
    lappend sinks [list $inst [$box xMin]]
  }
  set sinks [lmap pair [lsort -integer -index 1 $sinks] { lindex $pair 0 }]

  set old_nets {}
  foreach inst $sinks {
    set clock [$inst findITerm CLK]
    lappend old_nets [$clock getNet]
    $clock disconnect
  }
  set old_nets [lsort -unique $old_nets]

  set root_net_out $root_net
  if {$root_cell ne ""} {
    set root_net_out [clock_buffer "${name}_root" $root_cell $root_net [clock_centre $sinks]]
  }
  set size [expr {int(ceil(double([llength $sinks]) / $leaves))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set slice [lrange $sinks [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
    if {[llength $slice] == 0} {
      continue
    }
    set leaf_net [clock_buffer "${name}_leaf$leaf" $leaf_cell $root_net_out [clock_centre $slice]]
    foreach inst $slice {
      [$inst findITerm CLK] connect $leaf_net
    }
  }
  set removed [clock_prune $old_nets]
  puts "clock: [llength $sinks] sinks moved to branch $name, $removed tree cells removed"
}

# Data delay from the port and clock insertion at the capture flop, in ps,
# from the longest path into its D pin
proc capture_delays {flop} {
  sta::redirect_string_begin
  report_checks -to [get_pins $flop/D] -path_delay max -format json
  set json [sta::redirect_string_end]
  # Pin names hold brackets, so each list ends at its own indented bracket.
  if {![regexp {"source_path": \[(.*?)\n  \]} $json -> source] ||
      ![regexp {"target_clock_path": \[(.*?)\n  \]} $json -> target]} {
    error "no timed path into $flop/D"
  }
  set source_arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} $source]
  set target_arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} $target]
  set data [expr {([lindex $source_arrivals end] - [lindex $source_arrivals 1]) * 1e12}]
  set clock [expr {([lindex $target_arrivals end] - [lindex $target_arrivals 1]) * 1e12}]
  return [list $data $clock]
}

proc capture_flops {bus} {
  set flops {}
  dict for {port names} [registers_by_port $bus*] {
    if {[llength $names] == 1} {
      dict set flops $port [lindex $names 0]
    }
  }
  return $flops
}

# Put buffers in front of each capture flop until its data delay is within
# the tolerance of its clock insertion. The first pass assumes one buffer
# stage, the second corrects with the stage delay seen.
proc match_capture_delays {bus clock cell tolerance} {
  set block [ord::get_db_block]
  set stage 22.0
  set added 0
  foreach pass {1 2 3} {
    set changed 0
    dict for {port flop} [capture_flops $bus] {
      lassign [capture_delays $flop] data insertion
      set short [expr {$insertion - $data}]
      if {$short <= $tolerance} {
        continue
      }
      set count [expr {max(1, round($short / $stage))}]
      set box [[$block findInst $flop] getBBox]
      regsub -all {[^A-Za-z0-9]+} $port _ label
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $flop/D] \
          -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
          -buffer_name "match_${label}_$added" -net_name "match_${label}_$added"
        incr added
        incr changed
      }
    }
    puts "clock: matched delays pass $pass added $changed buffers"
    if {$changed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock: $added matched delay buffers on $bus"
}

proc report_capture_skew {bus clock file_name} {
  set out [open $file_name w]
  puts $out [format "%-16s %10s %10s %10s  %s" port data_ps clock_ps skew_ps flop]
  set worst 0.0
  dict for {port flop} [capture_flops $bus] {
    lassign [capture_delays $flop] data insertion
    set skew [expr {$data - $insertion}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
    puts $out [format "%-16s %10.1f %10.1f %10.1f  %s" $port $data $insertion $skew $flop]
  }
  puts $out "worst skew $worst ps"
  close $out
  puts "clock: worst capture skew on $bus $worst ps"
}

# Latency of each clock at its register clock pins: count, least, mean and
# most in ps, one line a clock
proc clock_latency_summary {clocks file_name} {
  set out [open $file_name w]
  puts $out "# clock registers min_ps mean_ps max_ps"
  foreach clock $clocks {
    set values {}
    set unreached 0
    # A falling-edge register's arrival counts from the falling edge.
    set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach {edge property offset} [list rise arrival_max_rise 0.0 fall arrival_max_fall $fall_edge] {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend values [expr {$arrival - $offset}]
        } else {
          incr unreached
        }
      }
    }
    if {$unreached > 0} {
      puts "clock: $unreached register clock pins of $clock have no arrival"
    }
    if {[llength $values] == 0} {
      error "no register clock pins on $clock"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    puts $out [format "%s %d %.1f %.1f %.1f" $clock [llength $values] [lindex $sorted 0] \
      [expr {$sum / [llength $values]}] [lindex $sorted end]]
  }
  close $out
}

# Mean rising latency over clock pins. A pin that the clock does not reach
# has no finite arrival and is left out.
proc mean_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Put a pair of inverters ahead of an instance's input pin A
proc insert_inverter_pair {inst_name cell label} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [$inst findITerm A]
  set net [$input getNet]
  set box [$inst getBBox]
  set location [list [$box xMin] [$box yMin]]
  set first [clock_buffer "${label}a" $cell $net $location]
  set second [clock_buffer "${label}b" $cell $first $location]
  $input disconnect
  $input connect $second
}

# Inverter pairs ahead of a branch's root until the mean latency at its sinks
# reaches the target less the tolerance. Inverters pass rising and falling
# edges alike, where a chain of buffers would narrow the clock's high phase.
proc delay_branch {root_name sinks target tolerance cell} {
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    if {[mean_latency $sinks] >= $target - $tolerance} {
      break
    }
    insert_inverter_pair $root_name $cell "${root_name}_delay$added"
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock: branch %s at %.1f ps against %.1f ps, %d inverter pairs" $root_name [mean_latency $sinks] $target $added]
}

# Buffers ahead of the port buffer of a forwarded clock
proc delay_port_clock {clock_port count cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set port_buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [[$iterm getInst] getName]
    }
  }
  if {$port_buffer eq ""} {
    error "no buffer drives $clock_port"
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $port_buffer/A] \
      -buffer_name "${clock_port}_delay$index" -net_name "${clock_port}_delay$index"
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock: $count delay buffers on $clock_port"
}

# Hold at the inputs. The input budgets count from the clock's mean arrival,
# so a register clocked later than the mean can miss hold on a path straight
# from its pin, and the resizer does not buffer those paths. A delay cell
# goes in front of each load of the port buffer that misses hold, as long as
# that load keeps 25 ps of setup slack over the margin, until the load's hold
# slack reaches the margin.
proc repair_input_hold {margin cell} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set failing {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
      }
      if {$bterm eq "NULL"} {
        error "no block pin for port $name"
      }
      set buffers [clock_loads [$bterm getNet]]
      if {[llength $buffers] != 1} {
        continue
      }
      set buffer_output [[lindex $buffers 0] findITerm Y]
      if {$buffer_output eq "NULL" || [$buffer_output getNet] eq "NULL"} {
        continue
      }
      set output [$buffer_output getNet]
      foreach load [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] {
        set hold [get_property $load slack_min]
        set setup [get_property $load slack_max]
        if {[string is double -strict $hold] && $hold < $margin && $setup > $margin + 25.0} {
          lappend failing $load
        }
      }
    }
    if {[llength $failing] == 0} {
      break
    }
    foreach load $failing {
      regsub -all {[^A-Za-z0-9]+} [get_full_name $load] _ label
      insert_buffer -buffer_cell $cell -load_pins $load \
        -buffer_name "hold_${label}_$added" -net_name "hold_${label}_$added"
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set worst 1e30
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "clock: %d input hold cells, worst input hold slack %.1f ps" $added $worst]
}
