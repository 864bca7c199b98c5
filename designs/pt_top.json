{
  "top": "pt_top",
  "files": [
    "rtl/pt_pkg.sv",
    "rtl/pt_top_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pt_round.sv",
    "rtl/pt_schedule.sv",
    "rtl/pt_tracker.sv",
    "rtl/pt_lane.sv",
    "rtl/pt_tile.sv",
    "rtl/pt_feeder.sv",
    "rtl/pt_holding.sv",
    "rtl/pt_sequencer.sv",
    "rtl/pt_output.sv",
    "rtl/pt_regs.sv",
    "rtl/pt_regport.sv",
    "rtl/pt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pt_top_tb",
    "files": [
      "tb/reg_master.sv",
      "tb/pt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=overrun",
      "+test=align",
      "+test=fill",
      "+test=stop",
      "+test=regmap",
      "+test=reset",
      "+test=rank",
      "+test=quality"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ptmodel/top.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "pt_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_pt_top.tcl",
    "sdc": [
      "constraints/pt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
