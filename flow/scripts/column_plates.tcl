set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# COLUMN PLATES
# The supplies enter on the south edge alone, and past the partition rows
# and the SRAM columns only met5 runs north. Each SRAM column therefore
# carries two met5 plates from the core's south edge to the column's top,
# vssd1 on the west half and vccd1 on the east half. Inside a plate the
# other net's met5 straps and their vias give way, since a plate cut by them
# would carry no current north; the straps of its own net cross it and join
# it to the trunks and partitions beside the column. The plates take via4
# onto every met4 shape of their own net below them: the south band's
# straps, whose pins feed them, the straps in the channels between the
# macros, and the supply pins of the diagonal SRAM, which is narrower than
# the column. The cuts stand on one lattice and keep their spacing to the
# grid's own vias. Each plate stops 40 um inside the column's outer edge,
# where the channels open onto the corridors and margins: plates to the
# column's edges left those openings short of horizontal tracks, and nets
# from the south partitions to their SRAM buffers went 2 mm round. The
# east column's vccd1 plate steps over the PLL's keep-out.
set ::plate_dbu $dbu
set ::plate_met5 [$tech findLayer met5]
set ::plate_via [$tech findVia M4M5_PR]
set ::plate_space [expr { 8 * $dbu / 5 }]
set ::plate_pitch [expr { 8 * $dbu / 5 }]
set ::plate_inset [expr { 71 * $dbu / 100 }]
set ::plate_clearance [expr { 6 * $dbu / 5 }]

proc net_boxes { net layer_name } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer_name } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_top { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

proc met5_vias { net } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [via_top $box] eq "met5" } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Supply pin shapes of the SRAMs on met4, placed
proc sram_pin_boxes { net_name } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![string match sky130_sram_* [$master getName]] } {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    if { $orient ni {R0 MX MY R180} } {
      error "SRAM [$inst getName] in orientation $orient"
    }
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "met4" } {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if { $orient in {MY R180} } {
          lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
        }
        if { $orient in {MX R180} } {
          lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
        }
        lappend boxes [list [expr { $x0 + $x1 }] [expr { $y0 + $y1 }] [expr { $x0 + $x2 }] [expr { $y0 + $y2 }]]
      }
    }
  }
  return $boxes
}

# The other net's met5 leaves the plate's area and its spacing. A piece
# left outside stays only where it still holds one of its vias.
proc clear_plate_area { net x1 y1 x2 y2 } {
  foreach swire [$net getSWires] {
    set gone {}
    set pieces {}
    foreach box [$swire getWires] {
      if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
        continue
      }
      if { [$box isVia] } {
        if { [via_top $box] eq "met5" } {
          lappend gone $box
        }
        continue
      }
      if { [[$box getTechLayer] getName] ne "met5" } {
        continue
      }
      set bx1 [$box xMin]
      set by1 [$box yMin]
      set bx2 [$box xMax]
      set by2 [$box yMax]
      if { $bx1 < $x1 } { lappend pieces [list $bx1 $by1 $x1 $by2] }
      if { $bx2 > $x2 } { lappend pieces [list $x2 $by1 $bx2 $by2] }
      if { $by1 < $y1 } { lappend pieces [list [expr { max($bx1, $x1) }] $by1 [expr { min($bx2, $x2) }] $y1] }
      if { $by2 > $y2 } { lappend pieces [list [expr { max($bx1, $x1) }] $y2 [expr { min($bx2, $x2) }] $by2] }
      lappend gone $box
    }
    foreach box $gone {
      odb::dbSBox_destroy $box
    }
    set vias [met5_vias $net]
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      foreach via $vias {
        lassign $via vx1 vy1 vx2 vy2
        if { $vx1 >= $px1 && $vx2 <= $px2 && $vy1 >= $py1 && $vy2 <= $py2 } {
          odb::dbSBox_create $swire $::plate_met5 $px1 $py1 $px2 $py2 STRIPE
          break
        }
      }
    }
  }
}

