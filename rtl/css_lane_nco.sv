// =============================================================================
// css_lane_nco.sv
// Phase, frequency and rate ring with sine lookup
// =============================================================================

module css_lane_nco (
  input  logic        clk,
  input  logic        run,
  input  logic        advance,
  input  logic        active,
  input  logic        start,
  input  logic        reload,
  input  logic        adjust,
  input  logic [47:0] command_f,
  input  logic [47:0] command_r,
  output logic [15:0] lo_cos,
  output logic [15:0] lo_sin
);

  // ===========================================================================
  // Phase ring
  // ===========================================================================

  // Entry 3 holds the context in its slot and entry 0 takes it back updated.
  // Idle contexts keep phase 0, so a context that starts finds LO(0) ready.
  logic [3:0][31:0] phase_q;
  logic [3:0][47:0] frequency_q;
  logic [3:0][47:0] rate_q;

  logic [47:0] frequency_now;
  logic [47:0] rate_now;
  logic [47:0] correction;
  logic [31:0] phase_next;
  logic [47:0] frequency_next;
  logic [47:0] rate_next;

  always_comb begin
    frequency_now = start ? command_f : frequency_q[3];
    rate_now      = start ? command_r : rate_q[3];
    correction    = adjust ? command_f : 48'd0;

    phase_next     = active ? phase_q[3] + frequency_now[47:16] : 32'd0;
    frequency_next = frequency_now + rate_now + correction;
    rate_next      = rate_now;
    if (reload) begin
      phase_next     = 32'd0;
      frequency_next = command_f;
      rate_next      = command_r;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      phase_q <= '0;
    end else if (advance) begin
      phase_q <= {phase_q[2:0], phase_next};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      frequency_q <= {frequency_q[2:0], frequency_next};
      rate_q      <= {rate_q[2:0], rate_next};
    end
  end

  // ===========================================================================
  // Sine and cosine
  // ===========================================================================

  // Table read as the phase leaves entry 0, sign applied next, and the
  // oscillator ready when the context reaches entry 3
  logic [9:0]  angle;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;

  assign angle     = phase_q[0][31:22];
  assign sin_index = angle[8] ? ~angle[7:0] : angle[7:0];
  assign cos_index = angle[8] ? angle[7:0] : ~angle[7:0];

  css_sine_rom u_sin_rom (
    .index (sin_index),
    .value (sin_magnitude)
  );

  css_sine_rom u_cos_rom (
    .index (cos_index),
    .value (cos_magnitude)
  );

  logic [14:0] sin_magnitude_q;
  logic [14:0] cos_magnitude_q;
  logic        sin_negative_q;
  logic        cos_negative_q;
  logic [15:0] sin_signed_q;
  logic [15:0] cos_signed_q;
  logic [15:0] sin_head_q;
  logic [15:0] cos_head_q;

  // While run is low the stages advance every clock and settle at LO(0)
  // three clocks after the phase ring clears.
  always_ff @(posedge clk) begin
    if (advance || !run) begin
      sin_magnitude_q <= sin_magnitude;
      cos_magnitude_q <= cos_magnitude;
      sin_negative_q  <= angle[9];
      cos_negative_q  <= angle[9] ^ angle[8];
      sin_signed_q    <= sin_negative_q ? -{1'b0, sin_magnitude_q} : {1'b0, sin_magnitude_q};
      cos_signed_q    <= cos_negative_q ? -{1'b0, cos_magnitude_q} : {1'b0, cos_magnitude_q};
      sin_head_q      <= sin_signed_q;
      cos_head_q      <= cos_signed_q;
    end
  end

  assign lo_cos = cos_head_q;
  assign lo_sin = sin_head_q;

endmodule
