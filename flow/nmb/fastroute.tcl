# Global routing layers of the top
# Every session that runs the global router sources this file: the floorplan,
# global placement (its routability mode), the global route and the M6 cut
# report. The region adjustments below live only in the session, while the
# layer adjustments are kept in the database.

set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M6 over the partitions
# The router halves a layer wherever a macro blocks the layer below it, when
# the layer's own via is wider than 0.8 of its pitch (VIA67 is 54 nm on the
# 64 nm M6 pitch). Over a partition M5 is blocked, so the rows above the
# partitions kept four of nine M6 tracks per gcell, although the top never
# drops to M5 there. We double M6 and take 55% back outside the partitions,
# which leaves eight tracks per gcell over the partitions and the band alike.
# The floorplan stage sources this file before the partitions are placed and
# gets the plain 10% only.
set block [ord::get_db_block]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nmb_port" && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

if {[llength $partitions] > 0} {
  if {[llength $partitions] != 8} {
    error "expected 8 placed partitions, found [llength $partitions]"
  }
  set partitions [lsort -integer -index 0 $partitions]
  set south [lmap box $partitions {expr {[lindex $box 1] == [$die yMin] ? $box : [continue]}}]
  set north [lmap box $partitions {expr {[lindex $box 3] == [$die yMax] ? $box : [continue]}}]
  if {[llength $south] != 4 || [llength $north] != 4} {
    error "expected 4 partitions on each of the north and south edges"
  }

  # Everything outside the partitions: the band, and the margins and channels
  # beside each row
  set south_top [lindex $south 0 3]
  set north_bottom [lindex $north 0 1]
  set outside [list [list [$die xMin] $south_top [$die xMax] $north_bottom]]
  foreach row [list $south $north] {
    set y0 [lindex $row 0 1]
    set y1 [lindex $row 0 3]
    set x [$die xMin]
    foreach box $row {
      lappend outside [list $x $y0 [lindex $box 0] $y1]
      set x [lindex $box 2]
    }
    lappend outside [list $x $y0 [$die xMax] $y1]
  }

  # A region edge on a gcell that a supply via has emptied makes the router
  # wrap that gcell's M6 capacity round to 65,531 (GRT-0113). Each edge
  # therefore moves into its region until it is 0.6 um clear of every via
  # stack on M6, and the east and west edges start 1.2 um inside the die.
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set pads {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[$via getBottomLayer] eq $m6 || [$via getTopLayer] eq $m6} {
          lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # Moves the edge at position along axis (0 for x, 1 for y) in steps until
  # no pad within span across it comes closer than the clearance
  proc clear_of_pads {position axis span step pads clearance} {
    lassign $span low high
    set across [expr {1 - $axis}]
    for {set moves 0} {$moves < 200} {incr moves} {
      set blocked 0
      foreach pad $pads {
        if {[lindex $pad [expr {$across + 2}]] <= $low || [lindex $pad $across] >= $high} {
          continue
        }
        if {[lindex $pad $axis] - $clearance < $position && $position < [lindex $pad [expr {$axis + 2}]] + $clearance} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return $position
      }
      set position [expr {$position + $step}]
    }
    error "no M6 region edge clear of the via stacks near [expr {$position / 1000.0}] um"
  }

  set micron [$block getDbUnitsPerMicron]
  set clearance [expr {round(0.6 * $micron)}]
  set step [expr {round(0.1 * $micron)}]
  set inset [expr {round(1.2 * $micron)}]
  set_global_routing_layer_adjustment M6 -1.0
  foreach box $outside {
    lassign $box x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
      set x0 [expr {$x0 + $inset}]
    }
    if {$x1 == [$die xMax]} {
      set x1 [expr {$x1 - $inset}]
    }
    set x0 [clear_of_pads $x0 0 [list $y0 $y1] $step $pads $clearance]
    set x1 [clear_of_pads $x1 0 [list $y0 $y1] -$step $pads $clearance]
    set y0 [clear_of_pads $y0 1 [list $x0 $x1] $step $pads $clearance]
    set y1 [clear_of_pads $y1 1 [list $x0 $x1] -$step $pads $clearance]
    set region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $micron}}]
    set_global_routing_region_adjustment $region -layer M6 -adjustment 0.55
  }
}
