# Floorplan and scan targets of a placed block, run by make in an ORFS session

# A miss whose key (DESIGN/floorplan/ITEM) stands in signoff/pending is
# printed as pending and does not fail the check. A pending row under which
# nothing fails is stale and fails the check.
set failures {}
proc fail {item message} {
  global failures design
  dict lappend failures $design/floorplan/$item $message
  puts "check_floorplan: FAIL $item: $message"
}
proc note {message} {
  puts "check_floorplan: $message"
}

# Targets
# Pins are matched to their edge by the first pattern that fits. Utilization
# is cell area (taps included, fill left out) over the core, against the
# plan's 58% with 3 points either way for placement buffers and sizing.
set targets [dict create nmb_port {
  utilization 58.0
  tolerance 3.0
  core_margin 1.08
  corner_keepout 2.0
  pin_layers {north M5 south M5 east M4 west M4}
  edges {
    {rx_fclk rx_link* tx_fclk tx_link* fabric_req_* fabric_rsp_*} north
    {xbar_* cfg_* stat_* core_clk fab_clk test_clk core_rst_n fab_rst_n test_mode scan_en scan_in* scan_out*} south
  }
  middle {core_clk fab_clk test_clk core_rst_n fab_rst_n test_mode scan_en scan_in* scan_out*}
  middle_span 4.5
  centered core_clk
  scan_enable scan_en
  slvt_share 35.0
}]

read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]
proc target {key} {
  global target
  return [dict get $target $key]
}
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  global scale
  return [expr {double($value) / $scale}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
note "$design from $::env(FLOW_ODB)"

# Utilization and Vt share
set cell_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
note [format "utilization %.1f%% (%.0f um2 of cells on %.0f um2 of core), target %.0f%% +/- %.0f" \
  $utilization $cell_area $core_area [target utilization] [target tolerance]]
if {abs($utilization - [target utilization]) > [target tolerance]} {
  fail utilization [format "utilization %.1f%% is outside %.0f%% +/- %.0f" $utilization [target utilization] [target tolerance]]
}
set share [expr {100.0 * $slvt / $cells}]
note [format "SLVT %d of %d cells (%.1f%%), limit %.0f%%" $slvt $cells $share [target slvt_share]]
if {$share > [target slvt_share]} {
  fail slvt_share [format "SLVT share %.1f%% is over %.0f%%" $share [target slvt_share]]
}

# Keep-outs
foreach {side inset} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
                           south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {[um $inset] < [target core_margin] - 0.001} {
    fail core_margin "core margin on the $side side is [um $inset] um, under [target core_margin]"
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$outside} {
  fail cells_outside_core "$outside cells lie outside the core"
}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach box $boxes {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail regions "region [$region getName] reaches outside the core"
    }
  }
  set strays 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
      set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strays
      }
    }
  }
  note "region [$region getName]: $members members, $strays outside"
  if {$strays} {
    fail regions "$strays members of region [$region getName] lie outside it"
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail blockages "[$inst getName] overlaps a placement blockage"
    }
  }
}

# Supply straps on each routing layer, as intervals across their direction
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# Pins: edge, layer, corners, straps
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  foreach {patterns side} [target edges] {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail pin_edges "pin $name has no edge in the targets"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pin_edges "pin $name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    switch $edge {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]; set low [$die xMin]; set high [$die xMax] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]; set low [$die xMin]; set high [$die xMax] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]; set low [$die yMin]; set high [$die yMax] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]; set low [$die yMin]; set high [$die yMax] }
    }
    if {!$on_edge} {
      fail pin_edges "pin $name is not on the $edge edge"
    }
    if {$layer ne [dict get [target pin_layers] $edge]} {
      fail pin_layers "pin $name is on $layer, not [dict get [target pin_layers] $edge]"
    }
    if {[um [expr {$along - $low}]] < [target corner_keepout] || [um [expr {$high - $along}]] < [target corner_keepout]} {
      fail pin_corners "pin $name is within [target corner_keepout] um of a corner"
    }
    set spacing [[$box getTechLayer] getSpacing]
    foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
      lassign $strap x0 y0 x1 y1
      if {$edge in {north south} && [$box xMin] - $spacing < $x1 && $x0 < [$box xMax] + $spacing} {
        fail pin_straps "pin $name is on the track of a $layer strap"
      }
      if {$edge in {east west} && [$box yMin] - $spacing < $y1 && $y0 < [$box yMax] + $spacing} {
        fail pin_straps "pin $name is on the track of a $layer strap"
      }
    }
    foreach pattern [target middle] {
      if {[string match $pattern $name] && abs([um [expr {$along - $middle_x}]]) > [target middle_span]} {
        fail pin_middle "pin $name is more than [target middle_span] um from the middle of the $edge edge"
      }
    }
    if {$name eq [target centered] && $along != $middle_x} {
      fail pin_centre "pin $name is [um [expr {$along - $middle_x}]] um from the middle of the $edge edge"
    }
  }
}
note "$signal_pins signal pins checked for edge, layer and keep-outs"

