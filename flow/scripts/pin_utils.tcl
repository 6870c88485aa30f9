# PORT QUERIES
# Ports of each pattern in turn, bits of a bus in ascending order.
proc ports_in_order { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend matched $name
      }
    }
    if { $matched == {} } {
      utl::error FLW 901 "No port matches $pattern."
    }
    lappend names {*}[lsort -command compare_bits $matched]
  }
  return $names
}

proc compare_bits { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $bit_a eq "" } { set bit_a -1 }
  if { $bit_b eq "" } { set bit_b -1 }
  return [expr { $bit_a - $bit_b }]
}

# PIN ROWS
# Puts the ports in a row along one die edge, first port at start, each next
# one step further (a negative step runs west or south). Positions snap to the
# layer's track pitch so that each pin sits on a track.
proc place_pin_row { ports edge layer start step } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [layer_pitch $layer]
  set offset [layer_offset $layer]
  set position $start
  foreach port $ports {
    set snapped [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $snapped [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $snapped [expr { [$die yMax] / double($dbu) }]] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $snapped] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $snapped] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
  return $position
}

proc layer_pitch { layer } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" } {
    return [expr { [lindex [$grid getGridPatternX 0] 2] / double($dbu) }]
  }
  return [expr { [lindex [$grid getGridPatternY 0] 2] / double($dbu) }]
}

proc layer_offset { layer } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" } {
    return [expr { [lindex [$grid getGridPatternX 0] 0] / double($dbu) }]
  }
  return [expr { [lindex [$grid getGridPatternY 0] 0] / double($dbu) }]
}
