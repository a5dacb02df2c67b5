# After the top's global placement: the band channels' cells onto their
# channels (NMB_BAND_CHANNELS: none, banks, or banks and crossbar), then the
# scan chains stitched by location and the supplies joined
switch -- $::env(NMB_BAND_CHANNELS) {
  none {
    puts "band channels: none (NMB_BAND_CHANNELS)"
  }
  banks -
  {banks crossbar} {
    source [file join [file dirname [info script]] band_channels.tcl]
  }
  default {
    error "NMB_BAND_CHANNELS: none, banks or 'banks crossbar', not '$::env(NMB_BAND_CHANNELS)'"
  }
}

# Scan chains
# A chain's clock groups each end by handing their last bit to a lockup
# latch or to the next group, and the stitcher keeps a synchronizer's first
# stage off the end of the chain only. In run r23 a first stage of a status
# synchronizer ended a group and fed scan_lockup_0_0, which sign-off's
# crossings check failed. Here every group's order keeps its last
# synchronizer first stage ahead of one flop that is not.
source [file join [file dirname [info script]] ../lib/scan_stitch.tcl]
set ::scan_first_stages {}
set plan [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain name domain first
  if {$first} {
    dict set ::scan_first_stages $name 1
  }
}
close $plan
rename scan_order scan_order_by_location
proc scan_order {block names start} {
  set order [scan_order_by_location $block $names $start]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $::scan_first_stages [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain group holds only synchronizer first stages, from [lindex $order 0]"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
scan_stitch $::env(RESULTS_DIR)/scan_chains.txt scan_in scan_out $::env(RESULTS_DIR)/scan_stitched.txt $first_port
global_connect

# Last instance of global placement, for join_regions (detail_place_pre.tcl)
set last_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set last_placed [expr {max($last_placed, [$inst getId])}]
}
odb::dbIntProperty_create [ord::get_db_block] nmb_placed_instances $last_placed
