# Partitions, macros, pins and regions of the top
source [file join [file dirname [info script]] ../lib/floorplan.tcl]

set block [flow_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set margin $::env(PORT_MARGIN)

proc instances_of {master_name} {
  set found {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Partitions
# Ports 0 to 3 form the north row, placed N, and ports 4 to 7 the south row,
# placed FS, so every partition has its outer edge on the die edge. Port n
# sits in column n mod 4, counted from the west. The core rows stop one row
# short of those edges, so the partitions are placed directly rather than by
# place_macro, which keeps macros inside the core. The column pitch keeps
# their pins on the top's M5 tracks.
set port_master [[ord::get_db] findMaster nmb_port]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set column_pitch [expr {$port_width + $::env(PORT_CHANNEL)}]

set partitions [instances_of nmb_port]
if {[llength $partitions] != 8} {
  error "expected 8 nmb_port instances, found [llength $partitions]"
}
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> port]} {
    error "no port number in [$inst getName]"
  }
  set x [expr {$margin + ($port % 4) * $column_pitch}]
  if {$port < 4} {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu [expr {$die_height - $port_height}]]
  } else {
    $inst setOrient MX
    $inst setLocation [dbu $x] 0
  }
  $inst setPlacementStatus FIRM
}

# SRAM macros
# Bank b lies under the middle of column b as two facing pairs, half 0 to
# the west, with the pairs back to back. The lower row macro of a pair is FN
# and the upper row macro N, so both have their pins on the channel between
# them.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [um [$sram_master getWidth]]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set sram_y [expr {$port_height + $::env(SRAM_BAND_GAP)}]
set band [expr {$die_height - 2 * $port_height}]
if {abs($band - [um [$sram_master getHeight]] - 2 * $::env(SRAM_BAND_GAP)) > 0.01} {
  error "the band between the partition rows is $band um, which does not match the macros and strips: redo DIE_AREA"
}

set srams [instances_of fakeram_256x64]
if {[llength $srams] != 16} {
  error "expected 16 fakeram_256x64 instances, found [llength $srams]"
}
set pairs {}
foreach inst $srams {
  if {![regexp {u_bank(\d+)\W+u_sram_(lower|upper)_half(\d)} [$inst getName] -> bank row half]} {
    error "no bank, row and half in [$inst getName]"
  }
  set pair_x [expr {$margin + $bank * $column_pitch + ($port_width - 2 * $pair_width) / 2 + $half * $pair_width}]
  if {$row eq "lower"} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $sram_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $sram_width + $::env(SRAM_CHANNEL)}] $sram_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  dict incr pairs "$bank $half"
  dict set pair_macros "$bank $half $row" $inst
}
if {[dict size $pairs] != 8 || [lsort -unique [dict values $pairs]] ne {2}} {
  error "the macros do not form eight pairs: $pairs"
}

# Partition pins
# Every NoC and fabric pin of a partition meets its block pin straight
# across the die edge, on the same M5 track. These nets are marked
# dont_touch, because a port buffer could only be placed on the partition.
foreach inst $partitions {
  set edge [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rx_|tx_|fabric_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not reach exactly one block pin"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    place_edge_pin [[lindex [$net getBTerms] 0] getName] M5 $edge $x 0.192
    $net setDoNotTouch 1
  }
}

# West and east pins
# The eastbound pass-through enters on the west edge beside the north row and
# leaves on the east edge at the same height. The westbound bus does the
# same beside the south row. Clocks, resets, AHB-Lite and test pins share the
# west edge beside the band, with the clocks in its middle.
set south_top $port_height
set north_bottom [expr {$die_height - $port_height}]
set ahb [port_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hrdata* ahb_hresp}]
set resets [port_names {core_rst_n fab_rst_n noc_rst_n}]
set clocks [port_names {test_clk core_clk fab_clk noc_clk}]
set test [port_names {test_mode scan_en scan_in* scan_out*}]

place_pin_groups west M4 0 $south_top {} [list [port_names pt_west_out*]]
place_pin_groups west M4 $south_top $north_bottom {} [list $ahb $resets $clocks $test]
place_pin_groups west M4 $north_bottom $die_height {} [list [port_names pt_east_in*]]
place_pin_groups east M4 0 $south_top {} [list [port_names pt_west_in*]]
place_pin_groups east M4 $north_bottom $die_height {} [list [port_names pt_east_out*]]

