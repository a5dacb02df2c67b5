# Scan insertion after the floorplan: swap the flops and plan the chains
source [file join [file dirname [info script]] scan.tcl]

scan_swap_flops scan_en
scan_plan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(RESULTS_DIR)/scan_chains.txt
