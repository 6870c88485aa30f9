{
  "top": "rotate_cell",
  "files": [
    "rtl/abf_fp24_mul.sv",
    "rtl/abf_fp24_sum3.sv",
    "rtl/abf_secded_enc.sv",
    "rtl/abf_secded_dec.sv",
    "rtl/abf_clock_gate.sv",
    "rtl/abf_rot_regfile.sv",
    "rtl/abf_rot_control.sv",
    "rtl/rotate_cell.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10, "target_ns": 10}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rotate_cell_tb",
    "files": ["tb/bench_fp24_pkg.sv", "tb/rotate_sram_model.sv", "tb/rotate_cell_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=latency", "+test=mixed +seed=2", "+test=ecc +cell=0", "+test=arbitration +cell=1",
                 "+test=reset +cell=2 +seed=3", "+test=range +cell=3 +seed=4",
                 "+test=sustained +cell=3", "+test=late_beat +cell=3 +seed=6"]
  },
  "spec": "doc/spec.rst",
  "model": "model/abf_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/rotate_cell/config.mk", "sdc": ["constraints/rotate_cell.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
