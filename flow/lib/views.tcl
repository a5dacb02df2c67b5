# Abstract LEF and a Liberty timing model of one corner, for the top
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]

# write_timing_model counts the driving cell of the clock port into every arc
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

# The routed block's extracted parasitics where they exist. ASAP7 has one
# set of extraction rules, so the same SPEF serves every corner.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {$::env(FLOW_ODB) eq "6_final.odb"} {
  if {![file exists $spef]} {
    error "views: $spef is missing"
  }
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clock latency inside the block, which the top's tree balances against
source [file join [file dirname [info script]] clock.tcl]
clock_latency_summary {core_clk rx_fclk fab_clk} $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt

set liberty $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# Forwarded clock
# The model gives the tx_fclk output only arcs from tx_fclk itself, the
# clock that the SDC defines on it, and none from core_clk. At the top the
# generated clock on each tx_fclk pin then found no path from core_clk and
# had no latency, and every tx_link output missed setup by up to 750 ps
# (sign-off, run r20); the falling-edge table of that arc also changed
# between sessions. The pin gets instead one inverting arc from core_clk
# with the delay and slew of this corner, read from the tx_fclk clock path
# of the tx_link checks with no derating and the SDC's 4 fF output load.
if {[llength [get_ports -quiet tx_fclk]] == 1} {
  unset_timing_derate
  set probe [get_ports {tx_link[0]}]
  set_output_delay -clock tx_fclk -clock_fall -max 0 -add_delay $probe
  set report [sta::redirect_string_begin]
  report_checks -to $probe -path_delay max -format full_clock_expanded \
    -fields {slew} -digits 3 -endpoint_path_count 8 -group_path_count 8
  set report [sta::redirect_string_end]
  set edge ""
  set arcs [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock tx_fclk \((rise|fall) edge\)} $line -> delay time edge]} {
      set edge_time $time
    } elseif {$edge ne "" && [regexp {^\s*([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+tx_fclk \(out\)} $line -> slew delay time]} {
      dict set arcs $edge [list [format %.3f [expr {$time - $edge_time}]] $slew]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $arcs $edge]} {
      error "views: no tx_fclk $edge edge in the clock paths of tx_link\[0\]"
    }
  }
  lassign [dict get $arcs rise] rise_delay rise_slew
  lassign [dict get $arcs fall] fall_delay fall_slew
  puts "views: tx_fclk from core_clk, rise $rise_delay ps (slew $rise_slew), fall $fall_delay ps (slew $fall_slew)"
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"tx_fclk\") \{" $text]
  if {$start < 0} {
    error "views: no tx_fclk pin in $liberty"
  }
  set depth 0
  set end -1
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        set end $index
        break
      }
    }
  }
  if {$end < 0 || ![regexp {capacitance : ([0-9.]+);} [string range $text $start $end] -> capacitance]} {
    error "views: cannot read the tx_fclk pin of $liberty"
  }
  set pin [join [list \
    "pin(\"tx_fclk\") \{" \
    "      direction : output;" \
    "      capacitance : $capacitance;" \
    "      timing() \{" \
    "        related_pin : \"core_clk\";" \
    "        timing_sense : negative_unate;" \
    "        timing_type : combinational;" \
    "        cell_rise(scalar) \{ values(\"$rise_delay\"); \}" \
    "        rise_transition(scalar) \{ values(\"$rise_slew\"); \}" \
    "        cell_fall(scalar) \{ values(\"$fall_delay\"); \}" \
    "        fall_transition(scalar) \{ values(\"$fall_slew\"); \}" \
    "      \}" \
    "    \}"] "\n"]
  set file [open $liberty w]
  puts -nonewline $file [string replace $text $start $end $pin]
  close $file
}
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Obstructions as the layout has them
  # The writer gives every occupied layer one box, from the outermost shape
  # of any layer to the die edge, which blocked M1 and the implant layers
  # beyond the rows and every layer in the 1.08 um margins beside them. The
  # top's rows stop 1.08 um short of the partitions, and its channel routes
  # run in that gap, so each layer's obstruction is instead the bounding box
  # of its own shapes: the pins and obstructions of every cell's master, and
  # the signal and supply wires with their vias. The boxes move with the
  # outermost shapes, so a rebuild can change the abstract, and with it the
  # top's synthesis stamp.
  set ::occupied [dict create]
  proc occupy {layer x0 y0 x1 y1} {
    if {[dict exists $::occupied $layer]} {
      lassign [dict get $::occupied $layer] a b c d
      set x0 [expr {min($a, $x0)}]
      set y0 [expr {min($b, $y0)}]
      set x1 [expr {max($c, $x1)}]
      set y1 [expr {max($d, $y1)}]
    }
    dict set ::occupied $layer [list $x0 $y0 $x1 $y1]
  }

  # A via's boxes are relative to its origin, and its shape is their union.
  proc occupy_via {via x y} {
    set boxes [$via getBoxes]
    set dx [expr {$x - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
    set dy [expr {$y - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        occupy [$layer getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
          [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]
      }
    }
  }

  # Cells
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      set shapes {}
      foreach box $boxes {
        if {[$box getTechLayer] ne "NULL"} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set masters $name $shapes
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set w [$box getDX]
    set h [$box getDY]
    set orient [$inst getOrient]
    foreach shape [dict get $masters $name] {
      lassign $shape layer a b c d
      switch -- $orient {
        R0 { occupy $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}] }
        MX { occupy $layer [expr {$x + $a}] [expr {$y + $h - $d}] [expr {$x + $c}] [expr {$y + $h - $b}] }
        MY { occupy $layer [expr {$x + $w - $c}] [expr {$y + $b}] [expr {$x + $w - $a}] [expr {$y + $d}] }
        R180 { occupy $layer [expr {$x + $w - $c}] [expr {$y + $h - $d}] [expr {$x + $w - $a}] [expr {$y + $h - $b}] }
        default { error "views: [$inst getName] has orientation $orient" }
      }
    }
  }

  # Signal and supply wires
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            occupy [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          } elseif {[$shape getTechVia] ne "NULL"} {
            occupy_via [$shape getTechVia] [$shape xMin] [$shape yMin]
          } else {
            occupy_via [$shape getVia] [$shape xMin] [$shape yMin]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          occupy [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        } elseif {[$sbox getTechVia] ne "NULL"} {
          occupy_via [$sbox getTechVia] [$sbox xMin] [$sbox yMin]
        } else {
          occupy_via [$sbox getBlockVia] [$sbox xMin] [$sbox yMin]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # The writer's obstructed layers, each with its own box
  set micron [$block getDbUnitsPerMicron]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: no obstruction section in $lef"
  }
  set layers [regexp -all -inline {LAYER \S+ ;} [string range $text $start $end]]
  if {[llength $layers] == 0} {
    error "views: no obstructed layer in $lef"
  }
  # A box that ends within reach of the outline is carried out to it. On
  # run r27l's abstract M3 ended 31 nm inside the inner edge (wires to the
  # M5 pins there), and the top's router left 41 M3 wire ends 17 nm beyond
  # that box, 1 nm short of M3's spacing, in the gap that it could not use.
  # With the box on the outline, the top keeps its spacing from the edge.
  # The pin layer keeps its box, since the pins themselves reach the edge.
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set reach [expr {round(0.1 * $micron)}]
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set section "\n  OBS"
  foreach layer $layers {
    set name [lindex $layer 1]
    if {![dict exists $::occupied $name]} {
      error "views: the writer obstructs $name, where the layout has no shape"
    }
    set box [dict get $::occupied $name]
    if {$name ni $pin_layers && [[$block getTech] findLayer $name] ne "NULL"
        && [[[$block getTech] findLayer $name] getType] eq "ROUTING"} {
      lassign $box x0 y0 x1 y1
      lassign $outline ox0 oy0 ox1 oy1
      if {$x0 - $ox0 <= $reach} { set x0 $ox0 }
      if {$y0 - $oy0 <= $reach} { set y0 $oy0 }
      if {$ox1 - $x1 <= $reach} { set x1 $ox1 }
      if {$oy1 - $y1 <= $reach} { set y1 $oy1 }
      set box [list $x0 $y0 $x1 $y1]
    }
    set box [lmap value $box {expr {double($value) / $micron}}]
    append section "\n    $layer\n     [format "RECT %g %g %g %g ;" {*}$box]"
    puts [format "views: %s obstructed over %g %g %g %g" $name {*}$box]
  }
  set file [open $lef w]
  puts -nonewline $file [string replace $text $start [expr {$end - 1}] $section]
  close $file
}
