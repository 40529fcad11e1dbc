{
  "top": "ixr",
  "files": [
    "rtl/ixr_pkg.sv",
    "rtl/ixr.sv",
    "rtl/ixr_clock_gate.sv",
    "rtl/ixr_collect.sv",
    "rtl/ixr_core_config.sv",
    "rtl/ixr_detect.sv",
    "rtl/ixr_dispatch.sv",
    "rtl/ixr_engine.sv",
    "rtl/ixr_lane.sv",
    "rtl/ixr_lane_gap.sv",
    "rtl/ixr_lane_mbist.sv",
    "rtl/ixr_lane_output.sv",
    "rtl/ixr_lane_results.sv",
    "rtl/ixr_lane_sequencer.sv",
    "rtl/ixr_link_fifo.sv",
    "rtl/ixr_mbist.sv",
    "rtl/ixr_monitor.sv",
    "rtl/ixr_regs.sv",
    "rtl/ixr_reset_sync.sv",
    "rtl/ixr_sram_512x32.sv",
    "rtl/ixr_sram_512x64.sv",
    "rtl/ixr_sync.sv",
    "rtl/ixr_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ixr_tb",
    "files": [
      "tb/ixr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min",
      "+test=backpressure",
      "+test=policing",
      "+test=ridges",
      "+test=commit_header",
      "+test=bist_traffic",
      "+test=ahb_tap",
      "+test=slow_source",
      "+test=bist_faults",
      "+test=history_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ixr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "ixr_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ixr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
