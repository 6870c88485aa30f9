set level $::env(LEVEL)

# STAGE
# The placed DEF, or the final one of a routed level, which also gets the
# checks of its wires
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "placed" }]
set prefix [dict get {placed check-layout final check-final} $stage]

source [file join [file dirname [info script]] verdicts.tcl]

proc um { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc run_checks { } {
  global level stage
  set root [file normalize [file join [file dirname [info script]] .. ..]]

  # TARGETS
  # The limits of the specification and the plan that the placed design is
  # held to, typed here rather than read from the layout scripts.
  set targets {
    rotate_cell {utilization 60.0 top_layer met4 chains {core_clk {0 1 2 3}} size {635.0 851.36}}
    celadon_abf {utilization 55.0 top_layer met5 chains {core_clk {16 17 18 19 20 21 22 23 24 25 26 27}
      sample_clk {28 29 30} ring_clk {31}} size {2836.0 2468.0}}
  }
  set target [dict get $targets $level]

  # DESIGN
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_sdc $::env(SDC)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # FLOW SETTINGS
  set settings [dict create]
  set config [open $root/flow/$level/config.mk]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $config
  expect routing_layers {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq [dict get $target top_layer]} \
    "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"
  check_top_layer $block [dict get $target top_layer]

  # OUTLINE AND UTILIZATION
  lassign [dict get $target size] width height
  expect outline {abs([um [$die dx]] - $width) < 0.01 && abs([um [$die dy]] - $height) < 0.01} \
    "[um [$die dx]] x [um [$die dy]] um"
  check_utilization $block [dict get $target utilization]

  # SUPPLIES
  # Every supply pin of every instance is on a net
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr loose
      }
    }
  }
  expect supplies_connected {$loose == 0} "$loose supply pins on no net"

  # PLACED SLACK
  # The placement's own setup report, one line a clock. A routed level is
  # timed flat instead.
  if { $stage eq "placed" } {
    set report [file join $::env(OUT) reports placed_timing.txt]
    set handle [open $report]
    set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
    if { [llength $lines] == 0 } {
      error "no clock in $report"
    }
    foreach line $lines {
      if { [llength $line] != 4 || ![string is double -strict [lindex $line 1]] } {
        error "unread line in $report: $line"
      }
      lassign $line clock wns tns failing
      expect setup_$clock {$wns >= 0.0} "WNS $wns ns, TNS $tns ns, $failing failing endpoints"
    }
  }

  # PINS AND MACROS
  if { $level eq "rotate_cell" } {
    check_partition_pins $block
  } else {
    check_top_pins $block
    check_macros $block
    check_keep_out $block
    check_keep_out_routes $block
    check_supply_separation $block
  }

  # SCAN
  check_chains $block [dict get $target chains]
}

# No pin, wire or special wire above the level's top routing layer
proc check_top_layer { block top_layer } {
  set limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set above 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $limit } {
          incr above
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit } {
          incr above
        }
      }
    }
  }
  expect shapes_within_layers {$above == 0} "$above pin or supply shapes above $top_layer"
}

