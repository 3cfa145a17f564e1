{
  "top": "rcs_top",
  "files": [
    "rtl/rcs_pkg.sv",
    "rtl/rcs_sync.sv",
    "rtl/rcs_reset_sync.sv",
    "rtl/rcs_clock_gate.sv",
    "rtl/rcs_sram_512x64.sv",
    "rtl/rcs_cdc_cfg.sv",
    "rtl/rcs_cdc_reg.sv",
    "rtl/rcs_irq.sv",
    "rtl/rcs_regs.sv",
    "rtl/rcs_ingress.sv",
    "rtl/rcs_egress.sv",
    "rtl/rcs_gold.sv",
    "rtl/rcs_cordic.sv",
    "rtl/rcs_lane.sv",
    "rtl/rcs_pilot_corr.sv",
    "rtl/rcs_detector.sv",
    "rtl/rcs_sequencer.sv",
    "rtl/rcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "fab_clk", "period_ns": 20.833, "target_ns": 20.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rcs_tb",
    "files": ["tb/rcs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ports",
      "+test=nacc",
      "+test=gate",
      "+test=framing",
      "+test=overlap",
      "+test=levels",
      "+test=saturation",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcs_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rcs_top.sdc"]},
  "goal": {"figure": "bench_decision_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["TS 36.211"]}
}
