{
  "top": "kilmar_css",
  "files": [
    "build/leaky/src/rtl/css_sram_512x64.sv",
    "build/leaky/src/rtl/css_sram_256x32.sv",
    "build/leaky/src/rtl/css_clock_gate.sv",
    "build/leaky/src/rtl/css_sync_ff.sv",
    "build/leaky/src/rtl/css_reset_sync.sv",
    "build/leaky/src/rtl/css_cdc_handshake.sv",
    "build/leaky/src/rtl/css_cdc_event.sv",
    "build/leaky/src/rtl/css_cdc_fifo.sv",
    "build/leaky/src/rtl/css_sample_in.sv",
    "build/leaky/src/rtl/css_sine_rom.sv",
    "build/leaky/src/rtl/css_lane_nco.sv",
    "build/leaky/src/rtl/css_lane_mixer.sv",
    "build/leaky/src/rtl/css_lane_cic.sv",
    "build/leaky/src/rtl/css_lane_control.sv",
    "build/leaky/src/rtl/css_lane_capture.sv",
    "build/leaky/src/rtl/css_lane.sv",
    "build/leaky/src/rtl/css_twiddle_rom.sv",
    "build/leaky/src/rtl/css_xform_merge.sv",
    "build/leaky/src/rtl/css_xform_butterfly.sv",
    "build/leaky/src/rtl/css_xform.sv",
    "build/leaky/src/rtl/css_detector_top4.sv",
    "build/leaky/src/rtl/css_detector.sv",
    "build/leaky/src/rtl/css_lock_divider.sv",
    "build/leaky/src/rtl/css_lock_multiplier.sv",
    "build/leaky/src/rtl/css_lock_table.sv",
    "build/leaky/src/rtl/css_lock.sv",
    "build/leaky/src/rtl/css_ionogram.sv",
    "build/leaky/src/rtl/css_row_fifo.sv",
    "build/leaky/src/rtl/css_sample_regs.sv",
    "build/leaky/src/rtl/css_host.sv",
    "build/leaky/src/rtl/kilmar_css.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kilmar_css_tb",
    "files": [
      "build/leaky/src/tb/kilmar_css_tb_pkg.sv",
      "build/leaky/src/tb/kilmar_css_ahb_monitor.sv",
      "build/leaky/src/tb/kilmar_css_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/leaky/src/tests/cases"
    ],
    "defines": [
      "CASE_DIR=\"build/leaky/src/tests/cases\""
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect_track",
      "+test=chirp_dwell",
      "+test=links_loss",
      "+test=ratio_change",
      "+test=ratio_clamp",
      "+test=registers",
      "+test=overrun",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep"
    ]
  },
  "spec": "build/leaky/src/doc/specification.rst",
  "model": "build/leaky/src/model/kilmar_css_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/leaky/src/constraints/kilmar_css_func.sdc",
      "constraints/kilmar_css_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Basejump STL bsg_dataflow library reference (round-robin arbiter, two-FIFO on single-port banks, compare-exchange sort network)"
    ]
  }
}
