read_db $::env(DB)

# NETLISTS
# The netlist for timing and simulation leaves out the cells without signal
# pins (taps, fill and decaps). The one with supply pins keeps every cell,
# so that it matches the GDS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
puts "cells without signal pins: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
