{
  "top": "gme_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_bf2.sv",
    "rtl/complex_mult.sv",
    "rtl/fft64.sv",
    "rtl/rsqrt_table.sv",
    "rtl/cross_power.sv",
    "rtl/hann_rom.sv",
    "rtl/hann_window.sv",
    "rtl/axis_ingest.sv",
    "rtl/pixel_store.sv",
    "rtl/spectrum_store.sv",
    "rtl/peak_top4.sv",
    "rtl/sad_lane.sv",
    "rtl/verifier.sv",
    "rtl/log_polar_rom.sv",
    "rtl/log_polar.sv",
    "rtl/pass_sequencer.sv",
    "rtl/result_queue.sv",
    "rtl/ring_node.sv",
    "rtl/apb_regs.sv",
    "rtl/gme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gme_tb",
    "files": [
      "tb/gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=apb",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_all +seed=5",
      "+test=soft_reset +seed=6",
      "+test=stream +seed=7",
      "+test=ring +seed=8",
      "+test=edges",
      "+test=idle",
      "+test=events +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gme_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
