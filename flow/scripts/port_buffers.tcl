# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. Each signal port
# whose net meets other than one buffer, inverter or delay cell, or meets
# one further than 30 um from its pin, gets a buffer at its pin, and every
# signal port's net is then held, so that the repairs keep that buffer. A
# port whose cells are held already, as the scan inputs' delay cells are,
# stays as it is. Clock ports are left to their trees. Returns the number of
# buffers added.
proc buffer_ports_at_pins { buffer_cell } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set single_input {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0
         || [$bterm getName] in $clock_ports } {
      continue
    }
    set iterms [$net getITerms]
    set box [$bterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [llength $iterms] == 1 && [regexp $single_input [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
      lassign [[lindex $iterms 0] getAvgXY] found cell_x cell_y
      if { $found && abs($cell_x - $pin_x) + abs($cell_y - $pin_y) <= 30 * $dbu } {
        continue
      }
    }
    set held 0
    foreach iterm $iterms {
      if { [[$iterm getInst] isDoNotTouch] } {
        set held 1
      }
    }
    if { $held } {
      continue
    }
    set location [list [expr { $pin_x / double($dbu) }] [expr { $pin_y / double($dbu) }]]
    set name [regsub -all {[\[\]]} [$bterm getName] {_}]
    if { [$bterm getIoType] eq "OUTPUT" } {
      set loads [get_ports [$bterm getName]]
    } else {
      set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    }
    # A port held by an earlier call is let go for the new buffer, and held
    # again below.
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name ${name}_port_buffer -net_name ${name}_port_net
    incr added
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" } {
      set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    }
  }
  return $added
}
