{
  "top": "dmx_top",
  "files": [
    "build/rev_b/src/rtl/dmx_pkg.sv",
    "build/rev_b/src/rtl/dmx_grade.sv",
    "build/rev_b/src/rtl/clock_gate.sv",
    "build/rev_b/src/rtl/sync_bit.sv",
    "build/rev_b/src/rtl/reset_sync.sv",
    "build/rev_b/src/rtl/sram_256x32.sv",
    "build/rev_b/src/rtl/sram_256x48.sv",
    "build/rev_b/src/rtl/adc_capture.sv",
    "build/rev_b/src/rtl/commutator.sv",
    "build/rev_b/src/rtl/apf_section.sv",
    "build/rev_b/src/rtl/delay_branch.sv",
    "build/rev_b/src/rtl/dft8.sv",
    "build/rev_b/src/rtl/frame_buffer.sv",
    "build/rev_b/src/rtl/snapshot.sv",
    "build/rev_b/src/rtl/frame_timing.sv",
    "build/rev_b/src/rtl/coef_ctrl.sv",
    "build/rev_b/src/rtl/ahb_regs.sv",
    "build/rev_b/src/rtl/mbist.sv",
    "build/rev_b/src/rtl/dmx_top.sv"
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
      "build/rev_b/src/tb/dmx_tb.sv"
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
      "+test=main_reset,read_reset,short_reset,pending_reset",
      "+test=fab_reset",
      "+test=snapshot,capture_flags",
      "+test=deferred,mbist"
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
