{
  "top": "slider_decap",
  "files": [
    "rtl/wrappers/clock_mux.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/sync_2ff.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/sram_1rw_256x64.sv",
    "rtl/wrappers/sram_1rw_256x128.sv",
    "rtl/wrappers/sram_1r1w_128x64.sv",
    "rtl/ingress.sv",
    "rtl/header_engine.sv",
    "rtl/sid_lookup.sv",
    "rtl/flood_pruner.sv",
    "rtl/copy_sequencer.sv",
    "rtl/repl_buffer.sv",
    "rtl/strip_rewrite.sv",
    "rtl/cfg_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/slider_decap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "slider_decap_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/decap_model_pkg.sv",
      "tb/slider_decap_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=latency",
      "+test=lengths",
      "+test=walk",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=fields",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/decap_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
