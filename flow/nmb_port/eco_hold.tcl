# Hold delay cells on the routed partition, before its fill
#
# A few crossbar response inputs stayed short of hold at the fast corner
# after the flavour swaps of eco.tcl (run r16: three by 0.44 ps or less at
# sign-off). Their only cell is the input buffer, and its swap from LVT to
# RVT gains about 2 ps (10.1 to 12.1 ps), where the flow reads them 4.6 to
# 6.9 ps short. An endpoint that the flow reads more than 4 ps short gets a
# delay cell in front of its register. This script picks the endpoints in a
# session of its own, with extracted parasitics, and eco_hold_apply.tcl
# places and routes the cells.

source [file join [file dirname [info script]] eco_timing.tcl]
eco_load_extracted $::env(FLOW_ODB) $::env(ECO_SDC) eco_hold.spef

# A delay cell costs about 20 ps of setup at the slow corner
set hold_short -4.0
set setup_room 40.0
set hold_limit 100

report_worst_slack -min -digits 2

set candidates {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_short -group_path_count 1000 -endpoint_path_count 1] {
  lappend candidates [$path_end pin]
}

# Slack is read once the paths are read out, since a new search makes the
# timer's path objects stale
set ends {}
foreach pin $candidates {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $setup_room} {
    continue
  }
  lappend ends [list [get_full_name $pin] [get_property $pin slack_min] $setup]
}
if {[llength $ends] > $hold_limit} {
  error "eco hold: [llength $ends] endpoints, more than $hold_limit"
}

set out [open $::env(ECO_HOLD) w]
puts $out "# Hold delay cells, written by flow/nmb_port/eco_hold.tcl: register pin, hold and setup slack (ps)"
foreach end $ends {
  lassign $end pin hold setup
  puts $out [list $pin [format %.2f $hold] [format %.2f $setup]]
}
close $out
puts "eco hold: [llength $ends] endpoints"
