# Setup repair after detailed placement, at every corner loaded
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 900 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
global_connect
