# Floorplan procedures shared by the partition and the top

proc flow_block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[flow_block] getDbUnitsPerMicron])}]
}

# Ports of a bus or a list of names, in index order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Registers that capture the given input ports, through buffers and delay cells
proc capture_registers {ports} {
  set cells [sta::get_fanout -from [get_ports $ports] -flat -only_cells -endpoints_only]
  return [db_names [timer_registers $cells]]
}

# Registers that launch the given output ports
proc launch_registers {ports} {
  set cells [sta::get_fanin -to [get_ports $ports] -flat -only_cells -startpoints_only]
  return [db_names [timer_registers $cells]]
}

# Capture or launch register of each bit of a port bus, as a dict from port
# name to register names. A bit that synthesis tied off has none.
proc registers_by_port {pattern} {
  set found {}
  foreach port [port_names $pattern] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      dict set found $port [capture_registers $port]
    } else {
      dict set found $port [launch_registers $port]
    }
  }
  return $found
}

# Registers that feed the data pins of the registers launching the given ports
proc feeding_registers {ports} {
  set launching [timer_registers [sta::get_fanin -to [get_ports $ports] -flat -only_cells -startpoints_only]]
  set pins [lmap register $launching { $register find_pin D }]
  set cells [sta::get_fanin -to $pins -flat -only_cells -startpoints_only]
  return [db_names [timer_registers $cells]]
}

proc timer_registers {cells} {
  set registers {}
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc db_names {cells} {
  return [lsort -unique [lmap cell $cells { [sta::sta_to_db_inst $cell] getName }]]
}

# Free track positions of a layer along one edge. Tracks closer than a pin
# width and a spacing to any keep-out interval are left out.
proc edge_tracks {layer_name edge from to keepouts} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [[flow_block] findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set free {}
  foreach track $tracks {
    if {$track < [dbu $from] || $track > [dbu $to]} {
      continue
    }
    set blocked 0
    foreach interval $keepouts {
      lassign $interval low high
      if {$track > [dbu $low] - $clearance && $track < [dbu $high] + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $track
    }
  }
  return $free
}

# Place one pin on an edge, centred at a track position given in dbu
proc place_edge_pin {name layer_name edge position length} {
  set die [[flow_block] getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  set along [um $position]
  switch $edge {
    north { set location [list $along [expr {[um [$die yMax]] - $length / 2}]]; set size [list $width $length] }
    south { set location [list $along [expr {[um [$die yMin]] + $length / 2}]]; set size [list $width $length] }
    east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $along]; set size [list $length $width] }
    west  { set location [list [expr {[um [$die xMin]] + $length / 2}] $along]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spread groups of pins in order along an edge between two coordinates. Each
# group takes a share of the free tracks in proportion to its size, and its
# pins are spread evenly over that share.
proc place_pin_groups {edge layer_name from to keepouts groups {length 0.192}} {
  set tracks [edge_tracks $layer_name $edge $from $to $keepouts]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  if {$total > [llength $tracks]} {
    error "$total pins do not fit on [llength $tracks] free $layer_name tracks of the $edge edge"
  }
  set step [expr {double([llength $tracks]) / $total}]
  set slot 0
  foreach group $groups {
    foreach name $group {
      set index [expr {int(($slot + 0.5) * $step)}]
      place_edge_pin $name $layer_name $edge [lindex $tracks $index] $length
      incr slot
    }
  }
}

# Span in x of placed pins, in microns
proc pin_span {names} {
  set low {}
  set high {}
  foreach name $names {
    set box [[lindex [[[flow_block] findBTerm $name] getBPins] 0] getBBox]
    foreach value [list [um [$box xMin]] [um [$box xMax]]] {
      if {$low eq "" || $value < $low} { set low $value }
      if {$high eq "" || $value > $high} { set high $value }
    }
  }
  return [list $low $high]
}

# A region with its group of instances. Type is INCLUSIVE (the members must stay
# inside, others may enter) or EXCLUSIVE (only the members may be inside).
proc create_region {name type box instances} {
  set block [flow_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach instance_name $instances {
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
      error "region $name: no instance $instance_name"
    }
    $group addInst $instance
  }
  puts [format "region %s: %d instances in %.3f %.3f %.3f %.3f" $name [llength $instances] {*}$box]
  return $region
}

# Height of a band along a core edge that holds the given instances at a density
proc band_depth {instances width density} {
  set block [flow_block]
  set area 0
  foreach instance_name $instances {
    set master [[$block findInst $instance_name] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set rows [expr {int(ceil($area / ($width * $density * $row_height)))}]
  return [expr {max($rows, 2) * $row_height}]
}
