{
  "top": "sacele_tmu",
  "files": ["rtl/tmu_pkg.sv", "rtl/tmu_[!p]*.sv", "rtl/sacele_tmu.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sacele_tmu_tb",
    "files": ["tb/sacele_tmu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=tables",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=tracker_full",
      "+test=lost_completion",
      "+test=cases",
      "+test=stress +seed=1",
      "+test=retire_refused,retire_waiting,retire_order,fabric_release,reset_edges,fabric_reset_write,write_busy_slice,write_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": ["tmu_slice", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeram7_2048x39", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/sacele_tmu.func.sdc"]},
  "goal": {"figure": "bench_headers_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
