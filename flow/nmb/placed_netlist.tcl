# Placed netlist and estimated parasitics of one level, for flat timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) 3_place.sdc

file mkdir [file dirname $::env(NETLIST)]
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST)
