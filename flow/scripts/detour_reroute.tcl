# DETOURED NETS
# An incremental route through a full channel can take a net the long way
# round a partition. In one layout two partition-to-SRAM nets ran 1.7 mm for
# 0.15 mm of pin spread and reached 0.83 ns of slew at sign-off; routed again
# alone once the channel had settled, they took 0.14 and 0.18 mm. A net
# routed longer than three times its pins' spread plus 100 um is routed again.
proc reroute_detoured { label } {
  set block [ord::get_db_block]
  set detoured {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set length [expr { [[$net getWire] getLength] / 1000.0 }]
    if { $length < 400.0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0 }]
    if { $length > 3.0 * $spread + 100.0 } {
      lappend detoured [list $net $length $spread]
    }
  }
  if { $detoured == {} } {
    utl::info FLW 979 "$label: no net routed the long way round."
    return
  }
  global_route -start_incremental
  foreach entry $detoured {
    odb::dbWire_destroy [[lindex $entry 0] getWire]
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  source $::env(ROUTE_FINISH_TCL)
  foreach entry $detoured {
    lassign $entry net length spread
    utl::info FLW 978 "$label: [$net getName] routed again, [format %.1f $length] um for [format %.1f $spread] um of pin spread, now [format %.1f [expr { [[$net getWire] getLength] / 1000.0 }]] um."
  }
}
