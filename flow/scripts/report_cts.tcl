# TIMING BEHIND THE TREE
# Setup and hold at the slow and fast corners, with propagated clocks,
# placement parasitics and the constraints read as the tree's mean arrival
# asks. Each endpoint counts once.
set corners {ss_100C_1v60 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set report [open $::env(OUT)/reports/cts_timing.txt w]
puts $report [format "%-14s %-6s %10s %12s %10s" corner check wns_ns tns_ns failing]
foreach corner $corners {
  foreach { check delay } {setup max hold min} {
    set worst {}
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == {} || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        incr failing
        set total [expr { $total + $slack }]
      }
    }
    puts $report [format "%-14s %-6s %10.3f %12.3f %10d" $corner $check $worst $total $failing]
  }
}
close $report
