# Abstract LEF and a Liberty timing model of one corner, for the top
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_ODB)]

# write_timing_model counts the driving cell of the clock port into every arc
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)

# The routed block's extracted parasitics where they exist. ASAP7 has one
# set of extraction rules, so the same SPEF serves every corner.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
if {$::env(FLOW_ODB) eq "6_final.odb"} {
  if {![file exists $spef]} {
    error "views: $spef is missing"
  }
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clock latency inside the block, which the top's tree balances against
source [file join [file dirname [info script]] clock.tcl]
clock_latency_summary {core_clk rx_fclk fab_clk} $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_clock_$corner.txt

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Each obstruction spans the whole block. The bloated shapes end at the
  # outermost cell or wire, which moved between runs (0.535 um from the west
  # edge in run r11, 1.075 um in run r15) and so changed the abstract, and
  # with it the top from synthesis on, although pins and size were the same.
  # With whole-block obstructions the abstract follows the floorplan only.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set box [format "RECT 0 0 %g %g ;" [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: no obstruction section in $lef"
  }
  set layers [regexp -all -inline {LAYER \S+ ;} [string range $text $start $end]]
  if {[llength $layers] == 0} {
    error "views: no obstructed layer in $lef"
  }
  set section "\n  OBS"
  foreach layer $layers {
    append section "\n    $layer\n     $box"
  }
  set file [open $lef w]
  puts -nonewline $file [string replace $text $start [expr {$end - 1}] $section]
  close $file
}
