# Setup repair after detailed placement, at every corner loaded
estimate_parasitics -placement

# Before the tree, the forwarded transmit clock is ideal and leaves out the
# delay of its own inverter and port buffer, which the launch flops' outputs
# do see, so every tx_link bit misses by about 20 ps. Those outputs are left
# to the repair after the tree, and the exception goes again after repair.
set transmit [get_ports -quiet tx_link*]
if {[llength $transmit] > 0} {
  set_false_path -setup -to $transmit
}
repair_timing_helper -setup
if {[llength $transmit] > 0} {
  unset_path_exceptions -setup -to $transmit
}

detailed_placement
utl::info FLW 900 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
global_connect
