{
  "top": "olingo_cse",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_axi_slave.sv",
    "rtl/cse_bist_mux.sv",
    "rtl/cse_capture.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_clock_mux.sv",
    "rtl/cse_combiner.sv",
    "rtl/cse_lane.sv",
    "rtl/cse_midamble.sv",
    "rtl/cse_passthrough.sv",
    "rtl/cse_phase.sv",
    "rtl/cse_regs.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sample_in.sv",
    "rtl/cse_score.sv",
    "rtl/cse_segment_file.sv",
    "rtl/cse_sram_512x64.sv",
    "rtl/cse_sweep_ctrl.sv",
    "rtl/cse_syncdl_rom.sv",
    "rtl/cse_window.sv",
    "rtl/olingo_cse.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "aclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olingo_cse_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/passthrough_check.sv",
      "tb/olingo_cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep_end",
      "+test=passthrough",
      "+test=midamble",
      "+test=resets",
      "+test=bist",
      "+test=wrap",
      "+test=overrun",
      "+test=limits",
      "+test=registers",
      "+test=restart",
      "+test=strobe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olingo_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
