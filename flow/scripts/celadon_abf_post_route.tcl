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
# The buffers placed at the port pins behind the tree
# (flow/scripts/celadon_abf_post_cts.tcl) are held, but a port that has
# lost its buffer since gets one again here, and the port nets stay held,
# so that the repair on the routes leaves them as they are.
source $::env(LAYOUT_SCRIPTS)/port_buffers.tcl
set port_buffers [buffer_ports_at_pins sky130_fd_sc_hd__buf_2]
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

# SLEW ON THE ROUTES
source $::env(LAYOUT_SCRIPTS)/slew_repair.tcl

# DETOURED NETS
source $::env(LAYOUT_SCRIPTS)/detour_reroute.tcl
reroute_detoured "After the slew repair"

# TIMING AFTER THE SLEW REPAIR
# The slew repair's legalization moves neighbours that its own timing check
# cannot see. That took the router's worst setup from 0.061 to 0.017 ns,
# which flat timing read too, so timing is repaired once more on the routes.
set ::routed_repair_after_slew 1
source $::env(ROUTED_REPAIR_TCL)
reroute_detoured "After the last timing repair"
slew_extract
set left [slew_violators $slew_limit]
utl::info FLW 998 "Slew at $slew_corner after the last timing repair: [dict size $left] pins over $slew_limit ns, worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns."
dict for {name slew} $left {
  utl::info FLW 988 "Left over the limit: $name $slew ns."
}

# METAL HOLES
source $::env(LAYOUT_SCRIPTS)/hole_fill.tcl
