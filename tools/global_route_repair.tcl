# Setup repair on the global routes, sourced by the partition's hook there
# (flow/scripts/rotate_cell_global_route.tcl) by the name that tools.mk gives
# it, GLOBAL_ROUTE_REPAIR_TCL. Before detailed routing laypnr's repair_timing
# sizes every cell together by default, whichever ends fail: on the routes
# of sign-rc15 five ends 0.060 ns short took 1,806 resized cells and 157
# buffers, 0.7% of the core. With -few_cells it changes the cells of the
# failing paths alone (11 cells on the same routes).
repair_timing -setup -few_cells -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
