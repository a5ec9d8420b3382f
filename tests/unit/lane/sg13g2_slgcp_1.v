// =============================================================================
// sg13g2_slgcp_1.v
// Behavioral clock gate cell for unit simulation
// =============================================================================

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // Transparent while the clock is low; the latch is the point of the cell
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
