# Logical netlist of a placed or routed block for the scan flush simulation
read_db $::env(SCAN_FLUSH_ODB)

# Fillers, tap cells and other cells without signal pins stay out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master isFiller] || [$master isEndCap] || [string match CORE_WELLTAP [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
