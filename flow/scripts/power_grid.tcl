# STATIC IR ESTIMATE
# Typical corner, placement parasitics, every net toggling in 10 % of the
# core clock's cycles until the workload gives the real activity, and the
# specification's figures for the SRAMs (4 mW a 512x32, 3 mW a 256x32) and
# the PLL (3 mA from vdda). A partition counts at its own run's power.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 1.8
set report [open $::env(OUT)/reports/power_grid.txt w]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sky130_sram_2kbyte_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    sky130_sram_1kbyte_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    abf_pll { set_pdnsim_inst_power -inst [$inst getName] -power [expr { 0.003 * $supply }] }
    rotate_cell { set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_POWER) }
  }
}

# The cells' own power, which the partition's run hands to the top
report_power > $::env(OUT)/reports/power.txt
set power_file [open $::env(OUT)/reports/power.txt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $power_file] -> total
close $power_file
puts $report [format "cell_power_mw %.3f" [expr { $total * 1000.0 }]]

# SOURCES
# The top is fed at its south-edge supply pins alone. A partition is fed
# where the top's met5 straps cross its met4 straps, every 40.8 um.
proc write_sources { net_name file_name voltage } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $file_name w]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set width [expr { [$box dx] / double($dbu) }]
      if { $::env(LEVEL) eq "rotate_cell" } {
        if { [$box dy] < [[$block getDieArea] dy] / 2 } {
          continue
        }
        for { set y 20.4 } { $y < [$box yMax] / double($dbu) } { set y [expr { $y + 40.8 }] } {
          puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
        }
      } else {
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr { min($width, 10.0) }] $voltage]
      }
    }
  }
  close $file
}

set nets [expr { $::env(LEVEL) eq "rotate_cell" ? {vccd1 vssd1} : {vccd1 vssd1 vdda vssa} }]
foreach net_name $nets {
  set sources $::env(OUT)/reports/sources_$net_name.txt
  set voltage [expr { [[$block findNet $net_name] getSigType] eq "POWER" ? $supply : 0.0 }]
  write_sources $net_name $sources $voltage
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set voltages $::env(OUT)/reports/voltage_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $sources -enable_em -voltage_file $voltages \
    -error_file $::env(OUT)/reports/grid_errors_$net_name.txt

  # Worst drop over every cell and macro pin on the net
  set file [open $voltages]
  gets $file
  set worst 0.0
  set pins 0
  while { [gets $file line] >= 0 } {
    set drop [expr { abs([lindex [split $line ,] end] - $voltage) }]
    set worst [expr { max($worst, $drop) }]
    incr pins
  }
  close $file
  puts $report [format "%s worst_drop_mv %.2f drop_pct %.3f pins %d" $net_name [expr { $worst * 1000.0 }] \
    [expr { 100.0 * $worst / $supply }] $pins]
}
close $report
