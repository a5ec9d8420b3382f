rtl/css_sram_512x64.sv
rtl/css_sram_256x32.sv
rtl/css_clock_gate.sv
rtl/css_sync_ff.sv
rtl/css_reset_sync.sv
rtl/css_cdc_handshake.sv
rtl/css_cdc_event.sv
rtl/css_cdc_fifo.sv
rtl/css_sample_in.sv
rtl/css_sine_rom.sv
rtl/css_lane_nco.sv
rtl/css_lane_mixer.sv
rtl/css_lane_cic.sv
rtl/css_lane_control.sv
rtl/css_lane_capture.sv
rtl/css_lane.sv
rtl/css_twiddle_rom.sv
rtl/css_xform_merge.sv
rtl/css_xform_butterfly.sv
rtl/css_xform.sv
rtl/css_detector_top4.sv
rtl/css_detector.sv
rtl/css_lock_divider.sv
rtl/css_lock_multiplier.sv
rtl/css_lock_table.sv
rtl/css_lock.sv
rtl/css_ionogram.sv
rtl/css_row_fifo.sv
rtl/css_sample_regs.sv
rtl/css_host.sv
rtl/kilmar_css.sv
