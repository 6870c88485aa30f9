set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PLAN
# Bands and columns as the plan derives them. Positions are then moved by a
# few microns at most, onto the grids given below.
set margin 40.0
set corridor 40.0
set south_band 182.0
set centre_band 460.0
set keep_out 15.0

# SRAM top edges 0.8 um above a multiple of 6.9 um route well.
set sram_grid 6.9
set sram_offset 0.8

# QUERIES
proc insts_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { $found == {} } {
    utl::error FLW 940 "No instance of $pattern."
  }
  return $found
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc snap { value step { offset 0.0 } } {
  return [expr { $offset + round(($value - $offset) / $step) * $step }]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Cuts the rows out of a rectangle, keeping whole sites on either side
proc remove_rows { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr { round($x1 * $dbu) }]
  set right [expr { round($x2 * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= round($y1 * $dbu) || [$box yMin] >= round($y2 * $dbu) } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr { ($left - $row_left) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $sites $site_width
    }
    set start [expr { $row_left + int(ceil(($right - $row_left) / double($site_width))) * $site_width }]
    set sites [expr { ($row_right - $start) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
    }
  }
}

# Mean y of an instance's pins whose names match a pattern
proc pin_centre_y { inst pattern } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  return [expr { $sum / $count / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set met2_pitch 0.46
set met3_pitch 0.68

# SRAM PAIRS
# The two SRAMs of a pair face their read ports into a gap of at least
# 38 um that holds the capture registers; with both top edges on the grid
# the gap is 38.86 um.
set sram_512 [insts_of sky130_sram_2kbyte_*]
lassign [master_size [lindex $sram_512 0]] sram_width sram_height
set pair_steps [expr { int(ceil(($sram_height + 38.0) / $sram_grid)) }]
set read_gap [expr { $pair_steps * $sram_grid - $sram_height }]
set pair_half [expr { $sram_offset + $read_gap / 2.0 }]

# PARTITIONS
# P0 R0 and P1 MY north of the centre band, P2 MX and P3 R180 south of it.
# Each instance is moved onto the top's met2 and met3 tracks, so its pins
# sit on them, and its row of SRAM pins is centred on a legal read gap.
set partitions [insts_of rotate_cell]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
set west_x [snap [expr { $margin + $sram_width + $corridor }] $met2_pitch]
set east_x [expr { [snap [expr { $west_x + 2 * $partition_width + $corridor }] $met2_pitch] - $partition_width }]
set orientation_of {0 R0 1 MY 2 MX 3 R180}

set master [[lindex $partitions 0] getMaster]
set local_sum 0.0
set local_count 0
foreach mterm [$master getMTerms] {
  if { [string match ram_*_rd_data* [$mterm getName]] } {
    set box [$mterm getBBox]
    set local_sum [expr { $local_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    incr local_count
  }
}
set local_centre [expr { $local_sum / $local_count }]

set north_plan [expr { $south_band + $partition_height + $centre_band }]
set north_centre [expr { [snap [expr { $north_plan + $local_centre - $pair_half }] $sram_grid] + $pair_half }]
set north_y [snap [expr { $north_centre - $local_centre }] $met3_pitch]
set south_plan_top [expr { $south_band + $partition_height }]
set south_centre [expr { [snap [expr { $south_plan_top - $local_centre - $pair_half }] $sram_grid] + $pair_half }]
set south_y [expr { [snap [expr { $south_centre + $local_centre }] $met3_pitch] - $partition_height }]

foreach inst $partitions {
  regexp {u_rotate(\d)} [$inst getName] -> index
  set x [expr { $index % 2 ? $east_x : $west_x }]
  set y [expr { $index < 2 ? $north_y : $south_y }]
  place_at $inst $x $y [dict get $orientation_of $index]
}

# Each pair sits in the column beside its partition, read gap centred on the
# partition's SRAM pins. The lower SRAM faces its read port up, the upper
# one down, and in the east column both are mirrored so that the port 1
# address pins face the corridor.
set west_column [snap [expr { $west_x - $corridor - $sram_width }] $site_width $core_left]
set east_column [snap [expr { $east_x + $partition_width + $corridor }] $site_width $core_left]
foreach inst $sram_512 {
  if { ![regexp {u_ram_rot(\d)_(re|im)} [$inst getName] -> index part] } {
    continue
  }
  set partition [$block findInst u_rotate$index]
  set centre [pin_centre_y $partition ram_*_rd_data*]
  set pair_centre [expr { [snap [expr { $centre - $pair_half }] $sram_grid] + $pair_half }]
  set lower [expr { [pin_centre_y $partition ram_${part}_rd_data*] < $centre }]
  set east [expr { $index % 2 }]
  set x [expr { $east ? $east_column : $west_column }]
  if { $lower } {
    set y [expr { $pair_centre - $read_gap / 2.0 - $sram_height }]
    set orientation [expr { $east ? "MY" : "R0" }]
  } else {
    set y [expr { $pair_centre + $read_gap / 2.0 }]
    set orientation [expr { $east ? "R180" : "MX" }]
  }
  place_at $inst $x $y $orientation
  dict set pair_box $index $part [list $y [expr { $y + $sram_height }]]
}

# HOLES
# The steering SRAM fills the west hole between pairs 0 and 2, the diagonal
# SRAM the east hole between pairs 1 and 3. Both read upward, and each
# stands as low as its write channel allows, so that the read channel above
# it holds its capture registers beside the read pins. A write channel of
# 24 um keeps rows with taps inside the halos, for the diodes and repeaters
# of the write port. The diagonal SRAM stands at the column's east end, so
# that the 203 um left beside c3 joins the centre band. With the macro at the
# west end, the logic in the hole east of it reached the centre band only
# through the two channels round the macro, and global routing overflowed by
# about 4,000 along them.
set write_channel 24.0
proc hole_fill { bottom top height grid offset write_channel } {
  set edge [expr { ceil(($bottom + $write_channel + $height - $offset) / $grid) * $grid + $offset }]
  if { $edge > $top } {
    utl::error FLW 941 "A hole of [expr { $top - $bottom }] um is too low for a macro of $height um."
  }
  return [expr { $edge - $height }]
}

proc pair_limits { pair_box index } {
  set boxes [dict values [dict get $pair_box $index]]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]]]
}

foreach inst $sram_512 {
  if { [string match *u_ram_steer* [$inst getName]] } {
    set hole_bottom [lindex [pair_limits $pair_box 2] 1]
    set hole_top [lindex [pair_limits $pair_box 0] 0]
    place_at $inst $west_column [hole_fill $hole_bottom $hole_top $sram_height $sram_grid $sram_offset $write_channel] R0
  }
}
set diagonal [lindex [insts_of sky130_sram_1kbyte_*] 0]
lassign [master_size $diagonal] diagonal_width diagonal_height
set hole_bottom [lindex [pair_limits $pair_box 3] 1]
set hole_top [lindex [pair_limits $pair_box 1] 0]
set diagonal_x [snap [expr { $east_column + $sram_width - $diagonal_width }] $site_width $core_left]
if { $diagonal_x + $diagonal_width > $east_column + $sram_width } {
  set diagonal_x [expr { $diagonal_x - $site_width }]
}
place_at $diagonal $diagonal_x [hole_fill $hole_bottom $hole_top $diagonal_height $sram_grid $sram_offset $write_channel] MY

# PLL
# Flush with the core's south-east corner. The keep-out around it holds no
# cells and no routing below met4.
set pll [lindex [insts_of abf_pll] 0]
lassign [master_size $pll] pll_width pll_height
place_at $pll [expr { $core_right - $pll_width }] $core_bottom R0
set die [$block getDieArea]
set keep_left [expr { $core_right - $pll_width - $keep_out }]
set keep_top [expr { $core_bottom + $pll_height + $keep_out }]
set keep_right [expr { [$die xMax] / double($dbu) }]
odb::dbBlockage_create $block [expr { round($keep_left * $dbu) }] 0 \
  [expr { round($keep_right * $dbu) }] [expr { round($keep_top * $dbu) }]
remove_rows $keep_left 0 $keep_right $keep_top
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { round($keep_left * $dbu) }] 0 [expr { round($keep_right * $dbu) }] [expr { round($keep_top * $dbu) }]
}

# The core clock's test mux stands just north of the keep-out, under the
# PLL's clock output, so that the PLL drives one short net and the tree
# starts at the mux.
set clock_mux [$block findInst u_clock_reset.u_core_clock_mux.u_mux]
set output_pin [$pll findITerm clk_out]
set output_x [expr { ([[$output_pin getBBox] xMin] + [[$output_pin getBBox] xMax]) / 2.0 / $dbu }]
set row_height [expr { [[[lindex [$block getRows] 0] getBBox] dy] / double($dbu) }]
set mux_y [expr { $core_bottom + ceil(($keep_top - $core_bottom) / $row_height) * $row_height }]
set mux_width [expr { [[$clock_mux getMaster] getWidth] / double($dbu) }]
set mux_x [snap [expr { min($output_x, $core_right - $mux_width) - $mux_width / 2.0 }] $site_width $core_left]
$clock_mux setLocation [expr { round($mux_x * $dbu) }] [expr { round($mux_y * $dbu) }]
$clock_mux setPlacementStatus FIRM

# CAPTURE REGISTERS
# Read data arrives after the falling edge, so each SRAM's capture registers
# are held near its read port by a region that other cells may share: each
# pair SRAM to its half of the read gap, and each hole SRAM to the read
# channel above it.
foreach inst [insts_of sky130_sram_*] {
  set wrapper [regsub {\.u_sram$} [$inst getName] {}]
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] / double($dbu) }]
  set x2 [expr { [$box xMax] / double($dbu) }]
  set reads_up [expr { [$inst getOrient] in {R0 MY} }]
  set edge [expr { ($reads_up ? [$box yMax] : [$box yMin]) / double($dbu) }]
  if { [regexp {^u_ram_rot} $wrapper] } {
    set reach [expr { ($reads_up ? 1 : -1) * $read_gap / 2.0 }]
  } else {
    set column [expr { $x1 < $west_x ? 0 : 1 }]
    set reach [expr { [lindex [pair_limits $pair_box $column] 0] - $edge }]
  }
  set region [odb::dbRegion_create $block ${wrapper}_capture]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round(min($edge, $edge + $reach) * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round(max($edge, $edge + $reach) * $dbu) }]
  set group [odb::dbGroup_create $region ${wrapper}_capture]
  foreach flop [$block getInsts] {
    if { [string match "${wrapper}.rd_data*" [$flop getName]] } {
      $group addInst $flop
    }
  }
}

