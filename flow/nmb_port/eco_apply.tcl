# Applies the swaps that flow/nmb_port/eco.tcl wrote, in the final report
# before it writes the final database. Each swap is between flavours of one
# layout, or from a buffer to the hold buffer of its width whose pins the
# routing still lands on, so placement and routing stay as they are.
set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} new_base
  # A flavour of the same cell, or the hold buffer of a buffer's width
  # (eco.tcl has checked that its routing lands on the new pins)
  set hold_buffer [expr {[regexp {^BUFx([234])$} $old_base -> drive] && $new_base eq "HB${drive}xp67"
    && [[$inst getMaster] getWidth] == [$master getWidth]}]
  if {$old_base ne $new_base && !$hold_buffer} {
    error "eco: $name is $old, neither a flavour of $master_name nor a buffer of its width"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco: $count swaps applied"
