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
# Each trunk that starts at the core's south edge, on its first rail, runs
# on to the die edge, where it gets a met4 pin. The east margin's trunks
# start above the PLL and get none. No supply pin lies on another edge.
set core_bottom [expr { [[$block getCoreArea] yMin] + 10 * $dbu }]
set trunk_width [expr { 10 * $dbu }]
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set feet {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box dx] >= $trunk_width && [$box yMin] <= $core_bottom } {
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