proc plate { net_name x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set other [$block findNet [expr { $net_name eq "vccd1" ? "vssd1" : "vccd1" }]]
  set space $::plate_space
  clear_plate_area $other [expr { $x1 - $space }] [expr { $y1 - $space }] [expr { $x2 + $space }] [expr { $y2 + $space }]

  # the grid's own cuts, by 10 um bins
  set bin [expr { 10 * $::plate_dbu }]
  set taken [dict create]
  foreach via [met5_vias $net] {
    lassign $via vx1 vy1 vx2 vy2
    for { set bx [expr { ($vx1 - $::plate_clearance) / $bin }] } { $bx <= ($vx2 + $::plate_clearance) / $bin } { incr bx } {
      for { set by [expr { ($vy1 - $::plate_clearance) / $bin }] } { $by <= ($vy2 + $::plate_clearance) / $bin } { incr by } {
        dict lappend taken "$bx,$by" $via
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $::plate_met5 $x1 $y1 $x2 $y2 STRIPE
  set cuts [dict create]
  foreach below [concat [net_boxes $net met4] [sram_pin_boxes $net_name]] {
    lassign $below bx1 by1 bx2 by2
    set ox1 [expr { max($bx1, $x1) + $::plate_inset }]
    set ox2 [expr { min($bx2, $x2) - $::plate_inset }]
    set oy1 [expr { max($by1, $y1) + $::plate_inset }]
    set oy2 [expr { min($by2, $y2) - $::plate_inset }]
    set x_start [expr { (($ox1 + $::plate_pitch - 1) / $::plate_pitch) * $::plate_pitch }]
    set y_start [expr { (($oy1 + $::plate_pitch - 1) / $::plate_pitch) * $::plate_pitch }]
    for { set y $y_start } { $y <= $oy2 } { incr y $::plate_pitch } {
      for { set x $x_start } { $x <= $ox2 } { incr x $::plate_pitch } {
        if { [dict exists $cuts "$x,$y"] } {
          continue
        }
        set clear 1
        set key "[expr { $x / $bin }],[expr { $y / $bin }]"
        if { [dict exists $taken $key] } {
          foreach via [dict get $taken $key] {
            lassign $via vx1 vy1 vx2 vy2
            if { $x > $vx1 - $::plate_clearance && $x < $vx2 + $::plate_clearance && $y > $vy1 - $::plate_clearance && $y < $vy2 + $::plate_clearance } {
              set clear 0
              break
            }
          }
        }
        if { $clear } {
          odb::dbSBox_create $swire $::plate_via $x $y STRIPE
          dict set cuts "$x,$y" 1
        }
      }
    }
  }
  return [dict size $cuts]
}

set column_edges {}
set keep_out [expr { 15 * $dbu }]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { [string match sky130_sram_2kbyte_* $master] } {
    set left [$box xMin]
    if { ![dict exists $column_edges $left] } {
      dict set column_edges $left [list [$box xMax] [$box yMax]]
    }
    lassign [dict get $column_edges $left] right top
    dict set column_edges $left [list $right [expr { max($top, [$box yMax]) }]]
  }
  if { $master eq "abf_pll" } {
    set pll_left [expr { [$box xMin] - $keep_out }]
    set pll_top [expr { [$box yMax] + $keep_out }]
  }
}

set bottom [[$block getCoreArea] yMin]
set edge_strip [expr { 40 * $dbu }]
set half_space [expr { $::plate_space / 2 }]
set cut_count 0
dict for {left column} $column_edges {
  lassign $column right top
  set middle [expr { ($left + $right) / 2 }]
  set west [expr { $left + $edge_strip }]
  set east [expr { $right - $edge_strip }]
  incr cut_count [plate vssd1 $west $bottom [expr { $middle - $half_space }] $top]
  if { [info exists pll_left] && $east > $pll_left } {
    incr cut_count [plate vccd1 [expr { $middle + $half_space }] $bottom [expr { $pll_left - $::plate_space }] $top]
    incr cut_count [plate vccd1 [expr { $pll_left - $::plate_space }] $pll_top $east $top]
  } else {
    incr cut_count [plate vccd1 [expr { $middle + $half_space }] $bottom $east $top]
  }
}
utl::info FLW 946 "[dict size $column_edges] SRAM columns carry met5 plates with $cut_count via4 cuts."
