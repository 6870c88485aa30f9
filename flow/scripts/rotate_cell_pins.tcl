source $::env(LAYOUT_SCRIPTS)/pin_utils.tcl

# SRAM PORTS, WEST EDGE
# The read data and enables are centred 15 um above the row centre, where
# the pair's read gap lies at the top. The imaginary SRAM sits above the gap
# and the real one below it. The macros' write pins and most read address
# pins lie at their outer ends, so the write ports and read addresses go to
# the ends of the edge: the real SRAM's at the south end, the imaginary
# SRAM's at the north end. Their wires then cross the corridor near its
# ends instead of running along it, which leaves the corridor to the buses
# that cross the partition row.
set sram_step 1.36
set die_height [expr { [[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
set read_centre [expr { $die_height / 2.0 + 15.0 }]
set read_ports [ports_in_order {ram_im_rd_en ram_im_rd_data* ram_re_rd_data* ram_re_rd_en}]
set read_top [expr { $read_centre + $sram_step * ([llength $read_ports] - 1) / 2.0 }]
place_pin_row $read_ports west met3 $read_top -$sram_step

set end_offset 10.0
place_pin_row [ports_in_order {ram_im_wr_data* ram_im_wr_addr* ram_im_wr_en ram_im_rd_addr*}] west met3 \
  [expr { $die_height - $end_offset }] -$sram_step
place_pin_row [ports_in_order {ram_re_wr_data* ram_re_wr_addr* ram_re_wr_en ram_re_rd_addr*}] west met3 \
  $end_offset $sram_step

# CORE PORTS, SOUTH EDGE
# The clock sits at the south-east corner, so that the four instances'
# clock pins meet at the die centre. The angle and pivot buses follow it,
# since they carry the recurrence through the centre band.
set south_step 1.84
set group_gap 7.36
set x 626.0
foreach group {
  {clk rst_n}
  {angle_valid angle_beat* angle_tag* angle_data*}
  {pivot_valid pivot_tag* pivot_data*}
  {done_valid done_tag*}
  {beam_valid beam_tag* beam_data*}
  {elem_valid elem_tag* elem_data*}
  {cmd_valid cmd_op* cmd_arg*}
  {ecc_corr* ecc_uncorr*}
  {cell_index*}
  {test_mode scan_en scan_in* scan_out*}
} {
  set x [place_pin_row [ports_in_order $group] south met2 $x -$south_step]
  set x [expr { $x - $group_gap }]
}
