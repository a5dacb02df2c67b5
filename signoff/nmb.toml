include = "signoff/nmb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/nmb/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/nmb/base/6_final.odb"
gds = "build/orfs/results/asap7/nmb/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "nmb_port"
lef = "build/orfs/results/asap7/nmb_port/base/nmb_port.lef"
gds = "build/orfs/results/asap7/nmb_port/base/6_final.gds"
lib = { slow = "build/orfs/results/asap7/nmb_port/base/nmb_port_slow.lib", typical = "build/orfs/results/asap7/nmb_port/base/nmb_port_typ.lib", fast = "build/orfs/results/asap7/nmb_port/base/nmb_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nmb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nmb.shift.sdc"]

# Ports that the specification gives no budget: clocks, resets and test
# pins in func mode, and every port in shift, where the tester's strobes
# leave 3.5 ns of the 10 ns period on each side.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
