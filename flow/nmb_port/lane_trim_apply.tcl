# Applies the lane trim's flavour swaps (lane_trim.tcl) to the lane ECO's
# route as it was written, without extraction, and writes LANE_OUTPUT. The
# swaps are checked and made as the threshold-voltage ECO's are
# (eco_apply.tcl).
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]
set ::env(ECO_SWAPS) $::env(LANE_SWAPS)
source [file join [file dirname [info script]] eco_apply.tcl]
write_db [file join $::env(RESULTS_DIR) $::env(LANE_OUTPUT)]
