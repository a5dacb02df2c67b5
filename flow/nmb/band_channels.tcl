# Band channels, after global placement (POST_GLOBAL_PLACE_TCL)
# Each bank's request bus is a chain of taps, one in each partition column
# (nmb_bank_tap), and each port's response is an OR of all four banks' read
# data. Left free, the placer drew every bank's bus and the whole response
# crossbar to the middle of the die (run r14: bank 0's logic centred 110 um
# east of its macros), where all four banks' buses met in the band and the
# global route overflowed by 2,059 gcells between x = 220 and 240 um. Each
# pair of macros faces a 12 um channel, which is to hold the logic of that
# pair's half of the word: the bank's cells that feed the pair's input pins,
# the bank's read-data multiplexers behind its outputs, the same half of the
# column's taps on all four banks' buses, and the response crossbar's cone
# of the same half for the two ports of the column. The crossbar's valid and
# tag cones go with half 0, and the bank and tap cells that no cone reached
# with half 1, which the shared address and control cones leave the
# lighter. Only the buses and the read data then cross between columns,
# and each port's words stay in its column. Runs r17 and r19 dealt each
# bank's whole eight-port AND-OR into the bank's own channels, which drew
# every port's words into every bank's channels, and both global routes
# were worse than a free placement; the taps are the answer to that. The
# column's arbiter copies stay where global placement puts them: with them
# in half 1's channel, the partitions' grant inputs missed setup by 179 ps
# after the placement repair (run r17).
#
# Cells that a region holds (the strip regions of floorplan.tcl) are left
# where global placement put them.
#
# Regions did not serve: global placement let cells of a column-wide region
# land on the SRAMs (12,887 of them), and it counted the macros beside a
# channel-wide region as filling it (negative free area, GPL-0302, then
# divergence). So global placement runs free, and this script then deals
# each channel's cells onto the channel's rows in order of y, and spreads
# each row's cells evenly in order of x, before the placement repairs and
# the legalization. A linear map of their positions instead
# piled them up where global placement had clustered them, and the
# legalization had not ended after 20 minutes.
source [file join [file dirname [info script]] ../lib/floorplan.tcl]
set block [ord::get_db_block]
set halo [dbu $::env(NMB_CHANNEL_HALO)]

set pair_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_bank(\d)\W+u_sram_(lower|upper)_half(\d)} [$inst getName] -> bank row half]} {
    error "band channels: no bank, row and half in [$inst getName]"
  }
  dict set pair_macros "$bank $half $row" $inst
}
if {[dict size $pair_macros] != 16} {
  error "band channels: expected 16 macros, found [dict size $pair_macros]"
}

