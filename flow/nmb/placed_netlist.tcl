# Netlist and estimated parasitics of one level's placed or clock-tree database, for flat timing
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_ODB) [file rootname $::env(FLOW_ODB)].sdc
source [file join [file dirname [info script]] ../lib/clock_wires.tcl]

# The estimate leaves out the nets of ideal clocks. A database with its
# clock tree has its clocks propagated so that the tree is estimated too.
if {![string match 3_* [file tail $::env(FLOW_ODB)]]} {
  set_propagated_clock [all_clocks]
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST)

# One SPEF for every corner
# The estimate writes one file per corner. Wire RC is the same at every
# corner on ASAP7, so the files must be identical and one is kept.
set root [file rootname $::env(SPEF)]
foreach old [glob -nocomplain $root.estimate*.spef] {
  file delete $old
}
estimate_parasitics -placement -spef_file $root.estimate.spef
set written [lsort [glob -nocomplain $root.estimate*.spef]]
if {[llength $written] == 0} {
  error "estimate_parasitics wrote no SPEF"
}
foreach other [lrange $written 1 end] {
  if {[catch {exec cmp -s [lindex $written 0] $other}]} {
    error "[lindex $written 0] and $other differ"
  }
  file delete $other
}
file rename -force [lindex $written 0] $::env(SPEF)
