{
  "top": "reasm_engine",
  "files": [
    "rtl/reasm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/*slice*.sv",
    "rtl/*delivery*.sv",
    "rtl/top_*.sv",
    "rtl/reasm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reasm_engine_tb",
    "files": [
      "tb/reasm_tb_if.sv",
      "tb/reasm_model_pkg.sv",
      "tb/reasm_tb_pkg.sv",
      "tb/reasm_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reorder +seed=2",
      "+test=overlap_first +seed=3",
      "+test=overlap_last +seed=4",
      "+test=window +seed=5",
      "+test=backpressure +seed=6",
      "+test=open_close +seed=7",
      "+test=core_reset +seed=8",
      "+test=ahb_reset +seed=9",
      "+test=registers +seed=10",
      "+test=line_rate +seed=11",
      "+test=cases"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reasm_model.py",
  "macros": [
    "reasm_slice",
    "reasm_delivery",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reasm_engine/config.mk",
    "sdc": [
      "constraints/reasm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
