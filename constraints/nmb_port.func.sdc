# nmb_port, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_fclk -period 1000 [get_ports rx_fclk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_fclk tx_fclk}]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode holds the test controls low. The receive clock mux then
# passes rx_fclk, and every scan flop takes its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The top drives every port with BUFx4 and loads every output with 4 fF. The
# timing views for the top are written without the drivers, because
# write_timing_model would count the driver into every arc of the model.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Receive link
# The top holds rx_link valid from 380 ps before to 380 ps after the rx_fclk
# edge at its own pins (input delay 380 to 620 ps). The partition gives the
# top 20 ps for the difference between the clock and data wires from its pins,
# which leaves 360 to 640 ps here, counted from rx_fclk at the partition pin.
set_input_delay -clock rx_fclk -max 640 [get_ports rx_link*]
set_input_delay -clock rx_fclk -min 360 [get_ports rx_link*]

# Transmit link
# tx_link must be valid 380 ps on each side of the rising edge of tx_fclk at
# the top's pins. The partition keeps 20 ps of that for the top's wires, so
# the window is 400 ps on each side at the partition pins.
set_output_delay -clock tx_fclk -max 400 [get_ports tx_link*]
set_output_delay -clock tx_fclk -min -400 [get_ports tx_link*]

# Fabric port
# The top's budgets are 800 ps in and 900 ps out of the 2,000 ps fab_clk
# cycle at its pins. The top's buffer and 10 um of wire between its pins and
# ours take 50 ps of them.
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {fabric_req_valid fabric_req_write fabric_req_addr* fabric_req_hen* fabric_req_wdata* fabric_rsp_ready}]
set fabric_outputs [get_ports {fabric_req_ready fabric_rsp_valid fabric_rsp_write fabric_rsp_err fabric_rsp_rdata*}]
set_input_delay {*}$fabric -max 850 $fabric_inputs
# The fabric pins meet the top's by abutment, so no top cell can mend their
# hold, and the top budgets them from its own fab_clk registers. Our hold
# budget therefore starts ahead of our mean arrival by the offset between
# the two levels' registers. A budget of 40 ps (30 ps for the balance that
# the top's tree keeps after routing, 10 ps for the gap between the latency
# that our views give that tree and the register that this budget counts
# from) left the top's routed sign-off of run r27l 28.8 ps short at these
# pins at FF in func and 55.8 ps short in shift: after routing, the top's
# H-tree brought our fab_clk pins 85 ps later than the tree stage had
# estimated, while the top's own registers came 28 ps earlier. The budget
# is now 110 ps, the larger of the two misses plus 40 ps and 15 ps more for
# another routing of the trunks. Setup has room: at SS these inputs had at
# least 499.5 ps of setup slack in run r27l's partition sign-off. The
# fabric registers themselves lie up to 11 ps after the mean, but each
# one's hold is checked against that reference with its own clock, so
# their spread needs nothing more.
set_input_delay {*}$fabric -min -110 $fabric_inputs
set_output_delay {*}$fabric -max 950 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossbar
# The arbitration and transfer registers and the response registers sit at
# the inner edge, so the partition keeps 150 ps of each crossbar input path
# for the wire to the register. The request outputs get 180 ps: their scan
# flops have only an inverted output, so each takes the flop, an inverter and
# the port buffer, 134 ps at the slow corner after routing with an LVT flop
# (20.7 ps late against 150 ps in the first full run) and still 14.6 ps late
# with an SLVT one; the top's request bus had 241 ps or more to spare in flat
# timing at the slow corner (runs/flat_timing.rst). The grant fans out to the
# enables of both registers and to the pop of the request FIFOs, which takes
# 350 ps, so the top has 500 ps from xbar_req_valid to xbar_req_grant for its
# wires and the bank arbiter. Hold at the top allows 30 ps of clock skew
# between the levels on these paths.
set core [at_mean_arrival core_clk]
set crossbar_outputs [get_ports {xbar_req_valid xbar_req_bank* xbar_req_write xbar_req_row* xbar_req_hen* xbar_req_wdata* xbar_req_tag*}]
set crossbar_inputs [get_ports {xbar_rsp_valid xbar_rsp_tag* xbar_rsp_rdata*}]
set_output_delay {*}$core -max 820 $crossbar_outputs
set_output_delay {*}$core -min -30 $crossbar_outputs
set_input_delay {*}$core -max 650 [get_ports xbar_req_grant]
set_input_delay {*}$core -min 0 [get_ports xbar_req_grant]
set_input_delay {*}$core -max 850 $crossbar_inputs
# The responses come from the top's SRAMs and response registers, which
# change them no sooner than 30 ps after the mean clock edge, as the
# partition's outputs allow the top 30 ps below it.
set_input_delay {*}$core -min 30 $crossbar_inputs

# Configuration and status
# The shadows come from the west margin of the top, up to 430 um away, so
# the top takes half the cycle. The status counts are Gray coded and cross
# into fab_clk at the top, which bounds them there.
set configuration [get_ports {cfg_ready cfg_wide cfg_win_lo* cfg_win_hi*}]
set_input_delay {*}$core -max 500 $configuration
set_input_delay {*}$core -min 0 $configuration
set_output_delay {*}$core -max 500 [get_ports stat_req_errors*]
set_output_delay {*}$core -min 0 [get_ports stat_req_errors*]
set receive [at_mean_arrival rx_fclk]
set_output_delay {*}$receive -max 500 [get_ports stat_rx_errors*]
set_output_delay {*}$receive -min 0 [get_ports stat_rx_errors*]

# Resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]
# Both resets are asynchronous pins. Each reaches the reset synchronizers of
# the domains that it resets, and through their clears the logic of those
# domains; the core reset enters the running fab_clk domain only through a
# two-flop synchronizer behind its reset synchronizer. They are bounded by
# the 1.0 ns crossing limit instead of a clock cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizers take the release on their own clock, so an asynchronous
# pin has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Clock domain crossings
# rx_fclk and fab_clk are asynchronous to core_clk. Every path between them is
# a Gray pointer or count into a synchronizer, or FIFO data selected by a
# synchronized pointer, and is bounded by the 1.0 ns crossing limit.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The receiving synchronizer or the FIFO's pointer handshake gives each
# crossing its hold margin, so hold is not checked across the domains.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Scan ports
# scan_en is held low, so no flop takes what its scan input brings, but the
# scan flops keep their scan input checks. The ports get a tenth of the
# core_clk cycle on either side so that those checks and the chain ends are
# timed.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
