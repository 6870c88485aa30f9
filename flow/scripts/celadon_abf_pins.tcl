source $::env(LAYOUT_SCRIPTS)/pin_utils.tcl

# NORTH EDGE
# The neighbours' order, west to east: snapshots (channel 0 to 15, I before
# Q, bit order), then weights (beam-major, bit order), then the sample clock
# and its reset at the east end. Eight met2 tracks apart, centred on the die.
set north_step 3.68
set north_ports [ports_in_order {
  snap_data* snap_subband* snap_valid snap_ready
  wgt_valid wgt_subband* wgt_channel* wgt_data*
  sample_clk sample_rst_n
}]
set die [[ord::get_db_block] getDieArea]
set die_width [expr { [$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set north_start [expr { ($die_width - $north_step * ([llength $north_ports] - 1)) / 2.0 }]
place_pin_row $north_ports north met2 $north_start $north_step

# SOUTH EDGE
# The ring at the west end, each partition's chains beside the corridor that
# leads to it, core reset and test control by the centre corridor, and the
# PLL reference and the test clock beside the PLL and its clock mux. The
# supply pins go with the power grid.
set south_step 3.68
proc scan_ports { bits } {
  set names {}
  foreach bit $bits {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
place_pin_row [ports_in_order {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] \
  south met2 60.0 $south_step
place_pin_row [scan_ports {0 1 2 3 8 9 10 11}] south met2 650.0 $south_step
place_pin_row [ports_in_order {core_rst_n test_mode scan_en}] south met2 800.0 $south_step
place_pin_row [scan_ports {16 17 18 19 20 21 22 23 24 25 26 27}] south met2 830.0 $south_step
place_pin_row [scan_ports {28 29 30 31}] south met2 1460.0 $south_step
place_pin_row [scan_ports {4 5 6 7 12 13 14 15}] south met2 2010.0 $south_step
place_pin_row [ports_in_order {test_clk ref_clk}] south met2 2600.0 $south_step
