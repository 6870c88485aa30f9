# CLOCK ARRIVALS BEHIND THE TREE
# One corner a session, so that the partition's view gives its own corner's
# latency. Arrivals are the rising edge's latest, with propagated clocks and
# the parasitics of the stage's wires.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if { [string match 4_* $::env(STAGE)] } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# PARTITION LATENCY
# The partition's view gives the tree inside it as the clock pin's
# max_clock_tree_path, taken at the table's sharpest input slew. A view
# without it fails the report.
set partition_lib {}
foreach lib $::env(LIBS) {
  if { [string match *rotate_cell_* [file tail $lib]] } {
    set partition_lib $lib
  }
}
set stream [open $partition_lib]
set text [read $stream]
close $stream
set start [string first {pin("clk")} $text]
set start [expr { $start < 0 ? -1 : [string first max_clock_tree_path $text $start] }]
if { $start < 0 || ![regexp -start $start {values\("([0-9.eE+-]+)} $text -> partition_latency] } {
  utl::error FLW 970 "No max_clock_tree_path on the clock pin in $partition_lib."
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || ![string is double $value] } {
    utl::error FLW 971 "No clock arrival at [get_full_name $pin]."
  }
  return $value
}

proc summary { values } {
  if { $values == {} } {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
  return [list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr { $high - $low }]]]
}

# PORT REGISTERS
# Registers that take a data input port through logic alone, or drive a
# data output port so. Clock, reset, scan and test ports are left out.
set data_inputs {}
foreach port [all_inputs] {
  if { ![regexp {clk|rst_n|^scan_|^test_} [get_name $port]] } {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if { ![regexp {^scan_} [get_name $port]] } {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if { ![catch { get_property $pin instance } inst] && $inst ne "" } {
    dict set port_registers [get_full_name $inst] 1
  }
}

# ARRIVALS BY CLOCK
set report [open $::env(OUT)/clock_$::env(CORNER).txt w]
puts $report "corner $::env(CORNER), stage $::env(STAGE), partition view latency [format %.3f $partition_latency] ns"
puts $report [format "%-12s %-28s %6s %8s %8s %8s %8s" clock sinks count min_ns max_ns mean_ns skew_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set at_ports {}
  foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_register_clock==1"] {
    if { [get_property [get_property $pin instance] is_hierarchical] } {
      continue
    }
    set cell [get_full_name [get_property $pin instance]]
    set lib_cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    if { [string match sky130_sram_* $lib_cell] || $lib_cell eq "rotate_cell" } {
      continue
    }
    set value [arrival $pin]
    lappend registers $value
    if { [dict exists $port_registers $cell] } {
      lappend at_ports $value
    }
  }
  set partitions {}
  foreach pin [get_pins -quiet u_rotate*/clk] {
    if { [lsearch -exact [get_property $pin clocks] $clock] >= 0 || [get_name [get_property $pin clocks]] eq $name } {
      lappend partitions [expr { [arrival $pin] + $partition_latency }]
    }
  }
  puts $report [format "%-12s %-28s %6s %8s %8s %8s %8s" $name registers {*}[summary $registers]]
  puts $report [format "%-12s %-28s %6s %8s %8s %8s %8s" $name "port registers" {*}[summary $at_ports]]
  if { $partitions != {} } {
    puts $report [format "%-12s %-28s %6s %8s %8s %8s %8s" $name "partition registers" {*}[summary $partitions]]
    puts $report [format "%-12s %-28s %6s %8s %8s %8s %8s" $name "registers and partitions" {*}[summary [concat $registers $partitions]]]
  }
}

# SRAM CLOCKS
# Each SRAM's clock pins against the registers that capture its read data.
puts $report ""
puts $report [format "%-22s %10s %14s %10s" sram clock_ns capture_mean_ns offset_ns]
foreach inst [get_cells -hierarchical *u_sram] {
  set name [get_full_name $inst]
  set wrapper [regsub {\.u_sram$} $name {}]
  set clock_pin [get_pins $name/clk1]
  set captures {}
  foreach pin [get_pins -quiet "${wrapper}.rd_data*/CLK"] {
    lappend captures [arrival $pin]
  }
  set clock_arrival [arrival $clock_pin]
  lassign [summary $captures] count low high mean
  if { $count == 0 } {
    utl::error FLW 972 "No capture registers for $name."
  }
  puts $report [format "%-22s %10.3f %14.3f %+10.3f" $wrapper $clock_arrival $mean [expr { $clock_arrival - $mean }]]
}

# SLACK AT THIS CORNER
puts $report ""
puts $report [format "%-6s %10s %12s %10s" check wns_ns tns_ns failing]
foreach { check delay } {setup max hold min} {
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == {} || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      incr failing
      set total [expr { $total + $slack }]
    }
  }
  puts $report [format "%-6s %10.3f %12.3f %10d" $check $worst $total $failing]
}
close $report
