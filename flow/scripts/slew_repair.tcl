# SLEW ON THE ROUTES
# The repair on the routes leaves nets over the slew limit that sign-off
# reports at the slow corner. Nets held constant in functional mode (scan
# enable, scan inputs and the gated scan outputs) get no slew under case
# analysis, so the repair never sees them, and a few wires from the south
# band to the centre band cross a partition row in a corridor without rows.
# Each round gives such a net's driver the smallest stronger size that brings
# every pin of the net within the target, and where even the strongest falls
# short, a repeater at the row site nearest the middle of the driver's
# longest reach. Only these cells and the neighbours that legalization moves
# change, and only their nets are routed again.

# The flow sources its hooks inside a procedure, so the settings that the
# procedures below share are global.
global slew_rules slew_corner slew_spef slew_sdc slew_limit slew_target slew_move_limit repeater_reach
global repeater_master hold_corner hold_rules setup_floor hold_floor slew_no_room slew_given_up
global slew_resized
set slew_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set slew_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set hold_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set slew_spef $::env(RESULTS_DIR)/5_2_route_slew.spef
set slew_sdc $::env(RESULTS_DIR)/5_2_route_slew.sdc
set slew_limit 0.5

# The router's extraction read a 1 mm corridor wire's far-end slew 7% below
# sign-off's, so the rounds aim 8% under the limit.
set slew_target 0.46
set slew_move_limit 25.0
set repeater_master sky130_fd_sc_hd__buf_16

# On a shorter wire a repeater only adds its own input to a weak driver's load.
set repeater_reach 100.0

proc slew_extract {} {
  foreach corner [list $::slew_corner $::hold_corner] rules [list $::slew_rules $::hold_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::slew_spef.$corner
    read_spef -corner $corner $::slew_spef.$corner
  }
}

# A stronger cell loads its own driver more, so a size is taken only where
# setup and hold stay above the floors set at the start, or, where the cells
# that earlier rounds moved have already taken them below, get no worse than
# they were before the size was tried.
proc timing_kept { setup_before hold_before } {
  expr { [sta::worst_slack -max] >= min($::setup_floor, $setup_before)
         && [sta::worst_slack -min] >= min($::hold_floor, $hold_before) }
}

# Pins over a limit, from the checker's own report. The test ports' case
# analysis is lifted for the report, since a net held constant gets no slew
# in it, while sign-off checks the scan nets' slew in every mode.
proc slew_violators { limit } {
  write_sdc $::slew_sdc
  set stream [open $::slew_sdc]
  set cases [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_case_analysis}]
  close $stream
  foreach port [get_ports *] {
    catch { unset_case_analysis $port }
  }
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_transition $::slew_limit [current_design]
  foreach line $cases {
    eval $line
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name pin_limit slew] } {
      if { $pin_limit >= $limit - 1e-4 } {
        dict set pins $name $slew
      }
    } elseif { [regexp {VIOLATED} $line] } {
      utl::error FLW 981 "Unread slew report line: $line"
    }
  }
  return $pins
}

proc slew_iterm { name } {
  if { ![regexp {^(.*)/([^/]+)$} $name -> inst_name term] } {
    return NULL
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    return NULL
  }
  return [$inst findITerm $term]
}

proc slew_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The worst slew of each of the given nets that has a pin over the target
proc nets_over { nets } {
  set over [dict create]
  dict for {name slew} [slew_violators $::slew_target] {
    set iterm [slew_iterm $name]
    if { $iterm ne "NULL" && [$iterm getNet] in $nets } {
      set net_name [[$iterm getNet] getName]
      if { ![dict exists $over $net_name] || [dict get $over $net_name] < $slew } {
        dict set over $net_name $slew
      }
    }
  }
  return $over
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Whether a cell's outline lies within one row
proc in_row { inst } {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] } {
      return 1
    }
  }
  return 0
}

