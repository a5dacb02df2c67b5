# Applies the threshold-voltage swaps that flow/nmb_port/eco.tcl wrote, in
# the final report before it writes the final database. Each swap is between
# flavours of one layout, so placement and routing stay as they are.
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
  if {$old_base ne $new_base} {
    error "eco: $name is $old, not a flavour of $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco: $count swaps applied"
