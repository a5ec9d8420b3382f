// =============================================================================
// css_lock_multiplier.sv
// Sequential shift-add multiplier, signed by unsigned
// =============================================================================

module css_lock_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] multiplicand,
  input  logic [47:0] multiplier,
  input  logic [5:0]  steps,
  output logic [16:0] product_high,
  output logic [47:0] product_low,
  output logic        done
);

  logic [5:0]  count_q;
  logic [16:0] multiplicand_q;
  logic [16:0] high_q;
  logic [47:0] low_q;
  logic [17:0] addend;
  logic [17:0] sum;

  // The multiplier shifts out of the bottom of the low word while the
  // product bits shift in at its top. After N steps the product is
  // {high, low[47:48-N]}.
  assign addend = low_q[0] ? {multiplicand_q[16], multiplicand_q} : '0;
  assign sum    = {high_q[16], high_q} + addend;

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

  // Partial product
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      high_q         <= '0;
      low_q          <= multiplier;
    end else if (count_q != '0) begin
      high_q <= sum[17:1];
      low_q  <= {sum[0], low_q[47:1]};
    end
  end

  assign product_high = high_q;
  assign product_low  = low_q;
  assign done         = (count_q == '0);

endmodule