# Stronger masters of the same family, weakest first
proc stronger_masters { master } {
  if { ![regexp {^(.*_)(\d+)$} [$master getName] -> family size] } {
    return {}
  }
  set found {}
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      if { [regexp "^[string map {. \\.} $family](\\d+)\$" [$other getName] -> other_size] && $other_size > $size } {
        lappend found [list $other_size $other]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Row site nearest a point, in database units
proc nearest_row_point { x y } {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 10 * [[$row getSite] getWidth]) }]
    set row_y [$box yMin]
    set distance [expr { abs($row_x - $x) + abs($row_y + [$box dy] / 2 - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

proc pin_point { iterm } {
  set location [$iterm getAvgXY]
  if { [lindex $location 0] } {
    return [lrange $location 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Cells among the given ones whose outline overlaps another cell's
proc overlapping { insts } {
  set bin [expr { 20 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set index [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bin }] } { $x <= ([$box xMax] - 1) / $bin } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= ([$box yMax] - 1) / $bin } { incr y } {
        dict lappend index "$x,$y" $inst
      }
    }
  }
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set hit 0
    for { set x [expr { [$box xMin] / $bin }] } { $x <= ([$box xMax] - 1) / $bin && !$hit } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= ([$box yMax] - 1) / $bin && !$hit } { incr y } {
        if { ![dict exists $index "$x,$y"] } {
          continue
        }
        foreach other [dict get $index "$x,$y"] {
          set other_box [$other getBBox]
          if { $other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      lappend found $inst
    }
  }
  return $found
}

proc slew_round { round } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  slew_extract
  set violators [slew_violators $::slew_target]
  set nets [dict create]
  set block_driven [dict create]
  dict for {name slew} $violators {
    set iterm [slew_iterm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 982 "Slew report names $name, which is not in the database."
    }
    set net [$iterm getNet]
    set driver [slew_driver $net]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      dict set block_driven [$net getName] 1
      continue
    }
    dict set nets [$net getName] $net
  }
  utl::info FLW 984 "Round $round: [dict size $violators] pins over $::slew_target ns on [dict size $nets] nets with a standard cell driver and [dict size $block_driven] driven by a partition or a port."
  if { [dict size $nets] == 0 } {
    return {}
  }

  set locations [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set changed {}
  set retried {}
  set originals [dict create]
  set planned [dict create]
  set resized 0
  set restored 0
  set repeaters 0
  dict for {net_name net} $nets {
    set driver [slew_driver $net]
    set inst [$driver getInst]
    set original [$inst getMaster]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set fixed 0
    set masters [stronger_masters $original]
    # A driver that found no room near by gets one more round in which its
    # neighbours may move aside.
    set crowded_retry 0
    if { [dict exists $::slew_no_room [$inst getName]] } {
      if { [dict get $::slew_no_room [$inst getName]] == 1 } {
        set crowded_retry 1
      } else {
        set masters {}
      }
    }
    # A held driver keeps its place, so it grows only where it still fits.
    set held [expr { [$inst getPlacementStatus] ne "PLACED" }]
    if { [dict exists $::slew_given_up [$inst getName]] } {
      continue
    }
    # A stronger cell loads its own drivers more, so their nets may not go
    # over the target where they were not, nor get worse where they were.
    set inputs [input_nets $inst]
    set inputs_over [nets_over $inputs]
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    foreach master $masters {
      $inst swapMaster $master
      if { $held && ([overlapping [list $inst]] != {} || ![in_row $inst]) } {
        break
      }
      set over [nets_over [concat [list $net] $inputs]]
      set worse {}
      dict for {name slew} $over {
        if { ![dict exists $inputs_over $name] || $slew > [dict get $inputs_over $name] } {
          lappend worse $name
        }
      }
      if { $worse == {} && [timing_kept $setup_before $hold_before] } {
        set fixed 1
        break
      }
    }
    if { $fixed } {
      if { $crowded_retry } {
        dict set ::slew_no_room [$inst getName] 2
        lappend retried $inst
      }
      utl::info FLW 989 "$net_name: driver [$inst getName] [$original getName] -> [[$inst getMaster] getName]."
      dict set originals [$inst getName] $original
      lappend changed $inst
      incr resized
      continue
    }
    $inst swapMaster $original

    # A repeater takes the loads beyond the middle of the driver's reach
    lassign [pin_point $driver] driver_x driver_y
    set reach 0
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      lassign [pin_point $iterm] x y
      set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
      if { $distance > $reach } {
        set reach $distance
        set far_x $x
        set far_y $y
      }
    }
    if { $reach < $::repeater_reach * $dbu } {
      # A load that an earlier round made stronger, and that legalization
      # then moved away, can be what took this net over: where the driver
      # cannot grow, such a load goes back to its old size and place, and is
      # not made stronger again.
      set undone 0
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { $iterm eq $driver || ![dict exists $::slew_resized [$load getName]] } {
          continue
        }
        lassign [dict get $::slew_resized [$load getName]] old_master old_x old_y
        set stronger [[$load getMaster] getName]
        $load setDoNotTouch 0
        $load swapMaster [[ord::get_db] findMaster $old_master]
        $load setLocation $old_x $old_y
        dict unset ::slew_resized [$load getName]
        dict set ::slew_given_up [$load getName] 1
        lappend changed $load
        incr undone
        utl::info FLW 997 "$net_name: load [$load getName] back from $stronger to $old_master, since [$inst getName] ([$original getName]) cannot grow to drive it."
      }
      if { $undone > 0 } {
        incr restored $undone
        continue
      }
      utl::warn FLW 991 "$net_name: [$inst getName] ([$original getName]) has no stronger cell that fits, and its wire is too short for a repeater."
      dict set ::slew_given_up [$inst getName] 1
      continue
    }
    lassign [nearest_row_point [expr { ($driver_x + $far_x) / 2 }] [expr { ($driver_y + $far_y) / 2 }]] split_x split_y
    set split [expr { abs($split_x - $driver_x) + abs($split_y - $driver_y) }]
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      lassign [pin_point $iterm] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $split } {
        lappend loads $iterm
      }
    }
    if { $loads == {} } {
      utl::warn FLW 985 "$net_name: no load lies beyond the nearest row site to its middle, left as it is."
      continue
    }
    set name slew_repeater_${round}_$repeaters
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::repeater_master] $name]
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater setLocation $split_x $split_y
    $repeater setPlacementStatus PLACED
    foreach iterm $loads {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $repeater_net
    }
    foreach iterm [$repeater getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $repeater_net
      }
    }
    utl::info FLW 989 "$net_name: repeater $name at ([expr { $split_x / $dbu }], [expr { $split_y / $dbu }]) takes [llength $loads] loads of [$inst getName] ([$original getName]), reach [expr { $reach / $dbu }] um."
    dict set planned $name [list $net $loads $split_x $split_y [$inst getName] [expr { max($::slew_move_limit * $dbu, $reach / 4) }]]
    lappend changed $repeater
    incr repeaters
  }

  global_connect

  # Only the new and resized cells move in legalization, and the cells
  # within about 10 um of a driver on its second try.
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set near [dict create]
  set bin [expr { 10 * $dbu }]
  foreach inst $retried {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bin - 1 }] } { $x <= [$box xMax] / $bin + 1 } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
        dict set near "$x,$y" 1
      }
    }
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if { ![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
         && ![dict exists $near "[expr { $x / $bin }],[expr { $y / $bin }]"] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # A stronger driver that found room only far away would bring a long wire
  # of its own, so it keeps its old size and place.
  # A cell that legalization left on top of another has found no room at all.
  set crowded [dict create]
  foreach inst [overlapping $changed] {
    dict set crowded [$inst getName] 1
  }
  set reverted 0
  foreach inst $changed {
    set name [$inst getName]
    if { ![dict exists $originals $name] } {
      continue
    }
    lassign [dict get $locations $name] old_x old_y
    lassign [$inst getLocation] new_x new_y
    if { [dict exists $crowded $name] } {
      utl::info FLW 989 "$name: kept at [[dict get $originals $name] getName], the stronger cell found no room."
      $inst swapMaster [dict get $originals $name]
      $inst setLocation $old_x $old_y
      incr resized -1
      incr reverted
      if { ![dict exists $::slew_no_room $name] } {
        dict set ::slew_no_room $name 1
      }
    } elseif { abs($new_x - $old_x) + abs($new_y - $old_y) > $::slew_move_limit * $dbu } {
      utl::info FLW 989 "$name: kept at [[dict get $originals $name] getName], the stronger cell found room only [expr { (abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu }] um away."
      $inst swapMaster [dict get $originals $name]
      $inst setLocation $old_x $old_y
      incr resized -1
      incr reverted
      if { ![dict exists $::slew_no_room $name] } {
        dict set ::slew_no_room $name 1
      }
    }
  }

  # So does a repeater far from the middle of the wire.
  set withdrawn 0
  dict for {name plan} $planned {
    lassign $plan net loads split_x split_y driver_name tolerance
    set repeater [$block findInst $name]
    lassign [$repeater getLocation] x y
    if { [dict exists $crowded $name] || abs($x - $split_x) + abs($y - $split_y) > $tolerance } {
      utl::info FLW 989 "[$net getName]: repeater withdrawn, the nearest free site was [expr { (abs($x - $split_x) + abs($y - $split_y)) / $dbu }] um from the wire's middle[expr { [dict exists $crowded $name] ? " and taken" : "" }]."
      set repeater_net [$block findNet ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      set changed [lsearch -all -inline -not -exact $changed $repeater]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeater_net
      dict set ::slew_given_up $driver_name 1
      incr repeaters -1
      incr withdrawn
      set driver_inst [$block findInst $driver_name]
      if { $driver_inst ne "NULL" } {
        lappend changed $driver_inst
      }
    }
  }
  if { $reverted > 0 || $withdrawn > 0 } {
    detailed_placement
  }
  # The repeaters kept are held, so that the timing repairs after this one
  # cannot take them out again.
  dict for {name plan} $planned {
    set repeater [$block findInst $name]
    if { $repeater ne "NULL" } {
      $repeater setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if { [dict exists $statuses [$inst getName]] } {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  # The sizes kept this round, with the size and place they had before, for
  # a later round that finds a kept size took its driver's net over.
  dict for {name original} $originals {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst getMaster] ne $original && ![dict exists $::slew_resized $name] } {
      dict set ::slew_resized $name [list [$original getName] {*}[dict get $locations $name]]
    }
  }
  set left [overlapping [lsearch -all -inline -not -exact $changed NULL]]
  if { $left != {} } {
    utl::error FLW 990 "Round $round: [llength $left] changed cells overlap others, such as [[lindex $left 0] getName]."
  }

  foreach inst [$block getInsts] {
    if { ![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne [$inst getLocation] } {
      lappend changed $inst
    }
  }
  set rerouted [dict create]
  foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  source $::env(ROUTE_FINISH_TCL)
  utl::info FLW 986 "Round $round: $resized drivers resized ($reverted kept for lack of room), $restored loads back to their old size, $repeaters repeaters added ($withdrawn withdrawn for lack of room), [llength [lsort -unique $changed]] cells changed, [dict size $rerouted] nets routed again."
  return [dict keys $nets]
}

slew_extract
set setup_floor [expr { min([sta::worst_slack -max], 0.05) }]
set hold_floor [expr { min([sta::worst_slack -min], 0.02) }]
utl::info FLW 980 "Slew at $slew_corner before the rounds: [dict size [slew_violators $slew_limit]] pins over $slew_limit ns, worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns."
set slew_no_room [dict create]
set slew_given_up [dict create]
set slew_resized [dict create]
for { set round 1 } { $round <= 4 } { incr round } {
  if { [slew_round $round] == {} } {
    break
  }
}
slew_extract
set left [slew_violators $slew_limit]
utl::info FLW 987 "Slew at $slew_corner after the rounds: [dict size $left] pins over $slew_limit ns, worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns."
dict for {name slew} $left {
  utl::info FLW 988 "Left over the limit: $name $slew ns."
}
