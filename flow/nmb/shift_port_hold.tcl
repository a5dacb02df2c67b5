# Shift-mode hold at the top's ports, against the shift budgets

# The mean clock arrival of the port budgets, as the constraints take it
source /opt/signoff/sdc.tcl

# Port buffers
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc single_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Hold in shift at the ports
# The register-to-register shift hold repair of the tree stage (clock.tcl)
# has no shift budgets for the ports. In shift they count from the mean
# test_clk arrival at the top's registers (nmb.shift.sdc): 0 ps of hold on
# every input, and none on the outputs. The registers of the AHB-Lite block
# take test_clk through the fab_clk tree, later than that mean, and run
# r31's sign-off read shift hold 45.5 ps short at FF (136 endpoints, 25.4 ps
# at TT) from ahb_hwdata and ahb_haddr into them; the pass-through outputs
# met theirs by 0.3 ps or less on 60 ports, with one 0.3 ps short. Here the
# shift budgets are set at each corner's mean arrival, which is where
# sign-off's reference register stands, and each endpoint within the margin
# at either corner gets a delay cell ahead of its pin, or, for an output,
# ahead of the port's buffer: one a round, and only as many as keep 60 ps
# of the endpoint's func setup slack at 120 ps a cell. A pin of an SRAM or a
# partition is left as it is. The callers take a margin of 30 ps because
# the flow reads these paths short of sign-off: the route ECO read the worst
# at -27.3 ps at the fast corner on run r31's swapped database, where
# sign-off had read -45.5 ps at FF.
set ::shift_port_inputs {scan_in* rx_link* pt_east_in* pt_west_in* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
  ahb_hwdata* ahb_hready fabric*_req_valid fabric*_req_write fabric*_req_addr* fabric*_req_hen* fabric*_req_wdata*
  fabric*_rsp_ready}
proc shift_port_timing {on inputs {corner fast}} {
  if {$on} {
    set_case_analysis 1 [get_ports {test_mode scan_en core_rst_n fab_rst_n noc_rst_n}]
    create_clock -name test_clock_ports -period 10000 [get_ports test_clk]
    set_propagated_clock [get_clocks test_clock_ports]
    set_clock_uncertainty -hold 8 [get_clocks test_clock_ports]
    set mean [mean_clock_arrival test_clock_ports $corner]
    set_input_delay -clock test_clock_ports -min $mean -add_delay [get_ports $inputs]
    set_output_delay -clock test_clock_ports -min [expr {-$mean}] -add_delay [all_outputs]
    return $mean
  }
  unset_input_delay -clock test_clock_ports -min [get_ports $inputs]
  unset_output_delay -clock test_clock_ports -min [all_outputs]
  delete_clock [get_clocks test_clock_ports]
  unset_case_analysis [get_ports {test_mode scan_en core_rst_n fab_rst_n noc_rst_n}]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return {}
}

# The pin that the delay cell goes ahead of: the endpoint, or for an output
# port the input of the buffer that drives it
proc shift_hold_target {block name} {
  if {[string first / $name] >= 0} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "shift hold: no pin $name"
    }
    set inst_name [get_full_name [$pin instance]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "shift hold: no instance $inst_name"
    }
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    return [list $pin $iterm $name]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "shift hold: no port $name"
  }
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    return {}
  }
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "shift hold: output port $name has no buffer driving it"
  }
  set iterm [lindex [single_input [$driver getInst]] 0]
  set label "[[$driver getInst] getName]/[[$iterm getMTerm] getName]"
  return [list [sta::find_pin $label] $iterm $label]
}

proc test_clocked {path_end} {
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $property]
    if {$clock eq "" || $clock eq "NULL" || [get_property $clock name] ne "test_clock_ports"} {
      return 0
    }
  }
  return 1
}

proc shift_port_hold {block inputs margin cell rounds {after_round {}}} {
  set added 0
  set allowed [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set failing {}
    foreach corner {slow fast} {
      set mean [shift_port_timing 1 $inputs $corner]
      set seen [dict create]
      set worst 1e30
      # Paths from the inputs and to the outputs; the ports' func budgets
      # start paths of other clocks there, which are left out. Each search
      # frees the paths of the one before, so each is read before the next.
      foreach side {-from -to} {
        set ports [expr {$side eq "-from" ? [get_ports $inputs] : [all_outputs]}]
        foreach path_end [find_timing_paths -path_delay min -corner $corner $side $ports -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 8] {
          if {![test_clocked $path_end]} {
            continue
          }
          set name [get_full_name [$path_end pin]]
          set worst [expr {min($worst, [get_property $path_end slack])}]
          dict set seen $name 1
          if {[lsearch -exact $failing $name] < 0} {
            lappend failing $name
          }
        }
      }
      shift_port_timing 0 $inputs
      puts [format "shift hold: round %d at %s (mean test_clk arrival %.1f ps): %d endpoints within %.0f ps, worst %.1f ps" \
        $round $corner $mean [dict size $seen] $margin [expr {[dict size $seen] ? $worst : 0.0}]]
    }
    if {[llength $failing] == 0} {
      break
    }
    set inserted 0
    set skipped 0
    foreach name $failing {
      set target [shift_hold_target $block $name]
      if {[llength $target] == 0} {
        incr skipped
        continue
      }
      lassign $target pin iterm label
      if {![dict exists $allowed $label]} {
        if {[string first / $name] >= 0} {
          set setup [get_property [sta::find_pin $name] slack_max]
        } else {
          set setup [get_property [get_ports $name] slack_max]
        }
        if {![string is double -strict $setup] || $setup > 1e6} {
          dict set allowed $label $rounds
        } else {
          dict set allowed $label [expr {max(0, int(floor(($setup - 60.0) / 120.0)))}]
        }
      }
      if {[dict get $allowed $label] <= 0} {
        puts "shift hold: $name: no func setup slack for a delay cell"
        continue
      }
      dict incr allowed $label -1
      regsub -all {[^A-Za-z0-9]+} $label _ tag
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name "shift_port_hold_${tag}_$added" -net_name "shift_port_hold_${tag}_$added"
      incr added
      incr inserted
    }
    puts "shift hold: round $round: $inserted delay cells ($skipped endpoints at pins of SRAMs or partitions left as they are)"
    if {$inserted == 0} {
      break
    }
    uplevel #0 $after_round
  }
  puts "shift hold: $added delay cells at the ports"
  return $added
}

