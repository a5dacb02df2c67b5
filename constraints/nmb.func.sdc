# nmb, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
foreach n {0 1 2 3 4 5 6 7} {
  create_clock -name rx_fclk$n -period 1000 [get_ports rx_fclk$n]
  create_generated_clock -name tx_fclk$n -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk$n]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks {core_clk noc_clk rx_fclk* tx_fclk*}]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds the test controls low, so the clock muxes pass the
# functional clocks and every scan flop takes its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has only a typical view, so it gets twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The chip drives every port with BUFx4 and loads every output with 4 fF.
# The timing models are written without the drivers, because
# write_timing_model would count the driver into every arc of the model.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Receive links
# Data is valid from 380 ps before to 380 ps after the rx_fclk edge at our
# pins, and is timed against that edge at the pin.
foreach n {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_fclk$n -max 620 [get_ports "rx_link${n}[*]"]
  set_input_delay -clock rx_fclk$n -min 380 [get_ports "rx_link${n}[*]"]
}

# Transmit links
# Data must be valid 380 ps on each side of the rising edge of tx_fclk at our
# pins. It is launched on the falling edge, half a cycle earlier.
foreach n {0 1 2 3 4 5 6 7} {
  set_output_delay -clock tx_fclk$n -max 380 [get_ports "tx_link${n}[*]"]
  set_output_delay -clock tx_fclk$n -min -380 [get_ports "tx_link${n}[*]"]
}

# Fabric ports
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {fabric*_req_valid fabric*_req_write fabric*_req_addr* fabric*_req_hen* fabric*_req_wdata* fabric*_rsp_ready}]
set fabric_outputs [get_ports {fabric*_req_ready fabric*_rsp_valid fabric*_rsp_write fabric*_rsp_err fabric*_rsp_rdata*}]
set_input_delay {*}$fabric -max 800 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 900 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Pass-through
set noc [at_mean_arrival noc_clk]
set_input_delay {*}$noc -max 450 [get_ports {pt_east_in* pt_west_in*}]
set_input_delay {*}$noc -min 0 [get_ports {pt_east_in* pt_west_in*}]
set_output_delay {*}$noc -max 500 [get_ports {pt_east_out* pt_west_out*}]
set_output_delay {*}$noc -min 0 [get_ports {pt_east_out* pt_west_out*}]

# Scan ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core 0 [get_ports scan_in*]
set_output_delay {*}$core 0 [get_ports scan_out*]
# scan_en is held low in this mode, so no flop captures what scan_in brings
# and nothing reaches scan_out. The shift mode times these ports. The scan
# inputs still reach scan input checks of flops on other clocks (fab_clk,
# noc_clk, the partitions' rx_fclk), so they keep the crossing bound rather
# than a false path, which had left those paths with no bound at all.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]
set_input_delay {*}$noc 0 [get_ports noc_rst_n]
# The reset pins are asynchronous. Here and in the partitions each reaches
# the reset synchronizers of the domains that it resets, and through their
# clears the logic of those domains; a reset enters another, running domain
# only through a synchronizer (the reset bridges, and the partitions' core
# reset into fab_clk). They are bounded by the 1.0 ns crossing limit.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n noc_rst_n}]
# The synchronizers take the release on their own clock, so an asynchronous
# pin has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n noc_rst_n}]

# Clock domain crossings
# fab_clk is asynchronous to core_clk. Between them run the shadow load
# handshake, the register values that the shadows sample while the request
# is held, the REQ_ERRORS Gray counts, the reset bridges, and the fabric
# FIFO data that the partitions' timing views show from core_clk to the
# fabric pins. Each is read under a synchronized pointer or request, and is
# bounded by the 1.0 ns crossing limit.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The RX_ERRORS Gray counts leave each partition in its rx_fclk domain and
# enter fab_clk through synchronizers in the AHB registers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk*] -to [get_clocks fab_clk]
# The synchronizers and the held register values give each crossing its hold
# margin, so hold is not checked across the domains.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks rx_fclk*] -to [get_clocks fab_clk]
