# Flat timing of the top with its eight partitions, one mode and one corner per session

if {![info exists ::flat_task]} {
  set ::flat_task "flat timing"
}
proc fail {message} {
  puts stderr "$::flat_task: $message"
  exit 1
}

foreach name {FLAT_DIR FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_CLOCKS SRAM_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set flat_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# Nets joined by abutment
# A partition pin that lies on a block pin of the same name is joined to it
# without a wire, so the top's SPEF has no entry for that net, and the
# partition's wire on it is not used because the flat net is named at the
# top. The routed top's list of such nets (FLAT_ABUTTED, written after its
# detailed route) comes with nmb_abutted.spef, which holds those wires under
# the top's net names.
set abutted [expr {[info exists ::env(FLAT_ABUTTED)] && $::env(FLAT_ABUTTED) ne ""}]
set inputs {nmb.v nmb.spef nmb_port.v nmb_port.spef}
if {$abutted} {
  lappend inputs nmb_abutted.spef
}
foreach name $inputs {
  if {![file exists $flat_dir/$name]} {
    fail "missing $flat_dir/$name"
  }
}
if {![file exists $::env(FLAT_SDC)]} {
  fail "missing $::env(FLAT_SDC)"
}
if {$::env(FLAT_CLOCKS) ni {ideal propagated}} {
  fail "FLAT_CLOCKS must be ideal or propagated, not $::env(FLAT_CLOCKS)"
}

# Slack floor
# A test may raise it through FLAT_MIN_SLACK, never lower it below zero.
set floor 0.0
if {[info exists ::env(FLAT_MIN_SLACK)] && $::env(FLAT_MIN_SLACK) ne ""} {
  set floor [expr {max(0.0, double($::env(FLAT_MIN_SLACK)))}]
}

# Libraries
# The timer is given one corner only. With several, it takes the insertion
# of a generated clock from the fastest corner for early paths and from the
# slowest for late ones at every corner, which moves the tx_fclk checks.
set library_variables {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
if {![dict exists $library_variables $corner]} {
  fail "unknown corner $corner"
}
set library_variable [dict get $library_variables $corner]
if {![info exists ::env($library_variable)] || $::env($library_variable) eq ""} {
  fail "$library_variable is not set"
}
# The SRAM has a typical view only, which serves every corner.
foreach lib [concat $::env($library_variable) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# Design
# nmb_port links to its own netlist, not to its timing model.
# A partition netlist whose pins differ from the top's instance links with
# warnings only, so the link and SPEF messages are kept and checked.
sta::redirect_string_begin
read_verilog $flat_dir/nmb_port.v
read_verilog $flat_dir/nmb.v
link_design nmb
set messages [sta::redirect_string_end]
puts -nonewline $messages

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nmb_port" *] { get_full_name $cell }]]
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $partitions] != 8 || [llength $srams] != 16} {
  fail "expected 8 partitions and 16 SRAMs in the flat netlist, found [llength $partitions] and [llength $srams]"
}

set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)

# Crossings inside the partitions
# The top's SDC times what the top sees. Flat, the partitions' own crossings
# (their rx_fclk and fab_clk against core_clk) appear as well, and their
# exceptions in constraints/nmb_port.func.sdc are stated again here on the
# flat clocks, so that they are bounded by the same 1.0 ns maximum delay and
# have no hold check, as at the partition's level. Without them the first
# flat run with propagated clocks showed hold misses of up to 268 ps at
# 1,944 synchronizer and FIFO endpoints inside the partitions.
if {$::env(FLAT_MODE) eq "func"} {
  foreach {from to} {rx_fclk* core_clk core_clk rx_fclk* fab_clk core_clk core_clk fab_clk} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Parasitics
sta::redirect_string_begin
read_spef $flat_dir/nmb.spef
foreach partition $partitions {
  read_spef -path $partition $flat_dir/nmb_port.spef
}
if {$abutted} {
  read_spef $flat_dir/nmb_abutted.spef
}
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
append messages $spef_messages
set mismatches [regexp -all -line {^Warning (200|1647|1651|1655):} $messages]
if {$mismatches > 0} {
  fail "$mismatches pins or nets of the netlists and SPEF files do not match, see the warnings above"
}

# Unannotated nets
# Before its tree a level has no estimate on its clock nets, which is
# expected with ideal clocks and is counted against propagated ones. Any
# other driver without parasitics means a netlist and its SPEF differ,
# unless it has no load (a dummy load of the tree) or only unclocked paths
# reach it (a functional clock pin in shift).
proc loaded {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

proc clocked {pin} {
  set found 0
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] end] path_iterator $edge max]
    while {!$found && [$paths has_next]} {
      set found [expr {![string match "* unclocked *" [[$paths next] tag]]}]
    }
    $paths finish
  }
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "could not read the parasitic annotation report:\n$annotation"
}
sta::worst_slack_cmd max

