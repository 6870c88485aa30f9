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

# PORT BUFFERS AND HELD NETS
# The flow places no port buffers (DONT_BUFFER_PORTS), and the repair of
# slew and load buffers no net that a port drives, so test_mode reached the
# four partitions, the clock mux and both scan corners from its pin on one
# wire. Every signal port gets one buffer at its pin here, and the port nets
# are then held, so that the repairs leave the buffer in place. The
# functional constraints hold test_mode, scan_en and the scan inputs by case
# analysis, which keeps the repair off their nets (and the scan output
# drivers behind the scan_en gates), while sign-off holds every net to the
# slew limit in both modes. Case analysis is lifted for the repair of slew
# and load alone; the constraints are read again below before timing is
# repaired.
source $::env(LAYOUT_SCRIPTS)/port_buffers.tcl
set port_buffers [buffer_ports_at_pins sky130_fd_sc_hd__buf_4]
utl::info FLW 967 "$port_buffers port buffers placed at their pins."
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
estimate_parasitics -placement
repair_design -slew_margin $::env(CTS_REPAIR_SLEW_MARGIN) -cap_margin $::env(CTS_REPAIR_SLEW_MARGIN)

# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before setup and
# hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# TEST NETS
# The nets behind test_mode, scan_en and the scan inputs are constant in
# the functional constraints, so the timing repair and the repair on the
# routes pass them by. Routed, the scan enable's repeaters came out at up
# to 1.15 ns of slew where the repair above had aimed at 0.4 ns. These nets
# alone are repaired again here with a wider margin, every other net held
# for that call, and their cells are then held.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
estimate_parasitics -placement
proc test_net_tree { } {
  set block [ord::get_db_block]
  set tree [dict create]
  set next {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(test_mode|scan_en|scan_in\[\d+\])$} [$bterm getName]] && [$bterm getNet] ne "NULL" } {
      lappend next [$bterm getNet]
    }
  }
  while { $next != {} } {
    set current $next
    set next {}
    foreach net $current {
      if { [dict exists $tree [$net getName]] } {
        continue
      }
      dict set tree [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv|dlygate4sd\d)_} [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}
set test_nets [test_net_tree]
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $test_nets [$net getName]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(TEST_NET_SLEW_MARGIN) -cap_margin $::env(TEST_NET_SLEW_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}
set test_nets [test_net_tree]
set held_cells 0
dict for {name net} $test_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch true
      incr held_cells
    }
  }
}
utl::info FLW 968 "[dict size $test_nets] test nets repaired apart, $held_cells of their repeaters held."
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
detailed_placement
