# After the detailed route of the top (POST_DETAIL_ROUTE_TCL)
# The flow stops with "Design has unrouted nets" right after this hook and
# then writes nothing: run r20's twelve passes (1 h 41 min, 380 violations
# left) were lost that way. The nets it meant were the 4,536 NoC and fabric
# nets and forwarded clocks from the block's north and south pins to the
# partitions' outer pins, which lie on the same M5 shapes, since the
# partitions abut those edges: they are joined by abutment and need no
# wire. (A wire drawn over such a pin stopped the final report's
# extraction with ODB-0420, a tile pin inside an instance pin.) This hook
# lists every net with two or more terminals and no wire, and those joined
# by abutment apart, writes the routed database first, as 5_2_route.odb, so
# that the route can be read even when the stage stops, and lets the flow's
# check count the abutted nets as routed: it fails on any other net
# without a wire, as before.

# The boxes of a net's terminals on one layer, as {layer x0 y0 x1 y1}
proc abutted_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      return {}
    }
    # A partition pin is one shape; its box on the die is the terminal's
    set geometries {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      lappend geometries {*}[$mpin getGeometry]
    }
    if {[llength $geometries] != 1} {
      return {}
    }
    set box [$iterm getBBox]
    lappend boxes [list [[[lindex $geometries 0] getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

set unrouted_report $::env(REPORTS_DIR)/5_route_unrouted.rpt
set report [open $unrouted_report w]
set abutted 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  # Abutted: every terminal has a shape equal to the first one's
  set boxes [abutted_boxes $net]
  set common {}
  if {[llength $boxes] >= $terms} {
    set common [lindex $boxes 0]
    if {[llength [lsearch -all -exact $boxes $common]] < $terms} {
      set common {}
    }
  }
  if {$common eq {}} {
    puts $report "no wire: [$net getName] ($terms terminals)"
    incr unrouted
    continue
  }
  puts $report "abutted: [$net getName] ($terms terminals on [lindex $common 0])"
  incr abutted
}
puts $report "nets joined by abutment, with no wire: $abutted"
puts $report "nets with two or more terminals and no wire: $unrouted"
close $report
puts "detail_route_post: $abutted nets joined by abutment, $unrouted other nets with no wire, listed in $unrouted_report"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The flow's check, with the abutted nets counted as routed
set ::detail_route_unrouted $unrouted
rename design_is_routed ::detail_route_design_is_routed
proc design_is_routed {args} {
  return [expr {$::detail_route_unrouted == 0}]
}
