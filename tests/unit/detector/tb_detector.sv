// =============================================================================
// tb_detector.sv
// Unit test of the detector
// =============================================================================

`timescale 1ns / 1ps

module tb_detector;

  localparam int LANES = 3;
  localparam int BINS  = 8448;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        run;
  logic [4:0]  det_shift;
  logic [7:0]  thresh_factor;
  logic [4:0]  track_window;
  logic        in_valid;
  logic [4:0]  in_ctx;
  logic [5:0]  in_tag;
  logic [7:0]  in_bin;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        pw_valid;
  logic [4:0]  pw_ctx;
  logic [5:0]  pw_tag;
  logic [7:0]  pw_bin;
  logic [23:0] pw_power;
  logic        sr_valid;
  logic [4:0]  sr_ctx;
  logic [2:0]  sr_count;
  logic [31:0] sr_bin;
  logic [63:0] sr_sum;
  logic [15:0] sr_floor;
  logic        tr_valid;
  logic [4:0]  tr_ctx;
  logic [7:0]  tr_offset;
  logic [12:0] tr_pm;
  logic [12:0] tr_p0;
  logic [12:0] tr_pp;
  logic        tr_above;

  always #4 clk = ~clk;

  css_detector #(
    .LANES (LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .run           (run),
    .det_shift     (det_shift),
    .thresh_factor (thresh_factor),
    .track_window  (track_window),
    .in_valid      (in_valid),
    .in_ctx        (in_ctx),
    .in_tag        (in_tag),
    .in_bin        (in_bin),
    .in_i          (in_i),
    .in_q          (in_q),
    .pw_valid      (pw_valid),
    .pw_ctx        (pw_ctx),
    .pw_tag        (pw_tag),
    .pw_bin        (pw_bin),
    .pw_power      (pw_power),
    .sr_valid      (sr_valid),
    .sr_ctx        (sr_ctx),
    .sr_count      (sr_count),
    .sr_bin        (sr_bin),
    .sr_sum        (sr_sum),
    .sr_floor      (sr_floor),
    .tr_valid      (tr_valid),
    .tr_ctx        (tr_ctx),
    .tr_offset     (tr_offset),
    .tr_pm         (tr_pm),
    .tr_p0         (tr_p0),
    .tr_pp         (tr_pp),
    .tr_above      (tr_above)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [71:0]  stream   [BINS];
  logic [47:0]  powers   [BINS];
  logic [123:0] searches [3];
  logic [67:0]  tracks   [5];
  logic [7:0]   config_values [3];

  int checks   = 0;
  int failures = 0;

  function automatic void check(bit passed, string what);
    checks++;
    if (!passed) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  initial begin
    $readmemh("detector_in.hex", stream);
    $readmemh("detector_pw.hex", powers);
    $readmemh("detector_sr.hex", searches);
    $readmemh("detector_tr.hex", tracks);
    $readmemh("detector_config.hex", config_values);
    if ($test$plusargs("corrupt")) begin
      searches[0][20] = !searches[0][20];
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  int power_index  = 0;
  int power_errors = 0;
  int search_index = 0;
  int track_index  = 0;
  int last_frame_end;
  int both_results = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      power_index = 0;
    end else if (pw_valid) begin
      if ({3'd0, pw_ctx, 2'd0, pw_tag, pw_bin, pw_power} != powers[power_index]) begin
        if (power_errors < 5) begin
          $display("ERROR: power %0d is %02x %02x %02x %06x, expected %012x", power_index,
                   pw_ctx, pw_tag, pw_bin, pw_power, powers[power_index]);
        end
        power_errors++;
      end
      if (pw_bin == 8'd255) begin
        last_frame_end = int'($time / 8);
      end
      power_index++;
    end

    if (rst_n && sr_valid) begin
      automatic logic [123:0] seen = {3'd0, sr_ctx, 1'b0, sr_count, sr_bin, sr_sum, sr_floor};
      check(search_index < 3 && seen == searches[search_index],
            $sformatf("search result %0d: %031x, expected %031x", search_index, seen,
                      searches[search_index]));
      $display("search result %0d: %0d clocks after the last power of its frame", search_index,
               int'($time / 8) - last_frame_end);
      search_index++;
    end

    if (rst_n && tr_valid) begin
      automatic logic [67:0] seen = {3'd0, tr_ctx, tr_offset, 3'd0, tr_pm, 3'd0, tr_p0,
                                     3'd0, tr_pp, 3'd0, tr_above};
      check(track_index < 5 && seen == tracks[track_index],
            $sformatf("track result %0d: %017x, expected %017x", track_index, seen,
                      tracks[track_index]));
      track_index++;
    end

    if (rst_n && sr_valid && tr_valid) begin
      both_results++;
    end
  end

  int idle_edges = 0;
  bit count_idle = 1'b0;

  always @(posedge u_dut.det_clk) begin
    if (count_idle) begin
      idle_edges++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    rst_n         = 1'b0;
    run           = 1'b0;
    in_valid      = 1'b0;
    in_ctx        = '0;
    in_tag        = '0;
    in_bin        = '0;
    in_i          = '0;
    in_q          = '0;
    det_shift     = config_values[0][4:0];
    thresh_factor = config_values[1];
    track_window  = config_values[2][4:0];
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    run = 1'b1;

    // Bins as the engine sends them, a pulse with the data held until the next
    for (int index = 0; index < BINS; index++) begin
      automatic int wait_clocks = int'(stream[index][71:56]);
      if ($test$plusargs("early") && index == 1000) begin
        wait_clocks = 1;
      end
      if ($test$plusargs("slow") && index == 516) begin
        wait_clocks = 3;
      end
      repeat (wait_clocks - 1) @(posedge clk);
      in_valid <= 1'b1;
      in_ctx   <= stream[index][52:48];
      in_tag   <= stream[index][45:40];
      in_bin   <= stream[index][39:32];
      in_i     <= stream[index][31:16];
      in_q     <= stream[index][15:0];
      @(posedge clk);
      in_valid <= 1'b0;
    end

    repeat (600) @(posedge clk);
    count_idle = 1'b1;
    repeat (50) @(posedge clk);
    count_idle = 1'b0;

    check(power_errors == 0, $sformatf("%0d wrong powers", power_errors));
    check(power_index == BINS, $sformatf("%0d powers out", power_index));
    check(search_index == 3, $sformatf("%0d search results", search_index));
    check(track_index == 5, $sformatf("%0d track results", track_index));
    check(both_results == 0, "one result a clock");
    check(idle_edges == 0, $sformatf("%0d detector clock edges while idle", idle_edges));
    $display("detector: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "detector unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "timeout");
  end

endmodule
