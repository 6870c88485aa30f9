# ECO ON THE TOP'S ROUTES
# Runs on the routed top (5_2_route.odb) ahead of the fillers, as the fill
# cell step's first hook, so that it starts again from the saved routes
# alone. It mends what sign-off still found on the routes of the repairs
# before it, each by a rule that the log reports:
# - SRAM read-capture clock leaves whose registers spread over more than
#   leaf_span are split in two, each half on its own clkbuf_16, fed from
#   the leaf driver's own input (clock slew at tt);
# - a clock leaf that feeds an SRAM's write clock buffer has its driver
#   sized to clkbuf_8 at the least (clock slew at tt);
# - the registers of the vectorize cell's sum3 normalization (u_sum_t),
#   where the sign-off extraction reads a setup miss at them at ss, take
#   their clock behind one clock buffer for each of their leaves, since
#   their leaves clock them 0.55 ns before the registers
#   that launch their paths;
#   every path out of them must keep skew_keep of slack, in the router's
#   extraction, which read these paths about 0.27 ns slower than sign-off;
# - nets over the slew limit at ss that run further than eco_long_net cross
#   a corridor without rows: they are routed again on met3 to met5, whose
#   vertical met4 has a sixth of met2's resistance a micron, and where such
#   a net runs between two buffers round a partition, both move to the
#   nearest corridor;
# - the other nets over the limit get a stronger driver, and a partition
#   output a buffer beside its pin;
# - in a last round read in the sign-off extraction too, a long net whose
#   driver cannot grow gets wires twice as wide on met2 to met5, which
#   halves their resistance;
# - the flow's timing repair on the routes runs once more, for the setup
#   that flat timing reads in the router's extraction, with each partition
#   port over its share of the partition budget held to it by a max delay
#   for that repair alone;
# - each partition's reset pin gets a branch of its own, three held buf_16,
#   from the last gate of the core reset tree, and the old branch's buffers
#   left without a load go (the reset budget of the specification,
#   Partition budgets).
# Only the changed cells, the neighbours that legalization moves and their
# nets are routed again. The routes must end with no marker. Setup and hold
# are read in the router's extraction, and slew in it too, but for the last
# slew round and what follows, which take the higher of its and the sign-off
# extraction's readings at each pin. Each round after the first, and the
# timing repair, is a trial that is taken back where it does not gain.

global eco_rules eco_hold_rules eco_corner eco_hold_corner eco_spef eco_limit eco_target eco_long_net
global eco_locations eco_masters eco_buffered eco_layered eco_rows eco_corridors
global eco_floor eco_slews eco_cuts eco_reading eco_signoff_aim eco_round_layered eco_wide
global eco_budget_groups eco_insertion eco_layer_batch
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_corner [lindex $::env(CORNERS) 0]
set eco_hold_corner [lindex $::env(CORNERS) end]
set eco_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set eco_hold_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set eco_spef $::env(RESULTS_DIR)/5_3_eco.spef
set eco_limit 0.5
set eco_target 0.46
# The last round takes the nets over this aim in either extraction.
set eco_signoff_aim 0.49
# Slews are read down to this floor, under every aim.
set eco_floor 0.40
set leaf_span 300.0
set write_leaf_size 8
set budget_margin 0.1
set skew_keep 0.05
set eco_long_net 500.0
# A round puts at most this many long nets on met3 to met5, the slowest
# first: a first round of 7 left no pin over the limit on top-g2, a round 4
# of 13 lengthened them by up to 19%, and a first round of 25 on top-g4
# detoured them from about 1,050 to 2,500 um through corridor c2.
set eco_layer_batch 8
set eco_buffered 0
set eco_layered {}
set eco_wide {}

# The tie cells' padding of the flow's placement hooks holds in this
# session too: the ECO's legalization put a cell against a conb_1 and broke
# the kit's npc.2 rule.
source $::env(LAYOUT_SCRIPTS)/tie_padding.tcl

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The detailed router's settings of the flow's own routing step
set additional_args ""
foreach {variable flag has_value} {dbProcessNode -db_process_node 1 OR_SEED -or_seed 1 OR_K -or_k 1
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1 VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    DISABLE_VIA_GEN -disable_via_gen 0 REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    DETAILED_ROUTE_END_ITERATION -droute_end_iter 1} {
  append_env_var additional_args $variable $flag $has_value
}
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1] $additional_args]

# VIA RESISTANCE
# The platform's technology LEF gives the cut layers no resistance, so the
# extraction leaves the vias out. The kit's own technology LEF states them.
set tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set stream [open $tlef]
set layer ""
set cut_layers {}
set cut_resistance [dict create]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    lappend cut_layers $layer
  } elseif { [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer in $cut_layers } {
    dict set cut_resistance $layer $ohms
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  }
}
close $stream
foreach name {mcon via via2 via3 via4} {
  if { ![dict exists $cut_resistance $name] } {
    utl::error FLW 923 "No resistance for $name in $tlef."
  }
  [[ord::get_db_tech] findLayer $name] setResistance [dict get $cut_resistance $name]
}
set eco_cuts $cut_resistance
utl::info FLW 924 "Cut resistances from the kit: $cut_resistance."

