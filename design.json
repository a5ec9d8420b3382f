{
  "top": "kilmar_css",
  "files": [
    "rtl/css_sram_512x64.sv",
    "rtl/css_sram_256x32.sv",
    "rtl/css_clock_gate.sv",
    "rtl/css_sync_ff.sv",
    "rtl/css_reset_sync.sv",
    "rtl/css_cdc_handshake.sv",
    "rtl/css_cdc_event.sv",
    "rtl/css_cdc_fifo.sv",
    "rtl/css_sample_in.sv",
    "rtl/css_sine_rom.sv",
    "rtl/css_lane_nco.sv",
    "rtl/css_lane_mixer.sv",
    "rtl/css_lane_cic.sv",
    "rtl/css_lane_control.sv",
    "rtl/css_lane_capture.sv",
    "rtl/css_lane.sv",
    "rtl/css_twiddle_rom.sv",
    "rtl/css_xform_merge.sv",
    "rtl/css_xform_butterfly.sv",
    "rtl/css_xform.sv",
    "rtl/css_detector_top4.sv",
    "rtl/css_detector.sv",
    "rtl/css_lock_divider.sv",
    "rtl/css_lock_multiplier.sv",
    "rtl/css_lock_table.sv",
    "rtl/css_lock.sv",
    "rtl/css_ionogram.sv",
    "rtl/css_row_fifo.sv",
    "rtl/css_sample_regs.sv",
    "rtl/css_host.sv",
    "rtl/kilmar_css.sv"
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
      "tb/kilmar_css_tb_pkg.sv",
      "tb/kilmar_css_ahb_monitor.sv",
      "tb/kilmar_css_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "spec": "doc/specification.rst",
  "model": "model/kilmar_css_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kilmar_css_func.sdc",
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
