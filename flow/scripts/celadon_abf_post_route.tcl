set block [ord::get_db_block]

# READ CLOCK LEAVES
# Each SRAM's read clock pin hangs on the leaf of its capture registers,
# which sign-off then found at 182 ps of clock slew at tt against 150. The
# leaves' drivers become the strongest clock buffer once the routes stand,
# so that only these cells, the neighbours that legalization moves and their
# nets change; their nets are routed again.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set drivers {}
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm clk1] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $strong } {
      lappend drivers [$iterm getInst]
    }
  }
}
set drivers [lsort -unique $drivers]

set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
foreach inst $drivers {
  $inst swapMaster $strong
}

# PORT BUFFERS
# Repair may take out the buffer between a port and its logic, which
# sign-off wants at every port. Each port that meets other than one buffer,
# inverter or delay cell gets a buffer again, and every port net is then
# held, so that the repair on the routes leaves it as it is. A port whose
# cells are held already, as the scan inputs' delay cells are, stays as it is.
# Clock ports are left to their trees.
set single_input {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0 || [$bterm getName] in $clock_ports } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp $single_input [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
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
  set box [$bterm getBBox]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
  set name [regsub -all {[\[\]]} [$bterm getName] {_}]
  if { [$bterm getIoType] eq "OUTPUT" } {
    set loads [get_ports [$bterm getName]]
  } else {
    set loads [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_net
  incr port_buffers
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" } {
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  }
}
detailed_placement
set changed $drivers
foreach inst [$block getInsts] {
  if { ![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation] } {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
utl::info FLW 975 "[llength $drivers] read clock leaf drivers made clkbuf_16, $port_buffers port buffers added, [llength [lsort -unique $changed]] cells changed, [llength [lsort -unique $rerouted]] nets routed again."

# REPAIR ON THE ROUTES
source $::env(ROUTED_REPAIR_TCL)
