# A tie cell abutting some cells breaks the kit's npc.2 rule.
source $::env(LAYOUT_SCRIPTS)/tie_padding.tcl

set block [ord::get_db_block]

# BANDS
# The band and capture regions have placed every unit. The tree and the
# repairs behind it add cells that belong to no group, and the regions would
# keep those out of the bands, so the regions go here and each new cell is
# legalized beside its driver.
set dropped 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr dropped
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 960 "Dropped $dropped placement groups."

# SRAM CLOCKS
# The tree builder would clock the SRAMs from a macro tree of their own, well
# before the registers that capture their read data. Their clock pins are
# taken off the clock here and joined to the leaf net of those registers once
# the tree is built (flow/scripts/celadon_abf_post_cts.tcl).
set ::srams_off_clock {}
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {clk0 clk1} {
    [$inst findITerm $pin] disconnect
  }
  lappend ::srams_off_clock [$inst getName]
}
utl::info FLW 961 "Took [llength $::srams_off_clock] SRAMs off the clock for the tree."
