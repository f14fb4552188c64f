{
  "top": "dmx_top",
  "files": [
    "rtl/dmx_pkg.sv",
    "rtl/dmx_grade.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/adc_capture.sv",
    "rtl/commutator.sv",
    "rtl/apf_section.sv",
    "rtl/delay_branch.sv",
    "rtl/dft8.sv",
    "rtl/frame_buffer.sv",
    "rtl/snapshot.sv",
    "rtl/frame_timing.sv",
    "rtl/coef_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/mbist.sv",
    "rtl/dmx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmx_tb",
    "files": [
      "tb/dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=gaps",
      "+test=saturation",
      "+test=syncs",
      "+test=delays",
      "+test=commit",
      "+test=settings",
      "+test=main_reset,read_reset,short_reset",
      "+test=fab_reset",
      "+test=snapshot,capture_flags",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dmx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
