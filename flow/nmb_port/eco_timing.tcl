# Routed database with the parasitics of its wires, as the final report
# extracts them, for an ECO's session of its own
source $::env(SCRIPTS_DIR)/load.tcl

proc eco_load_extracted {odb sdc spef_name} {
  load_design $odb $sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $spef_name]
  write_spef $spef
  read_spef $spef
  file delete $spef
}