# Standard cells and taps over the core area left by macros and keep-outs
proc check_utilization { block limit } {
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set blocked 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set box [$inst getBBox]
      set margin [expr { [$master getName] eq "abf_pll" ? 15.0 : 0.0 }]
      set x1 [expr { max([um [$box xMin]] - $margin, [um [$core xMin]]) }]
      set y1 [expr { max([um [$box yMin]] - $margin, [um [$core yMin]]) }]
      set x2 [expr { min([um [$box xMax]] + $margin, [um [$core xMax]]) }]
      set y2 [expr { min([um [$box yMax]] + $margin, [um [$core yMax]]) }]
      set blocked [expr { $blocked + ($x2 - $x1) * ($y2 - $y1) }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  set utilization [expr { 100.0 * $cells / ($core_area - $blocked) }]
  expect utilization {$utilization <= $limit} [format "%.1f %% of %.0f um2 free core, limit %.0f %%" \
    $utilization [expr { $core_area - $blocked }] $limit]
}

proc pin_box { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return $box
}

# Which die edges the shapes of a port's pins touch
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == [$die yMin] } {
        lappend edges south
      } elseif { [$box yMax] == [$die yMax] } {
        lappend edges north
      } elseif { [$box xMin] == [$die xMin] } {
        lappend edges west
      } elseif { [$box xMax] == [$die xMax] } {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc check_partition_pins { block } {
  set misplaced {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set expected [expr { [string match ram_* $name] ? "west" : "south" }]
    if { [pin_edge $bterm] ne $expected } {
      lappend misplaced $name
    }
    if { $expected eq "south" } {
      lappend south [list [um [[pin_box $bterm] xMin]] $name]
    }
  }
  expect pin_sides {[llength $misplaced] == 0} "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
  set east_most [lindex [lsort -real -index 0 $south] end 1]
  expect clock_corner {$east_most eq "clk"} "east-most south pin is $east_most"

  set rows {}
  foreach bterm [$block getBTerms] {
    if { [string match ram_*_rd_data* [$bterm getName]] } {
      set box [pin_box $bterm]
      lappend rows [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]
    }
  }
  set centre [expr { [tcl::mathop::+ {*}$rows] / [llength $rows] }]
  expect sram_pin_centre {abs($centre - 440.68) <= 1.0} [format "SRAM read data pins centred at %.2f um, plan 440.68" $centre]

  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  expect supply_pins_met4 {$supply_layers eq "met4"} "supply pin layers: $supply_layers"
}

proc check_top_pins { block } {
  # The neighbours' order of the north edge, west to east, from the
  # specification (Top-level ports)
  set order {}
  foreach {name width} {snap_data 512 snap_subband 3} {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend order "$name\[$bit\]"
    }
  }
  lappend order snap_valid snap_ready wgt_valid
  foreach {name width} {wgt_subband 3 wgt_channel 4 wgt_data 156} {
    for { set bit 0 } { $bit < $width } { incr bit } {
      lappend order "$name\[$bit\]"
    }
  }
  lappend order sample_clk sample_rst_n

  set north {}
  set wrong_side {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected [expr { [lsearch -exact $order $name] >= 0 ? "north" : "south" }]
    if { $edge ne $expected } {
      lappend wrong_side "$name ($edge)"
    }
    if { $edge eq "north" } {
      lappend north [list [um [[pin_box $bterm] xMin]] $name]
    }
  }
  expect pin_sides {[llength $wrong_side] == 0} "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
  set placed [lmap entry [lsort -real -index 0 $north] { lindex $entry 1 }]
  set first_miss -1
  for { set index 0 } { $index < [llength $order] } { incr index } {
    if { [lindex $placed $index] ne [lindex $order $index] } {
      set first_miss $index
      break
    }
  }
  expect north_order {$first_miss < 0 && [llength $placed] == [llength $order]} \
    [expr { $first_miss < 0 ? "[llength $placed] pins in order" : "position $first_miss holds [lindex $placed $first_miss], expected [lindex $order $first_miss]" }]

  # vdda and vssa have pins of their own and reach only the PLL.
  set separate 1
  foreach net_name {vdda vssa} {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
      set separate 0
      continue
    }
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] ne "abf_pll" } {
        set separate 0
      }
    }
  }
  foreach iterm [[$block findInst u_pll] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getName] in {vccd1 vssd1} } {
      set separate 0
    }
  }
  expect pll_supply_separate {$separate} "vdda and vssa have their own pins and reach the PLL alone"

  # Several core supply pins a net, all on the south edge (pin_sides)
  set counts {}
  foreach net_name {vccd1 vssd1} {
    set bterm [$block findBTerm $net_name]
    set shapes 0
    if { $bterm ne "NULL" } {
      foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
      }
    }
    lappend counts $shapes
  }
  expect core_supply_pins {[tcl::mathfunc::min {*}$counts] >= 3} "vccd1 and vssd1 pin shapes: $counts"
}

