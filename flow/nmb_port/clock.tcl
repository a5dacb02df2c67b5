# Partition clock work after the tree: receive capture branch, matched
# delays on the receive bits, then timing repair against the built tree
source [file join [file dirname [info script]] ../lib/floorplan.tcl]
source [file join [file dirname [info script]] ../lib/clock.tcl]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)
estimate_parasitics -placement

# Capture branch
# The tree builder balances the 144 capture flops with the receive FIFO's
# write side, about 400 ps deep. The capture flops are moved to a branch of
# their own, four buffers straight from the test mux, so that the data bits
# need only short matched delays.
set block [ord::get_db_block]
set capture {}
dict for {port names} [registers_by_port rx_link*] {
  lappend capture {*}$names
}
set mux_net [clock_mux_net u_rx_clock_mux]
clock_branch $mux_net $capture rx_capture {} BUFx6f_ASAP7_75t_R 4
detailed_placement
estimate_parasitics -placement

# Matched delays
# Each receive bit gets buffers in front of its capture flop until its delay
# from the pin is within 15 ps of the clock's insertion at that flop. Buffers
# of the clock branch's own kind keep the two in step across corners.
match_capture_delays rx_link rx_fclk BUFx2_ASAP7_75t_R 15
detailed_placement
estimate_parasitics -placement
report_capture_skew rx_link rx_fclk $::env(REPORTS_DIR)/4_capture_skew.rpt

# Repair against the tree
# The SDC was read again above with the tree built, so the port budgets now
# count from the clock's mean arrival at the registers.
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
