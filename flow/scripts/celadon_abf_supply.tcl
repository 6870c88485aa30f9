set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

proc supply_pin { net_name layer x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

# CORE SUPPLY PINS
# Each trunk and each met4 strap of the south band that starts at the core's
# south edge, on its first rail, runs on to the die edge, where it gets a
# met4 pin, so that the band's straps take current in as well as the trunks'
# feet. The east margin's trunks start above the PLL and get none. No supply
# pin lies on another edge.
set core_bottom [expr { [[$block getCoreArea] yMin] + 10 * $dbu }]
set strap_width [expr { 3 * $dbu / 2 }]
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set feet {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box dx] >= $strap_width && [$box yMin] <= $core_bottom } {
        lappend feet [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach foot $feet {
    lassign $foot x1 y1 x2
    odb::dbSBox_create $wire [$tech findLayer met4] $x1 [$die yMin] $x2 $y1 STRIPE
    supply_pin $net_name met4 $x1 [$die yMin] $x2 [expr { [$die yMin] + 2 * $dbu }]
  }
}

# PLL SUPPLY
# vdda and vssa run on met4 straight from their own south-edge pins to the
# PLL's supply pins above them.
foreach net_name {vdda vssa} {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    odb::dbSBox_create $wire [$tech findLayer met4] [$box xMin] [$die yMin] [$box xMax] [$box yMax] STRIPE
    supply_pin $net_name met4 [$box xMin] [$die yMin] [$box xMax] [expr { [$die yMin] + 2 * $dbu }]
  }
}

# SRAM PIN EDGES
# A met4 strap that ends just under an SRAM's pin edge leaves the router no
# way down from the pins above it, so each such strap stops 2 um shorter,
# inside the SRAM's halo, and its vias in that span go with it. A strap
# with no other via to met5 is kept whole where its rows end at the SRAM
# column, or where the via in the span is the only link of a piece of met5.
set trim [expr { 2 * $dbu }]
set trimmed 0

proc via_top_layer { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

# Whether a row under a strap runs on beyond the SRAMs beside it
proc rows_run_on { box rows srams dbu } {
  foreach row $rows {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    foreach macro $srams {
      if { [$macro xMin] <= [$box xMin] && [$macro xMax] >= [$box xMax] && ([$row_box xMin] < [$macro xMin] - 60 * $dbu || [$row_box xMax] > [$macro xMax] + 60 * $dbu) } {
        return 1
      }
    }
  }
  return 0
}

set rows [$block getRows]
set srams {}
foreach inst [$block getInsts] {
  if { [string match sky130_sram_* [[$inst getMaster] getName]] } {
    lappend srams [$inst getBBox]
  }
}

foreach net_name {vccd1 vssd1} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    set gone {}
    foreach box $boxes {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box dx] > 2 * $dbu } {
        continue
      }
      set bottom [$box yMin]
      set top [$box yMax]
      foreach macro $srams {
        if { [$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax] } {
          continue
        }
        set gap_below [expr { [$macro yMin] - [$box yMax] }]
        set gap_above [expr { [$box yMin] - [$macro yMax] }]
        if { $gap_below >= 0 && $gap_below < 2 * $dbu } {
          set top [expr { [$box yMax] - $trim }]
        } elseif { $gap_above >= 0 && $gap_above < 2 * $dbu } {
          set bottom [expr { [$box yMin] + $trim }]
        }
      }
      if { $bottom == [$box yMin] && $top == [$box yMax] } {
        continue
      }
      set span_vias {}
      set feeds 0
      set straddles 0
      foreach via $boxes {
        if { ![$via isVia] || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax] || [$via yMax] <= [$box yMin] || [$via yMin] >= [$box yMax] } {
          continue
        }
        if { ($bottom > [$box yMin] && [$via yMin] < $bottom) || ($top < [$box yMax] && [$via yMax] > $top) } {
          lappend span_vias $via
          if { [$via yMax] > $bottom && [$via yMin] < $top && [via_top_layer $via] eq "met5" } {
            set straddles 1
          }
        } elseif { [via_top_layer $via] eq "met5" } {
          incr feeds
        }
      }
      if { $feeds == 0 && ($straddles || ![rows_run_on $box $rows $srams $dbu]) } {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top STRIPE
      lappend gone $box {*}$span_vias
      incr trimmed
    }
    foreach box [lsort -unique $gone] {
      odb::dbSBox_destroy $box
    }
  }
}
utl::info FLW 942 "$trimmed met4 straps stop short of the SRAMs' pin edges."

# PARTITION TO SRAM NETS
source $::env(LAYOUT_SCRIPTS)/celadon_abf_sram_nets.tcl
