# M6 track use at each column cut of the top, from a first global route of the placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) 3_place.sdc

# The route may end congested, and the report then says how many gcells
# were left over capacity.
source $::env(FASTROUTE_TCL)
set congestion_file $::env(REPORTS_DIR)/m6_cut_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion_file

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M6]
set die [$block getDieArea]

# Cuts
# One cut through the middle of each partition column and one through each
# channel between columns, taken from the north row.
set columns {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "nmb_port" && [$box yMax] == [$die yMax]} {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] != 4} {
  error "expected 4 partitions in the north row, found [llength $columns]"
}
set cuts {}
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] x0 x1
  lappend cuts "column $column" [expr {($x0 + $x1) / 2}]
  if {$column < 3} {
    lappend cuts "channel $column-[expr {$column + 1}]" [expr {($x1 + [lindex $columns [expr {$column + 1}] 0]) / 2}]
  }
}

# Track use
# A net uses one M6 track at a cut when one of its M6 route guides spans the
# cut. We count the nets and the M6 tracks across the die height, and
# separately beside the south row, the band and the north row.
set port_height [[[ord::get_db] findMaster nmb_port] getHeight]
set spans [list all [$die yMin] [$die yMax] \
  south [$die yMin] [expr {[$die yMin] + $port_height}] \
  band [expr {[$die yMin] + $port_height}] [expr {[$die yMax] - $port_height}] \
  north [expr {[$die yMax] - $port_height}] [$die yMax]]
set grid [[$block findTrackGrid $layer] getGridY]
set tracks {}
foreach {span y0 y1} $spans {
  dict set tracks $span [llength [lmap y $grid { expr {$y >= $y0 && $y < $y1 ? $y : [continue]} }]]
}

set guides 0
set used {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name x} $cuts {
      if {[$box xMin] >= $x || [$box xMax] <= $x} {
        continue
      }
      foreach {span y0 y1} $spans {
        if {$y >= $y0 && $y < $y1} {
          dict set used "$name $span" [$net getName] 1
        }
      }
    }
  }
}
if {$guides == 0} {
  error "no M6 route guides after global routing"
}

set report [open $::env(CUT_REPORT) w]
puts $report "M6 use at the column cuts after the first global route, as nets / tracks"
puts $report [format "%-14s %8s %18s %18s %18s %18s" cut x_um all south band north]
foreach {name x} $cuts {
  set row [list $name [format %.2f [expr {double($x) / $micron}]]]
  foreach span {all south band north} {
    set nets [expr {[dict exists $used "$name $span"] ? [dict size [dict get $used "$name $span"]] : 0}]
    lappend row [format "%5d/%-5d %5.1f%%" $nets [dict get $tracks $span] [expr {100.0 * $nets / [dict get $tracks $span]}]]
  }
  puts $report [format "%-14s %8s %18s %18s %18s %18s" {*}$row]
}
set congested 0
if {[file exists $congestion_file]} {
  set congested [llength [regexp -all -inline {violation type} [exec cat $congestion_file]]]
}
puts $report "Gcells over capacity after global routing: $congested"
close $report
puts [exec cat $::env(CUT_REPORT)]
