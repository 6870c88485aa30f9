{
  "top": "celadon_abf",
  "files": [
    "rtl/abf_sync.sv",
    "rtl/abf_reset_sync.sv",
    "rtl/abf_clock_gate.sv",
    "rtl/abf_clock_mux.sv",
    "rtl/abf_secded_enc.sv",
    "rtl/abf_secded_dec.sv",
    "rtl/abf_fp24_mul.sv",
    "rtl/abf_fp24_sum3.sv",
    "rtl/abf_rsqrt_table.sv",
    "rtl/abf_rsqrt.sv",
    "rtl/abf_sram_512x32.sv",
    "rtl/abf_sram_256x32.sv",
    "rtl/abf_async_fifo.sv",
    "rtl/abf_clock_reset.sv",
    "rtl/abf_ring_node.sv",
    "rtl/abf_regfile.sv",
    "rtl/abf_ring_xfer.sv",
    "rtl/abf_ecc_counters.sv",
    "rtl/abf_snap_port.sv",
    "rtl/abf_feed_convert.sv",
    "rtl/abf_feed.sv",
    "rtl/abf_wgt_format.sv",
    "rtl/abf_weight_out.sv",
    "rtl/abf_vec_angle.sv",
    "rtl/abf_vec_diag_write.sv",
    "rtl/abf_vec_pivot_queue.sv",
    "rtl/abf_vec_prefetch.sv",
    "rtl/abf_vectorize.sv",
    "rtl/abf_sched_subband.sv",
    "rtl/abf_scheduler.sv",
    "rtl/abf_rot_regfile.sv",
    "rtl/abf_rot_control.sv",
    "rtl/rotate_cell.sv",
    "rtl/celadon_abf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 40, "target_ns": 40},
    {"port": "sample_clk", "period_ns": 16, "target_ns": 16},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40},
    {"port": "test_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sample_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "celadon_abf_tb",
    "files": ["tb/celadon_abf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=mvdr", "+test=workload", "+test=ecc", "+test=core_reset", "+test=sample_reset", "+test=ring_reset", "+test=reset_min", "+test=parked", "+test=flush_restart", "+test=steer_reset", "+test=pll_order", "+test=pll_ring_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/abf_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "abf_pll", "rotate_cell"],
  "platform": "sky130hd",
  "flow": {"config": "flow/celadon_abf/config.mk", "sdc": ["constraints/celadon_abf.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
