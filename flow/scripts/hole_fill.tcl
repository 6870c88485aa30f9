# METAL HOLES
# The technology LEF states a minimum enclosed area for met1 and met2 only,
# so the router leaves holes on met3 to met5 that the kit's rules refuse
# (m4.7, 0.2 um2): one appeared on the top's routes with the supply plates.
# Each hole that a net's own metal encloses is filled with that net's metal,
# which touches no other net.
proc metal_holes { def_file } {
  write_def $def_file
  set text [exec python3 $::env(LAYOUT_SCRIPTS)/metal_holes.py $::env(TECH_LEF) $def_file 2>@1]
  set found {}
  set count -1
  foreach line [split $text "\n"] {
    if { [regexp {^holes (\d+)$} $line -> count] } {
      continue
    }
    if { [llength $line] != 7 } {
      utl::error FLW 992 "Unread line from the hole finder: $line"
    }
    lappend found $line
  }
  if { $count != [llength $found] } {
    utl::error FLW 992 "The hole finder gave [llength $found] holes against its count of $count."
  }
  return $found
}

set hole_def $::env(RESULTS_DIR)/5_2_route_holes.def
set filled 0
foreach hole [metal_holes $hole_def] {
  lassign $hole net_name layer_name area x1 y1 x2 y2
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    utl::error FLW 993 "Hole in $net_name, which has no wire in the database."
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  $encoder addPoint $x $y
  $encoder addRect [expr { $x1 - $x }] [expr { $y1 - $y }] [expr { $x2 - $x }] [expr { $y2 - $y }]
  $encoder end
  utl::info FLW 994 "$net_name: hole of $area um2 on $layer_name filled."
  incr filled
}
set left [metal_holes $hole_def]
if { $left != {} } {
  utl::error FLW 995 "[llength $left] holes left after the fill, such as [lindex $left 0]."
}
file delete $hole_def
utl::info FLW 996 "$filled metal holes filled."
