{
  "top": "dse_top",
  "files": [
    "build/dse_top_eco1/src/rtl/dse_pkg.sv",
    "build/dse_top_eco1/src/rtl/dse_sync.sv",
    "build/dse_top_eco1/src/rtl/dse_clock_gate.sv",
    "build/dse_top_eco1/src/rtl/dse_sram_sp.sv",
    "build/dse_top_eco1/src/rtl/dse_sram_tp.sv",
    "build/dse_top_eco1/src/rtl/dse_cost_node.sv",
    "build/dse_top_eco1/src/rtl/dse_slice.sv",
    "build/dse_top_eco1/src/rtl/dse_pixel_fifo.sv",
    "build/dse_top_eco1/src/rtl/dse_census.sv",
    "build/dse_top_eco1/src/rtl/dse_row_store.sv",
    "build/dse_top_eco1/src/rtl/dse_pass_sequencer.sv",
    "build/dse_top_eco1/src/rtl/dse_ref_broadcast.sv",
    "build/dse_top_eco1/src/rtl/dse_merge.sv",
    "build/dse_top_eco1/src/rtl/dse_post.sv",
    "build/dse_top_eco1/src/rtl/dse_ahb_regs.sv",
    "build/dse_top_eco1/src/rtl/dse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_pix", "period_ns": 26.936, "target_ns": 26.936},
    {"port": "hclk", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dse_tb",
    "files": ["build/dse_top_eco1/src/tb/dse_tb.sv"],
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
  "model": "build/dse_top_eco1/src/model/dse_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "dse_slice"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dse_top/setup.tcl", "sdc": ["constraints/dse_top/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Automatic Optimization of Hardware Accelerators for Image Processing, Section IV.A and Figure 4"]}
}
