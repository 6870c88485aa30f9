# CLOCKS
# In shift the clock mux passes the test clock to the core domain, the PLL is
# held in reset, and the tester drives every clock at 25 MHz.
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.5 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name ref_clk -period 40.0 [get_ports ref_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# MODE
# Scan shift: test mode selects the test clock and holds the resets off, and
# every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get 10% both ways and
# their setup checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */sky130_sram_*]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The SRAM Liberty limits address and mask pins to 0.04 ns, which no kit cell
# meets. Those pins are held to this design limit instead, the SRAM's own
# limit on its other pins.
set_max_transition 0.5 [current_design]

# PORT BUDGETS
# Every port in shift is held to 18 ns of the 40 ns period.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set sample [at_mean_arrival sample_clk]
set ring [at_mean_arrival ring_clk]

set sample_inputs [get_ports {snap_data[*] snap_subband[*] snap_valid}]
set_input_delay {*}$sample -max 18.0 $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs
set sample_outputs [get_ports {snap_ready wgt_valid wgt_subband[*] wgt_channel[*] wgt_data[*]}]
set_output_delay {*}$sample -max 18.0 $sample_outputs
set_output_delay {*}$sample -min 0.0 $sample_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan chains: 0 to 27 in the core domain (the partitions' first), 28 to 30
# in the sample domain and 31 in the ring domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set sample_scan_in [get_ports {scan_in[28] scan_in[29] scan_in[30]}]
set sample_scan_out [get_ports {scan_out[28] scan_out[29] scan_out[30]}]
set_input_delay {*}$test -max 18.0 $core_scan_in
set_input_delay {*}$test -min 0.0 $core_scan_in
set_output_delay {*}$test -max 18.0 $core_scan_out
set_output_delay {*}$test -min 0.0 $core_scan_out
set_input_delay {*}$sample -max 18.0 $sample_scan_in
set_input_delay {*}$sample -min 0.0 $sample_scan_in
set_output_delay {*}$sample -max 18.0 $sample_scan_out
set_output_delay {*}$sample -min 0.0 $sample_scan_out
set_input_delay {*}$ring -max 18.0 [get_ports {scan_in[31]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring -max 18.0 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[31]}]

# ASYNCHRONOUS INPUTS
# The core reset pin still reaches the core reset request, which the sample
# side synchronizes; the other reset pins are held off by test mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# PLL lock leaves a flop of the lock detector on ref_clk and reaches only
# synchronizers. These are the only paths from ref_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {sample_clk ring_clk}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {sample_clk ring_clk}]

# CROSSINGS
# All clocks are asynchronous, and each path between two of them ends at a
# synchronizer or at data that a synchronized pointer or handshake qualifies.
# The bound is that of functional mode.

# Snapshot FIFO and the read pointer of the weight FIFO
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks test_clk]

# Weight FIFO, the read pointer of the snapshot FIFO and core readiness
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks sample_clk]

# Ring-to-core settings handshake
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks test_clk]

# Acknowledge, status and counts copied back to the ring
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ring_clk]

# The forced PLL lock, a ring register, into its sample-clock synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]