# Drivers of the abutted nets
# They are checked on their own, because a clock driver without parasitics
# fails only the full flat run and the lane skew would pass with it.
set abutted_drivers [dict create]
if {$abutted} {
  if {![file exists $::env(FLAT_ABUTTED)]} {
    fail "missing $::env(FLAT_ABUTTED)"
  }
  set file [open $::env(FLAT_ABUTTED)]
  set abutted_nets 0
  while {[gets $file line] >= 0} {
    if {![regexp {^abutted: (\S+) } $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "abutted net $name is not a block pin"
    }
    incr abutted_nets
    if {[get_property $port direction] eq "input"} {
      dict set abutted_drivers [get_full_name $port] $name
      continue
    }
    set drivers [dict size $abutted_drivers]
    foreach pin [get_fanin -to $port -flat -pin_levels 1] {
      if {[get_property $pin direction] eq "output"} {
        dict set abutted_drivers [get_full_name $pin] $name
      }
    }
    if {[dict size $abutted_drivers] == $drivers} {
      fail "abutted net $name has no driver"
    }
  }
  close $file
  if {$abutted_nets == 0} {
    fail "no abutted net in $::env(FLAT_ABUTTED)"
  }
}

set unannotated_clocks {}
set unannotated_signals {}
set unannotated_abutted {}
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not a pin of the design"
  }
  if {[dict exists $abutted_drivers $name]} {
    lappend unannotated_abutted [dict get $abutted_drivers $name]
    continue
  }
  if {![loaded $pin]} {
    continue
  }
  if {[sta::is_clock $pin]} {
    lappend unannotated_clocks [get_full_name $pin]
  } elseif {[clocked $pin]} {
    lappend unannotated_signals [get_full_name $pin]
  }
}
if {$listed != $unannotated + $partial} {
  fail "read $listed unannotated drivers, the report counts [expr {$unannotated + $partial}]"
}
if {[llength $unannotated_signals] > 0} {
  fail "[llength $unannotated_signals] signal drivers have no parasitics, first [lrange $unannotated_signals 0 4]"
}
set unannotated_abutted [lsort -unique $unannotated_abutted]
if {[llength $unannotated_abutted] > 0} {
  fail "[llength $unannotated_abutted] nets joined by abutment have no parasitics, first [lrange $unannotated_abutted 0 4]"
}
if {$abutted} {
  puts "$::flat_task: $abutted_nets nets joined by abutment, all [dict size $abutted_drivers] drivers with parasitics"
}

# Clock latency
# Latest (max) or earliest (min) arrival of a clock's rising edge at a
# register or SRAM clock pin, less the edge time, in ps. Empty where the
# clock does not reach the pin.
proc clock_latency {pin clock side} {
  set found {}
  set edge_time [expr {[[sta::find_clock $clock] time rise]}]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {$found eq "" || ($side eq "max" ? $latency > $found : $latency < $found)} {
        set found $latency
      }
    }
    $paths finish
  }
  return $found
}

# Limits in ps
# A test may tighten a limit through the environment variable of its name,
# never loosen it.
proc limit {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [expr {min(double($value), double($::env($name)))}]
  }
  return [expr {double($value)}]
}

# The lane and clock skew scripts share the loading above.
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

if {![info exists ::env(TIMING_REPORT)] || $::env(TIMING_REPORT) eq ""} {
  fail "TIMING_REPORT is not set"
}

# Clock groups
proc group_slack {group side} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list {} 0.0 0]
  }
  return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $ends]]
}

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set report [open $::env(TIMING_REPORT) w]
proc out {line} {
  puts $::report $line
  puts $line
}

