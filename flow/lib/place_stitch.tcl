# After global placement: stitch the scan chains, then join the supplies
source [file join [file dirname [info script]] scan_stitch.tcl]

set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
scan_stitch $::env(RESULTS_DIR)/scan_chains.txt scan_in scan_out $::env(RESULTS_DIR)/scan_stitched.txt $first_port
global_connect