# The router's extraction at both corners, which sets the slews that the
# rounds read, and the setup and hold of every check.
proc eco_extract {} {
  foreach corner [list $::eco_corner $::eco_hold_corner] rules [list $::eco_rules $::eco_hold_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::eco_spef.$corner
    read_spef -corner $corner $::eco_spef.$corner
  }
  set ::eco_slews [eco_report_slews]
  set ::eco_reading "the router's extraction"
}

# The sign-off extraction at the slow corner (flow/scripts/signoff_rc.tcl,
# on a DEF of the layout), whose higher reading at a pin replaces the
# router's. The two read the same wires' resistance and capacitance, but
# the sign-off extraction lumps a long wire's capacitance at fewer nodes:
# on the corridor net net3182 of top-d4's routes after the ECO's first three
# rounds, 1,770 ohm and 0.195 pF, its Elmore delay reads 0.249 ns against
# the router's 0.176, and its far end's slew 0.545 ns against 0.450.
# Called after eco_extract, for the last round alone: read from the start,
# the higher readings put 45 long corridor nets on met3 to met5 in the first
# round, whose met4 could not hold them (46 pins over the limit after it,
# worst 1.07 ns).
proc eco_signoff_read {} {
  set def $::env(RESULTS_DIR)/5_3_eco.def
  write_def $def
  set ::env(ECO_DEF) $def
  set ::env(ECO_RULES) $::eco_rules
  set ::env(ECO_CUTS) $::eco_cuts
  set ::env(ECO_SPEF) $::eco_spef.signoff
  set log $::env(LOG_DIR)/5_3_eco_signoff_rc.log
  if { [catch { exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
                  $::env(LAYOUT_SCRIPTS)/signoff_rc.tcl > $log 2>@1 } message] } {
    utl::error FLW 940 "The sign-off extraction failed ($log): $message"
  }
  read_spef -corner $::eco_corner $::eco_spef.signoff
}

proc eco_signoff_slews {} {
  eco_signoff_read
  dict for {name slew} [eco_report_slews] {
    if { ![dict exists $::eco_slews $name] || [dict get $::eco_slews $name] < $slew } {
      dict set ::eco_slews $name $slew
    }
  }
  read_spef -corner $::eco_corner $::eco_spef.$::eco_corner
  set ::eco_reading "either extraction"
}

# Slews over eco_floor at the slow corner, with the test ports' case
# analysis lifted, since sign-off checks the scan nets' slew in every mode.
# Pins with a tighter limit of their own, such as the SRAMs' address pins,
# are left out.
proc eco_report_slews {} {
  set sdc $::env(RESULTS_DIR)/5_3_eco.sdc
  write_sdc $sdc
  set stream [open $sdc]
  set cases [lsearch -all -inline -regexp [split [read $stream] "\n"] {^set_case_analysis}]
  close $stream
  foreach port [get_ports *] {
    catch { unset_case_analysis $port }
  }
  set_max_transition $::eco_floor [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4 -corner $::eco_corner
  set text [sta::redirect_string_end]
  set_max_transition $::eco_limit [current_design]
  foreach line $cases {
    eval $line
  }
  set pins [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name pin_limit slew] } {
      if { $pin_limit >= $::eco_floor - 1e-4 } {
        dict set pins $name $slew
      }
    } elseif { [regexp {VIOLATED} $line] } {
      utl::error FLW 925 "Unread slew report line: $line"
    }
  }
  return $pins
}

# Pins over a limit, from the last extraction's readings
proc eco_slew_pins { limit } {
  if { $limit < $::eco_floor } {
    utl::error FLW 941 "Slew aim $limit ns under the readings' floor of $::eco_floor ns."
  }
  set pins [dict create]
  dict for {name slew} $::eco_slews {
    if { $slew > $limit } {
      dict set pins $name $slew
    }
  }
  return $pins
}

proc eco_iterm { name } {
  if { ![regexp {^(.*)/([^/]+)$} $name -> inst_name term] } {
    return NULL
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    return NULL
  }
  return [$inst findITerm $term]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_state { tag } {
  set pins [eco_slew_pins $::eco_limit]
  set worst 0
  dict for {name slew} $pins {
    set worst [expr { max($worst, $slew) }]
  }
  utl::info FLW 926 "$tag: [dict size $pins] pins over $::eco_limit ns at $::eco_corner in $::eco_reading (worst $worst ns), worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns."
  return $pins
}

proc eco_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Cells' places and masters, to find what a round changed
proc eco_snapshot {} {
  set ::eco_locations [dict create]
  set ::eco_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_locations [$inst getName] [$inst getLocation]
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalizes a round's cells and routes again the given nets and those of
# every cell that the round added, resized or moved. The routes must end
# with no marker.
proc eco_route { touched_nets } {
  detailed_placement
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_locations $name] || [dict get $::eco_locations $name] ne [$inst getLocation]
         || [dict get $::eco_masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend touched_nets $net
      }
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  foreach net $touched_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route {*}$::all_args
  if { [check_antennas] > 0 } {
    repair_antennas
    detailed_route {*}$::all_args
  }
  source $::env(ROUTE_FINISH_TCL)
  return [list [llength $changed] [llength $touched_nets]]
}

# Bands and corridors of the floorplan, from the partitions and SRAMs: a
# band is a stretch of height between the partition rows, a corridor a gap
# of under 100 um between the macros of the south partition row.
proc eco_floorplan {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if { $name eq "rotate_cell" } {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  lassign [lindex $rows 0] row_low row_high
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$master isBlock] && [$box yMax] > $row_low && [$box yMin] < $row_high } {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set ::eco_corridors {}
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [expr { [lindex $right 0] - [lindex $left 1] }]
    if { $gap > 0 && $gap < 100 * $dbu } {
      lappend ::eco_corridors [list [lindex $left 1] [lindex $right 0]]
    }
  }
  set ::eco_rows $rows
}

