# PLACED DATABASE
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# HAND-OFF FILES
write_def $::env(OUT)/3_place.def
write_verilog $::env(OUT)/layout.v

# SETUP BY CLOCK
# Ideal clocks, placement parasitics, the slow corner alone and the
# constraints as committed, with their derates and uncertainty. Each
# endpoint counts once, under the clock that captures it.
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock eq "" ? "unclocked" : [get_name $clock] }]
  set slack [get_property $path slack]
  if { ![dict exists $worst $clock] } {
    dict set worst $clock $slack
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  if { $slack < [dict get $worst $clock] } {
    dict set worst $clock $slack
  }
  if { $slack < 0 } {
    dict incr failing $clock
    dict set total $clock [expr { [dict get $total $clock] + $slack }]
  }
}
set report [open $::env(OUT)/reports/placed_timing.txt w]
puts $report [format "%-16s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [lsort [dict keys $worst]] {
  puts $report [format "%-16s %10.3f %12.3f %10d" $clock [dict get $worst $clock] \
    [dict get $total $clock] [dict get $failing $clock]]
}
close $report

report_design_area
report_checks -group_path_count 5 -path_delay max -fields {fanout cap slew} -digits 3 > $::env(OUT)/reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/reports/placed_electrical.txt
