{
  "top": "store_queue",
  "files": [
    "build/b0/rtl/sq_pkg.sv",
    "build/b0/rtl/synchronizer.sv",
    "build/b0/rtl/clock_gate.sv",
    "build/b0/rtl/ram_32x46.sv",
    "build/b0/rtl/ram_64x64.sv",
    "build/b0/rtl/sq_reg_port.sv",
    "build/b0/rtl/sq_level_one.sv",
    "build/b0/rtl/sq_l1_search.sv",
    "build/b0/rtl/sq_filter.sv",
    "build/b0/rtl/sq_migration.sv",
    "build/b0/rtl/sq_l2_bank.sv",
    "build/b0/rtl/sq_probe.sv",
    "build/b0/rtl/sq_drain.sv",
    "build/b0/rtl/sq_commit.sv",
    "build/b0/rtl/store_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "store_queue_tb",
    "files": ["build/b0/tb/store_queue_tb.sv"],
    "inc": ["build/b0/tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +stepping=B0",
      "+test=reset_core +stepping=B0",
      "+test=reset_reg +stepping=B0",
      "+test=squash +stepping=B0",
      "+test=set_full +stepping=B0",
      "+test=backpressure +stepping=B0",
      "+test=watermark +stepping=B0",
      "+test=collisions +stepping=B0",
      "+test=arbitration +stepping=B0",
      "+test=ages +stepping=B0",
      "+test=random +seed=1 +stepping=B0",
      "+test=random +seed=2 +stepping=B0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/store_queue_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_stores_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementing Software-Hardware Cooperative Memory Disambiguation, Section 5, Table 1 (filter hash)"]}
}