# Band of a height: 0 below the first partition row, 1 between the rows, and
# so on; -1 within a row.
proc eco_band { y } {
  set band 0
  foreach row $::eco_rows {
    lassign $row low high
    if { $y >= $low && $y <= $high } {
      return -1
    }
    if { $y > $high } {
      incr band
    }
  }
  return $band
}

# A net with one load between two buffers or inverters in different bands,
# as a corridor wire of round 4 is, has both ends moved to the x of the
# nearest corridor and to the edge of their bands that faces the other
# end, so that the wire is no longer than the corridor: on top-e7's routes
# the worst pin's driver sat 170 um south of its corridor's mouth.
proc eco_pull { net } {
  set driver [eco_driver $net]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if { $driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set ends [list [$driver getInst] [[lindex $loads 0] getInst]]
  set xs {}
  set ys {}
  set bands {}
  foreach inst $ends {
    if { [$inst isDoNotTouch] || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]] } {
      return 0
    }
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend ys $y
    lappend bands [eco_band $y]
  }
  if { [lindex $bands 0] < 0 || [lindex $bands 1] < 0 || [lindex $bands 0] == [lindex $bands 1] } {
    return 0
  }
  set mean [expr { ([lindex $xs 0] + [lindex $xs 1]) / 2 }]
  set best ""
  foreach corridor $::eco_corridors {
    lassign $corridor low high
    set centre [expr { ($low + $high) / 2 }]
    if { $best eq "" || abs($centre - $mean) < abs($best - $mean) } {
      set best $centre
    }
  }
  if { $best eq "" } {
    return 0
  }
  foreach inst $ends band $bands other [lreverse $bands] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    if { $other > $band } {
      set y [expr { max($y, [lindex $::eco_rows $band 0] - $height) }]
    } else {
      set y [expr { min($y, [lindex $::eco_rows [expr { $band - 1 }] 1]) }]
    }
    $inst setLocation [expr { $best - $width / 2 }] $y
    $inst setPlacementStatus PLACED
  }
  return 1
}

# A buffer-to-buffer net with one load, whose ends lie in different bands
# and whose crossing goes round a partition, has both buffers moved to the
# x of the nearest corridor, so that it crosses straight.
proc eco_align { net } {
  set driver [eco_driver $net]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if { $driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set ends [list [$driver getInst] [[lindex $loads 0] getInst]]
  set xs {}
  set bands {}
  foreach inst $ends {
    if { [$inst isDoNotTouch] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] } {
      return 0
    }
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend bands [eco_band [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [lindex $bands 0] < 0 || [lindex $bands 1] < 0 || [lindex $bands 0] == [lindex $bands 1] } {
    return 0
  }
  set mean [expr { ([lindex $xs 0] + [lindex $xs 1]) / 2 }]
  set best ""
  foreach corridor $::eco_corridors {
    lassign $corridor low high
    set centre [expr { ($low + $high) / 2 }]
    if { [lindex $xs 0] >= $low && [lindex $xs 0] <= $high } {
      return 0
    }
    if { $best eq "" || abs($centre - $mean) < abs($best - $mean) } {
      set best $centre
    }
  }
  if { $best eq "" } {
    return 0
  }
  foreach inst $ends {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $best - $width / 2 }] $y
    $inst setPlacementStatus PLACED
  }
  return 1
}

# The next stronger size of a cell's function, or none
proc eco_stronger { master } {
  if { ![regexp {^(.*_)(\d+)$} [$master getName] -> family size] } {
    return ""
  }
  foreach candidate [lsort -integer -unique [lmap m [get_lib_cells ${family}*] { regsub {^.*_} [get_name $m] {} }]] {
    if { [string is integer -strict $candidate] && $candidate > $size } {
      return ${family}$candidate
    }
  }
  return ""
}

