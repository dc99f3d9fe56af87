{
  "top": "wetherby_eq",
  "files": [
    "rtl/weq_clock_gate.sv",
    "rtl/weq_sync.sv",
    "rtl/weq_rst_sync.sv",
    "rtl/weq_ram256x48.sv",
    "rtl/weq_ram256x32.sv",
    "rtl/weq_intake.sv",
    "rtl/weq_sched.sv",
    "rtl/weq_burst_read.sv",
    "rtl/weq_hyp_reference.sv",
    "rtl/weq_hyp_lane.sv",
    "rtl/weq_hyp_engine.sv",
    "rtl/weq_detect.sv",
    "rtl/weq_trellis_rotate.sv",
    "rtl/weq_trellis_multiply.sv",
    "rtl/weq_trellis_front.sv",
    "rtl/weq_trellis_setup.sv",
    "rtl/weq_trellis_lanes.sv",
    "rtl/weq_trellis_energy.sv",
    "rtl/weq_trellis_residual.sv",
    "rtl/weq_trellis_slice.sv",
    "rtl/weq_trellis_acs.sv",
    "rtl/weq_trellis.sv",
    "rtl/weq_traceback.sv",
    "rtl/weq_out.sv",
    "rtl/weq_regs.sv",
    "rtl/weq_cdc_bridge.sv",
    "rtl/weq_ahb.sv",
    "rtl/wetherby_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wetherby_eq_tb",
    "files": [
      "tb/wetherby_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=idle",
      "+test=status_busy",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=ahb_reset_next",
      "+test=tables",
      "+test=framing",
      "+test=cases",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/weq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wetherby_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
