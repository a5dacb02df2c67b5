# Before the top's global route: the router's M6 capacity (fastroute.tcl),
# and the top's displacement limits for the legalization that the stage runs
# after its repairs.
source [file join [file dirname [info script]] fastroute.tcl]

# The pass-through wires cross the partition rows, and the resizer puts their
# new buffers on the wire, up to 37 um from the nearest row over a partition.
# The stage calls detailed_placement without limits, whose default of
# 100 rows failed on 104 such buffers in a trial of the tree stage, so every
# call in this session gets the limits of flow/nmb/config.mk.
if {[llength [info commands detailed_placement_stock]] == 0} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    detailed_placement_stock {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