# One round on the nets over the aim: a long net is routed again on met3 to
# met5 (in round 4, with wide wires where its driver cannot grow) and its
# driver grows; a partition's output gets a buffer beside its pin; another
# net's driver takes the next stronger size of its function. Returns the
# nets to route again.
proc eco_slew_round { round } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set over [dict create]
  dict for {name slew} [eco_slew_pins [expr { $round == 4 ? $::eco_signoff_aim : $::eco_target }]] {
    set iterm [eco_iterm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 930 "No pin $name in the design."
    }
    set net [$iterm getNet]
    if { ![dict exists $over [$net getName]] || [dict get $over [$net getName]] < $slew } {
      dict set over [$net getName] $slew
    }
  }
  set touched {}
  set long_nets {}
  set wide_nets {}
  set resized 0
  set buffered 0
  set ordered [lsort -real -decreasing -stride 2 -index 1 [dict get $over]]
  foreach {net_name slew} $ordered {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set length [expr { $wire eq "NULL" ? 0 : [$wire getLength] / double($dbu) }]
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    # In round 4 a long net whose driver cannot grow gets wide wires, and
    # no net goes on met3 to met5: read in the sign-off extraction too, the
    # first round put 45 nets there, which detoured and left 46 pins over
    # the limit, and a round 4 that put 13 there lengthened them by up to 19%.
    if { $length > $::eco_long_net && $round == 4 && ![$master isBlock]
         && ([$inst isDoNotTouch] || [eco_stronger $master] eq "") } {
      if { $net_name in $::eco_wide } {
        continue
      }
      lappend ::eco_wide $net_name
      lappend wide_nets $net
      lappend touched $net
      set pulled [expr { [eco_pull $net] ? ", its ends moved to the corridor's mouths" : "" }]
      utl::info FLW 949 "Round $round, $net_name: $slew ns over [format %.0f $length] um from [$master getName], routed again with met2 to met5 twice as wide$pulled."
      continue
    } elseif { $round == 4 } {
      # sized below
    } elseif { $length > $::eco_long_net && $net_name ni $::eco_layered
               && [llength $long_nets] < $::eco_layer_batch } {
      lappend long_nets $net
      lappend ::eco_layered $net_name
      lappend touched $net
      set aligned [expr { [eco_align $net] ? ", its buffers moved to the nearest corridor" : "" }]
      utl::info FLW 931 "Round $round, $net_name: $slew ns over [format %.0f $length] um, routed again on met3 to met5$aligned."
    }
    if { [$master isBlock] } {
      if { $length > $::eco_long_net } {
        continue
      }
      set box [$driver getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set name eco_pin_buffer_$::eco_buffered
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $net_name] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      lappend touched $net
      utl::info FLW 932 "Round $round, $net_name: $slew ns, driven by [$inst getName]; $name beside its pin."
      incr ::eco_buffered
      incr buffered
      continue
    }
    # Cells held by the flow, such as the SRAM port drivers, keep their size.
    if { [$inst isDoNotTouch] || ![regexp {^(.*_)(\d+)$} [$master getName] -> family size] } {
      continue
    }
    set stronger [eco_stronger $master]
    if { $stronger eq "" } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend touched $net
    utl::info FLW 933 "Round $round, $net_name: $slew ns, [$inst getName] [$master getName] -> $stronger."
    incr resized
  }
  eco_route_on_layers $long_nets met3 met5
  if { [llength $wide_nets] > 0 && [$block findNonDefaultRule eco_wide] eq "NULL" } {
    create_ndr -name eco_wide -width {met2:met5 *2}
  }
  if { [llength $wide_nets] > 0 } {
    foreach net $wide_nets {
      assign_ndr -ndr eco_wide -net [$net getName]
    }
  }
  set ::eco_round_layered [concat $long_nets $wide_nets]
  utl::info FLW 938 "Round $round: [dict size $over] nets over the aims; [llength $long_nets] long nets on met3 to met5, [llength $wide_nets] with wide wires, $resized drivers resized, $buffered partition pins buffered."
  return $touched
}

eco_extract
set before [eco_state "Before the ECO"]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

source $::env(ECO_TCL)
eco_floorplan
eco_snapshot
global_route -start_incremental
set touched_nets {}

