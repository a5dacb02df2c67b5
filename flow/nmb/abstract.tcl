# Abstract LEF of the routed top, for the chip
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set lef $::env(RESULTS_DIR)/nmb.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set text [read $file]
close $file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %g [expr {double($value) / $::micron}]]
}

# Supply pins
# The grid's pins, as pdngen marks them, are the M9 stripes and 40 nm stubs
# of M8, M2 and M1 at the west edge. The chip connects to the mesh from
# above, so each supply pin is given instead as the whole M8 and M9 stripes
# of its net.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes [dict create M8 {} M9 {}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer "RECT [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]] ;"
      }
    }
  }
  set section "  PIN $name\n    DIRECTION INOUT ;\n    USE [expr {$name eq {VDD} ? {POWER} : {GROUND}}] ;\n    PORT"
  dict for {layer rects} $shapes {
    if {[llength $rects] == 0} {
      error "abstract: $name has no stripe on $layer"
    }
    append section "\n      LAYER $layer ;"
    foreach rect [lsort -unique $rects] {
      append section "\n        $rect"
    }
    puts "abstract: $name pin with [llength [lsort -unique $rects]] stripes on $layer"
  }
  append section "\n    END\n  END $name\n"
  set start [string first "  PIN $name\n" $text]
  set end [string first "  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no $name pin in $lef"
  }
  set text [string replace $text $start [expr {$end + [string length "  END $name\n"] - 1}] $section]
}

# Obstructions
# Each routing layer that the abstract writer found occupied is obstructed
# over the whole block, as in the partition's abstract. The implant layers
# that it also lists are left out, because no router or placer of the chip
# reads them and the layout has no layer of that name to check them against.
set die [$block getDieArea]
set box "RECT 0 0 [microns [$die xMax]] [microns [$die yMax]] ;"
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "abstract: no obstruction section in $lef"
}
set section "\n  OBS"
set layers {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} {
    lappend layers $layer
    append section "\n    LAYER $layer ;\n     $box"
  }
}
if {[llength $layers] == 0} {
  error "abstract: no obstructed routing layer in $lef"
}
puts "abstract: obstructions on [join $layers {, }]"
set file [open $lef w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $section]
close $file
