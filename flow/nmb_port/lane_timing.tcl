# Receive lane skew of the routed partition at every corner, for the lane ECO
#
# The skew of a bit is measured as scripts/lane_skew.tcl does it on both
# levels: nominal delays, the data delay from the rx_link pin to its capture
# flop less rx_fclk's latency at that flop, early against early and late
# against late, on both data edges.

source [file join [file dirname [info script]] eco_timing.tcl]

# One session holds the three corners. rx_fclk is a clock of its own pin, so
# its latency is not mixed between corners as a generated clock's is.
set lane_corners {slow typ fast}
set lane_limit 40.0

proc lane_load {odb sdc} {
  if {$::env(CORNERS) ne $::lane_corners} {
    error "lane: CORNERS is '$::env(CORNERS)', the lane ECO needs '$::lane_corners'"
  }
  eco_load_extracted $odb $sdc lane.spef
  unset_timing_derate
}

# Latency of rx_fclk's rising edge at a clock pin, early (min) or late (max)
proc lane_clock {pin corner side} {
  set found {}
  set edge_time [[sta::find_clock rx_fclk] time rise]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
        continue
      }
      if {$clock ne "rx_fclk" || $path_corner ne $corner} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {$found eq "" || ($side eq "max" ? $latency > $found : $latency < $found)} {
        set found $latency
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "lane: rx_fclk does not reach [get_full_name $pin] at the $corner corner"
  }
  return $found
}

# Skews of the given bits: {bit {corner {skew ...}}}, one skew for each edge
# and side, and the capture flop of each bit in ::lane_flop
proc lane_measure {bits} {
  sta::worst_slack_cmd max
  set skews [dict create]
  foreach corner $::lane_corners {
    set ends [find_timing_paths -from [get_ports $bits] -path_delay min_max -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 4 -unique_edges_to_endpoint]
    foreach end $ends {
      set path [$end path]
      set start [$path start_path]
      set bit [get_full_name [$start pin]]
      set flop [get_full_name [[$end pin] instance]]
      if {[info exists ::lane_flop($bit)] && $::lane_flop($bit) ne $flop} {
        error "lane: $bit reaches $flop and $::lane_flop($bit)"
      }
      set ::lane_flop($bit) $flop
      set clock_pin [get_pins -of_objects [[$end pin] instance] -filter "is_register_clock"]
      if {[llength $clock_pin] != 1} {
        error "lane: $flop has [llength $clock_pin] clock pins"
      }
      set data [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
      set clock [lane_clock $clock_pin $corner [$end min_max]]
      set values {}
      if {[dict exists $skews $bit $corner]} {
        set values [dict get $skews $bit $corner]
      }
      dict set skews $bit $corner [linsert $values end [expr {$data - $clock}]]
    }
  }
  foreach bit $bits {
    if {![dict exists $skews $bit]} {
      error "lane: $bit reaches no capture flop"
    }
    foreach corner $::lane_corners {
      if {![dict exists $skews $bit $corner] || [llength [dict get $skews $bit $corner]] < 2} {
        error "lane: $bit has too few timed paths at the $corner corner"
      }
    }
  }
  return $skews
}

# The skew furthest from zero over corners, edges and sides
proc lane_worst {corners} {
  set worst 0.0
  dict for {corner values} $corners {
    foreach value $values {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

proc lane_bits {} {
  return [lsort -dictionary [lmap port [get_ports rx_link*] {get_full_name $port}]]
}

# Table of every bit: least and most skew at each corner, the worst, and the
# capture flop
proc lane_write {skews file_name title} {
  set out [open $file_name w]
  puts $out $title
  puts $out [format "%-14s %8s %8s %8s %8s %8s %8s %8s  %s" bit slow_lo slow_hi typ_lo typ_hi fast_lo fast_hi worst flop]
  set over 0
  set overall 0.0
  dict for {bit corners} $skews {
    set row [list $bit]
    foreach corner $::lane_corners {
      set values [dict get $corners $corner]
      lappend row [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
    }
    set worst [lane_worst $corners]
    if {abs($worst) > $::lane_limit} {
      incr over
    }
    if {abs($worst) > abs($overall)} {
      set overall $worst
    }
    puts $out [format "%-14s %8s %8s %8s %8s %8s %8s %8.1f  %s" {*}$row $worst $::lane_flop($bit)]
  }
  foreach corner $::lane_corners {
    set values {}
    dict for {bit corners} $skews {
      lappend values {*}[dict get $corners $corner]
    }
    puts $out [format "%s: %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set summary [format "%d bits, worst skew %.1f ps, %d beyond %.0f ps" [dict size $skews] $overall $over $::lane_limit]
  puts $out $summary
  close $out
  puts "lane: $summary"
  return $over
}
