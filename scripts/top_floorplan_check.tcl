# Floorplan, scan and Vt checks of the top on a floorplanned or placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures {}
set lines {}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

proc judge {ok item detail} {
  lappend ::lines [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend ::failures $item
  }
}

proc area_of {inst} {
  set box [$inst getBBox]
  return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [um [$die yMax]]
set die_width [um [$die xMax]]

# Instances by kind
set partitions {}
set srams {}
set cell_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    nmb_port { lappend partitions $inst; continue }
    fakeram_256x64 { lappend srams $inst; continue }
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
judge [expr {[llength $partitions] == 8}] partitions "[llength $partitions] instances of nmb_port"
judge [expr {[llength $srams] == 16}] srams "[llength $srams] instances of fakeram_256x64"

# Utilization
# Top cells and SRAMs over the core less the partitions. The outline is sized
# for the 52% target, and the placed top must lie within 1.5 points of it.
# Before placement the figure can only lie below it.
set sram_area 0
foreach inst $srams {
  set sram_area [expr {$sram_area + [area_of $inst]}]
}
set partition_area 0
foreach inst $partitions {
  set partition_area [expr {$partition_area + [area_of $inst]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
set placed [string match 3_* [file tail $::env(FLOW_ODB)]]
set lowest [expr {$placed ? 50.5 : 0.0}]
judge [expr {$utilization >= $lowest && $utilization <= 53.5}] utilization \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core less partitions %.0f um2)" $utilization $cell_area $sram_area $free_area]

# Vt mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
judge [expr {$cells > 0 && $share <= 35.0}] slvt_share [format "%.1f%% of %d cells" $share $cells]

# Partitions
# North row N against the north edge, south row FS against the south edge,
# channels of 12 um at most.
set rows {north {} south {}}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  set box [$inst getBBox]
  if {$port < 4} {
    set ok [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$die yMax]}]
    dict lappend rows north [list [um [$box xMin]] [um [$box xMax]]]
  } else {
    set ok [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$die yMin]}]
    dict lappend rows south [list [um [$box xMin]] [um [$box xMax]]]
  }
  judge $ok "[$inst getName] placement" "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}
dict for {row spans} $rows {
  set spans [lsort -real -index 0 $spans]
  set widest 0
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1])}]
  }
  judge [expr {[llength $spans] == 4 && $widest <= 12.0}] "$row channels" [format "widest %.3f um" $widest]
}

# SRAM pairs
# The lower row macro of a pair is FN and the upper row macro N, with the
# pins of both on a 12 um channel between them.
foreach inst $srams {
  if {![regexp {u_bank(\d+)\W+u_sram_(lower|upper)_half(\d)} [$inst getName] -> bank row half]} {
    judge 0 "[$inst getName]" "no bank, row and half in the name"
    continue
  }
  dict set pair "$bank $half" $row $inst
}
foreach key [lsort [dict keys $pair]] {
  set lower [dict get $pair $key lower]
  set upper [dict get $pair $key upper]
  set channel [um [expr {[[$upper getBBox] xMin] - [[$lower getBBox] xMax]}]]
  set ok [expr {[$lower getOrient] eq "MY" && [$upper getOrient] eq "R0" && abs($channel - 12.0) < 0.06}]
  judge $ok "bank [lindex $key 0] half [lindex $key 1] pair" [format "%s and %s, channel %.3f um" [$lower getOrient] [$upper getOrient] $channel]
}

# Strip rows
# Rows in the strips between the macros and the partition rows, above and
# below every macro
set port_height [um [[[lindex $partitions 0] getMaster] getHeight]]
set bare {}
foreach inst $srams {
  set macro [$inst getBBox]
  set below 0
  set above 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
      continue
    }
    if {[um [$box yMin]] >= $port_height && [$box yMax] <= [$macro yMin]} {
      incr below
    }
    if {[$box yMin] >= [$macro yMax] && [um [$box yMax]] <= $die_height - $port_height} {
      incr above
    }
  }
  if {$below == 0 || $above == 0} {
    lappend bare [$inst getName]
  }
}
judge [expr {[llength $bare] == 0}] "strip rows" "[llength $bare] macros without rows above and below [lrange $bare 0 2]"

# Pin sides
proc pin_side {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  if {[regexp {^(rx_fclk|rx_link|tx_fclk|tx_link|fabric)(\d)} $name -> kind port]} {
    set side [expr {$port < 4 ? "north" : "south"}]
  } elseif {[regexp {^(pt_west_in|pt_east_out)} $name]} {
    set side east
  } else {
    set side west
  }
  if {[pin_side $name] ne $side} {
    lappend wrong "$name [pin_side $name]"
  }
}
judge [expr {[llength $wrong] == 0}] "pin sides" "[llength $wrong] misplaced [lrange $wrong 0 4]"