# CORE RESET ROOT
# The core reset's synchronizer and the gate that joins test_mode to it
# stand in the centre band beside corridor c2, so that the reset's repeater
# tree reaches the four partitions and both SRAM columns over about 1.4 mm
# at most. Left beside the clock logic at the PLL, the tree ran about 40
# repeaters and 10 ns to the north band, and setup to the far partitions'
# reset pins missed by up to 0.25 ns at sign-off.
set reset_flops {}
foreach inst [$block getInsts] {
  if { [string match {u_clock_reset.u_core_reset.stages*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend reset_flops $inst
  }
}
if { [llength $reset_flops] != 2 } {
  utl::error FLW 943 "Expected the two core reset synchronizer stages, found [llength $reset_flops]."
}
set reset_cells $reset_flops
foreach flop $reset_flops {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && $inst ni $reset_flops && [string match *nand2b* [[$inst getMaster] getName]] } {
      lappend reset_cells $inst
    }
  }
}
set reset_x [expr { $west_x + $partition_width - 120.0 }]
set reset_y [expr { $south_y + $partition_height + $centre_band / 2.0 }]
set region [odb::dbRegion_create $block core_reset_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($reset_x * $dbu) }] [expr { round(($reset_y - 20.0) * $dbu) }] \
  [expr { round(($reset_x + 60.0) * $dbu) }] [expr { round(($reset_y + 20.0) * $dbu) }]
