# Threshold-voltage swaps of the top's ECO (flow/nmb_port/eco.tcl wrote
# them from the routed top) made in the routed database, which is then
# written as the database that the final report reads. The swaps keep every
# cell's layout, so placement and routing stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) [file rootname $::env(FLOW_ODB)].sdc
source [file join [file dirname [info script]] .. nmb_port eco_apply.tcl]
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_ODB)]
puts "vt_eco_apply: wrote $::env(ECO_ODB)"
