{
  "top": "rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_icg.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_rst_sync.sv",
    "rtl/rob_buf_ram.sv",
    "rtl/rob_flow_ram.sv",
    "rtl/rob_sched_ram.sv",
    "rtl/rob_ts_capture.sv",
    "rtl/rob_hole_timer.sv",
    "rtl/rob_tracker.sv",
    "rtl/rob_arbiter.sv",
    "rtl/rob_ingress.sv",
    "rtl/rob_cell_buffer.sv",
    "rtl/rob_egress.sv",
    "rtl/rob_flow_table.sv",
    "rtl/rob_config.sv",
    "rtl/rob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_ts", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_ts_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rob_tb",
    "files": ["tb/rob_ref.sv", "tb/rob_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_source",
      "+test=window",
      "+test=holes",
      "+test=config",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ts",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_ref.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/rob_func.sdc"]},
  "goal": {"figure": "bench_out_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
