set side $::env(SIDE)
set corner $::env(CORNER)
set work $::env(WORK)

# Model against netlist, in ns, either way on every figure. The model's
# tables are interpolated at the slews and loads of the check, and the
# netlist's paths are timed from the same database, so what is left over is
# the model's own error. 25 ps is half of the 50 ps hold uncertainty, so a
# model that passes leaves the chip at least half of its hold margin.
set tolerance 0.025

proc need_file { path } {
  if { ![file readable $path] } {
    error "missing file $path"
  }
  return $path
}

proc read_lines { path } {
  set source [open [need_file $path] r]
  set text [read $source]
  close $source
  return [split $text "\n"]
}

# Worst figures of the paths from an input or to an output: the latest and
# earliest arrival that the registers accept at an input, and the latest
# and earliest arrival at an output, each from the clock edge at its port
proc port_figures { port direction } {
  set figures {}
  foreach delay {max min} {
    if { $direction eq "input" } {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    set worst {}
    foreach path $paths {
      set points [get_property $path points]
      set slack [get_property $path slack]
      if { $direction eq "input" } {
        set arrival [get_property [lindex $points 0] arrival]
        set value [expr { $delay eq "max" ? $arrival + $slack : $arrival - $slack }]
      } else {
        set value [get_property [lindex $points end] arrival]
      }
      if { ![string is double -strict $value] } {
        error "unread figure for $port: '$value'"
      }
      if { $worst eq {} || ($delay eq "max") == ($direction eq "input" ? $value < $worst : $value > $worst) } {
        set worst $value
      }
    }
    lappend figures [expr { $worst eq {} ? "-" : $worst }]
  }
  return $figures
}

# Port declarations of the level, from the head of its netlist
proc port_declarations { netlist } {
  set declarations {}
  foreach line [read_lines $netlist] {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name] } {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif { [regexp {^\s*endmodule} $line] || [regexp {^\s*sky130_} $line] } {
      break
    }
  }
  if { [llength $declarations] == 0 } {
    error "no port declaration in $netlist"
  }
  return $declarations
}

# Drivers whose net has loads but no parasitics, which must be none
proc check_annotation { } {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      error "unread line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend loaded $name
    }
  }
  if { [llength $loaded] > 0 } {
    error "[llength $loaded] driven nets without parasitics, such as [lindex $loaded 0]"
  }
}

if { $side eq "netlist" } {
  # NETLIST
  # The routed netlist with its parasitics and the hand-off constraints,
  # less the driving cells, as the model was written
  foreach lib $::env(LIBS) {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file $::env(NETLIST)]
  link_design $::env(LEVEL)
  if { $::env(SPEF) ne "" } {
    read_spef [need_file $::env(SPEF)]
    check_annotation
  } else {
    puts "MODEL NOTE $corner: netlist timed without parasitics"
  }
  set constraints [open $work/netlist.sdc w]
  foreach line [read_lines $::env(SDC)] {
    if { ![string match set_driving_cell* $line] } {
      puts $constraints $line
    }
  }
  close $constraints
  read_sdc $work/netlist.sdc
  set_propagated_clock [all_clocks]

  # Uncertainty is a setting of the clock, not of the block, and is left out
  # on both sides.
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]

  # PORTS
  # Every port with a budget in the constraints, by its clock. A clock that
  # starts inside the block has no pin on the model, so its ports have no arc
  # there and are listed apart.
  write_sdc -no_timestamp $work/effective.sdc
  set ports {}
  foreach line [read_lines $work/effective.sdc] {
    if { ![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction clock port] } {
      continue
    }
    dict set ports $port [list $direction $clock]
  }
  if { [dict size $ports] == 0 } {
    error "no port budget in $::env(SDC)"
  }

  set figures [open $::env(FIGURES) w]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    set port [get_ports -quiet [get_full_name [lindex $sources 0]]]
    set source_port [expr { $port eq "" ? "-" : [get_full_name $port] }]
    puts $figures "clock [get_name $clock] [get_property $clock period] $source_port"
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    lassign [dict get $ports $port] direction clock
    puts $figures "port $port $direction $clock [port_figures $port $direction]"
  }
  close $figures
  puts "MODEL $corner netlist: [dict size $ports] ports with budgets"
  exit
}

# MODEL
# The model stands alone in a wrapper with the level's ports, under the
# same clocks, loads and derates, with each port's budget at 0 from the edge
# at its clock port. The derates are needed: the model's setup and hold
# values hold them already, but its clock-to-output arcs do not, and without
# them those came out 0.14 to 0.24 ns earlier than the netlist's at ss.
foreach lib $::env(LIBS) {
  read_liberty [need_file $lib]
}
set wrapper $work/model_wrapper.v
set target [open $wrapper w]
set declarations [port_declarations $::env(NETLIST)]
puts $target "module model_wrapper ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $target "  $direction $range $name;"
}
puts $target "  $::env(LEVEL) u_model ([join [lmap declaration $declarations { set name [lindex $declaration 2]; string cat ".$name\($name\)" }] {, }]);"
puts $target "endmodule"
close $target
read_verilog $wrapper
link_design model_wrapper

