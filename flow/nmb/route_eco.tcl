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
# legalized in place of the fillers, every wire goes, the nets that the
# ECO changed take new guides from a global route, the others keep theirs,
# the whole top is routed again in detail, and the rows are filled again.
# The repairs see the func mode; of the shift mode, only hold at the ports
# is repaired here (below).
#
# Runs r20 and r25 tried the same on crowded tops with the stage's wide
# repairs: the incremental global route of r20 was still running after
# 20 minutes, and r25's detailed route, run over the old wires, still had
# 25,000 violations after 19 minutes. The bounded repairs here change a
# few hundred nets, and the old wires go before the detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) 5_route.sdc
# The mean clock arrival of the port budgets (mean_clock_arrival), as the
# constraints use it
source /opt/signoff/sdc.tcl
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
eco_report "routed, before the repair"

# Repair
# The fillers come out, so that new and larger cells find room next to
# where they are needed; the rows are filled again at the end.
set instances_before [dict create]
remove_fillers
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
# The pins of every net, so that the nets that the ECO leaves alone keep
# their guides (below)
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
# Clock slew at the registers
# Sign-off's limit on a register's clock-pin slew is 60 ps at TT. Run r31's
# sign-off read 63.2 ps there on 18 registers, all behind one leaf buffer
# (clkbuf_leaf_28_noc_clk_root, BUFx8) whose net runs 70 um up to
# pass-through registers and 65 um down to others in the west margin. This
# session read 75.9 ps at its slow corner on them, the same registers being
# the only ones over 70 ps. A leaf driver of registers only (no SRAM or
# partition on its net) with a register over 70 ps at the slow corner
# becomes a BUFx16f of its flavour; on r31's database that took those
# registers from 75.9 to 58.6 ps at the slow corner and their clock 13 ps
# earlier, which the repairs below then see.
proc clock_leaf_upsizing {block threshold} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $threshold} {
      continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    set driver NULL
    set macros 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    if {$driver eq "NULL" || $macros > 0 || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName]]} {
      puts [format "route_eco: clock slew %.1f ps at %s, whose driver is left as it is" $slew [get_full_name $pin]]
      continue
    }
    dict set drivers [$driver getName] [[$driver getMaster] getName]
  }
  # The swap is made in the database, whose changes the timer follows
  set swapped 0
  dict for {name master} $drivers {
    regsub {^BUFx[0-9]+f?_} $master BUFx16f_ target
    if {$target ne $master} {
      set new [[ord::get_db] findMaster $target]
      if {$new eq "NULL"} {
        error "route_eco: no master $target"
      }
      puts "route_eco: clock leaf $name: $master to $target"
      [$block findInst $name] swapMaster $new
      incr swapped
    }
  }
  return $swapped
}
# A swap leaves the estimator with nets to update, and the repairs then stop
# (EST-0104, inconsistent parasitics state): the parasitics are set up again
# as at the start, placement estimates under the extracted wires.
if {[clock_leaf_upsizing $block 70.0] > 0} {
  estimate_parasitics -placement
  read_spef $spef
}
file delete $spef

repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 0 -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose
eco_report "after the repair, changed nets estimated"

# Port nets
# A port's net joins the port and the port's own buffer, and nothing else
# (make abutted-port-buffers). Run r31's global-route repair hung a slew
# buffer (u_pass_through/load_slew7026) on scan_out[58]'s port net, after
# the port's buffer wire7027, and this stage's repairs may do the same.
# Such a load of an output port's net moves to the input of the buffer that
# drives the port, which carries the same signal. Input ports are left as
# they are: the clocks and test controls fan out by design, and the check
# reads the rest.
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
proc port_net_loads {block} {
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver NULL
    set loads {}
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr blocks
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # Partition pins joined by abutment are the partition's to buffer
    if {$blocks > 0} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[llength $loads] == 0} {
        continue
      }
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [single_input [$driver getInst]]] != 1} {
        error "route_eco: output port [$bterm getName] has [llength $loads] loads on its net and no buffer driving it"
      }
      set source [[lindex [single_input [$driver getInst]] 0] getNet]
      foreach iterm $loads {
        puts "route_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from port [$bterm getName] to [$source getName]"
        $iterm disconnect
        $iterm connect $source
        incr moved
      }
    }
  }
  puts "route_eco: $moved loads moved off port nets"
  return $moved
}

