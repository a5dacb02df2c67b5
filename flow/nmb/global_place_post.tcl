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

# noc_clk reset fan-out
# The noc_clk reset synchronizer's output clears the pass-through stages in
# both margins. With one buffer tree for both, the west margin's flops took
# it through repeaters near the east margin: the placement repair of run
# r26 left -144.1 ps on u_pass_through/west_out[283], ten repeaters away
# from a synchronizer in the same margin. Each margin gets a branch of its
# own from a buffer at its middle.
set block [ord::get_db_block]
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_noc_reset_sync/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![string match u_noc_reset_sync/* [[$load getInst] getName]]} {
        dict set reset_nets [$net getName] $net
      }
    }
  }
}
if {[dict size $reset_nets] != 1} {
  error "expected one output net of u_noc_reset_sync, found [dict keys $reset_nets]"
}
set reset_net [lindex [dict values $reset_nets] 0]

# Leaf loads behind synthesis's buffers on the net
set buffers {}
set leaves {}
set pending [list $reset_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend leaves $load
    }
  }
}
# The scan stitching above changed nets since the stage's last estimate.
estimate_parasitics -placement
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
estimate_parasitics -placement
set die_width [[$block getDieArea] xMax]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set sides {west {} east {}}
foreach load $leaves {
  set box [[$load getInst] getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_width / 2 ? "west" : "east"}]
  dict lappend sides $side "[[$load getInst] getName]/[[$load getMTerm] getName]"
}
foreach side {west east} x [list 5.5 [expr {$die_width / 1000.0 - 5.5}]] {
  set loads [dict get $sides $side]
  puts "noc_clk reset: [llength $loads] loads in the $side half, [llength $buffers] synthesis buffers taken off"
  if {[llength $loads] == 0} {
    continue
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
    -location [list $x [expr {$die_middle / 1000.0}]] \
    -buffer_name noc_reset_$side -net_name noc_reset_$side
}

# Last instance of global placement, for join_regions (detail_place_pre.tcl)
set last_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set last_placed [expr {max($last_placed, [$inst getId])}]
}
odb::dbIntProperty_create [ord::get_db_block] nmb_placed_instances $last_placed
