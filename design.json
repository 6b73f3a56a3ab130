{
  "top": "cowbird_enc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/level_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_reorder.sv",
    "rtl/sram_table.sv",
    "rtl/bin_coder.sv",
    "rtl/interleaver.sv",
    "rtl/context_loop.sv",
    "rtl/lane_context.sv",
    "rtl/lane_window.sv",
    "rtl/lane_scan.sv",
    "rtl/lane.sv",
    "rtl/coef_ingest.sv",
    "rtl/scheduler.sv",
    "rtl/cfg_regs.sv",
    "rtl/out_merger.sv",
    "rtl/cowbird_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowbird_enc_tb",
    "files": [
      "tb/cowbird_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=stalls +seed=1",
      "+test=fullbuffer",
      "+test=skew",
      "+test=drops,lanes_busy",
      "+test=runstate",
      "+test=overlap",
      "+test=core_reset,reset_access",
      "+test=resync",
      "+test=abort",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cowbird_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