# READ CLOCK LEAVES
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  set driver [eco_driver [[$inst findITerm clk1] getNet]]
  if { $driver ne "NULL" && [$driver getNet] ni $leaves } {
    lappend leaves [$driver getNet]
  }
}
set split 0
foreach leaf $leaves {
  set driver [eco_driver $leaf]
  set sinks [lsearch -all -inline -not -exact [$leaf getITerms] $driver]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set dx [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set dy [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { max($dx, $dy) <= $leaf_span } {
    continue
  }
  # The half away from the driver moves to the new buffer.
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set driver_point [lindex [eco_centre [list $driver]] $axis]
  set ordered {}
  foreach iterm $sinks x $xs y $ys {
    lappend ordered [list [expr { abs(($axis == 0 ? $x : $y) - $driver_point) }] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  set far {}
  foreach pair [lrange $ordered [expr { [llength $ordered] / 2 }] end] {
    lappend far [lindex $pair 1]
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set name eco_leaf_$split
  set buffer [odb::dbInst_create $block $strong $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [eco_centre $far] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched_nets $parent $leaf
  utl::info FLW 927 "[$leaf getName]: [llength $sinks] sinks over [format %.0f $dx] x [format %.0f $dy] um; $name takes [llength $far] of them."
  incr split
}

# WRITE CLOCK LEAVES
# The tree's post step hangs each SRAM's write clock on the nearest leaf
# through a clkbuf_16 beside the leaf's driver, after the tree sized that
# driver for its registers alone: a clkbuf_2 leaf with two such buffers and
# five read-capture registers gave 191 ps of clock slew at tt, over 150.
# A leaf driver that feeds a write clock buffer takes write_leaf_size at
# the least.
set resized_leaves 0
foreach inst [$block getInsts] {
  if { ![string match write_clock_buffer* [$inst getName]] } {
    continue
  }
  set driver [eco_driver [[$inst findITerm A] getNet]]
  if { $driver eq "NULL" } {
    continue
  }
  set leaf_inst [$driver getInst]
  set master [[$leaf_inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size] && $size < $write_leaf_size } {
    $leaf_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$write_leaf_size]
    lappend touched_nets [$driver getNet] [[$leaf_inst findITerm A] getNet]
    utl::info FLW 953 "[$leaf_inst getName] drives [$inst getName]: $master to clkbuf_$write_leaf_size."
    incr resized_leaves
  }
}

# SUM3 NORMALIZATION CLOCK
# Sign-off read these registers' setup at -0.055 ns on an earlier layout
# (runs/design-repairs-second.rst), with their clock 0.55 ns earlier than
# that of the registers that launch their paths. One clkbuf_2 ahead of their clock pins delays them by
# about 0.15 ns at ss, which the paths out of them lose, so the buffers go
# in only where the sign-off extraction reads a setup miss at the registers.
set skew_pins {}
foreach inst [$block getInsts] {
  if { [regexp {^u_vectorize\.u_sum_t\.(shift\\?\[\d\\?\]|zero)\$_DFF} [$inst getName]] } {
    lappend skew_pins [$inst findITerm CLK]
  }
}
if { [llength $skew_pins] != 6 } {
  utl::error FLW 928 "Found [llength $skew_pins] of the six u_sum_t normalization registers."
}
eco_signoff_read
set skew_setup {}
foreach iterm $skew_pins {
  lappend skew_setup [get_property [get_pins [[$iterm getInst] getName]/D] slack_max]
}
read_spef -corner $eco_corner $eco_spef.$eco_corner
set skew_worst [tcl::mathfunc::min {*}$skew_setup]
if { $skew_worst >= 0.0 } {
  utl::info FLW 913 "u_sum_t normalization registers: worst setup [format %.3f $skew_worst] ns in the sign-off extraction, no clock buffer."
  set skew_pins {}
} else {
  utl::info FLW 913 "u_sum_t normalization registers: worst setup [format %.3f $skew_worst] ns in the sign-off extraction."
}
# Registers on different leaves take a buffer for each leaf.
set skew_groups [dict create]
foreach iterm $skew_pins {
  dict lappend skew_groups [[$iterm getNet] getName] $iterm
}
set skew_index 0
dict for {leaf_name iterms} $skew_groups {
  lassign [eco_centre $iterms] x y
  set skew_names {}
  foreach iterm $iterms {
    lappend skew_names [get_pins [[$iterm getInst] getName]/CLK]
  }
  set suffix [expr { $skew_index == 0 ? "" : "_$skew_index" }]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $skew_names -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_skew_sum_t$suffix -net_name eco_skew_sum_t${suffix}_clk
  lappend touched_nets [$block findNet $leaf_name]
  utl::info FLW 929 "$leaf_name: [llength $iterms] u_sum_t normalization registers behind eco_skew_sum_t$suffix."
  incr skew_index
}

# PARTITION RESETS
# The core reset reaches each partition's rst_n at the end of a branch of
# the whole core's reset tree, which the placement's repair built for its
# thousands of loads: on one layout eleven buffers and a gate took 3.8 ns,
# and flat timing read 4.5 to 5.2 ns of the top's 4.0 ns share (Partition
# budgets). A copy of the tree's last gate stands beside the register that
# drives it, with its inputs taken from their sources ahead of the tree's
# buffers, and each rst_n gets a branch of its own from the copy: a buf_16
# beside it, one more at the middle of the way and one at the pin, all held
# so that no repair undoes them. The old branch's buffers that then drive
# nothing go. A branch from the gate itself, six buffers behind the
# register, left the pins 0.7 to 1.0 ns over the share.
proc eco_row_point { x y } {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 20 * [[$row getSite] getWidth]) }]
    set row_y [$box yMin]
    set distance [expr { abs($row_x - $x) + abs($row_y + [$box dy] / 2 - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rotate_cell" } {
    lappend partitions $inst
  }
}
set reset_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set reset_copies [dict create]

# The source of a pin's signal ahead of any buffers
proc eco_source { iterm } {
  set driver [eco_driver [$iterm getNet]]
  while { $driver ne "NULL" && [regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]] } {
    set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

foreach inst $partitions {
  set pin [$inst findITerm rst_n]
  set chain {}
  set driver [eco_driver [$pin getNet]]
  while { $driver ne "NULL" && [regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]] } {
    lappend chain [$driver getInst]
    set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver eq "NULL" || [llength $chain] < 2 } {
    utl::info FLW 945 "[$inst getName]/rst_n: [llength $chain] buffers behind it, left as it is."
    continue
  }
  set gate [$driver getInst]
  if { ![dict exists $reset_copies [$gate getName]] } {
    set copy [odb::dbInst_create $block [$gate getMaster] eco_reset_gate]
    set place ""
    set origins {}
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set origin [eco_source $iterm]
      if { $origin eq "NULL" } {
        utl::error FLW 960 "No source for [$gate getName]/[[$iterm getMTerm] getName]."
      }
      lappend origins [list [[$iterm getMTerm] getName] $origin]
      if { $place eq "" && [string match *DFF* [[$origin getInst] getName]] } {
        set place [eco_centre [list $origin]]
      }
    }
    if { $place eq "" } {
      set place [eco_centre [list $driver]]
    }
    # An input whose source stands away from the copy reaches it through a
    # buf_16 beside the source, and one more every 600 um of the way, so
    # that the source keeps its own load: taken straight from an o21ai's
    # output 0.7 mm away, the copy's input read 2.7 ns of slew.
    set reach [expr { 600 * $dbu }]
    set count 0
    foreach entry $origins {
      lassign $entry term origin
      set net [$origin getNet]
      lappend touched_nets $net
      lassign [eco_centre [list $origin]] from_x from_y
      lassign $place to_x to_y
      set distance [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
      if { $distance > 20 * $dbu } {
        set stages [expr { int(ceil($distance / double($reach))) }]
        for { set stage 0 } { $stage < $stages } { incr stage } {
          set name eco_reset_input_$count
          set buffer [odb::dbInst_create $block $reset_master $name]
          set output [odb::dbNet_create $block ${name}_net]
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $output
          set x [expr { $from_x + ($to_x - $from_x) * $stage / $stages }]
          set y [expr { $from_y + ($to_y - $from_y) * $stage / $stages }]
          $buffer setLocation {*}[eco_row_point $x $y]
          $buffer setPlacementStatus PLACED
          $buffer setDoNotTouch 1
          lappend touched_nets $output
          set net $output
          incr count
        }
      }
      [$copy findITerm $term] connect $net
    }
    set copy_net [odb::dbNet_create $block eco_reset_gate_net]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    $copy setLocation {*}[eco_row_point {*}$place]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    dict set reset_copies [$gate getName] [list $copy_net $place]
    utl::info FLW 945 "eco_reset_gate: a copy of [$gate getName] ([[$gate getMaster] getName]) at ([join [lmap v $place { format %.0f [expr { $v / double($dbu) }] }] {, }])."
  }
  lassign [dict get $reset_copies [$gate getName]] source place
  lassign $place gate_x gate_y
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set old [$pin getNet]
  set input $source
  set stops [list [list $gate_x $gate_y] [list [expr { ($gate_x + $pin_x) / 2 }] [expr { ($gate_y + $pin_y) / 2 }]] \
               [list $pin_x $pin_y]]
  set index 0
  foreach stop $stops {
    set name eco_reset_[$inst getName]_$index
    set buffer [odb::dbInst_create $block $reset_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[eco_row_point {*}$stop]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend touched_nets $input $output
    set input $output
    incr index
  }
  $pin disconnect
  $pin connect $input
  lappend touched_nets $old
  # Buffers of the old branch that now drive nothing, from the pin back
  set removed {}
  foreach buffer $chain {
    set output [[$buffer findITerm X] getNet]
    if { [llength [$output getITerms]] - 1 + [llength [$output getBTerms]] > 0 } {
      break
    }
    set upstream [[$buffer findITerm A] getNet]
    lappend removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $output]
    lappend touched_nets $upstream
  }
  utl::info FLW 945 "[$inst getName]/rst_n: a branch of its own from eco_reset_gate in place of [llength $chain] buffers; removed: $removed."
}

# SLEW, IN ROUNDS
# The clock and reset changes are routed and kept first. Each round then
# takes what the layout before it left or made, such as an antenna buffer
# on a long net, and its sizes and legalization move neighbours: rounds 1
# to 3 are each kept only where they leave fewer pins over the aim, or as
# many with better setup, and worst setup within 0.02 ns of the layout
# before, else taken back. On top-g4 a first round kept unjudged put 25
# corridor nets on met3 to met5, which detoured them from about 1,050 to
# 2,500 um and took the pins over the limit from 23 to 40. Round 4 takes
# the nets over eco_signoff_aim in either extraction, in two passes, and is
# kept only where it leaves fewer pins over the limit in either extraction,
# or as many with better setup, with worst setup within 0.02 ns.
lassign [eco_route $touched_nets] changed rerouted
utl::info FLW 934 "Clock and reset changes with $split clock leaves split, $resized_leaves write clock leaf drivers sized up and the sum3 clock buffers: $changed cells changed, $rerouted nets routed again."
eco_extract
eco_state "After the clock and reset changes"
set best_pins [dict size [eco_slew_pins $eco_target]]
set best_setup [sta::worst_slack -max]
set skip_round_3 0
foreach round {1 2 3 4} {
  if { $round == 3 && $skip_round_3 } {
    continue
  }
  if { $round == 4 } {
    eco_signoff_slews
    eco_state "Before round 4"
    set best_pins [dict size [eco_slew_pins $eco_limit]]
  }
  eco_snapshot
  set slews_before $eco_slews
  set reading_before $eco_reading
  eco_try
  # Round 4 takes two passes, the second on what the first left or pushed
  # over, and is judged after both.
  set changed 0
  set rerouted 0
  foreach pass [expr { $round == 4 ? {1 2} : {1} }] {
    if { $pass > 1 } {
      eco_snapshot
    }
    global_route -start_incremental
    lassign [eco_route [eco_slew_round $round]] pass_changed pass_rerouted
    incr changed $pass_changed
    incr rerouted $pass_rerouted
    foreach net $eco_round_layered {
      set wire [$net getWire]
      utl::info FLW 946 "Round $round, [$net getName]: [format %.0f [expr { $wire eq "NULL" ? 0 : [$wire getLength] / double($dbu) }]] um after routing again."
    }
    eco_extract
    set aim $eco_target
    if { $round == 4 } {
      eco_signoff_slews
      set aim $eco_limit
      eco_state "Round 4, after pass $pass"
    }
  }
  eco_state "After round $round"
  set pins [dict size [eco_slew_pins $aim]]
  set setup [sta::worst_slack -max]
  set keep [expr { ($pins < $best_pins || ($pins == $best_pins && $setup > $best_setup + 0.005))
                   && $setup >= $best_setup - 0.02 }]
  eco_keep $keep
  if { !$keep } {
    dict for {name slew} [eco_slew_pins $aim] {
      utl::info FLW 947 "Round $round left $name at $slew ns."
    }
    set eco_slews $slews_before
    set eco_reading $reading_before
    utl::info FLW 939 "Round $round ($changed cells changed, $rerouted nets routed again) taken back: $pins pins over $aim ns in $eco_reading and worst setup [format %.3f $setup] ns, against $best_pins and [format %.3f $best_setup] ns."
    # A round on the same aim that was taken back would only come again.
    if { $round == 2 } {
      set skip_round_3 1
    }
    continue
  }
  utl::info FLW 939 "Round $round kept: $changed cells changed, $rerouted nets routed again; $pins pins over $aim ns in $eco_reading."
  set best_pins $pins
  set best_setup $setup
}

# PARTITION BUDGETS
# The specification gives the top a share of each partition port group,
# counted from the mean clock arrival at the partition's registers
# (Partition budgets). The top's own check reads the partition's timing
# view and leaves such paths seconds of slack, so the repairs before may
# size their buffers down: an angle path to u_rotate1 reached 5.4 ns
# through a chain of eight buffers, one of them a clkbuf_1, against its
# share of 5.0 ns, and u_rotate0's beam_valid reached the weight output's
# registers with 5.9 ns of the report outputs' 5.5. A port over its share
# less budget_margin is held there by a max delay for the timing repair
# below, and the max delays go once it is done: an input pin by its late
# arrival, less the capture clock's arrival at the partition and the
# partition's mean clock insertion in its slow view; an output pin by the
# top's part of the setup window of its worst path, which is the window
# less the slack and less the late arrival at the pin from the launching
# partition's mean clock arrival. Paths to and from the chip's ports spend
# the rest of their window under the chip's own port budget and are left
# out. Only the late arrival is held here; the early side is the hold
# repair's.
proc eco_partition_insertion {} {
  set view ""
  foreach lib $::env([string toupper $::eco_corner]_LIB_FILES) {
    if { [string match rotate_cell_*.lib [file tail $lib]] } {
      set view $lib
    }
  }
  if { $view eq "" } {
    utl::error FLW 954 "No slow timing view of rotate_cell among the flow's Liberty files."
  }
  set file [open $view r]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
    if { ![regexp $pattern $text -> first] } {
      utl::error FLW 954 "No $kind rise in $view."
    }
    lappend values $first
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

# The top's part of an output path's setup window, as flat timing counts it.
# The path starts at the partition's pin, so the launching clock's arrival
# is read at the partition's clock pin.
proc eco_output_share { path pin clock_pin } {
  set arrival ""
  foreach point [get_property $path points] {
    if { [get_full_name [get_property $point pin]] eq [get_full_name $pin] } {
      set arrival [get_property $point arrival]
    }
  }
  if { $arrival eq "" } {
    utl::error FLW 957 "The worst path through [get_full_name $pin] does not name it."
  }
  set launch [get_property $clock_pin arrival_max_rise]
  set window [expr { [$path target_clk_time] - ([$path target_clk_arrival] + [$path crpr] - [$path margin]
                                                 - [$path data_required_time]) }]
  set partition [expr { $arrival - $launch - $::eco_insertion }]
  return [expr { $window * 1e9 - $partition - [$path slack] * 1e9 }]
}

# Ports over their share less a margin: each entry holds the pin, its
# direction, the figure to hold it to and the figure it has.
proc eco_budget_pins { margin } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "rotate_cell" } {
      continue
    }
    foreach { direction patterns share } $::eco_budget_groups {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet [$inst getName]/$pattern] {
          if { $direction eq "in" } {
            set path [lindex [find_timing_paths -to $pin -path_delay max -corner $::eco_corner] 0]
            if { $path eq "" || [$path is_unconstrained] } {
              continue
            }
            set arrival [expr { [$path data_arrival_time] * 1e9 }]
            set budget_end [expr { [$path target_clk_delay] * 1e9 + $::eco_insertion + $share }]
            if { $arrival > $budget_end - $margin } {
              lappend over [list $pin in [expr { $budget_end - $margin }] $arrival]
            }
            continue
          }
          set path [lindex [find_timing_paths -through $pin -path_delay max -corner $::eco_corner] 0]
          if { $path eq "" || [$path is_unconstrained]
               || [string first / [get_full_name [get_property $path endpoint]]] < 0 } {
            continue
          }
          set used [eco_output_share $path $pin [get_pins [$inst getName]/clk]]
          if { $used > $share - $margin } {
            lappend over [list $pin out [expr { $share - $margin }] $used]
          }
        }
      }
    }
  }
  return $over
}

