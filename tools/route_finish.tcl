# Closes the routes after a change on the routed design with laypnr's own
# finishing passes. Where markers are left, a further detailed_route goes on
# from those wires (DRT-9984), and finish_route runs again, twice at most.
# The routes must end with no marker.
set markers [finish_route]
for { set call 0 } { $markers > 0 && $call < 2 } { incr call } {
  utl::info FLW 983 "finish_route left $markers markers; detailed_route goes on from its wires."
  detailed_route {*}$::all_args
  set markers [finish_route]
}
if { $markers > 0 } {
  error "The routes were left with $markers router markers."
}
