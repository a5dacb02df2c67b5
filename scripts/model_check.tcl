# The top's Liberty model of one corner against flat timing of the routed levels

set ::flat_task "model check"
set ::flat_load_only 1
set ::sdc_without_drivers 1
source [file join [file dirname [info script]] flat_timing.tcl]

foreach name {MODEL MODEL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(MODEL)]} {
  fail "missing $::env(MODEL)"
}

# Tolerance in ps
# The chip times the block by this model alone, so each arc must agree with
# flat timing to within 1% of the core_clk period. A wrong arc of the kinds
# seen so far is well past that: the driving cell counted in (25 ps), the
# slow corner's values in another corner's model, a missing latency.
set tolerance 10.0
set output_load 4.0

# Model arcs
# write_timing_model sets the SDC's derates and port loads aside, so the
# flat side is timed without derates. The output tables are read at the
# pin's own capacitance plus the SDC's load, as the timer does.
unset_timing_derate
set file [open $::env(MODEL)]
set lines [split [read $file] "\n"]
close $file

proc interpolate {axis values load} {
  if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
    fail "cannot interpolate a table of [llength $axis] loads and [llength $values] values"
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Only delays and constraints are kept; a transition table is read and
# dropped. A table of several loads is read at the pin's load.
proc table_value {arc table values} {
  upvar capacitance capacitance pin pin
  if {[string match *transition $table]} {
    return $arc
  }
  if {[llength $values] == 1} {
    set value [lindex $values 0]
  } elseif {$capacitance eq ""} {
    fail "pin $pin has a delay table but no capacitance"
  } else {
    set value [interpolate [dict get $arc axis] $values [expr {$capacitance + $::output_load}]]
  }
  dict set arc values [string map {cell_ {} _constraint {}} $table] $value
  return $arc
}

set model [dict create]
set pin ""
set arc ""
set line_number 0
set table_pattern {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(\w+\)}
set scalar_pattern [string cat $table_pattern { \{ values\("([^"]+)"\); \}$}]
set group_pattern [string cat $table_pattern { \{$}]
foreach line $lines {
  incr line_number
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
    set pin $name
    set capacitance ""
  } elseif {$pin ne "" && $arc eq "" && [regexp {^\s*capacitance : ([-0-9.e]+);$} $line -> value]} {
    set capacitance $value
  } elseif {$pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
    set arc [dict create related "" type "" table "" axis {}]
    set depth 1
    continue
  }
  if {$arc eq ""} {
    continue
  }

  # Inside a timing group every line must be understood.
  if {[regexp {^\s*related_pin : "([^"]+)";$} $line -> name]} {
    dict set arc related $name
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    dict set arc type $type
  } elseif {[regexp $scalar_pattern $line -> table value]} {
    set arc [table_value $arc $table [list [string trim $value]]]
  } elseif {[regexp $group_pattern $line -> table]} {
    dict set arc table $table
    incr depth
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> axis]} {
    dict set arc axis [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\);$} $line -> values]} {
    set arc [table_value $arc [dict get $arc table] [split [string map {" " ""} $values] ,]]
  } elseif {[regexp {^\s*\}$} $line]} {
    incr depth -1
  } elseif {![regexp {^\s*timing_sense : \w+;$} $line]} {
    fail "line $line_number: cannot read '[string trim $line]' in a timing group of $pin"
  }
  if {$depth == 0} {
    if {![dict exists $arc values]} {
      fail "line $line_number: a timing group of $pin has no values"
    }
    set key [list $pin [dict get $arc related] [dict get $arc type]]
    foreach {edge value} [dict get $arc values] {
      dict set model [list {*}$key $edge] $value
    }
    set arc ""
  }
}
if {[dict size $model] == 0} {
  fail "no timing arc in $::env(MODEL)"
}

# Clock names and their pins
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
proc edge_type {min_max transition} {
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  return "${check}_[expr {$transition in {rise ^} ? "rising" : "falling"}]"
}

# Flat arcs
set flat [dict create]
proc keep {key value} {
  if {![dict exists $::flat $key] || $value > [dict get $::flat $key]} {
    dict set ::flat $key $value
  }
}

# Inputs: setup and hold at the registers that each input reaches, as the
# model's writer measures them: the data delay from the pin, less the
# capture clock's latency, plus the check's own margin. A path search costs
# about 0.6 s whatever its size, so every input whose endpoints no other
# input reaches is searched in one batch, and the rest one by one.
set owners [dict create]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  lappend inputs $name
  foreach end [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    dict lappend owners [get_full_name $end] $name
  }
}
set shared [dict create]
dict for {end names} $owners {
  if {[llength $names] > 1} {
    foreach name $names {
      dict set shared $name 1
    }
  }
}
set exclusive {}
foreach name $inputs {
  if {![dict exists $shared $name]} {
    lappend exclusive $name
  }
}
set batches [list $exclusive]
foreach name [dict keys $shared] {
  lappend batches [list $name]
}

