{
  "top": "txhm_top",
  "files": [
    "rtl/common/txhm_pkg.sv",
    "rtl/common/txhm_icg.sv",
    "rtl/common/txhm_clk_mux.sv",
    "rtl/common/txhm_sync.sv",
    "rtl/common/txhm_rst_sync.sv",
    "rtl/chan/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "clk_smp", "period_ns": 2.034505, "target_ns": 2.034505},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txhm_top_tb",
    "files": ["tb/txhm_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=edges", "+test=capture_fail", "+test=overrun", "+test=stall", "+test=memory", "+test=resets", "+test=reset_min +seed=1", "+test=reset_min +seed=2", "+test=trend", "+test=pending", "+test=overlap"]
  },
  "spec": "doc/spec.rst",
  "model": "model/txhm_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "txhm_chan"],
  "platform": "asap7",
  "flow": {"config": "flow/txhm_top/config.mk", "sdc": ["constraints/txhm_top_func.sdc"]},
  "goal": {"figure": "bench_element_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
