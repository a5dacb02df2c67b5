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
proc behind_held_gate {pin_name} {
  set pin [get_pins -quiet $pin_name]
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
proc launched_behind_held_gate {port} {
  set starts [sta::get_fanin -to [get_ports $port] -flat -startpoints_only]
  if {$starts eq ""} {
    return 0
  }
  foreach pin $starts {
    if {[sta::Pin_is_top_level_port $pin] || ![behind_held_gate [get_full_name $pin]]} {
      return 0
    }
  }
  return 1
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
  } elseif {[string match {unconstrained endpoint*} $topic] && ![catch {get_ports $name}] && [launched_behind_held_gate $name]} {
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