set eco_budget_groups {
  in  {angle_*}                                5.0
  in  {elem_* cmd_* cell_index*}               5.5
  in  {ram_re_rd_data* ram_im_rd_data*}        5.0
  in  {rst_n}                                  4.0
  out {pivot_*}                                5.5
  out {beam_* done_* ecc_*}                    5.5
  out {ram_re_rd_en ram_re_rd_addr* ram_im_rd_en ram_im_rd_addr*} 4.5
  out {ram_re_wr_* ram_im_wr_*}                5.5
}
# The ports' time over their shares, summed
proc eco_budget_excess {} {
  set excess 0.0
  foreach entry [eco_budget_pins 0.0] {
    lassign $entry pin direction end figure
    set excess [expr { $excess + $figure - $end }]
  }
  return $excess
}

set eco_insertion [eco_partition_insertion]
set setup_before_budgets [sta::worst_slack -max]
set excess_before [eco_budget_excess]
set budget_held {}
set budget_through {}
foreach entry [eco_budget_pins $budget_margin] {
  lassign $entry pin direction end figure
  # The max delay's required time adds the capture clock's latency and the
  # view's check to its value: one reading at 0 gives the offset.
  if { $direction eq "in" } {
    set_max_delay 0.0 -to $pin
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner $eco_corner] 0]
    set offset [expr { [$path slack] * 1e9 + $figure }]
    set_max_delay [expr { $end - $offset }] -to $pin
    lappend budget_held $pin
    utl::info FLW 955 "[get_full_name $pin]: late arrival [format %.3f $figure] ns, held to [format %.3f $end] ns for the timing repair."
    continue
  }
  # An output's worst path must gain what its top part is over the aim.
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner $eco_corner] 0]
  set slack [expr { [$path slack] * 1e9 }]
  set_max_delay 0.0 -through $pin
  set path [lindex [find_timing_paths -through $pin -path_delay max -corner $eco_corner] 0]
  set offset [expr { [$path slack] * 1e9 }]
  set_max_delay [expr { $slack - ($figure - $end) - $offset }] -through $pin
  lappend budget_through $pin
  utl::info FLW 955 "[get_full_name $pin]: the top's part [format %.3f $figure] ns, held to [format %.3f $end] ns for the timing repair."
}
utl::info FLW 955 "[llength $budget_held] partition input pins and [llength $budget_through] output pins over their share less $budget_margin ns (clock insertion [format %.3f $eco_insertion] ns); worst setup with their max delays [format %.3f [sta::worst_slack -max]] ns."

