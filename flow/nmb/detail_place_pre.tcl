# Before the top's legalization: every detailed_placement of the session
# gets the top's displacement limits (flow/nmb/config.mk). The placement
# repair (flow/lib/place_repair.tcl) legalizes again without limits, whose
# default of 500 sites and 100 rows failed on 4 repeaters over the macros
# once the band channels' buses were buffered (run r17).
if {[llength [info commands detailed_placement_stock]] == 0} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args {*}$::env(NMB_DISPLACEMENT_LIMITS)
    }
    detailed_placement_stock {*}$args
  }
}
