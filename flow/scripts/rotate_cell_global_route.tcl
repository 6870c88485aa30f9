# REPAIR ON THE GLOBAL ROUTES
# Slew and load, then setup, then hold, on the global routes' parasitics.
# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR),
# so that the setup repair can keep to the failing paths; the router's own
# options for it are in the tools' folder.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source $::env(GLOBAL_ROUTE_REPAIR_TCL)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# INPUT BUFFERS
# Sign-off asks for a buffer between every switching port and the logic.
# The hold repair puts one at most inputs, whose registers take the clock
# after the mean arrival that the input delays count from. An input that
# still meets a register or gate directly gets a buffer in front of those
# loads, beside them, and its diode stays on the pin's net.
global_route -start_incremental
set input_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" } {
    continue
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || [regexp {__(diode|buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [$master getName]] } {
      continue
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if { [llength $loads] == 0 } {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -load_pins $loads -buffer_name input_buffer -net_name input_net
  incr input_buffers
}
puts "input buffers inserted: $input_buffers"
detailed_placement
global_route -end_incremental

source $::env(LAYOUT_SCRIPTS)/antenna_repair.tcl
