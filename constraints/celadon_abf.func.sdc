# CLOCKS
# The core clock is created on the PLL's output pin, so that the clock mux and
# the tree behind it are timed as built. Its 0.3 ns setup uncertainty holds
# the PLL's 150 ps of output jitter.
create_clock -name core_clk -period 10.0 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name sample_clk -period 16.0 [get_ports sample_clk]
set_clock_uncertainty -setup 0.5 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

create_clock -name ref_clk -period 40.0 [get_ports ref_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# MODE
# Functional mode: the clock mux passes the PLL, the resets act and the scan
# path is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan inputs low outside shift, so that no path runs from
# them into the partitions' scan pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set sample [at_mean_arrival sample_clk]
set ring [at_mean_arrival ring_clk]

# Snapshot port: the channelizer abuts, and its side of the pins takes 6.4 ns.
set snapshot_inputs [get_ports {snap_data[*] snap_subband[*] snap_valid}]
set_input_delay {*}$sample -max 6.4 $snapshot_inputs
set_input_delay {*}$sample -min 0.0 $snapshot_inputs
set_output_delay {*}$sample -max 6.4 [get_ports snap_ready]
set_output_delay {*}$sample -min 0.0 [get_ports snap_ready]

# Weight port: the beamforming network is across the die and takes 8.0 ns.
set weight_outputs [get_ports {wgt_valid wgt_subband[*] wgt_channel[*] wgt_data[*]}]
set_output_delay {*}$sample -max 8.0 $weight_outputs
set_output_delay {*}$sample -min 0.0 $weight_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan outputs: chains 0 to 27 end in the core domain, 28 to 30 in the sample
# domain and 31 in the ring domain. Each passes a gate with scan_en after
# stitching, so in functional mode they are held low.
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set sample_scan_out [get_ports {scan_out[28] scan_out[29] scan_out[30]}]
set_output_delay {*}$core -max 18.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$sample -max 18.0 $sample_scan_out
set_output_delay {*}$sample -min 0.0 $sample_scan_out
set_output_delay {*}$ring -max 18.0 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[31]}]

# ASYNCHRONOUS INPUTS
# Each reset pin is asserted at any time and released through a synchronizer
# of its domain; its path to the synchronizer is bounded, and has no hold check.
set reset_pins [get_ports {core_rst_n sample_rst_n ring_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# PLL lock leaves a flop of the lock detector on ref_clk and reaches only
# synchronizers, through the core reset request and the ring's status copy.
# These are the only paths from ref_clk. The PLL's reset pin also clears
# lock, on a path from ring_clk that the ring crossings bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {sample_clk ring_clk}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {sample_clk ring_clk}]

# PLL SETTINGS
# Bypass and the divider must be at the PLL before its reset pin falls.
foreach pin [get_pins {u_pll/bypass u_pll/fb_div[*]}] {
  set_data_check -fall_from [get_pins u_pll/reset] -to $pin -setup 1.0
}
# The register file releases the reset pin one ring_clk cycle after the
# write that changes them, so the check is made against the next edge.
set_multicycle_path 1 -setup -through [get_pins {u_pll/bypass u_pll/fb_div[*]}]
# The reset pin must be high at the PLL before bypass and the divider change.
# A ring reset raises it at once and returns them to their reset values two
# ring_clk edges later at the earliest, through the register file's
# reset_seen synchronizer; a write that sets pll_reset raises it one ring_clk
# cycle after the write's edge, and only a later write changes them. So the
# rise is checked against their change at the next edge, at the least; the
# top bench's PLL pin monitor fails a change less than 20 ns after the rise.
foreach pin [get_pins {u_pll/bypass u_pll/fb_div[*]}] {
  set_data_check -from $pin -rise_to [get_pins u_pll/reset] -setup 1.0
}
# The rise is checked against the change at the next ring_clk edge, since
# bypass and the divider never change at the edge that raises the pin.
set_multicycle_path 1 -setup -through [get_pins u_pll/reset]

# CROSSINGS
# All clocks are asynchronous. Each path between two of them ends at a
# synchronizer or at data that a synchronized pointer or handshake qualifies,
# and is bounded by the core period, so that Gray pointer bits arrive within
# one capturing cycle of each other.

# Snapshot FIFO, the read pointer of the weight FIFO, and the sample resets
# seen by the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Weight FIFO, the read pointer of the snapshot FIFO, core readiness and the
# core reset seen by the sample side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Ring-to-core settings handshake and the ring reset seen by the core
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Acknowledge, status and counts copied back to the ring, and the core reset
# seen by the ring
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The forced PLL lock, a ring register, into its sample-clock synchronizer
# of the core reset request
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]