# Regions
# The detailed placer keeps every other cell out of a region, even an
# inclusive one. Each pass-through region therefore also holds the gates at
# its flops' data pins, the margin regions leave a strip along the die edge
# for the port buffers, and every region edge lies on the site and row grid.
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc members_of {pattern} {
  set names {}
  foreach inst [[flow_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc cell_area {names} {
  set area 0
  foreach name $names {
    set master [[[flow_block] findInst $name] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc with_data_gates {registers} {
  set block [flow_block]
  set cells $registers
  foreach name $registers {
    foreach iterm [[[[$block findInst $name] findITerm D] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [$driver findITerm CLK] eq "NULL"} {
        lappend cells [$driver getName]
      }
    }
  }
  return [lsort -unique $cells]
}

set strip [snap 2.16 $site_width]
set west_x0 $strip
set west_x1 [snap [expr {$margin - $::env(MACRO_ROWS_HALO_X)}] $site_width]
set east_x0 [snap [expr {$die_width - $margin + $::env(MACRO_ROWS_HALO_X)}] $site_width]
set east_x1 [snap [expr {$die_width - $strip}] $site_width]

# Cell area after scan insertion, which follows the floorplan: each plain
# flop counts at the size of its scan twin (flow/lib/scan.tcl)
proc scan_area {names} {
  set db [ord::get_db]
  set area 0
  foreach name $names {
    set master [[[flow_block] findInst $name] getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
      set master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# The west margin holds, from south to north, the westbound stage 2 by its
# pins, the AHB-Lite registers and shadows, the fabric reset synchronizer
# and the clock muxes beside the band, and the eastbound stage 1 by its
# pins. The core_clk and noc_clk reset synchronizers have no region: from
# the west margin their outputs crossed the whole die, to the arbiters of
# column 3 (setup -104.9 ps after the tree) and to the pass-through flops of
# the east margin (-39.4 ps) in run r23's trial, so placement puts them
# among their loads. Each
# region's height follows its cells' area after scan insertion, so that all
# three fill their rows alike. Sized by the configuration alone at half of
# its area before scan, the configuration region held 57% after scan and
# the westbound stage 55%, against a placement density of 55%, and global
# placement diverged on the configuration region (GPL-0324).
set configuration [members_of {^(u_ahb_regs|u_\w+_clock_mux|u_fab_reset_sync)/}]
set east_stage1 [with_data_gates [capture_registers pt_east_in*]]
set west_stage2 [with_data_gates [launch_registers pt_west_out*]]
set west_areas [list [scan_area $west_stage2] [scan_area $configuration] [scan_area $east_stage1]]
set west_total [expr {[tcl::mathop::+ {*}$west_areas]}]
set configuration_bottom [snap [expr {$die_height * [lindex $west_areas 0] / $west_total}] $row_height]
set configuration_top [snap [expr {$die_height * ([lindex $west_areas 0] + [lindex $west_areas 1]) / $west_total}] $row_height]
if {$configuration_bottom > $south_top || $configuration_top < $north_bottom} {
  error "the configuration region ($configuration_bottom to $configuration_top um) does not span the band"
}
set west_heights [list $configuration_bottom [expr {$configuration_top - $configuration_bottom}] [expr {$die_height - $configuration_top}]]
foreach name {west_stage2 configuration east_stage1} area $west_areas height $west_heights {
  puts [format "west margin: %s %.1f um2 after scan in %.2f um, %.0f%% of its region" $name $area $height \
    [expr {100.0 * $area / ($height * ($west_x1 - $west_x0))}]]
}
create_region configuration INCLUSIVE [list $west_x0 $configuration_bottom $west_x1 $configuration_top] $configuration

# The pass-through stages take the rest of the margins, each by its own pins.
foreach {name registers box} [list \
    east_stage1 [capture_registers pt_east_in*] [list $west_x0 $configuration_top $west_x1 $die_height] \
    west_stage2 [launch_registers pt_west_out*] [list $west_x0 0 $west_x1 $configuration_bottom] \
    east_stage2 [launch_registers pt_east_out*] [list $east_x0 $north_bottom $east_x1 $die_height] \
    west_stage1 [capture_registers pt_west_in*] [list $east_x0 0 $east_x1 $south_top]] {
  if {[llength $registers] != 288} {
    error "expected 288 flops in pass-through $name, found [llength $registers]"
  }
  create_region $name INCLUSIVE $box [with_data_gates $registers]
}

# The strips' rows are free, and so are the band's taps, arbiter copies and
# response selects. Held by the data flow in exclusive strip regions, the
# first global route of run r26 left far more gcells over capacity than
# run r25's free band (1,646): 11,102 with each port's response select under
# its xbar_rsp pins, because every bank's read data then ran to eight
# strips, and 6,687 with only each column's taps and arbiter copies under
# its request pins, 2,315 of them over bank 0, where all four banks' buses
# leave column 0's taps.
# The column copies of the bank arbiters get no region. Each copy drives the
# grants of its own column's two ports and is left to settle beside them.
