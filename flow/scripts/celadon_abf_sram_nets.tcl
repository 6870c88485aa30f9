set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARTITION TO SRAM NETS
# Each partition drives its SRAM pair's address, enable and write data pins
# straight from its port registers, sized for about 450 um of wire. Left to
# the repairs, these nets got chains of repeaters that the legalizer put in
# the nearest rows, across the bands and back, since the corridors beside
# the partitions have none: routes of up to 1.5 mm and 1.9 ns of slew. Each
# net now gets one strong buffer where its route leaves the corridor at a
# corner of the SRAM, in the channel rows beyond the macro. The wires from
# the partition and the buffers are held, so that no later repair changes
# them. The buffers' own nets stay free for hold repair at the SRAM pins:
# held as well, the write pins of the south pairs missed hold by up to
# 0.09 ns at sign-off's fast corner, and plain wires to the read address
# pins on the corridor side missed by up to 0.085 ns.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set buffer_width [$buffer_master getWidth]

proc centre_of { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The corner of the SRAM on the corridor side where the route from the
# partition pin, round the macro, to its pin is shortest
proc corridor_corner { pin_x pin_y sram_x sram_y box } {
  lassign $box x1 y1 x2 y2
  set near [expr { $pin_x < $x1 ? $x1 : $x2 }]
  set best {}
  foreach edge [list $y1 $y2] {
    set length [expr { abs($pin_x - $near) + abs($pin_y - $edge) + abs($near - $sram_x) + abs($edge - $sram_y) }]
    if { $best eq {} || $length < [lindex $best 0] } {
      set best [list $length $near $edge]
    }
  }
  return [lrange $best 1 2]
}

# OCCUPIED SITES
# What the taps, the macros with their halos and the buffers placed here
# take of each row, kept by row. The hook runs inside a procedure, so the
# tables that the procedures below read are global.
set ::site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::site_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set ::site_taken [dict create]
set ::row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ::row_base [tcl::mathfunc::min {*}[lmap row $::site_rows { lindex $row 0 }]]

proc take { x1 y1 x2 y2 } {
  set first [expr { int(floor(($y1 - $::row_base) / double($::row_height))) }]
  set last [expr { int(ceil(($y2 - $::row_base) / double($::row_height))) - 1 }]
  for { set index $first } { $index <= $last } { incr index } {
    dict lappend ::site_taken [expr { $::row_base + $index * $::row_height }] [list $x1 $x2]
  }
}

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set halo 0
  if { [[$inst getMaster] isBlock] } {
    set halo [expr { 4 * $dbu }]
  }
  take [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
}

proc is_free { x1 x2 row_y } {
  if { ![dict exists $::site_taken $row_y] } {
    return 1
  }
  foreach span [dict get $::site_taken $row_y] {
    if { $x1 < [lindex $span 1] && $x2 > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# The free site nearest to a point, within 60 um of it in y and 80 um in x
proc free_site { x y width } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near {}
  foreach row $::site_rows {
    set dy [expr { abs(([lindex $row 0] + [lindex $row 1]) / 2 - $y) }]
    if { $dy <= 60 * $dbu } {
      lappend near [list $dy {*}$row]
    }
  }
  set best {}
  foreach row [lsort -integer -index 0 $near] {
    lassign $row dy y1 y2 x1 x2 site orient
    if { $best ne {} && $dy >= [lindex $best 0] } {
      break
    }
    set start [expr { $x1 + round(($x - $width / 2 - $x1) / double($site)) * $site }]
    for { set step 0 } { $step * $site <= 80 * $dbu } { incr step } {
      if { $best ne {} && $dy + $step * $site - $site >= [lindex $best 0] } {
        break
      }
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $candidate < $x1 || $candidate + $width > $x2 } {
          continue
        }
        set cost [expr { $dy + abs($candidate + $width / 2 - $x) }]
        if { ($best eq {} || $cost < [lindex $best 0]) && [is_free $candidate [expr { $candidate + $width }] $y1] } {
          set best [list $cost $candidate $y1 $orient]
        }
      }
    }
  }
  return $best
}

# PLAN
set buffered 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "rotate_cell" } {
    continue
  }
  foreach driver [$partition getITerms] {
    set net [$driver getNet]
    if { [$driver getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if { [llength $loads] != 1 || ![string match sky130_sram_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set load [lindex $loads 0]
    set sram_box [[$load getInst] getBBox]
    lassign [centre_of $driver] pin_x pin_y
    lassign [centre_of $load] sram_x sram_y
    lassign [corridor_corner $pin_x $pin_y $sram_x $sram_y \
      [list [$sram_box xMin] [$sram_box yMin] [$sram_box xMax] [$sram_box yMax]]] corner_x corner_y

    # Into the column by 10 um and past the SRAM's edge by 3 um
    set inward [expr { $corner_x == [$sram_box xMin] ? 10 : -10 }]
    set outward [expr { $corner_y == [$sram_box yMax] ? 3 : -3 }]
    set site [free_site [expr { $corner_x + $inward * $dbu }] [expr { $corner_y + $outward * $dbu }] $buffer_width]
    if { $site eq {} } {
      utl::error FLW 950 "No free site for the buffer of [$net getName] near ([expr { $corner_x / double($dbu) }], [expr { $corner_y / double($dbu) }])."
    }
    lassign $site cost x y orient
    set name [regsub -all {[\[\]\.]} "[$partition getName]_[[$driver getMTerm] getName]" {_}]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_sram_buffer]
    set sram_net [odb::dbNet_create $block ${name}_sram_net]
    $load disconnect
    $load connect $sram_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sram_net
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    take $x $y [expr { $x + $buffer_width }] [expr { $y + [$buffer_master getHeight] }]
    incr buffered
  }
}
global_connect
utl::info FLW 951 "Partition to SRAM nets: $buffered given a buffer at a corner of their SRAM."