# TIMING
# The router's reading of setup is the one that flat timing takes. The
# flow's own timing repair on the routes runs once more, for timing alone,
# and is judged without the max delays: it is kept where it leaves no more
# pins over the slew limit in either extraction, worst setup no more than 5
# ps lower, and either betters worst setup by 5 ps or takes 10 ps or more
# off the ports' time over their shares. A port that the repair cannot bring
# within its share (a reset chain of eleven buffers on one layout) must not
# cost the repair of the rest.
set slews_before $eco_slews
set reading_before $eco_reading
eco_try
set ::routed_repair_after_slew 1
set ::routed_repair_drc $::env(REPORTS_DIR)/5_3_eco_repair_drc.rpt
source $::env(ROUTED_REPAIR_TCL)
eco_extract
eco_signoff_slews
eco_state "After the timing repair"
set pins [dict size [eco_slew_pins $eco_limit]]
if { $budget_held != {} } {
  unset_path_exceptions -to $budget_held
}
if { $budget_through != {} } {
  unset_path_exceptions -through $budget_through
}
set setup [sta::worst_slack -max]
set excess [eco_budget_excess]
set keep [expr { $pins <= $best_pins && $setup >= $setup_before_budgets - 0.005
                 && ($setup > $setup_before_budgets + 0.005 || $excess < $excess_before - 0.01) }]
