# Receive lane ECO on the detailed route: plan
#
# The tree stage matched each rx_link bit to its capture flop's clock with
# placement parasitics, and the routed partition then had bits up to 60 ps
# late at the slow corner (run r21, 63.9 ps with both levels in run r25),
# while typical and fast stayed within 40 ps. This script times every bit at
# the three corners with the routed wires extracted and changes each bit's
# chain of matched delays until its skew is nearest zero at all of them:
# first the number of stages, then the size of each stage. The changes are
# made on this session's copy only, so that they can be timed (new and
# rejoined nets have pin loads only, about 1 fF short), and are written to
# LANE_PLAN for lane_eco_apply.tcl, since the extraction here changes the
# database's wires.

source [file join [file dirname [info script]] lane_timing.tcl]
lane_load $::env(FLOW_ODB) $::env(ECO_SDC)

# The matched delays are buffers of the capture branch's own flavour, RVT
# like its leaf buffers, so that the data path scales with the clock path
# from corner to corner. Sizes change a stage by a few picoseconds.
set stage_cell BUFx2_ASAP7_75t_R
set stage_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set most_added 3
set size_tolerance 20.0

set block [ord::get_db_block]
set bits [lane_bits]
set skews [lane_measure $bits]
lane_write $skews $::env(REPORTS_DIR)/5_2_lane_before.rpt "Receive lane skew on the detailed route, before the lane ECO (ps)"

# Chain of a bit: the buffers between its port buffer and its capture flop,
# from the port on
proc lane_chain {bit} {
  set block [ord::get_db_block]
  set flop [$block findInst $::lane_flop($bit)]
  if {$flop eq "NULL"} {
    set flop [$block findInst [string map {[ \\[ ] \\]} $::lane_flop($bit)]]
  }
  set net [[$flop findITerm D] getNet]
  set chain {}
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      error "lane: $bit reaches its flop without a port buffer"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "lane: $bit has [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}] on [$net getName]"
    }
    if {[llength [$net getITerms]] != 2} {
      error "lane: [$net getName] in the chain of $bit has [llength [$net getITerms]] pins"
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} {
      return [lreverse $chain]
    }
    lappend chain $driver
    set net $input
  }
}

