# The constraints must stand alone: no other file is sourced.
set source [open $::env(SDC) r]
set text [read $source]
close $source
if { [regexp -line {^\s*source\s} $text] } {
  puts "HANDOFF SDC $::env(SDC) sources another file"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# A warning while the constraints are read, such as a name that matches
# nothing, fails the check as an error does.
with_output_to_variable messages { read_sdc $::env(SDC) }
puts -nonewline $messages
# A known fault (KNOWN, entries separated by ';') is printed and passes.
set known [lmap entry [split $::env(KNOWN) ";"] { string trim $entry }]
set warnings 0
foreach line [regexp -all -line -inline {^.*(?:Warning|Error).*$} $messages] {
  set listed 0
  foreach entry $known {
    if { $entry ne "" && [string first $entry $line] >= 0 } {
      set listed 1
    }
  }
  if { $listed } {
    puts "HANDOFF SDC KNOWN $line"
  } else {
    incr warnings
  }
}
if { $warnings > 0 } {
  puts "HANDOFF SDC $warnings warnings reading $::env(SDC)"
  exit 1
}

write_sdc -no_timestamp $::env(EFFECTIVE)
puts "HANDOFF SDC read $::env(SDC) with nothing else"
