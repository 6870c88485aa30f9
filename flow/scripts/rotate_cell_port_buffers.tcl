# PORT BUFFERS
# A port stays unbuffered where a register alone meets it. At placement most
# output registers also start the next segment of a scan chain, a few feed
# logic inside, and two scan outputs share their register with a data
# output. Each such port gets a buffer of its own at the pin, so that only
# that buffer meets the port. Buffering them here rather than at global
# route, where hold repair has split most scan links off and 24 remain,
# costs 0.5 points of utilization at placement, but the routed block came
# out 1,690 um2 smaller with 93 ps more setup slack.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_ports [$bterm getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "port buffers inserted: $port_buffers"

# INPUT DIODES
# Every input net gets a diode at its pin. The top's wires to these pins
# cross channels without rows, where no diode of the top's can stand, and
# the diode's area in the abstract lets the top's antenna check count it.
# The clock pin is left to the tree, whose root buffer stands at it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set input_diodes 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" } {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master input_diode_$input_diodes]
  [$diode findITerm DIODE] connect $net
  $diode setLocation [expr { min(max([$box xMin], 5520), [[$block getDieArea] xMax] - 8000) }] \
    [expr { min(max([$box yMin], 5440), [[$block getDieArea] yMax] - 8160) }]
  $diode setPlacementStatus PLACED
  incr input_diodes
}
global_connect
puts "input diodes inserted: $input_diodes"

source $::env(LAYOUT_SCRIPTS)/tie_padding.tcl
