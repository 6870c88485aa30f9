source $::env(LAYOUT_SCRIPTS)/pin_utils.tcl

# SRAM PORTS, WEST EDGE
# Centred 15 um above the row centre, where the pair's read gap lies at the
# top. The imaginary SRAM sits above the gap and the real one below it, so
# each read port is nearest the gap and each write port nearest its macro's
# outer edge.
set sram_centre 415.0
set sram_step 1.36
set sram_ports [ports_in_order {
  ram_im_wr_data* ram_im_wr_addr* ram_im_wr_en
  ram_im_rd_en ram_im_rd_addr* ram_im_rd_data*
  ram_re_rd_data* ram_re_rd_addr* ram_re_rd_en
  ram_re_wr_en ram_re_wr_addr* ram_re_wr_data*
}]
set sram_top [expr { $sram_centre + $sram_step * ([llength $sram_ports] - 1) / 2.0 }]
place_pin_row $sram_ports west met3 $sram_top -$sram_step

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
