{
  "top": "adana_mtk",
  "files": [
    "rtl/adana_mtk.sv",
    "rtl/bypass_line.sv",
    "rtl/centroid_div.sv",
    "rtl/cfg_regs.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/ibank.sv",
    "rtl/iso_clamp.sv",
    "rtl/mbist.sv",
    "rtl/port_in.sv",
    "rtl/port_out.sv",
    "rtl/pwr_seq.sv",
    "rtl/report_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/seed_ctl.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_slot.sv",
    "rtl/track_unit.sv",
    "rtl/trk_core.sv",
    "rtl/vbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adana_mtk_tb",
    "files": [
      "tb/adana_mtk_tb_pkg.sv",
      "tb/adana_mtk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=holdoff",
      "+test=bankconflict",
      "+test=track",
      "+test=seed",
      "+test=report",
      "+test=power",
      "+test=reset",
      "+test=config",
      "+test=bist",
      "+test=timewrap",
      "+test=votes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adana_mtk_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/adana_mtk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
