set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CORRIDOR TRUNKS
# With the column plates carrying the current north, the two met4 trunks of
# corridor c1, between the west SRAM column and the west partitions, narrow
# from 10 um to 4 um ahead of global routing, which gives the corridor about
# a dozen more met4 tracks. At 10 um it had no vertical track to spare where
# it meets the south band once the nets that crossed the west column on met5
# went round it, and six SRAM nets of the south-west partition went 1.6 mm
# round by corridor c2. The other corridors keep their trunks: narrowed too,
# they drew more routes into the centre band (global route overflow 3,140
# against 4,978).
# The via4 arrays are drawn again within the new width; the rails' stacks are
# six cuts wide and stay inside it. The trunks' feet to the die edge and
# their pins narrow with them, since a 10 um foot under a 4 um trunk leaves a
# step that breaks met4 spacing.
set trunk_width [expr { 4 * $dbu }]
set met4 [$tech findLayer met4]
set via45 [$tech findVia M4M5_PR]
set cut_pitch [expr { 8 * $dbu / 5 }]
set cut_inset [expr { 71 * $dbu / 100 }]

set sram_right {}
set partition_left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sky130_sram_2kbyte_* $master] } {
    lappend sram_right [[$inst getBBox] xMax]
  }
  if { $master eq "rotate_cell" } {
    lappend partition_left [[$inst getBBox] xMin]
  }
}
set inner_left [tcl::mathfunc::min {*}$sram_right]
set inner_right [tcl::mathfunc::min {*}$partition_left]

set narrowed 0
set cuts 0
set narrowed_spans {}
foreach net_name {vccd1 vssd1} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set trunks {}
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $met4 && [$box xMax] - [$box xMin] > $trunk_width
           && [$box xMin] > $inner_left && [$box xMax] < $inner_right && [$box yMax] - [$box yMin] > 1000 * $dbu } {
        lappend trunks $box
      }
    }
    foreach trunk $trunks {
      set old_x1 [$trunk xMin]
      set old_x2 [$trunk xMax]
      set x1 [expr { ($old_x1 + $old_x2 - $trunk_width) / 2 }]
      set x2 [expr { $x1 + $trunk_width }]
      set y1 [$trunk yMin]
      set y2 [$trunk yMax]

      # via4 arrays on the trunk, each to be drawn again as single cuts
      set arrays {}
      foreach via [$swire getWires] {
        if { ![$via isVia] || [$via xMin] < $old_x1 || [$via xMax] > $old_x2 || [$via yMax] <= $y1 || [$via yMin] >= $y2 } {
          continue
        }
        set definition [$via getTechVia]
        if { $definition eq "NULL" } {
          set definition [$via getBlockVia]
        }
        if { [[$definition getBottomLayer] getName] eq "met4" } {
          lappend arrays $via
        }
      }
      set spans {}
      foreach via $arrays {
        lappend spans [list [$via yMin] [$via yMax]]
        odb::dbSBox_destroy $via
      }
      odb::dbSBox_destroy $trunk
      odb::dbSBox_create $swire $met4 $x1 $y1 $x2 $y2 STRIPE
      lappend narrowed_spans [list $net_name $old_x1 $old_x2 $x1 $x2]
      foreach span $spans {
        lassign $span via_y1 via_y2
        for { set y [expr { $via_y1 + $cut_inset }] } { $y <= $via_y2 - $cut_inset } { incr y $cut_pitch } {
          for { set x [expr { $x1 + $cut_inset }] } { $x <= $x2 - $cut_inset } { incr x $cut_pitch } {
            odb::dbSBox_create $swire $via45 $x $y STRIPE
            incr cuts
          }
        }
      }
      incr narrowed
    }
  }
}
# FEET AND PINS
foreach span $narrowed_spans {
  lassign $span net_name old_x1 old_x2 x1 x2
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $met4 && [$box xMin] == $old_x1 && [$box xMax] == $old_x2 } {
        set y1 [$box yMin]
        set y2 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $met4 $x1 $y1 $x2 $y2 STRIPE
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMin] == $old_x1 && [$box xMax] == $old_x2 } {
          set y1 [$box yMin]
          set y2 [$box yMax]
          odb::dbBPin_destroy $bpin
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $met4 $x1 $y1 $x2 $y2
          $pin setPlacementStatus FIRM
          break
        }
      }
    }
  }
}
utl::info FLW 947 "$narrowed corridor trunks narrowed to [expr { $trunk_width / $dbu }] um, $cuts via4 cuts drawn again."
