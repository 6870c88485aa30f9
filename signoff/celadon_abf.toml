include = "signoff/celadon_abf.limits.toml"
design = "designs/celadon_abf.json"

[vars]
layout = "build/layout/celadon_abf"
partition = "build/layout/rotate_cell"

[files]
synth = "build/synth/celadon_abf/celadon_abf.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celadon_abf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celadon_abf.shift.sdc"]

# MACROS
# The SRAM LEFs are run-time copies that give each input pin an antenna gate
# area (make kit-lefs).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "abf_pll"
lef = "views/abf_pll.lef"
lib = { ss_100C_1v60 = "views/abf_pll_ss_100C_1v60.lib", tt_025C_1v80 = "views/abf_pll_tt_025C_1v80.lib", ff_n40C_1v95 = "views/abf_pll_ff_n40C_1v95.lib" }
model = ["rtl/abf_pll.sv"]

[[macro]]
name = "rotate_cell"
lef = "$partition/rotate_cell.lef"
gds = "$partition/6_final.gds"
lib = { ss_100C_1v60 = "$partition/rotate_cell_ss_100C_1v60.lib", tt_025C_1v80 = "$partition/rotate_cell_tt_025C_1v80.lib", ff_n40C_1v95 = "$partition/rotate_cell_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_ram_*.u_sram/addr0*", "u_ram_*.u_sram/addr1*", "u_ram_*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no kit cell meets; the constraints hold these pins to the design limit of 0.5 ns"

# POWER
# SRAM power for the drop analysis is the specification's; the PLL draws
# 3 mA from vdda.
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0, abf_pll = 5.4 }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "ring_rst_n", "u_clock_reset.core_hold"]
modes = ["func"]
reason = "the sample and ring reset pins, and the sample-side hold that asserts the core reset, each clear only a reset synchronizer of their domain, which releases on two edges of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "u_pll.lock", "u_clock_reset.lock_forced", "u_regfile.pll_reset"]
gated_by = ["u_regfile.pll_reset"]
reason = "the core reset pin, PLL lock and the forced lock (a ring register: bypass set and the PLL reset pin low) each pass a sample-clock synchronizer of their own, whose outputs form the core reset request; lock also reaches the ring's status synchronizer. The PLL's reset pin, a ring register, clears lock inside the macro, so it reaches the lock synchronizers through the PLL and gates lock as a clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset.stages", "u_clock_reset.u_sample_reset.stages", "u_clock_reset.u_ring_reset.stages"]
reason = "each domain's released reset, seen by the other domains through their own two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_port.u_fifo.write_gray", "u_snap_port.u_fifo.read_gray", "u_snap_port.u_fifo.read_live", "u_weight_out.u_fifo.write_gray", "u_weight_out.u_fifo.read_gray", "u_weight_out.u_fifo.read_live"]
reason = "Gray-coded FIFO pointers and the read side's live flag of the snapshot and weight FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_snap_port.u_fifo.g_row*", "u_weight_out.u_fifo.g_row*"]
reason = "FIFO words, read only at rows that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.core_ready"]
reason = "core readiness, synchronized to the sample clock before snap_ready can rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_xfer.request", "u_ring_xfer.acknowledge", "u_ring_xfer.status_request", "u_ring_xfer.status_acknowledge"]
reason = "request and acknowledge of the ring-to-core settings handshake and of the status copy back to the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_xfer.message_kind", "u_ring_xfer.message_payload", "u_ring_xfer.status_snapshot"]
reason = "handshake payloads, held by the sender from request to acknowledge and taken only after the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the floorplan, so the synthesized netlist has plain flops and tied scan outputs"

[[mutants.keep]]
module = "abf_pll"
reason = "the behavioural model of the PLL black box makes its clock from delays"

# REBUILT VIEWS
# The PLL's committed LEF and Liberty against a fresh run of their generator
# (make pll-views).
[[rebuilt]]
committed = "views/abf_pll.lef"
built = "build/pll/abf_pll.lef"

[[rebuilt]]
committed = "views/abf_pll_*.lib"
built = "build/pll/abf_pll_*.lib"