set group [odb::dbGroup_create $region core_reset_root]
foreach inst $reset_cells {
  $group addInst $inst
}
utl::info FLW 944 "[llength $reset_cells] core reset cells held at ($reset_x, $reset_y)."

# CHANNELS
# The corridors and the margins beside the SRAM columns get no rows over
# the partition rows and the columns. Rows there would bring met1 rails,
# and the trunks' via stacks down to each rail would take every met2 and
# met3 track under the trunks: the global route found 15 to 19 met2 wires
# a corridor, where 87 tracks pass. The write channels below the hole SRAMs
# keep their rows under soft blockages, for the repair's cells and diodes;
# the read gaps and the hole SRAMs' read channels stay open for the capture
# registers.
proc soft_blockage { x1 y1 x2 y2 } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { $x2 - $x1 > 1.0 && $y2 - $y1 > 1.0 } {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
      [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
    $blockage setSoft
  }
}

# Each corridor keeps an island of rows at the middle of the partition row
# for the repeaters of the wires that cross it: a wire from band to band
# runs over 900 um in a corridor, which a buf_16 cannot drive within the
# slew limit at ss (23 pins of top-g8, up to 0.717 ns). The island's rails
# join the trunks through the grid's narrow stacks. A soft blockage keeps
# global placement out, and the repairs may use them.
set island_rows 30
foreach y [list $south_y $north_y] {
  set top [expr { $y + $partition_height }]
  set island_low [expr { $y + ($partition_height - $island_rows * $row_height) / 2.0 }]
  set island_low [expr { $core_bottom + round(($island_low - $core_bottom) / $row_height) * $row_height }]
  set island_high [expr { $island_low + $island_rows * $row_height }]
  foreach { x1 x2 } [list [expr { $west_column + $sram_width }] $west_x [expr { $west_x + $partition_width }] $east_x \
                         [expr { $east_x + $partition_width }] $east_column] {
    remove_rows $x1 $y $x2 $island_low
    remove_rows $x1 $island_high $x2 $top
    soft_blockage $x1 $island_low $x2 $island_high
  }
}