eco_keep $keep
set verdict [expr { $keep ? "kept" : "taken back" }]
utl::info FLW 948 "Timing repair $verdict: worst setup [format %.3f $setup] ns, [format %.3f $excess] ns over the shares and $pins pins over $eco_limit ns in either extraction, against [format %.3f $setup_before_budgets] ns, [format %.3f $excess_before] ns and $best_pins."
if { !$keep } {
  set eco_slews $slews_before
  set eco_reading $reading_before
  # The trial's undo brings the max delays back with the constraints.
  if { $budget_held != {} } {
    unset_path_exceptions -to $budget_held
  }
  if { $budget_through != {} } {
    unset_path_exceptions -through $budget_through
  }
}

# CHECK
eco_extract
eco_signoff_slews
set after [eco_state "After the ECO"]
dict for {name slew} $after {
  utl::info FLW 937 "Left over the limit: $name $slew ns."
}
foreach entry [eco_budget_pins 0.0] {
  lassign $entry pin direction end figure
  utl::warn FLW 956 "[get_full_name $pin] ($direction) uses [format %.3f [expr { $figure - $end }]] ns more than its share of the partition budget."
}
foreach iterm $skew_pins {
  set pin [get_pins [[$iterm getInst] getName]/Q]
  set slack [get_property $pin slack_max]
  if { $slack < $skew_keep } {
    utl::error FLW 935 "[get_full_name $pin] has $slack ns of setup after the sum3 clock buffer, under $skew_keep ns."
  }
}
if { [sta::worst_slack -min] < min($hold_before, 0.0) } {
  utl::error FLW 936 "The ECO took hold from [format %.3f $hold_before] to [format %.3f [sta::worst_slack -min]] ns."
}

# METAL HOLES
source $::env(LAYOUT_SCRIPTS)/hole_fill.tcl
