{
  "top": "txhm_chan",
  "files": [
    "rtl/common/txhm_pkg.sv",
    "rtl/common/txhm_icg.sv",
    "rtl/chan/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888889, "target_ns": 0.888889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txhm_chan_tb",
    "files": ["tb/txhm_chan_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=permits", "+test=saturation", "+test=reset", "+test=delays", "+test=reset_writeback", "+test=reset_outputs"]
  },
  "spec": "doc/spec.rst",
  "model": "model/txhm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/txhm_chan/config.mk", "sdc": ["constraints/txhm_chan_func.sdc"]},
  "goal": {"figure": "bench_element_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
