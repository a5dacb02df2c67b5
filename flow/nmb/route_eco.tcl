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
# Port buffers and shift-mode hold at the ports (shift_port_hold.tcl)
source [file join [file dirname [info script]] shift_port_hold.tcl]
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

port_net_loads $block
shift_port_hold $block $::shift_port_inputs 30.0 HB4xp67_ASAP7_75t_R 4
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