proc check_macros { block } {
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  # Inside the die, on the manufacturing grid, no overlaps
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      lappend faults "[$inst getName] outside"
    }
    if { [$box xMin] % 5 || [$box yMin] % 5 } {
      lappend faults "[$inst getName] off grid"
    }
    foreach other $macros {
      if { $other eq $inst || [$other getName] < [$inst getName] } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  expect macros_legal {[llength $faults] == 0} "[llength $macros] macros [lrange $faults 0 3]"

  # Partitions in the plan's orientations
  set orientation_of {0 R0 1 MY 2 MX 3 R180}
  set faults {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_rotate$index]
    if { $inst eq "NULL" || [$inst getOrient] ne [dict get $orientation_of $index] } {
      lappend faults u_rotate$index
    }
  }
  expect partition_orientation {[llength $faults] == 0} "off plan: $faults"

  # Each pair in the column beside its partition, read ports facing into a
  # gap of at least 38 um that is centred on the partition's SRAM read
  # data pins within 2 um (the design review's pair-to-pin offset)
  foreach index {0 1 2 3} {
    set partition [$block findInst u_rotate$index]
    set partition_box [$partition getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$partition getITerms] {
      if { [string match ram_*_rd_data* [[$iterm getMTerm] getName]] } {
        set box [$iterm getBBox]
        set sum [expr { $sum + ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]
        incr count
      }
    }
    set pin_centre [expr { $sum / $count }]
    set re [[$block findInst u_ram_rot${index}_re.u_sram] getBBox]
    set im [[$block findInst u_ram_rot${index}_im.u_sram] getBBox]
    set lower [expr { [$re yMin] < [$im yMin] ? "re" : "im" }]
    set lower_inst [$block findInst u_ram_rot${index}_${lower}.u_sram]
    set upper_inst [$block findInst u_ram_rot${index}_[expr { $lower eq "re" ? "im" : "re" }].u_sram]
    set gap_bottom [um [[$lower_inst getBBox] yMax]]
    set gap_top [um [[$upper_inst getBBox] yMin]]
    set offset [expr { ($gap_bottom + $gap_top) / 2.0 - $pin_centre }]
    set east [expr { [$re xMin] > [$partition_box xMax] }]
    set facing [expr { $east ? {MY R180} : {R0 MX} }]
    set orientations [list [$lower_inst getOrient] [$upper_inst getOrient]]
    set beside [expr { $east ? [$re xMin] > [$partition_box xMax] : [$re xMax] < [$partition_box xMin] }]
    expect pair_$index {$orientations eq $facing && abs($offset) <= 2.0 && $gap_top - $gap_bottom >= 38.0 && $beside} \
      [format "lower %s, orientations %s, gap %.2f um, gap centre %+.2f um from the pins" \
        $lower $orientations [expr { $gap_top - $gap_bottom }] $offset]
  }

  # Steering SRAM in the west hole, diagonal SRAM in the east hole
  foreach {name west_pair east_pair} {u_ram_steer.u_sram 0 2 u_ram_diag.u_sram 1 3} {
    set box [[$block findInst $name] getBBox]
    set above [[$block findInst u_ram_rot${west_pair}_re.u_sram] getBBox]
    set below [[$block findInst u_ram_rot${east_pair}_re.u_sram] getBBox]
    set top_pair_bottom [expr { min([$above yMin], [[[$block findInst u_ram_rot${west_pair}_im.u_sram] getBBox] yMin]) }]
    set bottom_pair_top [expr { max([$below yMax], [[[$block findInst u_ram_rot${east_pair}_im.u_sram] getBBox] yMax]) }]
    expect hole_$name {[$box yMax] <= $top_pair_bottom && [$box yMin] >= $bottom_pair_top && abs([$box xMin] - [$above xMin]) <= [$above dx]} \
      "between pairs $west_pair and $east_pair"
  }

  # Read data has half a cycle, so each SRAM's capture registers sit within
  # 50 um of their macro.
  set far {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if { ![regexp {^(u_ram_\w+)\.rd_data} [$inst getName] -> wrapper] || [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    set macro [[$block findInst $wrapper.u_sram] getBBox]
    set box [$inst getBBox]
    set dx [expr { max(0, max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])) }]
    set dy [expr { max(0, max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])) }]
    set distance [um [expr { max($dx, $dy) }]]
    set worst [expr { max($worst, $distance) }]
    if { $distance > 50.0 } {
      lappend far [$inst getName]
    }
  }
  expect capture_registers {[llength $far] == 0} [format "%d capture registers over 50 um from their SRAM, worst %.0f um %s" \
    [llength $far] $worst [lrange $far 0 1]]

  # PLL in the south-east corner of the core
  set core [$block getCoreArea]
  set pll [[$block findInst u_pll] getBBox]
  expect pll_corner {[$pll xMax] == [$core xMax] && [$pll yMin] == [$core yMin]} \
    "PLL at ([um [$pll xMin]], [um [$pll yMin]])"
}

