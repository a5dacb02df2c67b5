# nmb_port, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# In shift the top's test muxes put test_clk on core_clk and fab_clk, and the
# partition's own mux puts it on the receive clock, so all three pins carry
# one clock.
create_clock -name test_clk -period 10000 [get_ports {test_clk core_clk fab_clk}]
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift selects test_clk at the receive clock mux and the scan input of
# every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Ports
# The chains run from the top's scan pins through the partitions at 100 MHz,
# so each side of a partition pin gets 4 ns of the 10 ns cycle. Functional
# ports toggle during shift too and get the same budget.
set test [at_mean_arrival test_clk]
set inputs [get_ports {scan_in* rx_link* fabric_req_valid fabric_req_write fabric_req_addr* fabric_req_hen* fabric_req_wdata* fabric_rsp_ready xbar_req_grant xbar_rsp_* cfg_*}]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set outputs [get_ports {scan_out* tx_link* fabric_req_ready fabric_rsp_valid fabric_rsp_write fabric_rsp_err fabric_rsp_rdata* xbar_req_valid xbar_req_bank* xbar_req_write xbar_req_row* xbar_req_hen* xbar_req_wdata* xbar_req_tag* stat_*}]
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs
# The crossbar responses come from the top's SRAMs and response registers in
# shift as in func, clocked by test_clk through the same tree, so they change
# no sooner than 30 ps after the mean clock edge here too (func SDC).
set_input_delay {*}$test -min 30 [get_ports {xbar_rsp_valid xbar_rsp_tag* xbar_rsp_rdata*}]
# In shift test_clk runs through the same trees of both levels as fab_clk
# does in func, so the fabric inputs keep the 110 ps of hold budget that the
# func SDC derives.
set_input_delay {*}$test -min -110 [get_ports {fabric_req_valid fabric_req_write fabric_req_addr* fabric_req_hen* fabric_req_wdata* fabric_rsp_ready}]

# Resets
set_input_delay {*}$test 0 [get_ports {core_rst_n fab_rst_n}]
# Both resets are asynchronous pins that reach only the reset synchronizers,
# so they are bounded by the 1.0 ns crossing limit instead of a clock cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizers take the release on their own clock, so an asynchronous
# pin has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
# In shift the reset synchronizers pass the pin straight through to logic
# that reaches some outputs (the fabric ready and valid bits). The resets
# are held inactive while the chains shift, so those paths carry no event
# and are not timed.
set_false_path -from [get_ports {core_rst_n fab_rst_n}] -to [all_outputs]