proc band_cells {cells patterns} {
  set names {}
  foreach name [db_names $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [string map {\\ {}} $name]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set band_members [dict create]
set band_assigned [dict create]
proc band_assign {key names} {
  upvar band_members members band_assigned assigned
  foreach name $names {
    if {![dict exists $assigned $name]} {
      dict set assigned $name $key
      dict lappend members $key $name
    }
  }
}

for {set column 0} {$column < 4} {incr column} {
  for {set half 0} {$half < 2} {incr half} {
    foreach row {lower upper} {
      set macro [[dict get $pair_macros "$column $half $row"] getName]
      set inputs [get_pins -quiet [lmap pin {wd_in* addr_in* ce_in we_in} {string cat $macro / $pin}]]
      if {[llength $inputs] != 74} {
        error "band channels: expected 74 input pins on $macro, found [llength $inputs]"
      }
      set cone [sta::get_fanin -to $inputs -flat -only_cells]
      band_assign "$column $half" [band_cells $cone [list u_bank$column/*]]
      # Each column's tap on this bank's bus goes to the same half's channel
      # of its own column
      for {set tap_column 0} {$tap_column < 4} {incr tap_column} {
        band_assign "$tap_column $half" [band_cells $cone [list u_column${tap_column}_tap$column/*]]
      }
      band_assign "$column $half" [band_cells [sta::get_fanout -from [get_pins $macro/rd_out*] -flat -only_cells] [list u_bank$column/*]]
    }
    if {"crossbar" ni $::env(NMB_BAND_CHANNELS)} {
      continue
    }
    foreach port [list $column [expr {$column + 4}]] {
      set pins {}
      for {set bit [expr {64 * $half}]} {$bit < 64 * ($half + 1)} {incr bit} {
        lappend pins [get_pins [format {u_port%d/xbar_rsp_rdata[%d]} $port $bit]]
      }
      if {$half == 0} {
        lappend pins {*}[get_pins u_port$port/xbar_rsp_valid] {*}[get_pins u_port$port/xbar_rsp_tag*]
      }
      if {[llength $pins] != 64 + 6 * (1 - $half)} {
        error "band channels: [llength $pins] response pins of u_port$port for half $half"
      }
      band_assign "$column $half" [band_cells [sta::get_fanin -to $pins -flat -only_cells] {u_response_crossbar/*}]
    }
  }
}
# What the cones left of each column goes with half 1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_bank(\d)/} $name -> column] || [regexp {^u_column(\d)_tap\d/} $name -> column]} {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      band_assign "$column 1" [list $name]
    }
  }
}

# Map each channel's cells onto its rows
set moved 0
for {set column 0} {$column < 4} {incr column} {
  for {set half 0} {$half < 2} {incr half} {
    set key "$column $half"
    if {![dict exists $band_members $key] || [llength [dict get $band_members $key]] < 50} {
      error "band channel $key: too few cells"
    }
    set lower [[dict get $pair_macros "$column $half lower"] getBBox]
    set upper [[dict get $pair_macros "$column $half upper"] getBBox]
    set x0 [expr {min([$lower xMax], [$upper xMax]) + $halo}]
    set x1 [expr {max([$lower xMin], [$upper xMin]) - $halo}]
    set y0 [$lower yMin]
    set y1 [$lower yMax]
    if {$x1 - $x0 < [dbu 5.0]} {
      error "band channel $key: the channel between the macros is [um [expr {$x1 - $x0}]] um wide"
    }
    set insts [lmap name [dict get $band_members $key] {$block findInst $name}]
    set count [llength $insts]
    set xs [lmap inst $insts {[$inst getBBox] xMin}]
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    # Rows of the channel, filled in order of y, each spread in order of x
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {($y1 - $y0) / $row_height}]
    set by_y [lsort -integer -index 1 [lmap inst $insts {list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin]}]]
    set total 0
    foreach entry $by_y {
      incr total [[[lindex $entry 0] getMaster] getWidth]
    }
    set share [expr {double($total) / $rows}]
    # Cells in order of y, each row taking its share of their total width
    set chunks {}
    set chunk {}
    set filled 0
    foreach entry $by_y {
      set cell_width [[[lindex $entry 0] getMaster] getWidth]
      if {[llength $chunk] > 0 && $filled + $cell_width / 2.0 > ([llength $chunks] + 1) * $share
          && [llength $chunks] < $rows - 1} {
        lappend chunks $chunk
        set chunk {}
      }
      lappend chunk $entry
      incr filled $cell_width
    }
    lappend chunks $chunk
    set area 0.0
    set row 0
    foreach chunk $chunks {
      set chunk [lsort -integer -index 2 $chunk]
      set width 0
      foreach entry $chunk {
        incr width [[[lindex $entry 0] getMaster] getWidth]
      }
      if {$width > $x1 - $x0} {
        error "band channel $key: row $row needs [um $width] um of [um [expr {$x1 - $x0}]] um"
      }
      set gap [expr {double($x1 - $x0 - $width) / ([llength $chunk] + 1)}]
      set x [expr {double($x0)}]
      foreach entry $chunk {
        set inst [lindex $entry 0]
        set master [$inst getMaster]
        set x [expr {$x + $gap}]
        $inst setLocation [expr {round($x)}] [expr {$y0 + $row * $row_height}]
        set x [expr {$x + [$master getWidth]}]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr moved
      }
      incr row
    }
    puts [format "band channel %s: %d cells, %.1f um2 on %.1f um2 of channel, from x %.1f to %.1f um" \
      $key [llength $insts] $area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}] [um $xmin] [um $xmax]]
  }
}
puts "band channels: $moved cells mapped onto their channels"
