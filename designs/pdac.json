{
  "top": "pda",
  "files": [
    "rtl/pda_clock_gate.sv",
    "rtl/pda_sync.sv",
    "rtl/pda_reset_sync.sv",
    "rtl/pda_sram_2p.sv",
    "rtl/pda_apb_bridge.sv",
    "rtl/pda_regs.sv",
    "rtl/pda_capture.sv",
    "rtl/pda_control.sv",
    "rtl/pda_lane.sv",
    "rtl/pda_window.sv",
    "rtl/pda_reduce.sv",
    "rtl/pda_labeler.sv",
    "rtl/pda_result.sv",
    "rtl/pda.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pda_tb",
    "files": ["model/pda_model_pkg.sv", "tb/pda_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=labels",
      "+test=extremes",
      "+test=framing",
      "+test=defects",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=random +seed=5",
      "+test=random +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pda_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pdac.mk", "sdc": ["constraints/pdac_func.sdc"]},
  "goal": {"figure": "bench_analysis_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
