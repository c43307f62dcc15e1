{
  "top": "reasm_slice",
  "files": [
    "rtl/reasm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/*slice*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "reasm_engine_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/*delivery*.sv",
      "rtl/top_*.sv",
      "rtl/reasm_engine.sv",
      "tb/reasm_tb_if.sv",
      "tb/reasm_model_pkg.sv",
      "tb/reasm_tb_pkg.sv",
      "tb/reasm_engine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[0].u_slice",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reasm_slice/config.mk",
    "sdc": [
      "constraints/reasm_slice.sdc"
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