# Routing layers
set limits [read [open $::env(LIMITS_FILE)]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  error "no \[routing\] layers in $::env(LIMITS_FILE)"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
note "routing up to $top_layer, supply up to $top_supply_layer, flow MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
  fail routing_layers "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above $top_layer"
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fail routing_layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
dict for {layer boxes} $straps {
  if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
    fail routing_layers "[llength $boxes] supply shapes on $layer, above $top_supply_layer"
  }
}
foreach net {VDD VSS} {
  set supply_pins [lmap bterm [[$block findNet $net] getBTerms] { llength [$bterm getBPins] }]
  if {[tcl::mathop::+ 0 {*}$supply_pins] == 0} {
    fail supply_pins "$net has no supply pin"
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          fail supply_pins "supply pin of $net on [[$box getTechLayer] getName], not $top_supply_layer"
          break
        }
      }
    }
  }
}

# Scan
set enable_net [[$block findBTerm [target scan_enable]] getNet]
set scan {}
set plain 0
set asynchronous 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $name]} {
    incr plain
  } elseif {[string match DFFASR* $name]} {
    incr asynchronous
  } elseif {[string match SDF* $name]} {
    dict set scan [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      fail scan_enable "scan flop [$inst getName] has SE off [target scan_enable]"
    }
  }
}
note "[dict size $scan] scan flops, $plain plain flops, $asynchronous flops with asynchronous set or reset (no scan twin)"
if {$plain} {
  fail scan_swap "$plain flops were not swapped to scan flops"
}
set plan_file $::env(RESULTS_DIR)/scan_chains.txt
set chains {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain name domain first_stage
  if {![dict exists $scan $name]} {
    fail scan_plan "scan plan names $name, which is not a scan flop"
    continue
  }
  dict incr scan $name
  dict lappend chains $chain [list $name $first_stage]
}
close $plan
dict for {name count} $scan {
  if {$count != 1} {
    fail scan_plan "scan flop $name is in the plan $count times"
  }
}
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  fail scan_plan "scan plan has [dict size $chains] chains, not $::env(SCAN_CHAINS)"
}
dict for {chain members} $chains {
  note "scan chain $chain: [llength $members] flops"
  if {[llength $members] > $::env(SCAN_CHAIN_LIMIT)} {
    fail scan_chain_length "scan chain $chain has [llength $members] flops, over $::env(SCAN_CHAIN_LIMIT)"
  }
  if {[lindex $members end 1]} {
    fail scan_chain_ends "scan chain $chain ends on a synchronizer first stage, [lindex $members end 0]"
  }
}

# Verdict
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  foreach line [split [read [open $pending_file]] "\n"] {
    if {[regexp "^($design/floorplan/\\S+)" $line -> key]} {
      dict set pending $key 1
    }
  }
}
set open 0
dict for {key messages} $failures {
  if {[dict exists $pending $key]} {
    puts "check_floorplan: pending $key ([llength $messages] items)"
  } else {
    incr open
  }
}
dict for {key value} $pending {
  if {![dict exists $failures $key]} {
    puts "check_floorplan: FAIL $key stands in signoff/pending, but nothing fails under it"
    incr open
  }
}
if {$open} {
  puts "check_floorplan: $open items failed"
  exit 1
}
puts "check_floorplan: passed"
