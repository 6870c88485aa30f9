kind = "block"
kit = "sky130hd"
cells = 58000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["snap_data*", "snap_subband*", "snap_valid"]
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = ["snap_ready"]
modes = ["func"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_round_cycles"
max = 900

[[goal]]
figure = "die_area_um2"
max = 6550000
