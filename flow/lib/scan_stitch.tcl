# Scan chain stitching by location

# Centre of an instance or a port in um
proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name does not exist"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Order flops by nearest neighbour, starting from a point
proc scan_order {block names start} {
  set points {}
  foreach name $names {
    dict set points $name [scan_location [$block findInst $name]]
  }
  set order {}
  lassign $start x y
  while {[dict size $points] > 0} {
    set best ""
    set best_distance 1e30
    dict for {name point} $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $points $best] x y
    dict unset points $best
  }
  return $order
}

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Net for a port, created when synthesis left the port without one
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Stitch every chain of the plan. Within a chain the flops are grouped by
# clock domain in the plan's order, falling-edge flops ahead of rising-edge
# ones, and each group is ordered by location. Where the chain passes from one
# clock branch to another, a lockup latch clocked by the launching branch holds
# the bit for half a cycle. The last flop of a chain is never the first stage
# of a synchronizer.
proc scan_stitch {plan_file in_prefix out_prefix stitched_file {first_port 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_high [$db findMaster DHLx1_ASAP7_75t_R]
  set latch_low [$db findMaster DLLx1_ASAP7_75t_R]

  # Plan
  set chains {}
  set first_stage {}
  set plan [open $plan_file]
  while {[gets $plan line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain name domain first
    dict lappend chains $chain [list $name $domain]
    dict set first_stage $name $first
  }
  close $plan

  set out [open $stitched_file w]
  puts $out "# chain position instance kind clock_net"
  set latches 0
  dict for {chain members} $chains {
    set port [expr {$first_port + $chain}]
    set start [scan_port_location $block "$in_prefix\[$port\]"]

    # Groups by domain, then by edge
    set domains {}
    foreach member $members {
      lassign $member name domain
      if {[lsearch -exact $domains $domain] < 0} {
        lappend domains $domain
      }
    }
    set groups {}
    foreach domain $domains {
      foreach edge {L H} {
        set names {}
        foreach member $members {
          lassign $member name member_domain
          set master [[[$block findInst $name] getMaster] getName]
          if {$member_domain eq $domain && [string match "SDF${edge}*" $master]} {
            lappend names $name
          }
        }
        if {[llength $names] > 0} {
          set order [scan_order $block $names $start]
          lappend groups [list $domain $edge $order]
          set start [scan_location [$block findInst [lindex $order end]]]
        }
      }
    }

    # Keep a synchronizer's first stage off the end of the chain
    lassign [lindex $groups end] domain edge order
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict get $first_stage [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain has only synchronizer first stages in its last group"
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
    lset groups end [list $domain $edge $order]

    # Wires
    set previous_net [scan_port_net $block "$in_prefix\[$port\]"]
    set previous_domain ""
    set previous_inst ""
    set position 0
    foreach group $groups {
      lassign $group domain edge order
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set launch_edge [string index [[$previous_inst getMaster] getName] 3]
        set master [expr {$launch_edge eq "H" ? $latch_low : $latch_high}]
        set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$latches"]
        set clock_net [scan_net_of $previous_inst CLK]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous_net
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $latch_net
        set box [$previous_inst getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        puts $out [list $chain $position [$latch getName] lockup [$clock_net getName]]
        incr position
        incr latches
        set previous_net $latch_net
      }
      foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        puts $out [list $chain $position $name flop [[scan_net_of $inst CLK] getName]]
        incr position
        set previous_net [scan_net_of $inst QN]
        set previous_inst $inst
      }
      set previous_domain $domain
    }

    # Scan output, taken off its tie cell
    set bterm [$block findBTerm "$out_prefix\[$port\]"]
    if {$bterm eq "NULL"} {
      error "scan port $out_prefix\[$port\] does not exist"
    }
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
      $bterm disconnect
      if {[llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }
    }
    $bterm connect $previous_net
    puts "scan: chain $chain ($in_prefix\[$port\] to $out_prefix\[$port\]) stitched with $position elements"
  }
  close $out
  puts "scan: $latches lockup latches"
}
