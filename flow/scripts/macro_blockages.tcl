# MACRO PLACER BLOCKAGES
# The macro placer fills every channel between fixed macros with soft
# blockages of their own, the SRAM pairs' read gaps among them, which must
# hold the capture registers. Those are removed; the floorplan's own
# blockages, which belong to no instance, stay.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] ne "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 941 "Removed $removed soft blockages of the macro placer."
