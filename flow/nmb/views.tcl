# Liberty timing model of the routed top at one corner, for the chip

# Libraries of the corner
# The partitions are read as their Liberty view of the same corner. The SRAM
# has a typical view only, which serves every corner.
set corner $::env(VIEW_CORNER)
set cells [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set partition_lib $::env(PORT_VIEWS)/nmb_port_$corner.lib
foreach lib [concat $::env($cells) $::env(SRAM_LIB) $partition_lib] {
  if {![file exists $lib]} {
    error "views: $lib is missing"
  }
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# write_timing_model counts the driving cell of the clock port into every arc
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

# ASAP7 has one set of extraction rules, so the routed top's one SPEF serves
# every corner.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {![file exists $spef]} {
  error "views: $spef is missing"
}
read_spef $spef

set liberty $::env(RESULTS_DIR)/nmb_$corner.lib
write_timing_model -library_name nmb_$corner $liberty

# Index of the brace that closes the group opening at start, or -1
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  return -1
}

set file [open $liberty]
set text [read $file]
close $file

# Forwarded clocks
# As in the partition's view, write_timing_model gives each tx_fclk output
# only arcs from itself, the generated clock that the SDC defines on it, and
# none from core_clk, so the chip would find no latency for that clock and
# time every tx_link output against a clock at zero. Each pin gets instead one
# inverting arc from core_clk with the delay and slew of this corner, read
# from the tx_fclk clock path of a tx_link check with no derating and the
# SDC's 4 fF output load.
unset_timing_derate
foreach n {0 1 2 3 4 5 6 7} {
  set probe [get_ports "tx_link${n}\[0\]"]
  set_output_delay -clock tx_fclk$n -clock_fall -max 0 -add_delay $probe
  set report [sta::redirect_string_begin]
  report_checks -to $probe -path_delay max -format full_clock_expanded \
    -fields {slew} -digits 3 -endpoint_path_count 8 -group_path_count 8
  set report [sta::redirect_string_end]
  set edge ""
  set arcs [dict create]
  foreach line [split $report "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+clock tx_fclk$n \\((rise|fall) edge\\)" $line -> delay time edge]} {
      set edge_time $time
    } elseif {$edge ne "" && [regexp "^\\s*(\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[v^\]\\s+tx_fclk$n \\(out\\)" $line -> slew delay time]} {
      dict set arcs $edge [list [format %.3f [expr {$time - $edge_time}]] $slew]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $arcs $edge]} {
      error "views: no tx_fclk$n $edge edge in the clock paths of tx_link$n\[0\]"
    }
  }
  lassign [dict get $arcs rise] rise_delay rise_slew
  lassign [dict get $arcs fall] fall_delay fall_slew
  puts "views: tx_fclk$n from core_clk, rise $rise_delay ps (slew $rise_slew), fall $fall_delay ps (slew $fall_slew)"

  set start [string first "pin(\"tx_fclk$n\") \{" $text]
  if {$start < 0} {
    error "views: no tx_fclk$n pin in $liberty"
  }
  set end [group_end $text $start]
  if {$end < 0 || ![regexp {capacitance : ([0-9.]+);} [string range $text $start $end] -> capacitance]} {
    error "views: cannot read the tx_fclk$n pin of $liberty"
  }
  set pin [join [list \
    "pin(\"tx_fclk$n\") \{" \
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
  set text [string replace $text $start $end $pin]
}

# Clock insertion
# The model's own clock tree paths leave out the partitions' insertion
# behind their clock pins: every rx_fclk pin had 0 ps, and core_clk's
# earliest sink 293 ps at the slow corner where flat timing finds 438 ps
# (run r25). Each clock pin gets instead the earliest and the latest arrival
# of either edge at a register or SRAM clock pin of the top, or at a
# partition's clock pin plus the partition's own clock tree path.
set file [open $partition_lib]
set partition_text [read $file]
close $file
set internal [dict create]
foreach name {core_clk fab_clk rx_fclk} {
  set start [string first "pin(\"$name\") \{" $partition_text]
  set end [group_end $partition_text $start]
  if {$start < 0 || $end < 0} {
    error "views: no $name pin in $partition_lib"
  }
  foreach {match side rise fall} [regexp -all -inline \
    {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
    [string range $partition_text $start $end]] {
    dict set internal $name $side rise $rise
    dict set internal $name $side fall $fall
  }
  if {[dict size [dict get $internal $name]] != 2} {
    error "views: cannot read the clock tree paths of $name in $partition_lib"
  }
}

set sinks [concat [sta::all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == nmb_port" *]]]
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  set clock_name [get_name $clock]
  set insertion [dict create]
  foreach pin $sinks {
    set offset {min {rise 0 fall 0} max {rise 0 fall 0}}
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "nmb_port"} {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $internal $port]} {
        continue
      }
      set offset [dict get $internal $port]
    }
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> found mark] &&
                $found eq $clock_name && ($mark eq "^") == ($transition eq "rise")} {
              set time [expr {[sta::time_sta_ui [expr {[$path arrival] - [$clock time $transition]}]] \
                + [dict get $offset $side $transition]}]
              dict lappend insertion "$side $transition" $time
            }
          }
          $paths finish
        }
      }
    }
  }
  if {[dict size $insertion] != 4} {
    error "views: $clock_name reaches no register, SRAM or partition clock pin"
  }
  set port [get_full_name [lindex [$clock sources] 0]]
  set start [string first "pin(\"$port\") \{" $text]
  set end [group_end $text $start]
  if {$start < 0 || $end < 0 || ![regexp {capacitance : ([0-9.]+);} [string range $text $start $end] -> capacitance]} {
    error "views: cannot read the $port pin of $liberty"
  }
  if {[regexp -all {timing\(\)} [string range $text $start $end]] != 2} {
    error "views: the $port pin of $liberty has arcs other than its clock tree paths"
  }
  set pin [list "pin(\"$port\") \{" "      direction : input;" "      clock : true;" "      capacitance : $capacitance;"]
  foreach side {min max} {
    set rise [format %.3f [tcl::mathfunc::$side {*}[dict get $insertion "$side rise"]]]
    set fall [format %.3f [tcl::mathfunc::$side {*}[dict get $insertion "$side fall"]]]
    lappend pin "      timing() \{" \
      "        timing_sense : positive_unate;" \
      "        timing_type : ${side}_clock_tree_path;" \
      "        cell_rise(scalar) \{ values(\"$rise\"); \}" \
      "        cell_fall(scalar) \{ values(\"$fall\"); \}" \
      "      \}"
    puts "views: $port $side insertion, rise $rise ps, fall $fall ps"
  }
  lappend pin "    \}"
  set text [string replace $text $start $end [join $pin "\n"]]
}

set file [open $liberty w]
puts -nonewline $file $text
close $file