out "Flat timing, $mode mode, $corner corner, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
if {[info exists ::env(FLAT_LABEL)]} {
  out $::env(FLAT_LABEL)
}
set failures {}
if {[llength $unannotated_clocks] > 0} {
  out "[llength $unannotated_clocks] clock drivers have no parasitics, first [lindex $unannotated_clocks 0]"
  if {$::clock_tree_built} {
    lappend failures "[llength $unannotated_clocks] clock drivers without parasitics"
  }
}
out ""
out [format "%-22s %10s %12s %6s %10s %12s %6s" group setup_wns setup_tns ends hold_wns hold_tns ends]

foreach group [lsort [sta::path_group_names]] {
  lassign [group_slack $group max] setup_wns setup_tns setup_count
  lassign [group_slack $group min] hold_wns hold_tns hold_count
  if {$setup_wns eq "" && $hold_wns eq ""} {
    continue
  }
  out [format "%-22s %10s %12.1f %6d %10s %12.1f %6d" $group [slack_text $setup_wns] $setup_tns $setup_count \
    [slack_text $hold_wns] $hold_tns $hold_count]
  if {$setup_wns ne "" && $setup_wns < $floor} {
    lappend failures "setup slack [format %.1f $setup_wns] ps in $group, below [format %.1f $floor]"
  }
  if {$hold_wns ne "" && $hold_wns < $floor} {
    lappend failures "hold slack [format %.1f $hold_wns] ps in $group, below [format %.1f $floor]"
  }
}
out ""

# Crossbar groups
# For each port: the grant loop from any partition's arbitration register
# through a bank arbiter back to this port's register enables, the AND-OR bus
# from this port's transfer register to the SRAM pins, and the response path
# from the SRAMs through the response selects to this port's registers.
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set requests [get_pins [lmap partition $partitions { string cat $partition /xbar_req_valid }]]

set groups {}
foreach partition $partitions {
  dict set groups "$partition grant_loop" [list -through $requests -through [get_pins $partition/xbar_req_grant]]
  dict set groups "$partition request_bus" [list \
    -through [get_pins "$partition/xbar_req_write $partition/xbar_req_row* $partition/xbar_req_hen* $partition/xbar_req_wdata*"] \
    -to $sram_inputs]
  dict set groups "$partition response" [list -from $srams -through [get_pins $partition/xbar_rsp_rdata*]]
}

out "Crossbar paths, setup and hold slack (ps)"
out [format "%-10s %16s %16s %16s" partition grant_loop request_bus response]
set worst {}
set empty {}
foreach partition $partitions {
  set row [list $partition]
  foreach kind {grant_loop request_bus response} {
    set pair {}
    foreach side {max min} {
      set ends [find_timing_paths {*}[dict get $groups "$partition $kind"] -path_delay $side -group_path_count 1]
      if {[llength $ends] == 0} {
        lappend empty "$partition $kind $side"
        lappend pair -
        continue
      }
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      lappend pair [format %.1f $slack]
      if {![dict exists $worst "$kind $side"] || $slack < [lindex [dict get $worst "$kind $side"] 0]} {
        dict set worst "$kind $side" [list $slack $partition]
      }
    }
    lappend row [join $pair " / "]
  }
  out [format "%-10s %16s %16s %16s" {*}$row]
}
out ""

# Verdict
# It is written ahead of the path listings as well as after them, so that
# it stays in view.
if {[llength $empty] > 0} {
  lappend failures "no path in [join $empty {, }]"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
foreach failure $failures {
  out "  failed: $failure"
}
out "flat timing $mode $corner: $verdict"
out ""
out "Worst path of each crossbar group:"
close $report

dict for {key value} $worst {
  lassign $key kind side
  set partition [lindex $value 1]
  report_checks {*}[dict get $groups "$partition $kind"] -path_delay $side -format full_clock -digits 1 \
    -fields {slew cap fanout} >> $::env(TIMING_REPORT)
}
set report [open $::env(TIMING_REPORT) a]
puts $report "Worst path of each clock group:"
close $report
report_checks -path_delay min_max -group_path_count 1 -format full_clock -digits 1 >> $::env(TIMING_REPORT)
set report [open $::env(TIMING_REPORT) a]
puts $report "flat timing $mode $corner: $verdict"
close $report

if {$verdict ne "PASS"} {
  exit 1
}