# No cell, row or met1 to met3 supply shape in the PLL and its 15 um
# keep-out, and the placement and routing blockages over it that bind the
# steps still to come
proc check_keep_out { block } {
  set pll_inst [$block findInst u_pll]
  set pll [$pll_inst getBBox]
  lassign [keep_out_box $block] x1 y1 x2 y2
  set inside [list apply {{x1 y1 x2 y2 box} {
    expr { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] }
  }} $x1 $y1 $x2 $y2]

  set cells {}
  foreach inst [$block getInsts] {
    if { $inst ne $pll_inst && [{*}$inside [$inst getBBox]] } {
      lappend cells [$inst getName]
    }
  }
  expect keep_out_cells {[llength $cells] == 0} "[llength $cells] cells [lrange $cells 0 3]"

  set rows 0
  foreach row [$block getRows] {
    if { [{*}$inside [$row getBBox]] } {
      incr rows
    }
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [{*}$inside $box] } {
          if { [$box isVia] } {
            set via [$box getTechVia]
            if { $via eq "NULL" } {
              set via [$box getBlockVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$box getTechLayer]]
          }
          foreach layer $layers {
            if { $layer ne "NULL" && [$layer getRoutingLevel] <= 3 } {
              incr shapes
            }
          }
        }
      }
    }
  }
  expect keep_out_low_metal {$rows == 0 && $shapes == 0} "$rows rows, $shapes met1 to met3 shapes"

  # The core grid is cut out over the PLL itself, on every layer.
  set over_pll 0
  foreach net_name {vccd1 vssd1} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] < [$pll xMax] && [$pll xMin] < [$box xMax] && [$box yMin] < [$pll yMax] && [$pll yMin] < [$box yMax] } {
          incr over_pll
        }
      }
    }
  }
  expect pll_grid_cut_out {$over_pll == 0} "$over_pll core supply shapes over the PLL"

  # The blockages bind only the steps after placement, and the final DEF
  # carries no layer blockages, so they are checked on the placed layout.
  global stage
  if { $stage ne "placed" } {
    return
  }
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 } {
      set placement 1
    }
  }
  set routing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 } {
      lappend routing [[$box getTechLayer] getName]
    }
  }
  expect keep_out_blockages {$placement && [llength [lsort -unique $routing]] == 3} \
    "placement blockage $placement, routing blockages on [lsort -unique $routing]"
}

