# UNIT REGIONS
# Each unit of top logic is held to its band of the plan, so that only the
# plan's buses cross the partition rows. Left free, the placer spilled the
# centre band's excess into the south band, and about 900 nets crossed the
# south partition row, whose five channels have about 400 met2 tracks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Unit patterns on instance names, in order; the first match decides. The
# weight FIFO's word registers sit beside it in the north band, so that one
# launched half weight a cycle crosses the partition row, not the whole word,
# and the snapshot port's beat registers sit beside the feed in the centre
# band, so that one half beat a cycle crosses it the other way. The
# ring crossing's core-side registers go to the centre band with the units
# that read them, so that only its 36-bit message and handshake cross the
# south partition row, not the 130 bits of settings that it fans out to.
# The forced-lock register of the core reset request is a ring register and
# stays with the ring in the south band; left free, the placer drew it to
# its synchronizer in the north band, with the ring clock behind it.
# The error-event registers of the counters face the partitions' error pins
# in the centre band, so that those outputs end within the partition budget
# and only registered events cross the south partition row.
set unit_bands {
  {^u_clock_reset\.lock_forced([^a-z_]|$)} south
  {^u_ecc_counters\.(corrected|uncorrectable)_event([^a-z_]|$)} centre
  {^u_snap_port\.(beat_|port_|u_port_)} centre
  {^u_snap_port\.} north
  {^u_weight_out\.u_fifo\.} north
  {^u_weight_out\.(wgt_|u_output_gate)} north
  {^u_weight_out\.(g_word|word_subband|word_channel|group_write)([^a-z_]|$)} north
  {^u_ring_xfer\.(acknowledge|lambda|lambda_inv|delta|flush_period|flush_now|restart_mask|event_payload|settings_valid|steer_wr_valid|inject_valid|received|u_request_sync)([^a-z_]|$)} centre
  {^u_(ring_node|regfile|ring_xfer|ecc_counters)\.} south
  {^u_(vectorize|feed|scheduler|weight_out)\.} centre
}

# BANDS
# Found from the placed partitions and SRAMs.
set partition_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "rotate_cell" } {
    lappend partition_boxes [$inst getBBox]
  } elseif { [string match sky130_sram_2kbyte_* $master] } {
    lappend sram_boxes [$inst getBBox]
  } elseif { [string match sky130_sram_1kbyte_* $master] } {
    set diagonal_box [$inst getBBox]
  }
}
set core [$block getCoreArea]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set south_row [lmap box $partition_boxes { if { [$box yMin] < $middle_y } { set box } else { continue } }]
set north_row [lmap box $partition_boxes { if { [$box yMin] > $middle_y } { set box } else { continue } }]
set south_top [tcl::mathfunc::min {*}[lmap box $south_row { $box yMin }]]
set centre_bottom [tcl::mathfunc::max {*}[lmap box $south_row { $box yMax }]]
set centre_top [tcl::mathfunc::min {*}[lmap box $north_row { $box yMin }]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $north_row { $box yMax }]]
set west_edge [tcl::mathfunc::max {*}[lmap box $sram_boxes { if { [$box xMax] < $middle_x } { $box xMax } else { continue } }]]
set east_edge [tcl::mathfunc::min {*}[lmap box $sram_boxes { if { [$box xMin] > $middle_x } { $box xMin } else { continue } }]]

# Each band is a list of boxes {x1 y1 x2 y2} in database units
set band_boxes [dict create \
  north [list [list [$core xMin] $north_bottom [$core xMax] [$core yMax]]] \
  south [list [list [$core xMin] [$core yMin] [$core xMax] $south_top]] \
  centre [list \
    [list $west_edge $centre_bottom $east_edge $centre_top] \
    [list $east_edge [$diagonal_box yMin] [$diagonal_box xMin] [$diagonal_box yMax]]]]

# REGIONS
# Band boxes leave out the capture registers' regions, which may not overlap.
proc cut_box { box hole } {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if { $hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1 } {
    return [list $box]
  }
  set pieces {}
  foreach piece [list \
    [list $x1 $y1 $hx1 $y2] \
    [list $hx2 $y1 $x2 $y2] \
    [list [expr { max($x1, $hx1) }] $y1 [expr { min($x2, $hx2) }] $hy1] \
    [list [expr { max($x1, $hx1) }] $hy2 [expr { min($x2, $hx2) }] $y2]] {
    lassign $piece px1 py1 px2 py2
    if { $px2 > $px1 && $py2 > $py1 } {
      lappend pieces $piece
    }
  }
  return $pieces
}

set holes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set groups [dict create]
foreach band [dict keys $band_boxes] {
  set boxes [dict get $band_boxes $band]
  foreach hole $holes {
    set boxes [concat {*}[lmap box $boxes { cut_box $box $hole }]]
  }
  set region [odb::dbRegion_create $block ${band}_units]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $band [odb::dbGroup_create $region ${band}_units]
}

# UNITS
# Registers and named cells take the band of their unit; every other cell
# then takes the band of the nearest of them (flow/scripts/band_join.tcl).
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  foreach { pattern band } $unit_bands {
    if { [regexp $pattern $name] } {
      [dict get $groups $band] addInst $inst
      break
    }
  }
}
source $::env(LAYOUT_SCRIPTS)/band_join.tcl
join_bands
