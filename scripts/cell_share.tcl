# SLVT share over the whole block and the utilization of each level, from
# the reports of cell_figures.tcl (tclsh)

proc fail {message} {
  puts "cell share: $message"
  puts "cell share: FAIL"
  exit 1
}

if {$argc != 3} {
  fail "usage: cell_share.tcl PARTITION_REPORT TOP_REPORT LIMIT_PCT"
}
lassign $argv partition_file top_file limit

proc figures {file_name} {
  if {![file exists $file_name]} {
    fail "missing $file_name"
  }
  set figures {}
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $in
  foreach key {cells cells_L cells_R cells_SL utilization_pct} {
    if {![dict exists $figures $key]} {
      fail "$file_name has no $key"
    }
  }
  return $figures
}

set partition [figures $partition_file]
set top [figures $top_file]

# The partition is placed eight times.
set cells [expr {8 * [dict get $partition cells] + [dict get $top cells]}]
set slvt [expr {8 * [dict get $partition cells_SL] + [dict get $top cells_SL]}]
set share [expr {100.0 * $slvt / $cells}]

puts [format "cell share: nmb_port %d cells, %d SLVT (%.1f%%), utilization %.1f%% (target 58%%)" \
  [dict get $partition cells] [dict get $partition cells_SL] \
  [expr {100.0 * [dict get $partition cells_SL] / [dict get $partition cells]}] [dict get $partition utilization_pct]]
puts [format "cell share: nmb own %d cells, %d SLVT (%.1f%%), utilization %.1f%% (target 52%%)" \
  [dict get $top cells] [dict get $top cells_SL] \
  [expr {100.0 * [dict get $top cells_SL] / [dict get $top cells]}] [dict get $top utilization_pct]]
puts [format "cell share: block %d cells, %d SLVT, %.1f%% against at most %s%%" $cells $slvt $share $limit]
if {$share > $limit} {
  puts "cell share: FAIL"
  exit 1
}
puts "cell share: PASS"
