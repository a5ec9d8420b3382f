// =============================================================================
// css_lock_divider.sv
// Sequential restoring divider, one quotient bit a clock
// =============================================================================

module css_lock_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] remainder_init,
  input  logic [13:0] divisor,
  input  logic [5:0]  steps,
  output logic [34:0] quotient,
  output logic        done
);

  logic [5:0]  count_q;
  logic [13:0] remainder_q;
  logic [13:0] divisor_q;
  logic [34:0] quotient_q;
  logic [14:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 14 of a kept trial is always zero, because the remainder stays below
  // the divisor
  logic [15:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every dividend bit after the preloaded remainder is zero, so only the
  // remainder shifts. The remainder stays below the divisor.
  assign shifted = {remainder_q, 1'b0};
  assign trial   = {1'b0, shifted} - {2'b00, divisor_q};

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= steps;
    end else if (count_q != '0) begin
      count_q <= count_q - 6'd1;
    end
  end

  // Remainder and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= remainder_init;
      divisor_q   <= divisor;
      quotient_q  <= '0;
    end else if (count_q != '0) begin
      if (trial[15]) begin
        remainder_q <= shifted[13:0];
        quotient_q  <= {quotient_q[33:0], 1'b0};
      end else begin
        remainder_q <= trial[13:0];
        quotient_q  <= {quotient_q[33:0], 1'b1};
      end
    end
  end

  assign quotient = quotient_q;
  assign done     = (count_q == '0);

endmodule