# Hold in shift at the ports
# The tree stage's shift hold repair (clock.tcl) times register-to-register
# paths only, since that session has no shift budgets for the ports. In
# shift the ports' budgets count from the mean test_clk arrival at the top's
# registers (nmb.shift.sdc): 0 ps of hold on every input, and none on the
# outputs. The registers of the AHB-Lite block take test_clk through the
# fab_clk tree, later than that mean, and run r31's sign-off read shift hold
# 45.5 ps short at FF (136 endpoints, 25.4 ps at TT) from ahb_hwdata and
# ahb_haddr into them; the pass-through outputs met theirs by 0.3 ps or
# less on 60 ports, with one 0.3 ps short. Here the shift budgets are set
# at each corner's mean arrival, which is where sign-off's reference
# register stands, and each endpoint within 30 ps at either corner
# gets an RVT HB4xp67 (47 ps at FF) ahead of its pin, or, for an output,
# ahead of the port's buffer: one a round, for up to four rounds, and only
# as many as keep 60 ps of the endpoint's func setup slack at 120 ps a cell.
# A pin of an SRAM or a partition is left as it is. The margin is wide
# because this session reads these paths short of sign-off: on run r31's
# swapped database it read the worst at -27.3 ps at the fast corner
# (551 endpoints within 10 ps), where sign-off had read -45.5 ps at FF.
set shift_inputs {scan_in* rx_link* pt_east_in* pt_west_in* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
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
      error "route_eco: no pin $name"
    }
    set inst_name [get_full_name [$pin instance]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route_eco: no instance $inst_name"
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
    error "route_eco: no port $name"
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
    error "route_eco: output port $name has no buffer driving it"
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

proc shift_port_hold {block inputs margin cell rounds} {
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
      puts [format "route_eco: shift hold round %d at %s (mean test_clk arrival %.1f ps): %d endpoints within %.0f ps, worst %.1f ps" \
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
        puts "route_eco: shift hold at $name: no func setup slack for a delay cell"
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
    puts "route_eco: shift hold round $round: $inserted delay cells ($skipped endpoints at pins of SRAMs or partitions left as they are)"
    if {$inserted == 0} {
      break
    }
  }
  puts "route_eco: $added shift hold delay cells at the ports"
  return $added
}

port_net_loads $block
shift_port_hold $block $shift_inputs 30.0 HB4xp67_ASAP7_75t_R 4
eco_report "after the port nets and the shift hold cells, changed nets estimated"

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
# therefore goes, and the whole top is routed again in detail.
#
# A net that the ECO left alone (the same pins, no cell of it new, resized
# or moved) keeps the guides of the flow's global route, and only the
# others take the guides of a new global route of the whole top. On run
# r31's swapped database a trial that gave every net the new route's guides
# routed clean, but its sign-off read func setup -124.9 ps at SS (-51.7 ps
# before), shift hold -47.4 ps at FF on register-to-register paths of the
# AHB-Lite block that had met before, and 135 slew misses at SS (73
# before): the new global route had moved wires of nets that the ECO never
# touched, clock nets among them. On run r30's top an incremental global
# route, opened after the repairs and given each touched net by
# reconnecting one of its pins, left 18 new nets without a guide and so
# without a wire; a route of the whole top gives every net a guide.
set changed_names [lsort [lmap inst $changed {$inst getName}]]
set kept_guides [dict create]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set kept [expr {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]}]
  if {$kept} {
    foreach iterm [$net getITerms] {
      if {[lsearch -sorted -exact $changed_names [[$iterm getInst] getName]] >= 0} {
        set kept 0
        break
      }
    }
  }
  if {!$kept} {
    incr touched
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set kept_guides $name $guides
}
puts "route_eco: [dict size $kept_guides] nets keep their guides, $touched take new ones"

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
set restored 0
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested connected jumper
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via $box $congested]
    if {$connected} {
      $created setIsConnectedToTerm 1
    }
    if {$jumper} {
      $created setIsJumper 1
    }
    incr restored
  }
}
puts "route_eco: $restored guides of the flow's global route restored"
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
