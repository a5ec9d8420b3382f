// =============================================================================
// css_reset_sync.sv
// Reset synchronizer with scan bypass
// =============================================================================

module css_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_en,
  output logic rst_out_n
);

  logic released_n;

  // Asserted asynchronously, released after two clocks
  css_sync_ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released_n)
  );

  // Scan holds the reset released so that shift reaches every flop
  assign rst_out_n = released_n | test_en;

endmodule
