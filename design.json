{
  "top": "wetzlar_hist",
  "files": [
    "rtl/wetzlar_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/hist_sram_64x64.sv",
    "rtl/channel_crossbar.sv",
    "rtl/channel_queue.sv",
    "rtl/channel_merge.sv",
    "rtl/channel_update.sv",
    "rtl/hist_channel.sv",
    "rtl/readout.sv",
    "rtl/event_counters.sv",
    "rtl/axi_regs.sv",
    "rtl/segment_decode.sv",
    "rtl/event_fifo.sv",
    "rtl/event_input.sv",
    "rtl/allocator.sv",
    "rtl/ring_writer.sv",
    "rtl/ring_replay.sv",
    "rtl/shot_table.sv",
    "rtl/event_ring.sv",
    "rtl/hist_control.sv",
    "rtl/event_frontend.sv",
    "rtl/wetzlar_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wetzlar_hist_tb",
    "files": [
      "tb/wetzlar_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=11",
      "+test=latency",
      "+test=workload",
      "+test=one_channel",
      "+test=ring_full +seed=12",
      "+test=parity +seed=13 +then=axi_reset_cut",
      "+test=idle_gap +then=ring_idle_limit",
      "+test=core_reset +seed=14 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=cfg_reset +seed=15",
      "+test=both_resets +seed=16 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=review +seed=17 +then=allocator"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wetzlar_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
