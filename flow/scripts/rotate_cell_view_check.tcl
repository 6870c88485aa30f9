# CLOCK TO OUTPUT BY CORNER
# Each output's clock-to-output at the first entry of its tables (smallest
# clock slew, smallest load), from the slow and the fast view. A view written
# with several corners loaded gives the fast view the slow delays, so the
# fast one must stay below 0.8 of the slow one at every output; sky130's fast
# corner gives about half.
lassign $argv slow_lib fast_lib report_file

proc clock_to_output { path } {
  set delays [dict create]
  set source [open $path r]
  set pin ""
  set direction ""
  set edge ""
  set table ""
  while { [gets $source line] >= 0 } {
    if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
      set direction ""
    } elseif { [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] } {
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set edge ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> edge] } {
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line] } {
      set table $line
    } elseif { $table ne "" && [regexp {values\("([-0-9.eE]+)} $line -> first] } {
      if { $direction eq "output" && $edge eq "rising_edge" } {
        if { ![dict exists $delays $pin] || $first > [dict get $delays $pin] } {
          dict set delays $pin $first
        }
      }
      set table ""
    }
  }
  close $source
  return $delays
}

set slow [clock_to_output $slow_lib]
set fast [clock_to_output $fast_lib]
if { [dict size $slow] == 0 || [dict size $slow] != [dict size $fast] } {
  error "clock-to-output arcs: [dict size $slow] in the slow view, [dict size $fast] in the fast one"
}

set failing {}
set largest_ratio 0.0
foreach pin [dict keys $slow] {
  if { ![dict exists $fast $pin] } {
    error "$pin has no clock-to-output arc in the fast view"
  }
  set ratio [expr { [dict get $fast $pin] / [dict get $slow $pin] }]
  if { $ratio > $largest_ratio } {
    set largest_ratio $ratio
    set largest_pin $pin
  }
  if { $ratio > 0.8 } {
    lappend failing $pin
  }
}

set report [open $report_file w]
puts $report [format "outputs %d, largest fast/slow ratio %.3f at %s (fast %.3f ns, slow %.3f ns)" \
  [dict size $slow] $largest_ratio $largest_pin [dict get $fast $largest_pin] [dict get $slow $largest_pin]]
puts $report "outputs above 0.8: [llength $failing]"
close $report
if { [llength $failing] > 0 } {
  error "[llength $failing] outputs have a fast clock-to-output above 0.8 of the slow one, such as [lindex $failing 0]"
}
