{
  "top": "pt_top",
  "files": [
    "build/quality_cut/src/rtl/pt_pkg.sv",
    "build/quality_cut/src/rtl/pt_top_pkg.sv",
    "build/quality_cut/src/rtl/clock_gate.sv",
    "build/quality_cut/src/rtl/reset_stage.sv",
    "build/quality_cut/src/rtl/reset_sync.sv",
    "build/quality_cut/src/rtl/sync_2ff.sv",
    "build/quality_cut/src/rtl/sram_1p_256x32.sv",
    "build/quality_cut/src/rtl/sram_2p_256x32.sv",
    "build/quality_cut/src/rtl/pt_round.sv",
    "build/quality_cut/src/rtl/pt_schedule.sv",
    "build/quality_cut/src/rtl/pt_tracker.sv",
    "build/quality_cut/src/rtl/pt_lane.sv",
    "build/quality_cut/src/rtl/pt_tile.sv",
    "build/quality_cut/src/rtl/pt_feeder.sv",
    "build/quality_cut/src/rtl/pt_holding.sv",
    "build/quality_cut/src/rtl/pt_sequencer.sv",
    "build/quality_cut/src/rtl/pt_output.sv",
    "build/quality_cut/src/rtl/pt_regs.sv",
    "build/quality_cut/src/rtl/pt_regport.sv",
    "build/quality_cut/src/rtl/pt_top.sv"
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
      "build/quality_cut/src/tb/reg_master.sv",
      "build/quality_cut/src/tb/pt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/quality_cut/src/tests/cases"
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
  "model": "build/quality_cut/src/model/ptmodel/top.py",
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
