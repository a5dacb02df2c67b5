# After the detailed route of the top (POST_DETAIL_ROUTE_TCL)
# The flow stops with "Design has unrouted nets" right after this hook and
# then writes nothing: run r20's twelve passes (1 h 41 min, 380 violations
# left) were lost that way. This hook lists the nets that the check finds
# and writes the routed database first, as 5_2_route.odb, so that the route
# can be read and mended even when the stage stops.
set unrouted_report $::env(REPORTS_DIR)/5_route_unrouted.rpt
set report [open $unrouted_report w]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    puts $report "no wire: [$net getName] ($terms terminals)"
    incr unrouted
  }
}
puts $report "nets with two or more terminals and no wire: $unrouted"
close $report
puts "detail_route_post: $unrouted nets with two or more terminals and no wire, listed in $unrouted_report"
design_is_routed -verbose
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
