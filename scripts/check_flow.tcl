# CI checks of a placed block, run by make in an ORFS session

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_flow: FAIL $message"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]
set block [ord::get_db_block]
set sdc $::env(FLOW_SDC)
puts "check_flow: [$block getName] from $::env(FLOW_ODB) with [file tail $sdc]"

# Constraints that match nothing
# OpenSTA only warns when an SDC name matches no object, so every warning
# given while the SDC is read fails the check.
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {Warning:*} $line]} {
    fail "[file tail $sdc]: $line"
  }
}

# Unconstrained endpoints
# check_setup also lists the port of a forwarded clock, whose generated clock
# is the reference of its own data, and inputs that drive nothing in this mode
# (a clock the mode does not select, or a scan input before stitching). It
# also lists registers behind a clock gate whose enable or test enable is held
# at 1 by case analysis, because OpenSTA passes no edge through such a gate.
# Sign-off times those registers. All three are counted and left out here.
set timed_endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict set timed_endpoints [get_full_name $pin] 1
}
proc drives_endpoints {port} {
  global timed_endpoints
  foreach pin [sta::get_fanout -from [get_ports $port] -flat -endpoints_only] {
    if {[dict exists $timed_endpoints [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}
# check_setup prints names as they are, so brackets are escaped before they
# are looked up again.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc behind_held_gate {pin_name} {
  set pin [get_pins -quiet [escaped $pin_name]]
  if {$pin eq ""} {
    return 0
  }
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [get_cells [string map {\\[ [ \\] ]} [$driver getName]]]
      foreach enable {SE ENA} {
        if {[sta::pin_sim_logic_value [$gate find_pin $enable]] eq "1"} {
          return 1
        }
      }
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}
# The registers behind a held gate have no clock edge, so the timer finds no
# startpoint for their outputs. The netlist is walked back from the port
# through up to six levels of gates instead: the output counts as launched
# behind held gates when every register reached is behind one and no input
# port is reached.
proc launched_behind_held_gate {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [escaped $port]]
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$bterm getNet]]
  set registers 0
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} {
          return 0
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          incr registers
          if {![behind_held_gate [string map {\\ {}} [$driver getName]]/CLK]} {
            return 0
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [expr {$registers > 0 && [llength $nets] == 0}]
}
# An input of a register whose data come only from registers behind held
# gates has no launching edge either. The netlist is walked back from the
# pin through up to eight levels of gates.
proc fed_from_held_gate {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $inst_name]]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$iterm getNet]]
  set seen {}
  set held 0
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver_iterm [$net getITerms] {
        if {![$driver_iterm isOutputSignal]} {
          continue
        }
        set driver [$driver_iterm getInst]
        if {[$driver findITerm CLK] ne "NULL"} {
          if {![behind_held_gate [string map {\\ {}} [$driver getName]]/CLK]} {
            return 0
          }
          set held 1
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $held
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set topic ""
set left_out {}
set missing {}
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> topic]} {
    continue
  }
  if {![regexp {^\s+(\S.*)$} $line -> name] || $topic eq ""} {
    continue
  }
  if {[dict exists $clock_ports $name] && [regexp {output|unconstrained} $topic]} {
    dict lappend left_out "ports of generated clocks ($topic)" $name
  } elseif {[string match {input port*} $topic] && ![drives_endpoints $name]} {
    dict lappend left_out "inputs that drive nothing in this mode" $name
  } elseif {[string match {unconstrained endpoint*} $topic] && [behind_held_gate $name]} {
    dict lappend left_out "registers behind clock gates held open" $name
  } elseif {[string match {unconstrained endpoint*} $topic] && [fed_from_held_gate $name]} {
    dict lappend left_out "register inputs fed from registers behind clock gates held open" $name
  } elseif {[string match {unconstrained endpoint*} $topic] && [launched_behind_held_gate $name]} {
    dict lappend left_out "outputs launched behind clock gates held open" $name
  } else {
    dict lappend missing $topic $name
  }
}
dict for {reason names} $left_out {
  puts "check_flow: left out, [llength $names] $reason: [lrange $names 0 5]"
}
dict for {topic names} $missing {
  fail "[llength $names] $topic: [lrange $names 0 9]"
}

# Macro placement
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed before placement"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_flow: [llength $macros] macros"

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: passed"
