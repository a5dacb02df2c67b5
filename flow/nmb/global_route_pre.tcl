# Before the top's global route: the router's M6 capacity (fastroute.tcl),
# no non-default rules on the clock nets, and the top's displacement limits
# for the legalization that the stage runs after its repairs.
source [file join [file dirname [info script]] fastroute.tcl]

# The pass-through wires cross the partition rows, and the resizer puts their
# new buffers on the wire, up to 37 um from the nearest row over a partition.
# The stage calls detailed_placement without limits, whose default of
# 100 rows failed on 104 such buffers in a trial of the tree stage, so every
# call in this session gets the top's limits, and its new cells join the
# regions that hold them (detail_place_pre.tcl).
source [file join [file dirname [info script]] detail_place_pre.tcl]

# The tree builder gives its root nets a non-default rule (double spacing).
# With overflow left after its ten congestion iterations, the router drops
# the rule from one clock net and runs all ten again; on the top's first
# tree of record that took 17 minutes a round, and a third round had begun
# after 56 minutes. The rules are taken off all nets before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: non-default rules taken off $ndr_nets nets"

# The stage routes again after each repair with global_route -end_incremental
# and no other options, which resets the router to 50 congestion iterations
# and no allowed congestion. After the top's repair of run r12 that pass was
# still running 40 minutes later. Every incremental route in this session
# gets the stage's own iterations and allowance instead.
if {[llength [info commands global_route_stock]] == 0} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -congestion_iterations] < 0} {
      lappend args -congestion_iterations 10 -allow_congestion
    }
    global_route_stock {*}$args
  }
}

# The stage's timing repair after the first pass mends setup only (see
# route.mk). NMB_TRUNK_BALANCE=1 balances the clock trunks once on the
# global route's wires ahead of it (trunk_balance.tcl). It is off: in run
# r26 its rounds drove the partitions' core_clk pins apart instead of
# together (416.0 to 434.8 ps at the slow corner before, 450.0 to 497.8 ps
# after three rounds), and the levels stood 185 ps apart (top registers
# 514.0 ps, partition registers 698.8 ps), more than delaying the top's
# registers can take within the 590 ps insertion limit.
set ::trunk_balance_script [file join [file dirname [info script]] trunk_balance.tcl]
if {[llength [info commands repair_timing_helper_stock]] == 0} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    if {[info exists ::env(NMB_TRUNK_BALANCE)] && $::env(NMB_TRUNK_BALANCE) && ![info exists ::trunks_balanced]} {
      set ::trunks_balanced 1
      source $::trunk_balance_script
    }
    repair_timing_helper_stock -setup {*}$args
  }
}
