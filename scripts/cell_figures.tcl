# Cell count, threshold-voltage mix and utilization of one level's database

proc fail {message} {
  puts stderr "cell figures: $message"
  exit 1
}

foreach name {FIGURES_ODB FIGURES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FIGURES_ODB)]} {
  fail "missing $::env(FIGURES_ODB)"
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(FIGURES_ODB)"
}

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / 1e6}]
}

# Standard cells by flavour. Fill, taps and other physical-only cells are
# not logic and are left out of the counts, but taps take area like cells.
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set master_area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    if {$name eq "nmb_port"} {
      set partition_area [expr {$partition_area + $master_area}]
    } else {
      set macro_area [expr {$macro_area + $master_area}]
    }
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $master_area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  set cell_area [expr {$cell_area + $master_area}]
}
if {[llength $unknown] > 0} {
  fail "cells of no known flavour: [lsort -unique $unknown]"
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  fail "no standard cells"
}

# Utilization is the level's own cells, taps and SRAMs over the core less
# the partitions placed in it.
set core [area [$block getCoreArea]]
set free [expr {$core - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $free}]

set out [open $::env(FIGURES_REPORT) w]
puts $out "design [$block getName]"
puts $out "database $::env(FIGURES_ODB)"
puts $out [format "cells %d" $cells]
foreach flavour {L R SL} {
  puts $out [format "cells_%s %d" $flavour [dict get $counts $flavour]]
}
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "tap_area_um2 %.1f" $tap_area]
puts $out [format "sram_area_um2 %.1f" $macro_area]
puts $out [format "partition_area_um2 %.1f" $partition_area]
puts $out [format "core_area_um2 %.1f" $core]
puts $out [format "utilization_pct %.1f" $utilization]
close $out
puts "cell figures: [$block getName] written to $::env(FIGURES_REPORT)"
