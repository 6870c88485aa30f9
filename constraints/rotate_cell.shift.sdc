# CLOCK
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# MODE
# Scan shift: test mode is on and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# In shift every port leaves half of the 40 ns period to the top.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

set shift_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set_input_delay {*}$test -max 20.0 $shift_inputs
set_input_delay {*}$test -min 0.0 $shift_inputs

set_output_delay {*}$test -max 20.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
