// =============================================================================
// css_detector_top4.sv
// Compare-exchange list of the four largest sums
// =============================================================================

module css_detector_top4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert,
  input  logic [7:0]  candidate_bin,
  input  logic [15:0] candidate_sum,
  input  logic [23:0] threshold,
  output logic [31:0] peak_bins,
  output logic [63:0] peak_sums,
  output logic [2:0]  peak_count
);

  logic [3:0]        entry_valid;
  logic [3:0][7:0]   entry_bin;
  logic [3:0][15:0]  entry_sum;
  logic [3:0]        beats;
  logic              enters;

  // The candidate beats an entry only if strictly larger, so of equal sums
  // the lower bin, seen first, stays ahead.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      beats[entry] = !entry_valid[entry] || candidate_sum > entry_sum[entry];
    end
  end

  assign enters = insert && {8'd0, candidate_sum} > threshold && beats[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (enters) begin
      entry_valid <= {entry_valid[2:0], 1'b1};
    end
  end

  // Entries at and after the candidate's place move down one
  always_ff @(posedge clk) begin
    if (clear) begin
      entry_bin <= '0;
      entry_sum <= '0;
    end else if (enters) begin
      if (beats[0]) begin
        entry_bin[0] <= candidate_bin;
        entry_sum[0] <= candidate_sum;
      end
      for (int entry = 1; entry < 4; entry++) begin
        if (beats[entry - 1]) begin
          entry_bin[entry] <= entry_bin[entry - 1];
          entry_sum[entry] <= entry_sum[entry - 1];
        end else if (beats[entry]) begin
          entry_bin[entry] <= candidate_bin;
          entry_sum[entry] <= candidate_sum;
        end
      end
    end
  end

  assign peak_bins  = entry_bin;
  assign peak_sums  = entry_sum;
  assign peak_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
                      + 3'(entry_valid[3]);

endmodule
