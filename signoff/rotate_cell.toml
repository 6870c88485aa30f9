include = "signoff/rotate_cell.limits.toml"
design = "designs/rotate_cell.json"

[vars]
layout = "build/layout/rotate_cell"

[files]
synth = "build/synth/rotate_cell/rotate_cell.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# POWER
# Named because the default is the first run: cell 3 has the most entries, and the window holds all eight subbands busy.
[power]
workload = "test=sustained,cell=3"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/rotate_cell.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotate_cell.shift.sdc"]

# PORT BUDGETS
# The top's share of each port path, from the specification (Partition budgets).
[[timing.port]]
name = ["angle_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pivot_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["elem_*", "cmd_*", "cell_index*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["beam_*", "done_*", "ecc_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ram_*_rd_en", "ram_*_rd_addr*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ram_*_rd_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ram_*_wr_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ram_re_rd_data[30]", "ram_re_rd_data[31]", "ram_im_rd_data[30]", "ram_im_rd_data[31]"]
reason = "bits 31 and 30 of every SRAM word are 0 by the specification, so the partition does not read them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode acts at the top, which holds the partition's reset inactive in scan; the port keeps the partition's scan interface as the specification gives it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the floorplan, so the synthesized netlist has plain flops and tied scan outputs"
