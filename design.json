{
  "top": "store_queue",
  "files": [
    "rtl/sq_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_32x46.sv",
    "rtl/ram_64x64.sv",
    "rtl/sq_reg_port.sv",
    "rtl/sq_level_one.sv",
    "rtl/sq_l1_search.sv",
    "rtl/sq_filter.sv",
    "rtl/sq_migration.sv",
    "rtl/sq_l2_bank.sv",
    "rtl/sq_probe.sv",
    "rtl/sq_drain.sv",
    "rtl/sq_commit.sv",
    "rtl/store_queue.sv"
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
    "files": ["tb/store_queue_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=squash",
      "+test=set_full",
      "+test=backpressure",
      "+test=watermark",
      "+test=collisions",
      "+test=arbitration",
      "+test=ages",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/store_queue_model.py",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_stores_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementing Software-Hardware Cooperative Memory Disambiguation, Section 5, Table 1 (filter hash)"]}
}
