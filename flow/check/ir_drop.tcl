set level $::env(LEVEL)

# STATIC DROP OF THE ROUTED GRID
# Typical corner with extracted parasitics, every net toggling in 10 % of
# the core clock's cycles, and the specification's figures for the SRAMs
# (4 mW a 512x32, 3 mW a 256x32) and the PLL (3 mA from vdda). A partition
# counts at its own run's power.
# The figures are printed and not judged, because sign-off's ir check at the
# workload's activity is the measure of the drop. The screen only compares
# one layout with another.
set supply 1.8
set nets [dict get {
  rotate_cell {vccd1 vssd1}
  celadon_abf {vccd1 vssd1 vdda vssa}
} $level]

proc run_drop { } {
  global level supply nets
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DB)
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_power_activity -global -activity 0.1 -duty 0.5
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
      sky130_sram_2kbyte_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
      sky130_sram_1kbyte_* { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
      abf_pll { set_pdnsim_inst_power -inst [$inst getName] -power [expr { 0.003 * $supply }] }
      rotate_cell { set_pdnsim_inst_power -inst [$inst getName] -power [partition_power] }
    }
  }

  # The cells' own power, which the partition's run hands to the top
  report_power > $::env(OUT)/power.txt
  set handle [open $::env(OUT)/power.txt]
  if { ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $handle] -> total] } {
    error "no total in $::env(OUT)/power.txt"
  }
  close $handle
  set handle [open $::env(OUT)/cell_power.txt w]
  puts $handle [format "cell_power_mw %.3f" [expr { $total * 1000.0 }]]
  close $handle

  # SOURCES
  # The top is fed at its own supply pins on the south edge. Each of the
  # four instances of the partition is fed where the top's met5 reaches its
  # met4 pins, so it is solved once for each instance's feed points.
  foreach net_name $nets {
    set voltage [expr { [[$block findNet $net_name] getSigType] eq "POWER" ? $supply : 0.0 }]
    set worst 0.0
    set worst_case ""
    foreach { case sources } [source_files $block $net_name $voltage] {
      set voltages $::env(OUT)/voltage_${net_name}_$case.csv
      set_pdnsim_net_voltage -net $net_name -voltage $voltage
      analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages \
        -error_file $::env(OUT)/grid_errors_$net_name.txt
      set drop [worst_drop $voltages $voltage]
      if { $drop >= $worst } {
        set worst $drop
        set worst_case $case
      }
    }
    puts [format "SCREEN %s: %.2f mV, %.3f %% of %.2f V at %s" $net_name \
      [expr { $worst * 1000.0 }] [expr { 100.0 * $worst / $supply }] $supply $worst_case]
  }
}

proc partition_power { } {
  set handle [open $::env(PARTITION_POWER)]
  set text [read $handle]
  close $handle
  if { ![regexp {cell_power_mw (\S+)} $text -> power] } {
    error "no power in $::env(PARTITION_POWER)"
  }
  return [expr { $power / 1000.0 }]
}

# {case file} pairs of source files, a line each: x, y, size, voltage
proc source_files { block net_name voltage } {
  global level
  set files {}
  if { $level eq "celadon_abf" } {
    set name $::env(OUT)/sources_$net_name.txt
    set file [open $name w]
    set count 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
          [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [expr { min([$box getDX], [$box getDY]) / double($dbu) }] $voltage]
        incr count
      }
    }
    close $file
    if { $count == 0 } {
      error "$net_name has no pin"
    }
    return [list pins $name]
  }
  foreach instance {u_rotate0 u_rotate1 u_rotate2 u_rotate3} {
    set feeds $::env(FEEDS)/feeds_${instance}_$net_name.txt
    set handle [open $feeds]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set name $::env(OUT)/sources_${instance}_$net_name.txt
    set file [open $name w]
    foreach line $lines {
      if { [llength [split $line ,]] != 3 } {
        error "unread line in $feeds: $line"
      }
      puts $file "$line, $voltage"
    }
    close $file
    lappend files $instance $name
  }
  return $files
}

# Largest difference from the supply over every pin on the net
proc worst_drop { voltages voltage } {
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  set pins 0
  while { [gets $handle line] >= 0 } {
    set value [lindex [split $line ,] end]
    if { ![string is double -strict [string trim $value]] } {
      error "unread line in $voltages: $line"
    }
    set worst [expr { max($worst, abs($value - $voltage)) }]
    incr pins
  }
  close $handle
  if { $pins == 0 } {
    error "no pin in $voltages"
  }
  return $worst
}

# A screen that cannot run prints no figure and exits 1.
if { [catch run_drop message] } {
  puts "SCREEN run: FAIL ($message)"
  exit 1
}
exit 0
