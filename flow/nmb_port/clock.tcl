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

# Launch branch
# tx_fclk is the launch flops' own clock inverted, but the tree builder
# leaves the clock inverter on the core_clk pin's net, ahead of the whole
# tree. The launch flops and the inverter go onto a branch of their own from
# that net, which is then delayed to the mean latency of the other core_clk
# registers, so that paths into the launch flops see the usual skew and the
# forwarded clock leaves with its data. The branch is built of inverters to
# keep the clock's duty cycle, which decides where the rising edge of tx_fclk
# falls, and tx_fclk then gets buffers ahead of its port buffer to centre the
# data on it.
set launch {}
dict for {port names} [registers_by_port tx_link*] {
  lappend launch {*}$names
}
set core_net [[$block findBTerm core_clk] getNet]
set inverter [$block findInst [lindex [clock_mux_cells u_tx_link/u_tx_clock] 0]]
set launch_names {}
foreach name $launch {
  dict set launch_names [string map {\\ {}} $name]/CLK 1
}
set others {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {![dict exists $launch_names [get_full_name $pin]]} {
    lappend others $pin
  }
}
set target [mean_latency $others]
set launch_pins {}
foreach name $launch {
  lappend launch_pins {*}[get_pins $name/CLK]
}
clock_branch $core_net $launch tx_launch INVx8_ASAP7_75t_L INVx6_ASAP7_75t_L 4
set inverter_input [$inverter findITerm A]
$inverter_input disconnect
$inverter_input connect [[[$block findInst tx_launch_leaf1] findITerm Y] getNet]
detailed_placement
estimate_parasitics -placement
delay_branch tx_launch_root $launch_pins $target 10 INVx4_ASAP7_75t_L

# Forwarded clock
# A tx_link bit takes about 100 ps at the slow corner from the launch flop's
# clock pin to its port (flop, inverter and port buffer), and tx_fclk's
# falling edge about 45 ps from the same leaf (clock inverter and port
# buffer). Each BUFx4 ahead of tx_fclk's port buffer adds about 24 ps at the
# slow corner and 10 ps at the fast one. With five, the data switched 78 to
# 93 ps ahead of the falling edge at the slow corner (flat lane-skew run on
# the first tree), so two are used, which leaves about 15 ps at either
# corner.
delay_port_clock tx_fclk 2 BUFx4_ASAP7_75t_L

# With two corners in one session, OpenSTA mixes them in a generated clock's
# latency (slow data against a fast strobe), so every tx_link bit shows a
# setup and a hold miss of over 100 ps here that a session with one corner
# does not. The flow's repairs leave the transmit outputs alone. Sign-off and
# the lane-skew script time them one corner at a time.
set_false_path -to [get_ports tx_link*]

# Matched delays
# Each receive bit gets buffers in front of its capture flop until its delay
# from the pin is within 15 ps of the clock's insertion at that flop. Buffers
# of the clock branch's own kind keep the two in step across corners.
match_capture_delays rx_link rx_fclk BUFx2_ASAP7_75t_R 15
detailed_placement
estimate_parasitics -placement
report_capture_skew rx_link rx_fclk $::env(REPORTS_DIR)/4_capture_skew.rpt

# scan_en
# The SDC holds scan_en at 0, so the timer sees a constant and none of the
# flow's repairs sized the net: sign-off found 96 ns of slew at its 7,499
# scan-enable pins (run r11). With the case analysis lifted for the moment,
# repair_design builds the net's buffer tree (338 buffers in a trial on the
# tree database of run r11), and the case analysis is set again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Repair against the tree
# The SDC was read again above with the tree built, so the port budgets now
# count from the clock's mean arrival at the registers. Hold repair of the
# scan links takes more buffers than the default cap of a fifth of the
# instances allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_input_hold 5 HB2xp67_ASAP7_75t_L
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
clock_latency_summary {core_clk rx_fclk fab_clk} $::env(REPORTS_DIR)/4_clock_latency.rpt
global_connect
