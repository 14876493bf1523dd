{
  "top": "gapfit",
  "files": [
    "rtl/mmtp_pkg.sv",
    "rtl/mmtp_clock_gate.sv",
    "rtl/gapfit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.475, "target_ns": 12.475}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "mmtp_tb",
    "files": [
      "rtl/mmtp_pkg.sv",
      "rtl/mmtp_sync.sv",
      "rtl/mmtp_reset_sync.sv",
      "rtl/mmtp.sv",
      "tb/mmtp_tb.sv"
    ],
    "instance": "dut.u_gapfit0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mmtp_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/gapfit_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
