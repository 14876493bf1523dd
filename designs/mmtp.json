{
  "top": "mmtp",
  "files": [
    "rtl/mmtp_pkg.sv",
    "rtl/mmtp_sync.sv",
    "rtl/mmtp_reset_sync.sv",
    "rtl/mmtp_clock_gate.sv",
    "rtl/gapfit.sv",
    "rtl/mmtp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mmtp_tb",
    "files": ["tb/mmtp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mmtp_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "gapfit"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/mmtp_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
