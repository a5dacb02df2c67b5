# core_clk insertion and skew over both levels at one corner, flat, in sta

set ::flat_task "clock skew"
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {![info exists ::env(CLOCK_REPORT)] || $::env(CLOCK_REPORT) eq ""} {
  fail "CLOCK_REPORT is not set"
}
if {!$::clock_tree_built} {
  fail "clock skew needs propagated clocks (FLAT_CLOCKS=propagated)"
}
set insertion_limit [limit CORE_INSERTION_LIMIT 590]
set skew_limit [limit CORE_SKEW_LIMIT 100]
set crossbar_limit [limit CROSSBAR_SKEW_LIMIT 30]

# Nominal delays
# These are the tree's own figures, so the SDC's derates are dropped.
unset_timing_derate
# The arrivals are read from the timing graph, which the timer brings up to
# date only when asked for a result.
sta::worst_slack_cmd max

set report [open $::env(CLOCK_REPORT) w]
proc out {line} {
  puts $::report $line
  puts $line
}

# Sinks
# Every register clock pin that core_clk reaches in func mode, and the SRAM
# clock pins, keyed by instance.
set pins [all_registers -clock core_clk -clock_pins]
lappend pins {*}[get_pins -of_objects $srams -filter "name == clk"]
set latency {}
set levels {}
foreach pin $pins {
  set instance [get_full_name [$pin instance]]
  if {[dict exists $latency $instance]} {
    continue
  }
  set value [clock_latency $pin core_clk max]
  if {$value eq ""} {
    continue
  }
  dict set latency $instance $value
  set level top
  regexp {^(u_port\d+)/} $instance -> level
  dict lappend levels $level [list $value $instance]
}
if {[dict size $latency] == 0} {
  fail "core_clk reaches no register"
}
foreach level [concat top $partitions] {
  if {![dict exists $levels $level]} {
    fail "core_clk reaches no register in $level"
  }
}

# Earliest core_clk arrival at the cell inputs on a net, or "" if none
proc earliest_input_latency {net_name} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set value [clock_latency $pin core_clk max]
    if {$value ne "" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

# Insertion counts from the block's core_clk pin. The SDC's driving cell on
# that pin stands for the clock's source outside the block, and its delay,
# read at the first cell inputs on the pin's net, is taken off every figure.
set pin_arrival [earliest_input_latency core_clk]
if {$pin_arrival eq ""} {
  fail "core_clk reaches no cell on the pin's net"
}
dict for {instance value} $latency {
  dict set latency $instance [expr {$value - $pin_arrival}]
}
dict for {level sinks} $levels {
  dict set levels $level [lmap sink $sinks { list [expr {[lindex $sink 0] - $pin_arrival}] [lindex $sink 1] }]
}

out "core_clk insertion and skew, $corner corner, nominal delays, limits insertion [format %.0f $insertion_limit] ps,\
skew [format %.0f $skew_limit] ps, crossbar [format %.0f $crossbar_limit] ps"
if {[info exists ::env(FLAT_LABEL)]} {
  out $::env(FLAT_LABEL)
}
set failures {}
if {[llength $unannotated_clocks] > 0} {
  out "[llength $unannotated_clocks] clock drivers have no parasitics, first [lindex $unannotated_clocks 0]"
  lappend failures "[llength $unannotated_clocks] clock drivers without parasitics"
}
out [format "Insertion is counted from the core_clk pin; the SDC's driving cell ahead of it takes %.1f ps." $pin_arrival]
out ""

# Partition entry
# Arrival at the first cells inside each partition's core_clk pin. The
# insertion inside a partition is counted from there, which is what the
# top's tree has to match.
proc entry_latency {partition} {
  set found [earliest_input_latency $partition/core_clk]
  if {$found eq ""} {
    fail "core_clk does not reach the cells inside $partition/core_clk"
  }
  return [expr {$found - $::pin_arrival}]
}

# Insertion by level
out "Insertion from the core_clk pin to the register and SRAM clock pins, and for a"
out "partition from its own core_clk pin (inside) (ps)"
out [format "%-8s %6s %9s %9s %9s %9s %9s %9s  %s" level sinks min max spread entry inside_min inside_max latest]
set all {}
foreach level [concat top $partitions] {
  set sinks [lsort -real -index 0 [dict get $levels $level]]
  lappend all {*}$sinks
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  if {$level eq "top"} {
    set inside [list - - -]
  } else {
    set entry [entry_latency $level]
    set inside [list [format %.1f $entry] [format %.1f [expr {$low - $entry}]] [format %.1f [expr {$high - $entry}]]]
  }
  out [format "%-8s %6d %9.1f %9.1f %9.1f %9s %9s %9s  %s" $level [llength $sinks] $low $high [expr {$high - $low}] \
    {*}$inside [lindex $sinks end 1]]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] low earliest
lassign [lindex $all end] high latest
set skew [expr {$high - $low}]
out [format "%-8s %6d %9.1f %9.1f %9.1f" all [llength $all] $low $high $skew]
out ""
out "Largest insertion [format %.1f $high] ps at $latest"
out "Smallest insertion [format %.1f $low] ps at $earliest"
out "Skew over both levels [format %.1f $skew] ps"
out ""
if {$high > $insertion_limit} {
  lappend failures "insertion [format %.1f $high] ps at $latest"
}
if {$skew > $skew_limit} {
  lappend failures "skew [format %.1f $skew] ps between $earliest and $latest"
}

# Crossbar
# Every path through a crossbar pin runs from a register in the pin's fan-in
# to one in its fan-out, so the largest skew through the pin is the larger of
# the two differences between the far ends of the two ranges.
proc latency_range {cells} {
  set values {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::latency $name]} {
      lappend values [list [dict get $::latency $name] $name]
    }
  }
  return [lsort -real -index 0 $values]
}

