{
  "top": "leine_acq",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x32.v",
    "rtl/sincos_table.v",
    "rtl/reg_port.v",
    "rtl/reg_bridge.v",
    "rtl/revision_bit.v",
    "rtl/cfg_regs.v",
    "rtl/loader.v",
    "rtl/sample_buffer.v",
    "rtl/sequencer.v",
    "rtl/dechirp_lane.v",
    "rtl/lane_crossbar.v",
    "rtl/accum_bank.v",
    "rtl/peak_detector.v",
    "rtl/leine_acq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leine_acq_tb",
    "files": [
      "tb/leine_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=stall",
      "+test=settings",
      "+test=registers",
      "+test=clip",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_reg_port",
      "+test=random_start +seed=1",
      "+test=random_start +seed=2",
      "+test=random_start +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/leine_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
