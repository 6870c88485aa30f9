set block [ord::get_db_block]

# SRAM CLOCKS
# The read port's clock pin joins the leaf net that clocks the most of its
# capture registers, so that the macro and those registers see one arrival.
# The write port's pin lies at the far corner of the macro, up to 700 um
# away, so it joins the leaf of the same tree whose driver is nearest to it,
# other than a read port's leaf, whose arrival that wire would delay.
if { ![info exists ::srams_off_clock] || $::srams_off_clock == {} } {
  utl::error FLW 962 "No SRAM clock pins were taken off before the tree."
}

proc leaf_drivers { root } {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { ![string match clknet_leaf_*_$root $name] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [list $name {*}[[$iterm getInst] getLocation]]
      }
    }
  }
  return $drivers
}

set leaves [dict create]
set read_leaves [dict create]
set capture_count [dict create]
foreach name $::srams_off_clock {
  set inst [$block findInst $name]
  set wrapper [regsub {\.u_sram$} $name {}]
  set leaf_count [dict create]
  foreach flop [$block getInsts] {
    if { ![string match "${wrapper}.rd_data*" [$flop getName]] } {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
      dict incr leaf_count [[$clock_pin getNet] getName]
    }
  }
  if { [dict size $leaf_count] == 0 } {
    utl::error FLW 963 "No clocked capture registers for $name."
  }
  set read_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
  [$inst findITerm clk1] connect [$block findNet $read_leaf]
  dict set read_leaves $name $read_leaf
  dict set capture_count $name [dict get $leaf_count $read_leaf]
}

foreach name $::srams_off_clock {
  set inst [$block findInst $name]
  set read_leaf [dict get $read_leaves $name]
  if { ![regexp {^clknet_leaf_\d+_(.*)$} $read_leaf -> root] } {
    utl::error FLW 965 "$read_leaf is no leaf net of the tree."
  }
  if { ![dict exists $leaves $root] } {
    dict set leaves $root [leaf_drivers $root]
  }
  set box [[$inst findITerm clk0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest {}
  foreach driver [dict get $leaves $root] {
    lassign $driver net_name driver_x driver_y
    if { $net_name in [dict values $read_leaves] } {
      continue
    }
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $net_name]
    }
  }
  set write_leaf [lindex $nearest 1]
  [$inst findITerm clk0] connect [$block findNet $write_leaf]

  # A clock buffer beside the leaf's driver takes the long wire to the
  # write pin, so that the leaf's own registers keep a sharp edge.
  set driver_location {}
  foreach driver [dict get $leaves $root] {
    if { [lindex $driver 0] eq $write_leaf } {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set driver_location [list [expr { [lindex $driver 1] / double($dbu) }] [expr { [lindex $driver 2] / double($dbu) }]]
    }
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $name/clk0] -location $driver_location \
    -buffer_name write_clock_buffer -net_name write_clock
  utl::info FLW 964 "$name: read clock from $read_leaf with [dict get $capture_count $name] capture registers, write clock from $write_leaf."
}

# SCAN INPUT DELAY
# A scan input that enters a chain's first register directly misses hold in
# shift mode by about 0.2 ns, the tree's latency at that register, since
# the flow repairs hold with the functional constraints only, where the scan
# inputs are held. Each such input gets one delay cell, which shift mode's
# setup slack of over 4 ns easily carries. The cells are kept from the
# repair below, which otherwise sized them up into buffers or removed them.
set delayed_inputs 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set scan_data_loads 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      incr scan_data_loads
    }
  }
  if { $scan_data_loads == 0 } {
    continue
  }
  set delay_cell [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [$net getName] \
    -buffer_name scan_in_delay -net_name scan_in_delayed]
  $delay_cell setDoNotTouch true
  incr delayed_inputs
}
utl::info FLW 966 "Delay cells on $delayed_inputs scan inputs that enter a register directly."

# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before setup and
# hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
