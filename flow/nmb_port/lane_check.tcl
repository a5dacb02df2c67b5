# Receive lane skew of the routed partition after the lane ECO. The stage
# fails when a bit is beyond the limit at any corner.
source [file join [file dirname [info script]] lane_timing.tcl]
lane_load $::env(FLOW_ODB) $::env(ECO_SDC)
set skews [lane_measure [lane_bits]]
set over [lane_write $skews $::env(LANE_REPORT) "Receive lane skew of [file tail $::env(FLOW_ODB)], routed and extracted (ps)"]
if {$over > 0} {
  puts stderr "lane: $over bits beyond $::lane_limit ps"
  exit 1
}
