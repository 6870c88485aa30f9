# CLOCK
create_clock -name core_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: the scan path is off and the resets act.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The top holds the scan inputs low outside shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The top holds every pin to 0.5 ns. Its wires from the SRAM ports cross a
# corridor without rows, up to about 450 um before the first repeater or the
# macro, so these ports drive that load within the limit themselves.
set_load 0.080 [get_ports {ram_*_rd_en ram_*_rd_addr[*] ram_*_wr_en ram_*_wr_addr[*] ram_*_wr_data[*]}]
set_max_transition 0.5 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the partition. Each number is the share of
# the period that the top may use on its side of the pin, as derived in the
# specification (Partition budgets).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Angle bus from the vectorize cell
set angle_inputs [get_ports {angle_valid angle_beat[*] angle_tag[*] angle_data[*]}]
set_input_delay {*}$core -max 5.0 $angle_inputs
set_input_delay {*}$core -min 0.0 $angle_inputs

# Pivot return to the vectorize cell
set pivot_outputs [get_ports {pivot_valid pivot_tag[*] pivot_data[*]}]
set_output_delay {*}$core -max 5.5 $pivot_outputs
set_output_delay {*}$core -min 0.0 $pivot_outputs

# Element writes, commands and the tied cell index
set feed_inputs [get_ports {elem_valid elem_tag[*] elem_data[*] cmd_valid cmd_op[*] cmd_arg[*] cell_index[*]}]
set_input_delay {*}$core -max 5.5 $feed_inputs
set_input_delay {*}$core -min 0.0 $feed_inputs

# Beam outputs, row completion, error events and the scan chain ends
set report_outputs [get_ports {beam_valid beam_tag[*] beam_data[*] done_valid done_tag[*] ecc_corr[*] ecc_uncorr[*] scan_out[*]}]
set_output_delay {*}$core -max 5.5 $report_outputs
set_output_delay {*}$core -min 0.0 $report_outputs

# SRAM read port, to the macro's port 1
set read_outputs [get_ports {ram_re_rd_en ram_re_rd_addr[*] ram_im_rd_en ram_im_rd_addr[*]}]
set_output_delay {*}$core -max 4.5 $read_outputs
set_output_delay {*}$core -min 0.0 $read_outputs

# SRAM read data, from the top's capture registers
set read_inputs [get_ports {ram_re_rd_data[*] ram_im_rd_data[*]}]
set_input_delay {*}$core -max 5.0 $read_inputs
set_input_delay {*}$core -min 0.0 $read_inputs

# SRAM write port, to the macro's port 0
set write_outputs [get_ports {ram_re_wr_en ram_re_wr_addr[*] ram_re_wr_data[*] ram_im_wr_en ram_im_wr_addr[*] ram_im_wr_data[*]}]
set_output_delay {*}$core -max 5.5 $write_outputs
set_output_delay {*}$core -min 0.0 $write_outputs

# Reset, released by the top's synchronizer; its tree is inside the partition.
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
