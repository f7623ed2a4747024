{
  "top": "dse_slice",
  "files": [
    "rtl/dse_pkg.sv",
    "rtl/dse_clock_gate.sv",
    "rtl/dse_cost_node.sv",
    "rtl/dse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "dse_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/dse_sync.sv",
      "rtl/dse_sram_sp.sv",
      "rtl/dse_sram_tp.sv",
      "rtl/dse_pixel_fifo.sv",
      "rtl/dse_census.sv",
      "rtl/dse_row_store.sv",
      "rtl/dse_pass_sequencer.sv",
      "rtl/dse_ref_broadcast.sv",
      "rtl/dse_merge.sv",
      "rtl/dse_post.sv",
      "rtl/dse_ahb_regs.sv",
      "rtl/dse_top.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stale_targets",
      "+test=slow_ready_60",
      "+test=slow_ready_40",
      "+test=resets",
      "+test=edge_disparities",
      "+test=ahb",
      "+test=config",
      "+test=row_abort",
      "+test=capture",
      "+test=pixel_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dse_slice/setup.tcl", "sdc": ["constraints/dse_slice/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Automatic Optimization of Hardware Accelerators for Image Processing, Section IV.A and Figure 4"]}
}
