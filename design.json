{
  "top": "kerry_ce",
  "files": [
    "rtl/kce_clock_gate.sv",
    "rtl/kce_sync.sv",
    "rtl/kce_reset_sync.sv",
    "rtl/kce_sram_head.sv",
    "rtl/kce_sram_link.sv",
    "rtl/kce_sram_history.sv",
    "rtl/kce_input.sv",
    "rtl/kce_hash.sv",
    "rtl/kce_head.sv",
    "rtl/kce_chain.sv",
    "rtl/kce_link.sv",
    "rtl/kce_history.sv",
    "rtl/kce_compare.sv",
    "rtl/kce_select.sv",
    "rtl/kce_pack.sv",
    "rtl/kce_regs.sv",
    "rtl/kce_reg_port.sv",
    "rtl/kerry_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kerry_ce_tb",
    "files": ["model/kce_workload_pkg.sv", "model/kce_model_pkg.sv", "tb/kce_tb_decoder_pkg.sv", "tb/kerry_ce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=records",
      "+test=limits",
      "+test=schemes",
      "+test=controls",
      "+test=latency",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kce_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
