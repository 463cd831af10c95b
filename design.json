{
  "top": "lzd_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lzd_top_tb",
    "files": ["tb/lzd_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=copy_sweep",
      "+test=contexts",
      "+test=errors",
      "+test=many_blocks",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=copy_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lzd_model.py",
  "macros": ["fakeram_256x128", "lzd_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/lzd_top.mk", "sdc": ["constraints/lzd_top.func.sdc"]},
  "goal": {"figure": "bench_literal_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
