// =============================================================================
// stub_control.sv
// Stimulus shared by the testbench and the unit stubs
// =============================================================================

package stub_control;

  // Sample input
  logic        overrun   = 1'b0;
  logic [15:0] time_sec  = 16'd0;
  logic [24:0] time_smp  = 25'd0;

  // Lanes, transform, lock and ionogram events
  logic [7:0]  lane_drop  = 8'd0;
  logic        frame_done = 1'b0;
  logic        ev_detect  = 1'b0;
  logic        ev_lost    = 1'b0;
  logic        ev_no_link = 1'b0;
  logic        ev_skip    = 1'b0;

  // Row words sent by the ionogram stub, bit 32 marks a header
  logic [32:0] row_words [0:4095];
  int          row_word_count = 0;
  int          row_words_sent = 0;
  int          credits        = 0;
  int          credit_pulses  = 0;

endpackage
