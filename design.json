{
  "top": "cat_chip",
  "files": [
    "rtl/cat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div2.sv",
    "rtl/scan_out_mux.sv",
    "rtl/scan_enable_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_release.sv",
    "rtl/bank.sv",
    "rtl/beam_queue.sv",
    "rtl/beam_accum.sv",
    "rtl/beam_aligner.sv",
    "rtl/tilt_lane.sv",
    "rtl/search_ctrl.sv",
    "rtl/beam_engine.sv",
    "rtl/link_rx.sv",
    "rtl/link_parser.sv",
    "rtl/cfg_regs.sv",
    "rtl/out_tx.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/cat_core.sv",
    "rtl/cat_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cat_tb",
    "files": [
      "tb/bank_fault_pkg.sv",
      "tb/cat_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=hazards",
      "+test=overrun",
      "+test=search",
      "+test=tracking",
      "+test=saturation",
      "+test=overflow",
      "+test=resets",
      "+test=reset_min",
      "+test=mbist",
      "+test=tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cat_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cat_chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