# The PLL and its 15 um keep-out within the die, in database units
proc keep_out_box { block } {
  set die [$block getDieArea]
  set pll [[$block findInst u_pll] getBBox]
  set margin [expr { round(15.0 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  return [list [expr { max([$pll xMin] - $margin, [$die xMin]) }] [expr { max([$pll yMin] - $margin, [$die yMin]) }] \
    [expr { min([$pll xMax] + $margin, [$die xMax]) }] [expr { min([$pll yMax] + $margin, [$die yMax]) }]]
}

# No routed signal wire or via on met1 to met3 over the PLL and its
# keep-out. A via counts by both of its layers.
proc check_keep_out_routes { block } {
  lassign [keep_out_box $block] x1 y1 x2 y2
  set shapes 0
  set nets {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set bounds [$wire getBBox]
    if { !([$bounds xMin] < $x2 && $x1 < [$bounds xMax] && [$bounds yMin] < $y2 && $y1 < [$bounds yMax]) } {
      continue
    }
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { !([$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]) } {
        continue
      }
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if { $level >= 1 && $level <= 3 } {
        incr shapes
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  expect keep_out_routes {$shapes == 0} "$shapes met1 to met3 wire and via shapes of [llength $nets] nets [lrange $nets 0 3]"
}

# SUPPLY SEPARATION
# The PLL's supplies are traced through the layout's own shapes: every
# supply wire, via and pin, and every macro's supply pins and obstructions,
# joined wherever two touch on one layer. Net names only label what the
# trace reaches, so a vdda strap that touches a core strap shows as a short
# although the database keeps two nets.

# Shapes as {layers x1 y1 x2 y2 label}
proc supply_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [list [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "$name pin"]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [placed_shape $transform $box "[$inst getName]/[$mterm getName]"]
        }
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 0 } {
        lappend shapes [placed_shape $transform $box "[$inst getName] obstruction"]
      }
    }
  }
  return $shapes
}

proc placed_shape { transform box label } {
  set rect [odb::Rect]
  $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $transform apply $rect
  return [list [list [[$box getTechLayer] getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $label]
}

proc shapes_touch { first second } {
  lassign $first layers x1 y1 x2 y2
  lassign $second other_layers u1 v1 u2 v2
  if { $x1 > $u2 || $u1 > $x2 || $y1 > $v2 || $v1 > $y2 } {
    return 0
  }
  foreach layer $layers {
    if { $layer in $other_layers } {
      return 1
    }
  }
  return 0
}

# Labels of every shape joined to the shapes labelled with the net. Only
# shapes near the net's own can join it, so the trace keeps to those.
proc traced_labels { shapes net_name } {
  set seeds {}
  foreach shape $shapes {
    if { [lindex [lindex $shape 5] 0] eq $net_name } {
      lappend seeds $shape
    }
  }
  if { [llength $seeds] == 0 } {
    return {}
  }
  set x1 [tcl::mathfunc::min {*}[lmap shape $seeds { lindex $shape 1 }]]
  set y1 [tcl::mathfunc::min {*}[lmap shape $seeds { lindex $shape 2 }]]
  set x2 [tcl::mathfunc::max {*}[lmap shape $seeds { lindex $shape 3 }]]
  set y2 [tcl::mathfunc::max {*}[lmap shape $seeds { lindex $shape 4 }]]
  set near {}
  foreach shape $shapes {
    lassign $shape layers u1 v1 u2 v2
    if { $u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2 } {
      lappend near $shape
    }
  }
  set reached [list [lindex $seeds 0]]
  set rest $near
  set index 0
  while { $index < [llength $reached] } {
    set current [lindex $reached $index]
    set left {}
    foreach shape $rest {
      if { [shapes_touch $current $shape] } {
        lappend reached $shape
      } else {
        lappend left $shape
      }
    }
    set rest $left
    incr index
  }
  set unreached 0
  foreach shape $seeds {
    if { $shape ni $reached } {
      incr unreached
    }
  }
  return [list [lsort -unique [lmap shape $reached { lindex $shape 5 }]] $unreached]
}

proc check_supply_separation { block } {
  set shapes [supply_shapes $block]
  foreach net_name {vdda vssa} {
    lassign [traced_labels $shapes $net_name] labels unreached
    set foreign {}
    foreach label $labels {
      if { [lindex $label 0] ni [list $net_name u_pll/$net_name] } {
        lappend foreign $label
      }
    }
    set joined [expr { "u_pll/$net_name" in $labels && "$net_name pin" in $labels && $unreached == 0 }]
    expect layout_${net_name}_separate {[llength $labels] > 0 && [llength $foreign] == 0 && $joined} \
      "traced from its pin: reaches [lsort $labels]; $unreached of its own shapes apart"
  }
}

# Instances whose given pin a net reaches through buffers and inverters,
# and the scan output ports it reaches
proc scan_successors { net { pin SCD } } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq $pin } {
        lappend found $inst
      } elseif { [$iterm isInputSignal] && ([regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_} $master] \
                   || [is_scan_output_gate $inst $iterm]) } {
        set output [[lindex [lmap term [$inst getITerms] { if { [$term isOutputSignal] } { set term } else { continue } }] 0] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# An AND gate that passes a chain's end to its port while scan_en is high
proc is_scan_output_gate { inst iterm } {
  if { ![regexp {__and2_} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach term [$inst getITerms] {
    if { $term ne $iterm && [$term isInputSignal] && [buffered_from_port [$term getNet] scan_en] } {
      return 1
    }
  }
  return 0
}

# Whether a net is a port's net or reaches it back through buffers and an
# even number of inverters alone
proc buffered_from_port { net port_name } {
  set inversions 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port_name } {
        return [expr { $inversions % 2 == 0 }]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [regexp {__(inv|clkinv)_} $master] } {
      incr inversions
    } elseif { ![regexp {__(buf|clkbuf)_} $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc is_first_stage { name } {
  return [regexp {first_stage|_reset\.stages\\?\[0} $name]
}

# Traces each chain from scan_in[bit] along the scan data pins to
# scan_out[bit], and holds it to its clock
proc check_chains { block chains } {
  set clock_of [dict create]
  foreach {clock_name bits} $chains {
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
      dict set clock_of [$block findInst [get_full_name $cell]] $clock_name
    }
  }

  set on_chain [dict create]
  foreach {clock_name bits} $chains {
    foreach bit $bits {
      set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set flops {}
      set ended 0
      set forked 0
      while { [llength $flops] < 100000 } {
        set next [scan_successors $net]
        if { [llength $next] != 1 } {
          set forked [llength $next]
          break
        }
        set next [lindex $next 0]
        if { $next eq "scan_out\[$bit\]" } {
          set ended 1
          break
        }
        if { [string match scan_out* $next] } {
          break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
      }
      set wrong_clock 0
      foreach inst $flops {
        dict set on_chain [$inst getName] $bit
        if { ![dict exists $clock_of $inst] || [dict get $clock_of $inst] ne $clock_name } {
          incr wrong_clock
        }
      }
      set last [expr { [llength $flops] ? [[lindex $flops end] getName] : "" }]
      expect chain_$bit {$ended && !$forked && [llength $flops] > 0 && $wrong_clock == 0 && ![is_first_stage $last]} \
        "$clock_name, [llength $flops] flops, reaches scan_out $ended, $wrong_clock on another clock, last $last"
    }
  }

  set missing 0
  set first_stage_split {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    if { ![dict exists $on_chain [$inst getName]] } {
      incr missing
    }
    if { [is_first_stage [$inst getName]] } {
      set second_stages [scan_successors [[$inst findITerm Q] getNet] D]
      foreach follower [scan_successors [[$inst findITerm Q] getNet]] {
        if { [lsearch -exact $second_stages $follower] < 0 } {
          lappend first_stage_split [$inst getName]
        }
      }
    }
  }
  expect chains_cover_flops {$missing == 0} "$missing scan flops on no chain"
  expect synchronizer_pairs {[llength $first_stage_split] == 0} \
    "[llength $first_stage_split] first stages followed in the chain by other than their second stage [lrange $first_stage_split 0 3]"

  # scan_en reaches the flops through a buffer tree
  set widest 0
  foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCE" } {
        incr loads
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  expect scan_enable_tree {$widest <= 80} "widest scan enable net drives $widest pins"
}

if { [catch run_checks message] } {
  puts "CHECK run: FAIL ($message)"
  incr failures
}
puts "CHECK total: $failures failed"
exit [expr { $failures > 0 }]
