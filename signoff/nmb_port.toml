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
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.95]

[[timing.port]]
name = "xbar_req_grant"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [-0.03, 0.85]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