set clocks {}
set compared {}
set apart {}
foreach line [read_lines $::env(FIGURES)] {
  if { [regexp {^clock (\S+) (\S+) (\S+)$} $line -> name period source] } {
    dict set clocks $name [list $period $source]
  } elseif { [regexp {^port (\S+) (input|output) (\S+) (\S+) (\S+)$} $line -> port direction clock late early] } {
    if { [lindex [dict get $clocks $clock] 1] eq "-" } {
      lappend apart "$port ($clock)"
      continue
    }
    dict set compared $port [list $direction $clock $late $early]
  } elseif { $line ne "" } {
    error "unread line in $::env(FIGURES): $line"
  }
}
if { [dict size $compared] == 0 } {
  error "no port of $::env(FIGURES) has a clock from a port"
}

dict for {name clock} $clocks {
  lassign $clock period source
  if { $source ne "-" } {
    create_clock -name $name -period $period [get_ports $source]
  }
}
set_propagated_clock [all_clocks]
foreach line [read_lines $::env(SDC)] {
  if { [regexp {^\s*(set_load|set_timing_derate)\s} $line] && ![string match *get_lib_cells* $line] } {
    eval $line
  }
}
dict for {port entry} $compared {
  lassign $entry direction clock
  set_${direction}_delay 0.0 -clock $clock [get_ports $port]
}

# COMPARISON
# Setup and hold limits at each input, and the latest and earliest arrival
# at each output. A positive difference is a model more optimistic than the
# netlist.
set report [open $::env(REPORT) w]
puts $report "corner $corner tolerance $tolerance ns"
puts $report "model [join $::env(LIBS) { }]"
puts $report [format "%-22s %-6s %-10s %9s %9s %8s %9s %9s %8s" port dir clock net_late model diff net_early model diff]
set misses 0
set worst 0.0
set unpathed {}
set groups {}
dict for {port entry} $compared {
  lassign $entry direction clock net_late net_early
  lassign [port_figures $port $direction] model_late model_early
  if { "$net_late$net_early$model_late$model_early" eq "----" } {
    lappend unpathed $port
    continue
  }
  if { "-" in [list $net_late $net_early $model_late $model_early] } {
    puts $report [format "%-22s %-6s %-10s %9s %9s %8s %9s %9s %8s MISS no path" $port $direction $clock $net_late $model_late - $net_early $model_early -]
    puts "MODEL MISS $corner $port: no timed path (netlist $net_late/$net_early, model $model_late/$model_early)"
    incr misses
    continue
  }
  if { $direction eq "input" } {
    set late_diff [expr { $model_late - $net_late }]
    set early_diff [expr { $net_early - $model_early }]
  } else {
    set late_diff [expr { $net_late - $model_late }]
    set early_diff [expr { $model_early - $net_early }]
  }
  set verdict ok
  if { abs($late_diff) > $tolerance || abs($early_diff) > $tolerance } {
    set verdict MISS
    incr misses
  }
  puts $report [format "%-22s %-6s %-10s %9.4f %9.4f %8.4f %9.4f %9.4f %8.4f %s" \
    $port $direction $clock $net_late $model_late $late_diff $net_early $model_early $early_diff $verdict]

  set group [regsub {\[\d+\]$} $port {}]
  if { ![dict exists $groups $group] } {
    dict set groups $group {count 0 late 0.0 early 0.0 missed 0}
  }
  dict set groups $group count [expr { [dict get $groups $group count] + 1 }]
  if { abs($late_diff) > abs([dict get $groups $group late]) } {
    dict set groups $group late $late_diff
  }
  if { abs($early_diff) > abs([dict get $groups $group early]) } {
    dict set groups $group early $early_diff
  }
  if { $verdict eq "MISS" } {
    dict set groups $group missed [expr { [dict get $groups $group missed] + 1 }]
  }
  set worst [expr { max($worst, abs($late_diff), abs($early_diff)) }]
}
foreach port $apart {
  puts $report "$port not compared: its clock starts inside the block, so the model has no arc"
}
foreach port $unpathed {
  puts $report "$port not compared: no timed path in the netlist or the model (a constant in this mode)"
}
close $report

dict for {group entry} $groups {
  dict with entry {
    puts [format "MODEL %s %-14s %4d ports  late %+.4f  early %+.4f ns  %s" $corner $group $count $late $early \
      [expr { $missed ? "MISS $missed" : "ok" }]]
  }
}
puts [format "MODEL %s %d ports compared, %d with an inner clock, %d without paths, worst %.4f ns against %.3f, %d misses" \
  $corner [expr { [dict size $compared] - [llength $unpathed] }] [llength $apart] [llength $unpathed] $worst $tolerance $misses]
if { $misses > 0 } {
  exit 1
}