# Routing layers
judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal layers" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"} {
        dict incr strap_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set upper [lmap layer {M6 M7} { expr {[dict exists $strap_layers $layer] ? $layer : [continue]} }]
judge [expr {[llength $upper] == 0 && [dict exists $strap_layers M8] && [dict exists $strap_layers M9]}] "supply layers" \
  "straps on [lsort [dict keys $strap_layers]]"

# Macro supplies
# Every supply pin of a macro must meet a via of the grid that stands on the
# pin's own layer inside the macro.
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      dict lappend vias "[$net getName] [[$via getBottomLayer] getName]" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set floating {}
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set found 0
    if {$net ne "NULL" && [dict exists $vias "[$net getName] $layer"]} {
      foreach via [dict get $vias "[$net getName] $layer"] {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $floating] == 0}] "macro supplies" "[llength $floating] supply pins without a via [lrange $floating 0 3]"

# Rail stacks
# Every M2 rail must reach the M5 straps through a via stack at least every
# 12 um along its length, counted from either end. The strips' M5 pattern
# is 5.4 um, and a channel or margin row reaches its pair within 6 um. In
# run r27 the rail of each strip's row next to the partitions had stacks
# only in the channels and margins, up to 102.6 um apart, and sign-off read
# 16.6% of static drop on the south one.
set rail_gap_limit 12.0
# The M4 to M5 vias of each supply, from the macro supplies' collection
set stacks {}
foreach net_name {VDD VSS} {
  if {[dict exists $vias "$net_name M4"]} {
    foreach via [dict get $vias "$net_name M4"] {
      lassign $via x0 y0 x1 y1
      dict lappend stacks "$net_name [expr {($y0 + $y1) / 2}]" [expr {($x0 + $x1) / 2}]
    }
  }
}
set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2" && [$sbox getDX] > [$sbox getDY]} {
        lappend rails [list $net_name [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
}
set long_gaps {}
set widest 0.0
foreach rail $rails {
  lassign $rail name x0 x1 y
  set xs {}
  if {[dict exists $stacks "$name $y"]} {
    foreach x [dict get $stacks "$name $y"] {
      if {$x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
  }
  set previous $x0
  set gap 0
  foreach x [concat [lsort -integer $xs] $x1] {
    set gap [expr {max($gap, $x - $previous)}]
    set previous $x
  }
  set widest [expr {max($widest, [um $gap])}]
  if {[um $gap] > $rail_gap_limit} {
    lappend long_gaps [format "%s rail at y %.3f (x %.1f to %.1f): %.1f um" $name [um $y] [um $x0] [um $x1] [um $gap]]
  }
}
judge [expr {[llength $rails] > 0 && [llength $long_gaps] == 0}] "rail stacks" \
  [format "%d rails, widest gap between stacks %.1f um, %d over %.0f um %s" [llength $rails] $widest [llength $long_gaps] $rail_gap_limit [lrange $long_gaps 0 2]]

# Pass-through regions
foreach name {east_stage1 east_stage2 west_stage1 west_stage2} {
  set region [$block findRegion $name]
  set flops 0
  if {$region ne "NULL"} {
    foreach inst [[lindex [$region getGroups] 0] getInsts] {
      if {[$inst findITerm CLK] ne "NULL"} {
        incr flops
      }
    }
  }
  judge [expr {$flops == 288}] "region $name" "$flops flops"
}

# Scan chains
# At most 1,200 flops a chain, three chains, and no chain ends on the first
# stage of a synchronizer.
set plan_file $::env(RESULTS_DIR)/scan_chains.txt
if {![file exists $plan_file]} {
  judge 0 "scan chains" "no chain plan at $plan_file"
} else {
  set chains {}
  set stream [open $plan_file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line chain name domain first_stage
    dict lappend chains $chain $first_stage
  }
  close $stream
  set longest [tcl::mathfunc::max 0 {*}[lmap flags [dict values $chains] { llength $flags }]]
  set bad_ends [llength [lmap flags [dict values $chains] { expr {[lindex $flags end] ? 1 : [continue]} }]]
  judge [expr {[dict size $chains] == $::env(SCAN_CHAINS) && $longest <= $::env(SCAN_CHAIN_LIMIT) && $bad_ends == 0}] "scan chains" \
    "[dict size $chains] chains, longest $longest flops, $bad_ends ending on a first stage"
}

# Report
set report [open $::env(CHECK_REPORT) w]
puts $report "Top checks on $::env(FLOW_ODB)"
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
if {[llength $failures] > 0} {
  puts stderr "top checks failed: [join $failures {, }]"
  exit 1
}
