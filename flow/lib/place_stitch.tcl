# After global placement: stitch the scan chains, then join the supplies
source [file join [file dirname [info script]] scan_stitch.tcl]

scan_stitch $::env(RESULTS_DIR)/scan_chains.txt scan_in scan_out $::env(RESULTS_DIR)/scan_stitched.txt
global_connect
