# Instance boxes of a database as text, for scripts/layout_picture.py
# Environment: PICTURE_ODB (the database), PICTURE_BOXES (the text file)
foreach name {PICTURE_ODB PICTURE_BOXES} {
  if {![info exists ::env($name)]} {
    puts "layout_boxes: $name is not set"
    exit 1
  }
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match "*clock*" [$inst getName]] || [string match "clkbuf*" [$inst getName]]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
