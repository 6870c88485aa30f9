set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# ROUTED PARASITICS
# The kit's extraction rules, maximum at the slow corner and minimum at the
# fast one, with the 5% on-chip variation that sign-off applies.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach { corner set } {ss_100C_1v60 max ff_n40C_1v95 min} {
  define_process_corner -ext_model_index 0 $set
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$set.calibre
  write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# REPAIR
# Slew, capacitance, setup and hold on the routed parasitics
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and
# resized cells move. New cells stay out of the soft-blocked corridor mouths
# and SRAM channels, where the first trial put most of them and the router
# then could not finish.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set hard {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
detailed_placement
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# Every signal wire is routed again on the updated guides. Rerouting only
# the nets that the repair touched left 20 to 140 markers at corridor c1's
# north mouth that the router never cleared.
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 945 "$rerouted nets routed again after the repair."
set report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $report -verbose 1

# LAST VIOLATIONS
# Nets that the router leaves in a violation lose their wires and are routed
# again, twice at most.
proc violating_nets { report } {
  set names {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match net:* $source] } {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}

for { set attempt 0 } { $attempt < 2 } { incr attempt } {
  set names [violating_nets $report]
  if { $names == {} } {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
