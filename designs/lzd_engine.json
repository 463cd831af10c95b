{
  "top": "lzd_engine",
  "files": [
    "rtl/lzd_sram_256x128.v",
    "rtl/lzd_range_decoder.v",
    "rtl/lzd_prob_store.v",
    "rtl/lzd_sequencer.v",
    "rtl/lzd_copier.v",
    "rtl/lzd_window.v",
    "rtl/lzd_engine.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lzd_top_tb",
    "files": [
      "rtl/lzd_clock_gate.v",
      "rtl/lzd_sync.v",
      "rtl/lzd_reset_sync.v",
      "rtl/lzd_input_buffer.v",
      "rtl/lzd_dispatcher.v",
      "rtl/lzd_merger.v",
      "rtl/lzd_apb_regs.v",
      "rtl/lzd_top.v",
      "tb/lzd_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": ["+test=workload", "+test=copy_sweep", "+test=contexts", "+test=errors", "+test=core_reset", "+test=copy_queue"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzd_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lzd_engine.mk", "sdc": ["constraints/lzd_engine.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
