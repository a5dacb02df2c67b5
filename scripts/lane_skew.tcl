# Receive and transmit lane skew of every port at one corner, flat, in sta

set ::flat_task "lane skew"
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

foreach name {LANE_REPORT LANE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {!$::clock_tree_built} {
  fail "lane skew needs propagated clocks (FLAT_CLOCKS=propagated)"
}
set rx_limit [limit LANE_RX_SKEW_LIMIT 40]
set tx_limit [limit LANE_TX_SKEW_LIMIT 60]
set insertion_limit [limit RX_INSERTION_LIMIT 350]

# Nominal delays
# The SDC's derates are dropped, and data and clock are compared within the
# late (max) and within the early (min) arrivals. The transmit data and
# tx_fclk share the core_clk tree down to the launch branch, and a late
# against early difference would count that common path twice. The derated
# windows are timed against the rx_link and tx_link budgets by
# flat_timing.tcl.
unset_timing_derate
# The arrivals are read from the timing graph, which the timer brings up to
# date only when asked for a result.
sta::worst_slack_cmd max

set report [open $::env(LANE_REPORT) w]
set table [open $::env(LANE_TABLE) w]
proc out {line} {
  puts $::report $line
  puts $line
}

# Range of a list of values
proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Per-bit measurements
# Each timed path from or to a link pin gives one row: the bit, its
# register, min or max, the data delay and the clock delay. A bit reached
# from more than one register, or from none, fails.
proc link_paths {direction port_pattern} {
  set rows {}
  if {$direction eq "rx"} {
    set ends [find_timing_paths -from [get_ports $port_pattern] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_edges_to_endpoint]
  } else {
    set ends [find_timing_paths -to [get_ports $port_pattern] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 4 -unique_edges_to_endpoint]
  }
  foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    if {$direction eq "rx"} {
      set bit [get_full_name [$start pin]]
      set register [get_full_name [[$end pin] instance]]
      set data [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
      set clock_name [sta::get_name [$end target_clk]]
      set clock_pins [get_pins -of_objects [[$end pin] instance] -filter "is_register_clock"]
      if {[llength $clock_pins] != 1} {
        fail "$register has [llength $clock_pins] clock pins"
      }
      set clock [clock_latency [lindex $clock_pins 0] $clock_name [$end min_max]]
    } else {
      set bit [get_full_name [$end pin]]
      set register [get_full_name [[$start pin] instance]]
      if {![regexp {^\S+ \S+ \S+ (\S+) (\S)} [$start tag] -> clock_name clock_edge] || $clock_edge ne "^"} {
        fail "$bit is not launched on a rising clock edge: [$start tag]"
      }
      set data [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
      set clock {}
    }
    lappend rows [list $bit $register [$end min_max] $data $clock $clock_name]
  }
  return $rows
}

# Falling edge of a forwarded clock at its pin after the core_clk edge, in ps
proc forwarded_fall {port_name side} {
  set clock [sta::find_clock $port_name]
  if {$clock eq "NULL"} {
    fail "no clock $port_name"
  }
  set found {}
  foreach vertex [[sta::find_pin $port_name] vertices] {
    set paths [$vertex path_iterator fall $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) v \(clock prop\)} [$path tag] -> name] && $name eq $port_name} {
        lappend found [sta::time_sta_ui [expr {[$path arrival] - [$clock time fall]}]]
      }
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    fail "no falling edge of $port_name at its pin"
  }
  return [tcl::mathfunc::$side {*}$found]
}

out "Lane skew, $corner corner, nominal delays, limits RX +/-[format %.0f $rx_limit] ps, TX +/-[format %.0f $tx_limit] ps, rx_fclk insertion [format %.0f $insertion_limit] ps"
if {[info exists ::env(FLAT_LABEL)]} {
  out $::env(FLAT_LABEL)
}
set failures {}
if {[llength $unannotated_clocks] > 0} {
  out "[llength $unannotated_clocks] clock drivers have no parasitics, first [lindex $unannotated_clocks 0]"
  lappend failures "[llength $unannotated_clocks] clock drivers without parasitics"
}
out ""
out "Skew is the data delay less the clock delay, per bit over both edges (ps)."
out [format "%-5s %9s %9s %-14s %9s %9s %9s %9s %-14s %9s" port rx_min rx_max rx_worst capture all_regs tx_min tx_max tx_worst tx_fclk]

puts $table "Lane skew per bit, $corner corner, nominal delays (ps)"
puts $table [format "%-16s %-4s %9s %9s %9s %9s %9s %9s  %s" bit dir data_min data_max clock_min clock_max skew_min skew_max register]

