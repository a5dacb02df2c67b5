# Scan flops and chain plan

# Swap every plain flop for its scan twin (DFFHQNx2 to SDFHx2, DFFLQN to SDFL),
# keeping its name, nets and region. SE goes to the scan enable port. Until the
# chains are stitched, SI takes the flop's own output, so shift holds its value.
# Flops with an asynchronous set or reset have no scan twin and stay as they are.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port has no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
  return [lsort -dictionary $flops]
}

# Functional clock of a flop, as the timer sees it
proc flop_domain {name} {
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [lsort [get_full_name $clocks]]
}

# First stage of a synchronizer: its data comes from a flop of another clock
# through nothing but buffers and inverters.
proc is_first_stage {name domains} {
  set net [[[[ord::get_db_block] findInst $name] findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getName]
    if {[dict exists $domains $source]} {
      return [expr {[dict get $domains $source] ne [dict get $domains $name]}]
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Split the scan flops into chains of near equal length, grouped by clock domain
# so that few chains cross between clock branches. A chain never ends on the
# first stage of a synchronizer. Stitching by placement reorders each chain.
proc scan_plan_chains {chains limit file_name} {
  set domains {}
  set pairs {}
  foreach name [scan_flops] {
    set domain [flop_domain $name]
    dict set domains $name $domain
    lappend pairs [list $name $domain]
  }
  set names [lmap pair [lsort -index 1 $pairs] { lindex $pair 0 }]
  set length [expr {int(ceil(double([llength $names]) / $chains))}]

  set plan [open $file_name w]
  puts $plan "# chain flop domain first_stage"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $names [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    for {set turn 0} {$turn < [llength $members] && [is_first_stage [lindex $members end] $domains]} {incr turn} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set crossings 0
    set previous ""
    foreach name $members {
      set domain [dict get $domains $name]
      if {$previous ne "" && $domain ne $previous} {
        incr crossings
      }
      set previous $domain
      puts $plan [list $chain $name $domain [is_first_stage $name $domains]]
    }
    puts "scan: chain $chain has [llength $members] flops and $crossings clock crossings"
    if {[llength $members] > $limit} {
      puts "scan: chain $chain is over the limit of $limit flops"
    }
  }
  close $plan
}
