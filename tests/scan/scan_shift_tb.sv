// =============================================================================
// scan_shift_tb.sv
// Scan shift test of the placed netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int   CHAINS = 32;
  localparam real  PERIOD = 40.0;
  localparam int   EXTRA  = 64;

  logic        clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  int          length [CHAINS];
  int          longest;
  int          pattern_length;
  int          errors [CHAINS];
  int          checked [CHAINS];
  logic [31:0] state [CHAINS];
  bit          pattern [CHAINS][];
  string       length_file;

  always #(PERIOD / 2.0) clk = ~clk;

  // Shift mode with both resets released and every other input idle
  kilmar_css dut (
    .clk_sample    (clk),
    .clk_fabric    (clk),
    .rst_sample_n  (1'b1),
    .rst_fabric_n  (1'b1),
    .smp_valid     (1'b0),
    .smp_i         (16'd0),
    .smp_q         (16'd0),
    .smp_pps       (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_mode     (1'b1),
    .scan_out      (scan_out)
  );

  // Patterns
  // Each chain gets its own xorshift sequence, so a chain that returns
  // another chain's bits or its own bits shifted by any amount fails.
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $error("no +lengths=FILE given");
      $finish;
    end
    $readmemh(length_file, length);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $error("chain %0d has no length in %s", chain, length_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = longest + EXTRA;

    foreach (pattern[chain]) begin
      pattern[chain] = new[pattern_length];
      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][bit_index] = state[chain][0];
      end
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Shift
    // After rising edge n the last flop of a chain of length L holds the
    // bit driven before edge n - L + 1, so outputs are read at the falling
    // edge and the next bit is driven right after.
    foreach (pattern[chain])
      scan_in[chain] = pattern[chain][0];

    for (int edge_count = 0; edge_count < pattern_length + longest; edge_count++) begin
      @(negedge clk);
      foreach (pattern[chain]) begin
        automatic int index = edge_count - length[chain] + 1;
        if (index >= 0 && index < pattern_length) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][index]) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d out as %b, expected %b",
                       chain, index, scan_out[chain], pattern[chain][index]);
            errors[chain]++;
          end
        end
      end
      foreach (pattern[chain])
        scan_in[chain] = (edge_count + 1 < pattern_length) ? pattern[chain][edge_count + 1] : 1'b0;
    end

    // Results
    begin
      automatic int failed = 0;
      foreach (errors[chain]) begin
        $display("chain %2d  length %4d  bits %4d  errors %4d  %s", chain, length[chain],
                 checked[chain], errors[chain],
                 (errors[chain] == 0 && checked[chain] == pattern_length) ? "PASS" : "FAIL");
        if (errors[chain] != 0 || checked[chain] != pattern_length)
          failed++;
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, pattern_length);
      else
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