out "Skew on the crossbar paths through each partition's pins (ps)"
out [format "%-8s %-9s %6s %9s %9s  %s" partition direction pins launch capture worst]
foreach partition $partitions {
  foreach direction {outbound inbound} {
    if {$direction eq "outbound"} {
      set crossing [get_pins -filter "direction == output" $partition/xbar_*]
    } else {
      set crossing [get_pins -filter "direction == input" $partition/xbar_*]
    }
    set worst {}
    set counted 0
    foreach pin $crossing {
      set launch [latency_range [get_fanin -to $pin -flat -only_cells -startpoints_only]]
      set capture [latency_range [get_fanout -from $pin -flat -only_cells -endpoints_only]]
      if {[llength $launch] == 0 || [llength $capture] == 0} {
        continue
      }
      incr counted
      set late_capture [expr {[lindex $capture end 0] - [lindex $launch 0 0]}]
      set late_launch [expr {[lindex $launch end 0] - [lindex $capture 0 0]}]
      if {$late_capture >= $late_launch} {
        set pair [list $late_capture [lindex $launch 0 1] [lindex $capture end 1] [get_full_name $pin]]
      } else {
        set pair [list $late_launch [lindex $launch end 1] [lindex $capture 0 1] [get_full_name $pin]]
      }
      if {$worst eq "" || [lindex $pair 0] > [lindex $worst 0]} {
        set worst $pair
      }
    }
    if {$counted == 0} {
      fail "no core_clk path through the $direction crossbar pins of $partition"
    }
    lassign $worst value from to through
    out [format "%-8s %-9s %6d %9s %9s  %.1f through %s" $partition $direction $counted \
      [format %.1f [dict get $latency $from]] [format %.1f [dict get $latency $to]] $value $through]
    if {$value > $crossbar_limit} {
      lappend failures "crossbar skew [format %.1f $value] ps from $from to $to"
    }
  }
}
out ""
out "launch and capture: insertion at the two registers of the worst pair."

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
foreach failure $failures {
  out "  failed: $failure"
}
out "clock skew $corner: $verdict"
close $report

if {$verdict ne "PASS"} {
  exit 1
}
