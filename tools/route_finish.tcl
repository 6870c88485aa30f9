# Closes the routes after a change on the routed design with laypnr's own
# finishing passes. The routes must end with no marker.
set markers [finish_route]
if { $markers > 0 } {
  error "The routes were left with $markers router markers."
}