# Take a stage out: its loads move to its input net.
proc lane_remove {inst} {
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

# Add a stage in front of the capture flop; returns the new instance
proc lane_insert {bit master_name} {
  set block [ord::get_db_block]
  set before [dict create]
  set flop [get_cells $::lane_flop($bit)]
  set box [[sta::sta_to_db_inst $flop] getBBox]
  regsub -all {[^A-Za-z0-9]+} $bit _ label
  set count [incr ::lane_inserted($bit)]
  insert_buffer -buffer_cell $master_name -load_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name lane_${label}_$count -net_name lane_${label}_net$count
  set chain [lane_chain $bit]
  return [lindex $chain end]
}

# Mean skew of a bit at a corner
proc lane_mean {corners corner} {
  set values [dict get $corners $corner]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Plan records, by bit: stages removed, stages added and their cells, and
# new cells of kept stages
set removed [dict create]
set resized [dict create]
set ::lane_added [dict create]

# Move a bit by whole stages, toward the flop: a negative step removes the
# last stages, a positive one adds stages of the standard cell.
proc lane_step {bit step} {
  upvar 1 removed removed
  set chain [lane_chain $bit]
  if {$step < 0} {
    foreach inst [lreverse [lrange $chain end+[expr {$step + 1}] end]] {
      if {[string match lane_* [$inst getName]]} {
        dict set ::lane_added $bit [lrange [dict get $::lane_added $bit] 0 end-1]
      } else {
        dict lappend removed $bit [$inst getName]
      }
      lane_remove $inst
    }
  } else {
    for {set index 0} {$index < $step} {incr index} {
      lane_insert $bit $::stage_cell
      dict lappend ::lane_added $bit $::stage_cell
    }
  }
}

# Stage delay at each corner
# The bits furthest from zero move one stage toward it, and the change of
# their mean skew gives the delay of a stage as routed. A regression of
# skew over stage count reads about 40% short, because the tree stage gave
# the most stages to the bits with the shortest wires.
set probes {}
foreach bit [lsort -command {apply {{a b} {
    expr {abs([lane_worst [dict get $::skews $b]]) > abs([lane_worst [dict get $::skews $a]]) ? 1 : -1}
  }}} $bits] {
  set worst [lane_worst [dict get $skews $bit]]
  if {abs($worst) <= $size_tolerance || [llength $probes] >= 10} {
    break
  }
  if {$worst > 0 && [llength [lane_chain $bit]] == 0} {
    continue
  }
  lappend probes [list $bit [expr {$worst > 0 ? -1 : 1}]]
}
set stage_delay [dict create]
if {[llength $probes] > 0} {
  foreach probe $probes {
    lane_step {*}$probe
  }
  set probed [lane_measure [lmap probe $probes {lindex $probe 0}]]
  foreach corner $lane_corners {
    set sum 0.0
    foreach probe $probes {
      lassign $probe bit step
      set change [expr {[lane_mean [dict get $probed $bit] $corner] - [lane_mean [dict get $skews $bit] $corner]}]
      set sum [expr {$sum + $change / $step}]
    }
    dict set stage_delay $corner [expr {$sum / [llength $probes]}]
  }
  set skews [dict merge $skews $probed]
  puts "lane: stage delay [join [lmap corner $lane_corners {format "%s %.1f ps" $corner [dict get $stage_delay $corner]}] {, }], from [llength $probes] bits"
}

# Stage count
# Each bit takes the count whose predicted skew is nearest zero at its
# worst corner, twice, the second time on the skews timed after the first.
foreach round [expr {[dict size $stage_delay] > 0 ? {1 2} : {}}] {
  set changed {}
  foreach bit $bits {
    set corners [dict get $skews $bit]
    set chain [lane_chain $bit]
    set best 0
    set best_worst [expr {abs([lane_worst $corners])}]
    for {set step [expr {-[llength $chain]}]} {$step <= $most_added} {incr step} {
      set predicted [dict create]
      foreach corner $lane_corners {
        dict set predicted $corner [lmap value [dict get $corners $corner] \
          {expr {$value + $step * [dict get $stage_delay $corner]}}]
      }
      set worst [expr {abs([lane_worst $predicted])}]
      if {$worst < $best_worst - 0.5} {
        set best $step
        set best_worst $worst
      }
    }
    if {$best == 0} {
      continue
    }
    lane_step $bit $best
    lappend changed $bit
  }
  puts "lane: round $round changed the stage count of [llength $changed] bits"
  if {[llength $changed] == 0} {
    break
  }
  set skews [dict merge $skews [lane_measure $changed]]
}

# Stage sizes
# A bit still beyond the tolerance tries every size on each of its stages
# and keeps the one change that brings it nearest zero, at most twice.
proc lane_resize {bit position master_name} {
  upvar 1 resized resized
  set chain [lane_chain $bit]
  set inst [lindex $chain $position]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  if {[string match lane_* [$inst getName]]} {
    set added [dict get $::lane_added $bit]
    set index [expr {$position - [llength $chain] + [llength $added]}]
    dict set ::lane_added $bit [lreplace $added $index $index $master_name]
  } else {
    dict set resized [$inst getName] $master_name
  }
}

set sized 0
foreach bit $bits {
  for {set change 0} {$change < 2} {incr change} {
    set corners [dict get $skews $bit]
    set best_worst [expr {abs([lane_worst $corners])}]
    if {$best_worst <= $size_tolerance} {
      break
    }
    set best {}
    set chain [lane_chain $bit]
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set inst [lindex $chain $position]
      set original [[$inst getMaster] getName]
      foreach size $stage_sizes {
        if {$size eq $original} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        set trial [dict get [lane_measure [list $bit]] $bit]
        if {abs([lane_worst $trial]) < $best_worst - 2.0} {
          set best [list $position $size $trial]
          set best_worst [expr {abs([lane_worst $trial])}]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $original]
    }
    if {$best eq ""} {
      break
    }
    lassign $best position size trial
    lane_resize $bit $position $size
    dict set skews $bit $trial
    incr sized
  }
}
puts "lane: $sized stages resized"

set skews [lane_measure $bits]
set over [lane_write $skews $::env(REPORTS_DIR)/5_2_lane_plan.rpt \
  "Receive lane skew as planned, before placement and routing (new and rejoined nets with pin loads only) (ps)"]

# Hold at the crossbar response inputs
# The block is routed again after this plan, and the flavour swaps of
# eco.tcl come after that route, where a hold buffer can take a buffer's
# place only if the routing still lands on its pins. In run r27l four
# crossbar response inputs kept their RVT BUFx2 that way (eco.log: "keeps
# BUFx2_ASAP7_75t_R"), and sign-off read hold 0.98 ps short at FF on
# xbar_rsp_rdata[2]. Since the route is redone anyway, each input buffer
# on a path from a port that this timing reads less than hold_target short
# of hold, with setup room, becomes the RVT hold buffer of its width here
# (about 9 ps more at the fast corner), before any wire is drawn. The
# session's derates were taken off for the lane skew, which is measured
# nominally, and go back on as the SDC sets them.
set hold_target 6.0
set hold_setup_room 40.0
set hold_limit 200
array set hold_buffer_of {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  if {[string first / [get_full_name $start]] >= 0} {
    continue
  }
  set buffer ""
  foreach pin [lrange $pins 0 end-1] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne "" && [get_property $inst ref_name] ne $::env(DESIGN_NAME)} {
      set buffer [get_full_name $inst]
    }
  }
  lappend hold_ends [list [get_full_name [$path_end pin]] [get_full_name $start] $buffer [$path_end slack]]
}
set hold_resized 0
foreach end $hold_ends {
  lassign $end pin port buffer slack
  if {$buffer eq ""} {
    continue
  }
  # Setup room on every path through the buffer
  set setup [get_property [get_pins $buffer/Y] slack_max]
  if {![string is double -strict $setup] || $setup < $hold_setup_room} {
    continue
  }
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $buffer]]
  }
  if {$inst eq "NULL"} {
    error "lane: no instance $buffer"
  }
  if {![regexp {^(BUFx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]
      || ![info exists hold_buffer_of($base)] || [dict exists $resized [$inst getName]]} {
    continue
  }
  set master [[ord::get_db] findMaster $hold_buffer_of($base)_ASAP7_75t_R]
  $inst swapMaster $master
  dict set resized [$inst getName] [$master getName]
  incr hold_resized
  puts [format "lane: hold at %s from %s reads %.2f ps, setup %.2f ps: %s becomes %s" $pin $port \
    [sta::time_sta_ui $slack] $setup [$inst getName] [$master getName]]
}
if {$hold_resized > $hold_limit} {
  error "lane: $hold_resized input buffers for hold, more than $hold_limit"
}
puts "lane: $hold_resized input buffers become hold buffers"
report_worst_slack -min -digits 2

set out [open $::env(LANE_PLAN) w]
puts $out "# Lane ECO, written by flow/nmb_port/lane_eco.tcl: remove INSTANCE, resize INSTANCE CELL, add BIT CELL"
set counts {0 0 0}
dict for {bit names} $removed {
  foreach name $names {
    puts $out [list remove $name]
    lset counts 0 [expr {[lindex $counts 0] + 1}]
  }
}
dict for {name master} $resized {
  puts $out [list resize $name $master]
  lset counts 1 [expr {[lindex $counts 1] + 1}]
}
dict for {bit masters} $::lane_added {
  foreach master $masters {
    puts $out [list add $bit $master]
    lset counts 2 [expr {[lindex $counts 2] + 1}]
  }
}
close $out
puts "lane: plan of [lindex $counts 0] removed, [lindex $counts 1] resized and [lindex $counts 2] added stages"
