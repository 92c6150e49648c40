{
  "top": "wetzlar_hist",
  "files": [
    "rtl/wetzlar_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/hist_sram_64x64.sv",
    "rtl/wetzlar_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wetzlar_hist_tb",
    "files": ["tb/wetzlar_hist_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/plan.rst",
  "model": "model/wetzlar_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