# A path delay that ends at a pin without a clock, such as a reset gate,
# gives the model no arc, and is counted apart.
set input_ends 0
set unclocked_ends 0
foreach batch $batches {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from [get_ports $batch] -path_delay min_max \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        incr unclocked_ends
        continue
      }
      set clock [get_name [$edge clock]]
      if {![dict exists $clock_ports $clock]} {
        fail "no clock pin for [get_full_name [$end pin]] captured by $clock"
      }
      set path [$end path]
      set start [$path start_path]
      set port [get_full_name [$start pin]]
      if {$port ni $batch} {
        fail "a path from the inputs starts at $port"
      }
      set data [expr {[$end data_arrival_time] - [$start arrival]}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      set min_max [$end min_max]
      set value [expr {$min_max eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
      keep [list $port [dict get $clock_ports $clock] [edge_type $min_max [$edge transition]] $transition] \
        [sta::time_sta_ui $value]
      incr input_ends
    }
  }
}

# Outputs: the latest arrival at each output after a clock edge at the
# clock's pin, from registers only. An input that reaches an output would
# make a combinational arc, which is kept under the input's name.
set output_paths 0
set unclocked_paths 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  set pin [sta::find_pin $name]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
          incr unclocked_paths
          continue
        }
        set start [[$path start_path] pin]
        if {[$start is_top_level_port]} {
          keep [list $name [get_full_name $start] combinational $transition] 0.0
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        keep [list $name [dict get $clock_ports $clock] [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] $transition] \
          [sta::time_sta_ui $delay]
        incr output_paths
      }
      $paths finish
    }
  }
}

# Forwarded clocks: core_clk to each tx_fclk pin, inverted, taken from the
# early clock path as the model's writer takes it.
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  set name [dict get $clock_ports [get_name $clock]]
  set pin [sta::find_pin $name]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^]min (\S+) [v^] \(clock prop\)} [$path tag] -> found] && $found eq [get_name $clock]} {
          set edge_time [[sta::find_clock $found] time $transition]
          keep [list $name core_clk combinational $transition] \
            [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        }
      }
      $paths finish
    }
  }
}

# Clock pins: the insertion delay to the earliest and to the latest register
# or SRAM clock pin, for either edge at the clock's pin.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  set name [dict get $clock_ports [get_name $clock]]
  set latencies [dict create]
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> found mark] &&
                $found eq [get_name $clock] && ($mark eq "^") == ($transition eq "rise")} {
              dict lappend latencies [list $side $transition] [expr {[$path arrival] - [$clock time $transition]}]
            }
          }
          $paths finish
        }
      }
    }
  }
  dict for {side_edge values} $latencies {
    lassign $side_edge side transition
    dict set flat [list $name "" ${side}_clock_tree_path $transition] \
      [sta::time_sta_ui [tcl::mathfunc::$side {*}$values]]
  }
}

# Compare
set rows {}
set missing {}
set misses {}
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
  lassign $key pin related type edge
  set group "[regsub -all {\[\d+\]|\d+} $pin {}] $type"
  if {![dict exists $model $key]} {
    lappend missing "$key: flat arc missing from the model ([format %.1f [dict get $flat $key]] ps)"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend missing "$key: model arc ([format %.1f [dict get $model $key]] ps) has no flat path"
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $key [dict get $model $key] [dict get $flat $key]]
  }
  dict lappend rows $group $difference
  if {abs($difference) > $tolerance} {
    lappend misses [list [expr {abs($difference)}] \
      "$key: model [format %.1f [dict get $model $key]] ps, flat [format %.1f [dict get $flat $key]] ps"]
  }
}

set report [open $::env(MODEL_REPORT) w]
proc out {line} {
  puts $::report $line
  puts $line
}
out "Model check, $corner corner: [file tail $::env(MODEL)] against flat timing without derates"
if {[info exists ::env(FLAT_LABEL)]} {
  out $::env(FLAT_LABEL)
}
out "[dict size $model] model values, [dict size $flat] flat values from $input_ends input path ends and $output_paths output paths, tolerance [format %.1f $tolerance] ps"
out "$unclocked_ends input path ends at pins without a clock and $unclocked_paths unclocked output paths, which give no arc"
out ""
out [format "%-32s %6s %9s %9s  %s" group arcs mean_ps worst_ps "worst arc (model / flat ps)"]
foreach group [lsort [dict keys $rows]] {
  set values [dict get $rows $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lassign [dict get $worst $group] difference key model_value flat_value
  out [format "%-32s %6d %9.1f %9.1f  %s (%.1f / %.1f)" $group [llength $values] $mean $difference \
    "[lindex $key 0] [lindex $key 3]" $model_value $flat_value]
}
out ""
out "[llength $missing] arcs on one side only, [llength $misses] arcs past the tolerance"
foreach failure [lrange $missing 0 19] {
  out "  failed: $failure"
}
set misses [lsort -real -decreasing -index 0 $misses]
foreach failure [lrange $misses 0 39] {
  out "  failed: [lindex $failure 1]"
}
if {[llength $missing] > 20 || [llength $misses] > 40} {
  out "  ... the largest are listed"
}
set verdict [expr {[llength $missing] + [llength $misses] == 0 ? "PASS" : "FAIL"}]
out "model check $corner: $verdict"
close $report
if {$verdict ne "PASS"} {
  exit 1
}
