# Before the top's legalization: every detailed_placement of the session
# gets the top's displacement limits (flow/nmb/config.mk). The placement
# repair (flow/lib/place_repair.tcl) legalizes again without limits, whose
# default of 500 sites and 100 rows failed on 4 repeaters over the macros
# once the band channels' buses were buffered (run r17).
# The legalizer keeps every cell out of a region that is not in its group,
# and the repairs' and the tree's new cells join no group. A cell made after
# global placement (global_place_post.tcl records the last instance then)
# joins the region that holds it if every other cell on its nets belongs to
# that region's group, so that a region keeps the buffers of its own nets and
# the buffers of nets that leave it are placed outside.
proc join_regions {} {
  set block [ord::get_db_block]
  set placed [odb::dbIntProperty_find $block nmb_placed_instances]
  if {$placed eq "NULL"} {
    return
  }
  set last_placed [$placed getValue]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    set boxes [$region getBoundaries]
    if {[llength $groups] == 1 && [llength $boxes] == 1} {
      lappend regions [list [lindex $groups 0] [lindex $boxes 0]]
    }
  }
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getId] <= $last_placed || [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach entry $regions {
      lassign $entry group box
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        dict set candidates $inst $group
        break
      }
    }
  }
  set joined 0
  dict for {inst group} $candidates {
    set own 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set own 0
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getGroup] eq $group} {
          continue
        }
        if {![dict exists $candidates $neighbour] || [dict get $candidates $neighbour] ne $group} {
          set own 0
          break
        }
      }
      if {!$own} {
        break
      }
    }
    if {$own} {
      $group addInst $inst
      incr joined
    }
  }
  puts "regions: $joined new cells joined the region that holds them"
}

if {[llength [info commands detailed_placement_stock]] == 0} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args {*}$::env(NMB_DISPLACEMENT_LIMITS)
    }
    join_regions
    detailed_placement_stock {*}$args
  }
}
