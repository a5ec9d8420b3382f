// =============================================================================
// css_lane_mixer.sv
// Complex mixer, three register stages
// =============================================================================

module css_lane_mixer (
  input  logic        clk,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] lo_cos,
  input  logic [15:0] lo_sin,
  output logic [17:0] mixed_i,
  output logic [17:0] mixed_q
);

  // ===========================================================================
  // Stage 1: 16 x 8 partial products
  // ===========================================================================

  // Each 16 x 16 product is split at bit 8 of the oscillator word
  function automatic logic signed [24:0] times_low(input logic [15:0] sample, input logic [7:0] lo_low);
    return $signed(sample) * $signed({1'b0, lo_low});
  endfunction

  function automatic logic signed [23:0] times_high(input logic [15:0] sample, input logic [7:0] lo_high);
    return $signed(sample) * $signed(lo_high);
  endfunction

  logic signed [24:0] i_cos_low_q;
  logic signed [23:0] i_cos_high_q;
  logic signed [24:0] q_sin_low_q;
  logic signed [23:0] q_sin_high_q;
  logic signed [24:0] q_cos_low_q;
  logic signed [23:0] q_cos_high_q;
  logic signed [24:0] i_sin_low_q;
  logic signed [23:0] i_sin_high_q;

  always_ff @(posedge clk) begin
    i_cos_low_q  <= times_low(sample_i, lo_cos[7:0]);
    i_cos_high_q <= times_high(sample_i, lo_cos[15:8]);
    q_sin_low_q  <= times_low(sample_q, lo_sin[7:0]);
    q_sin_high_q <= times_high(sample_q, lo_sin[15:8]);
    q_cos_low_q  <= times_low(sample_q, lo_cos[7:0]);
    q_cos_high_q <= times_high(sample_q, lo_cos[15:8]);
    i_sin_low_q  <= times_low(sample_i, lo_sin[7:0]);
    i_sin_high_q <= times_high(sample_i, lo_sin[15:8]);
  end

  // ===========================================================================
  // Stage 2: partial sums
  // ===========================================================================

  // yi takes x_i*cos + x_q*sin, yq takes x_q*cos - x_i*sin
  logic signed [25:0] real_low_q;
  logic signed [24:0] real_high_q;
  logic signed [25:0] imag_low_q;
  logic signed [24:0] imag_high_q;

  always_ff @(posedge clk) begin
    real_low_q  <= 26'(i_cos_low_q) + 26'(q_sin_low_q);
    real_high_q <= 25'(i_cos_high_q) + 25'(q_sin_high_q);
    imag_low_q  <= 26'(q_cos_low_q) - 26'(i_sin_low_q);
    imag_high_q <= 25'(q_cos_high_q) - 25'(i_sin_high_q);
  end

  // ===========================================================================
  // Stage 3: recombine and round
  // ===========================================================================

  // The rounding keeps bits 32:15 of the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_sum = (33'(real_high_q) <<< 8) + 33'(real_low_q) + 33'sd16384;
  assign imag_sum = (33'(imag_high_q) <<< 8) + 33'(imag_low_q) + 33'sd16384;

  always_ff @(posedge clk) begin
    mixed_i <= real_sum[32:15];
    mixed_q <= imag_sum[32:15];
  end

endmodule
