include = "signoff/nmb_port.limits.toml"
design = "designs/nmb_port.json"

[files]
synth = "build/orfs/results/asap7/nmb_port/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/nmb_port/base/6_final.odb"
gds = "build/orfs/results/asap7/nmb_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nmb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nmb_port.shift.sdc"]

# Port budgets of the partition, as derived in constraints/nmb_port.func.sdc.
# The first entry gives every port its driver and load; the named ones give
# the delays.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx_link*"
modes = ["func"]
input_ns = [0.36, 0.64]
against = "pin"

[[timing.port]]
name = "tx_link*"
modes = ["func"]
output_ns = [-0.4, 0.4]
against = "pin"

[[timing.port]]
name = "fabric*"
modes = ["func"]
input_ns = [-0.11, 0.85]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "xbar_req_grant"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "xbar_rsp*"
modes = ["func"]
input_ns = [0.03, 0.85]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [-0.03, 0.82]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan ports in func: scan_en is low, and the ports get a tenth of the cycle
# only so that the scan input checks have a start.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# The crossbar responses change no sooner than 30 ps after the mean clock
# edge in shift as in func (constraints/nmb_port.shift.sdc).
[[timing.port]]
name = "xbar_rsp*"
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "fabric*"
modes = ["shift"]
input_ns = [-0.11, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The receive capture flops sit on a shallow branch of rx_fclk of their own
# (flow/nmb_port/clock.tcl), about 120 ps ahead of the FIFO branch at the
# slow corner, and each rx_link bit has a matched delay to that branch; the
# lane-skew script judges each bit against its capture flop's clock.
[[timing.offset]]
name = ["u_rx_link/captured*"]
reason = "the 144 capture flops are clocked from their own shallow rx_fclk branch, and each rx_link bit is matched to that branch, not to the clock's mean"

# Scan
# The flow swaps every flop for its scan twin and stitches the chains after
# global placement. The RTL has the scan ports with scan_out tied low, so the
# netlist is compared with scan_en held at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

# Clock-domain crossings
# The chains are stitched by location, so each one's last flop, which drives
# its scan_out bit, can be in any clock domain. scan_out is timed against
# core_clk in func mode only so that the partition's timing view keeps the
# arcs that the top's shift mode times; with scan_en held low in func mode it
# carries no data. This entry comes first so that it takes those paths.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "scan chain ends into scan_out, which carries data only in shift mode, where every register is clocked by test_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.c_busy", "u_fabric_port.f_busy", "u_fabric_port.req_read_gray", "u_fabric_port.req_write_gray", "u_fabric_port.rsp_read_gray", "u_fabric_port.rsp_write_gray", "u_rx_fifo_vc0.write_gray", "u_rx_fifo_vc1.write_gray", "u_rx_link.credit_gray"]
reason = "Gray pointers and counts that move one step per source cycle, and the fabric port's closing flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1", "u_fab_reset.stage2"]
reason = "asynchronous fabric reset, asserted at once and released through the fab_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fab_core_reset.stage1", "u_fab_core_reset.stage2", "u_rx_reset.stage1", "u_rx_reset.stage2"]
reason = "asynchronous core reset, released through a reset synchronizer in each clock domain it reaches"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.g_rsp_entry[*].entry"]
to = ["u_fabric_port.fabric_rsp_rdata", "u_fabric_port.rsp_out_err", "u_fabric_port.rsp_out_write"]
reason = "response FIFO entries, written in core_clk and read in fab_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.g_req_entry[*].entry", "u_rx_fifo_vc0.g_entry[*].entry", "u_rx_fifo_vc1.g_entry[*].entry"]
reason = "request and receive FIFO entries, read in core_clk only behind the synchronized write pointer"
