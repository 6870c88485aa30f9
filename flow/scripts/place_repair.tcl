# SETUP REPAIR AT PLACEMENT
# Before the clock tree the flow repairs only slew and load, so the long
# wires across the top (the snapshot FIFO's read port, the angle beat
# select) would be judged unrepaired. Setup is repaired here with ideal
# clocks, and the cells legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# New cells join the band of their neighbours at the top
if { [[ord::get_db_block] findGroup centre_units] ne "NULL" } {
  source $::env(LAYOUT_SCRIPTS)/band_join.tcl
  join_bands
}
detailed_placement
optimize_mirroring
estimate_parasitics -placement
