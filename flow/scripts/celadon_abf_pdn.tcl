set block [ord::get_db_block]

# SUPPLY NETS
# The core supply reaches cells, SRAMs and partitions. The PLL has its own
# supply, which never joins the core grid.
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
add_global_connection -net vdda -pin_pattern {^vdda$} -power
add_global_connection -net vssa -pin_pattern {^vssa$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# CHANNELS
# The corridors and margins are the only north-south paths past the
# partition rows and SRAM columns, found here from the placed macros.
proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

set sram_edges {}
set partition_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { [string match sky130_sram_2kbyte_* $master] } {
    lappend sram_edges [um [$box xMin]] [um [$box xMax]]
  }
  if { $master eq "rotate_cell" } {
    lappend partition_edges [um [$box xMin]] [um [$box xMax]]
  }
  if { $master eq "abf_pll" } {
    set pll $inst
  }
}
set sram_edges [lsort -real -unique $sram_edges]
set partition_edges [lsort -real -unique $partition_edges]
set core [$block getCoreArea]
set channels [list \
  [list [um [$core xMin]] [lindex $sram_edges 0]] \
  [list [lindex $sram_edges 1] [lindex $partition_edges 0]] \
  [list [lindex $partition_edges 1] [lindex $partition_edges 2]] \
  [list [lindex $partition_edges 3] [lindex $sram_edges 2]] \
  [list [lindex $sram_edges 3] [um [$core xMax]]]]

# PLL CUT-OUT
# The core grid stays off the PLL. met4 and met5 are blocked over its body,
# between its supply pins along the south edge and its signal pins along the
# north edge, which stay open.
set pll_box [$pll getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer {met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$pll_box xMin] [expr { [$pll_box yMin] + 6 * $dbu }] [$pll_box xMax] [expr { [$pll_box yMax] - 3 * $dbu }]
}

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains Core

# Trunks fill each margin, one per net with 1 um to the macros and 2 um
# between them. In the three corridors they are 10 um wide and leave about
# twenty met4 tracks for the wires that cross the partition rows, since met2
# alone could not carry them: at 14 um (nine tracks) a placement of four more
# registers left 98 gcell edges of corridors c2 and c3 short of tracks. They
# are drawn first, so that the regular straps give way to them.
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
foreach channel $channels kind {margin corridor corridor corridor margin} {
  lassign $channel left right
  # The grid builder keeps each strap's centre plus its width inside the
  # core, which narrows the trunks of the east margin.
  set width [expr { floor(min(($right - $left - 4.0) / 2.0, ($core_right - $left - 3.0) / 2.5) * 10.0) / 10.0 }]
  if { $kind eq "corridor" } {
    set width [expr { min($width, 10.0) }]
  }
  foreach net {vccd1 vssd1} centre [list [expr { $left + 1.0 + $width / 2.0 }] [expr { $left + 3.0 + 1.5 * $width }]] {
    add_pdn_stripe -grid core_grid -layer met4 -nets $net -width $width -pitch 100.0 -number_of_straps 1 \
      -offset [expr { $centre - $core_left }]
  }
}

# The east trunks reach the south pins over a met5 bus of each net at the
# PLL keep-out's north edge, which crosses every trunk. Each bus is centred
# on a regular met5 strap of its own net. Placed off that pattern, the
# vssd1 bus met a vccd1 strap and was left out of the grid.
set strap_pitch 40.8
set strap_offset 20.4
set core_bottom [um [$core yMin]]
set keep_top [expr { [um [$pll_box yMax]] + 15.0 }]
set bus_step [expr { ceil(($keep_top + 8.0 - $core_bottom - $strap_offset) / $strap_pitch) }]
set bus_offset [expr { $strap_offset + $bus_step * $strap_pitch }]
add_pdn_stripe -grid core_grid -layer met5 -nets vssd1 -width 18.0 -pitch 100.0 -number_of_straps 1 \
  -offset $bus_offset
add_pdn_stripe -grid core_grid -layer met5 -nets vccd1 -width 18.0 -pitch 100.0 -number_of_straps 1 \
  -offset [expr { $bus_offset + 1.5 * $strap_pitch }]

# Rails in the rows, met4 straps over the top logic, met5 straps over all.
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.60 -offset 13.80
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch $strap_pitch -offset $strap_offset
# A stack as wide as a trunk leaves a met2 bar under it on every rail,
# which no wire of the band can cross, so the stacks are six cuts wide.
add_pdn_connect -grid core_grid -layers {met1 met4} -max_columns 6
add_pdn_connect -grid core_grid -layers {met4 met5}

# MACRO GRIDS
# The met5 straps cross each SRAM's met4 supply pins and each partition's
# met4 straps, and join them.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
define_pdn_grid -name partition_grid -voltage_domains Core -macro -cells {rotate_cell} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}