foreach partition $partitions {
  if {![regexp {(\d+)$} $partition -> port]} {
    fail "cannot tell the port of $partition"
  }

  # Receive bits
  set bits {}
  foreach row [link_paths rx "rx_link${port}\[*\]"] {
    lassign $row bit register side data clock clock_name
    if {$clock_name ne "rx_fclk$port"} {
      fail "$bit is captured by $register on $clock_name"
    }
    dict lappend bits $bit [list $register $side $data $clock]
  }
  set rx_skews {}
  set capture_insertion {}
  foreach bit [lsort -dictionary [lmap item [get_ports "rx_link${port}\[*\]"] { get_full_name $item }]] {
    if {![dict exists $bits $bit]} {
      lappend failures "$bit reaches no capture register"
      continue
    }
    set registers [lsort -unique [lmap row [dict get $bits $bit] { lindex $row 0 }]]
    if {[llength $registers] != 1} {
      lappend failures "$bit reaches [llength $registers] registers"
      continue
    }
    set datas {}
    set clocks {}
    set skews {}
    foreach row [dict get $bits $bit] {
      lassign $row register side data clock
      lappend datas $data
      lappend clocks $clock
      lappend skews [expr {$data - $clock}]
    }
    lassign [span $skews] low high
    lappend rx_skews [list $low $high $bit]
    lappend capture_insertion {*}$clocks
    puts $table [format "%-16s %-4s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $bit rx {*}[span $datas] {*}[span $clocks] \
      $low $high [lindex $registers 0]]
    set worst [expr {abs($low) > abs($high) ? $low : $high}]
    if {abs($worst) > $rx_limit} {
      lappend failures "$bit skew [format %.1f $worst] ps"
    }
  }

  # Receive clock insertion to every register of the receive clock
  set register_insertion {}
  foreach pin [all_registers -clock rx_fclk$port -clock_pins] {
    set latency [clock_latency $pin rx_fclk$port max]
    if {$latency ne ""} {
      lappend register_insertion $latency
    }
  }
  if {[llength $register_insertion] == 0} {
    fail "rx_fclk$port reaches no register"
  } elseif {[tcl::mathfunc::max {*}$register_insertion] > $insertion_limit} {
    lappend failures "rx_fclk$port insertion [format %.1f [tcl::mathfunc::max {*}$register_insertion]] ps"
  }

  # Transmit bits
  set fall_min [forwarded_fall tx_fclk$port min]
  set fall_max [forwarded_fall tx_fclk$port max]
  set bits {}
  foreach row [link_paths tx "tx_link${port}\[*\]"] {
    lassign $row bit register side data clock clock_name
    if {$clock_name ne "core_clk"} {
      fail "$bit is launched by $register on $clock_name"
    }
    dict lappend bits $bit [list $register $side $data]
  }
  set tx_skews {}
  foreach bit [lsort -dictionary [lmap item [get_ports "tx_link${port}\[*\]"] { get_full_name $item }]] {
    if {![dict exists $bits $bit]} {
      lappend failures "$bit has no launch register"
      continue
    }
    set registers [lsort -unique [lmap row [dict get $bits $bit] { lindex $row 0 }]]
    if {[llength $registers] != 1} {
      lappend failures "$bit is launched by [llength $registers] registers"
      continue
    }
    set datas {}
    set skews {}
    foreach row [dict get $bits $bit] {
      lassign $row register side data
      lappend datas $data
      lappend skews [expr {$side eq "max" ? $data - $fall_max : $data - $fall_min}]
    }
    lassign [span $skews] low high
    lappend tx_skews [list $low $high $bit]
    puts $table [format "%-16s %-4s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $bit tx {*}[span $datas] $fall_min $fall_max \
      $low $high [lindex $registers 0]]
    set worst [expr {abs($low) > abs($high) ? $low : $high}]
    if {abs($worst) > $tx_limit} {
      lappend failures "$bit skew [format %.1f $worst] ps"
    }
  }

  # Port summary
  set row [list $port]
  foreach skews [list $rx_skews $tx_skews] name {rx tx} {
    if {[llength $skews] == 0} {
      lappend row - - -
    } else {
      set low [lindex [lsort -real -index 0 $skews] 0]
      set high [lindex [lsort -real -index 1 $skews] end]
      set worst [expr {abs([lindex $low 0]) > abs([lindex $high 1]) ? [lindex $low 2] : [lindex $high 2]}]
      lappend row [format %.1f [lindex $low 0]] [format %.1f [lindex $high 1]] [regsub {^[a-z_]+\d+} $worst {}]
    }
    if {$name eq "rx"} {
      if {[llength $capture_insertion] == 0} {
        lappend row -
      } else {
        lappend row [format %.1f [tcl::mathfunc::max {*}$capture_insertion]]
      }
      lappend row [format %.1f [tcl::mathfunc::max {*}$register_insertion]]
    }
  }
  lappend row [format "%.1f..%.1f" $fall_min $fall_max]
  out [format "%-5s %9s %9s %-14s %9s %9s %9s %9s %-14s %9s" {*}$row]
}
close $table

out ""
out "capture: largest rx_fclk insertion to a capture flop. all_regs: largest to any register of"
out "the receive clock. tx_fclk: its falling edge at the pin after core_clk at the block pin."
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
foreach failure [lrange $failures 0 49] {
  out "  failed: $failure"
}
if {[llength $failures] > 50} {
  out "  and [expr {[llength $failures] - 50}] more"
}
out "lane skew $corner: $verdict"
close $report

if {$verdict ne "PASS"} {
  exit 1
}
