// ============================================================================
// kilmar_css_ahb_monitor.sv
// AHB-Lite response checks on the scanner slave
// ============================================================================

module kilmar_css_ahb_monitor #(
  parameter int MAX_WAITS = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  output int         errors,
  output int         transfers
);

  logic data_phase;
  logic error_first;
  logic reset_held = 1'b0;
  logic armed      = 1'b0;
  int   waits;

  initial begin
    errors    = 0;
    transfers = 0;
  end

  task automatic report(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t ns ahb monitor: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Response checks, one cycle at a time
  // --------------------------------------------------------------------------

  // Nothing is judged before the first reset has acted
  always @(negedge rst_n)
    armed <= 1'b1;

  // Sampled like flip-flops, so every value is the one before the edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !armed) begin
      data_phase  <= 1'b0;
      error_first <= 1'b0;
      waits       <= 0;
    end else begin
      if (!data_phase && (!hreadyout || hresp))
        report($sformatf("response outside a data phase (hreadyout %0b hresp %0b)", hreadyout, hresp));

      if (error_first && !(hresp && hreadyout))
        report($sformatf("ERROR response not completed in its second cycle (hreadyout %0b hresp %0b)",
                         hreadyout, hresp));

      if (hresp && hreadyout && !error_first)
        report("ERROR response ended without its first cycle");

      if (data_phase && !hreadyout) begin
        if (waits == MAX_WAITS)
          report($sformatf("hreadyout held low for more than %0d cycles", MAX_WAITS));
        waits <= waits + 1;
      end else begin
        waits <= 0;
      end

      if (data_phase && hreadyout)
        transfers++;

      error_first <= hresp && !hreadyout;
      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs in reset
  // --------------------------------------------------------------------------

  // Judged once the reset has been seen at two edges, so an edge that meets
  // the asynchronous assertion is left out
  always @(posedge clk) begin
    if (!rst_n && reset_held && (!hreadyout || hresp))
      report($sformatf("slave not ready in reset (hreadyout %0b hresp %0b)", hreadyout, hresp));
    reset_held <= !rst_n;
  end

endmodule
