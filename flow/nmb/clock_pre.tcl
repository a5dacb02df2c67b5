# Before the top's clock tree: clock wires on M5, and the partitions taken
# off core_clk and fab_clk and the SRAMs off core_clk. The tree builder puts
# macros' clock pins on a tree of their own that it does not balance with
# the registers, so the partitions get the H-trees of flow/nmb/clock.tcl and
# the SRAMs go onto the register tree once it is built.
set_wire_rc -clock -layer M5
# The stage's own legalization after the tree gets the top's limits too: with
# the default ones it failed on a repeater of the response crossbar (run r17).
source [file join [file dirname [info script]] detail_place_pre.tcl]

set block [ord::get_db_block]
set detached [open $::env(RESULTS_DIR)/4_detached_clock_pins.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "nmb_port"} {
    set pins {core_clk fab_clk}
  } elseif {$master eq "fakeram_256x64"} {
    set pins clk
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    puts $detached [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
close $detached
