# Abstract LEF and a Liberty timing model of one corner, for the top
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]

# write_timing_model counts the driving cell of the clock port into every arc
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

# The routed block's extracted parasitics where they exist. ASAP7 has one
# set of extraction rules, so the same SPEF serves every corner.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {$::env(FLOW_ODB) eq "6_final.odb"} {
  if {![file exists $spef]} {
    error "views: $spef is missing"
  }
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clock latency inside the block, which the top's tree balances against
source [file join [file dirname [info script]] clock.tcl]
clock_latency_summary {core_clk rx_fclk fab_clk} $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