set column_bottom [lindex [pair_limits $pair_box 2] 0]
set column_top [lindex [pair_limits $pair_box 0] 1]
remove_rows $core_left $column_bottom $west_column $column_top
remove_rows [expr { $east_column + $sram_width }] $column_bottom $core_right $column_top

foreach inst [insts_of sky130_sram_*] {
  if { ![regexp {u_ram_(steer|diag)} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] / double($dbu) }]
  set x2 [expr { [$box xMax] / double($dbu) }]
  set y1 [expr { [$box yMin] / double($dbu) }]
  set y2 [expr { [$box yMax] / double($dbu) }]
  set column [expr { $x1 < $west_x ? 0 : 1 }]
  soft_blockage $x1 [lindex [pair_limits $pair_box [expr { $column + 2 }]] 1] $x2 $y1
}

# CORRIDOR MOUTHS
# Where a corridor opens into a band, its wires turn onto the band's layers,
# and global routing overflowed most there while cells stood right up to the
# opening. A soft blockage in front of each mouth keeps the placer's cells
# back from it; repair cells may still go there.
set mouth_depth 30.0
set mouth_side 30.0
foreach y [list $south_y $north_y] {
  set top [expr { $y + $partition_height }]
  foreach left [list [expr { $west_column + $sram_width }] [expr { $west_x + $partition_width }] [expr { $east_x + $partition_width }]] \
          right [list $west_x $east_x $east_column] {
    soft_blockage [expr { $left - $mouth_side }] [expr { $y - $mouth_depth }] [expr { $right + $mouth_side }] $y
    soft_blockage [expr { $left - $mouth_side }] $top [expr { $right + $mouth_side }] [expr { $top + $mouth_depth }]
  }
}

source $::env(LAYOUT_SCRIPTS)/celadon_abf_units.tcl
