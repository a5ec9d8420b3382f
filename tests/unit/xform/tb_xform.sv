// =============================================================================
// tb_xform.sv
// Unit test of the transform engine
// =============================================================================

`timescale 1ns / 1ps

module tb_xform;

  localparam int LANES  = 3;
  localparam int CTX    = 4 * LANES;
  localparam int FRAMES = 13;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                run;
  logic [CTX-1:0]      req;
  logic [6*CTX-1:0]    tags;
  logic                grant_valid;
  logic [4:0]          grant_ctx;
  logic                rd_valid;
  logic [63:0]         rd_data;
  logic                out_valid;
  logic [4:0]          out_ctx;
  logic [5:0]          out_tag;
  logic [7:0]          out_bin;
  logic [15:0]         out_i;
  logic [15:0]         out_q;
  logic                frame_done;

  always #4 clk = ~clk;

  css_xform #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .run         (run),
    .req         (req),
    .tags        (tags),
    .grant_valid (grant_valid),
    .grant_ctx   (grant_ctx),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .out_valid   (out_valid),
    .out_ctx     (out_ctx),
    .out_tag     (out_tag),
    .out_bin     (out_bin),
    .out_i       (out_i),
    .out_q       (out_q),
    .frame_done  (frame_done)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [63:0] in_words [FRAMES*128];
  logic [31:0] out_bins [FRAMES*256];

  int frame_of_ctx   [CTX];
  int granted_frame  [CTX];
  int grant_order    [$];
  int checks         = 0;
  int failures       = 0;
  int frame_errors   = 0;
  int frames_checked = 0;

  initial begin
    $readmemh("xform_in.hex", in_words);
    $readmemh("xform_out.hex", out_bins);
    if ($test$plusargs("corrupt")) begin
      out_bins[3*256 + 10] = out_bins[3*256 + 10] ^ 32'h1;
    end
  end

  // ===========================================================================
  // Lane and read bus model
  // ===========================================================================

  // Words come a few clocks after the grant, with gaps where lanes write
  int  stream_frame;
  int  stream_word;
  int  stream_wait;
  int  stream_last;
  bit  streaming = 1'b0;

  initial begin
    stream_last = $test$plusargs("extra_word") ? 128 : 127;
  end

  always @(posedge clk) begin
    rd_valid <= 1'b0;
    rd_data  <= '0;
    if (!run) begin
      streaming <= 1'b0;
    end else if (grant_valid) begin
      req[grant_ctx]           <= 1'b0;
      granted_frame[grant_ctx] = frame_of_ctx[grant_ctx];
      stream_frame             <= frame_of_ctx[grant_ctx];
      stream_word              <= 0;
      stream_wait              <= 3 + $urandom_range(0, 3);
      streaming                <= 1'b1;
      grant_order.push_back(int'(grant_ctx));
    end else if (streaming) begin
      if (stream_wait > 0) begin
        stream_wait <= stream_wait - 1;
      end else if ($urandom_range(0, 3) != 0) begin
        rd_valid    <= 1'b1;
        rd_data     <= in_words[stream_frame*128 + (stream_word % 128)];
        stream_word <= stream_word + 1;
        if (stream_word == stream_last) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  function automatic void check(bit passed, string what);
    checks++;
    if (!passed) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  // A lane that lets its request fall in the grant clock
  always @(posedge grant_valid) begin
    if ($test$plusargs("drop_request")) begin
      req[grant_ctx] = 1'b0;
    end
  end

  task automatic request(int ctx, int frame);
    frame_of_ctx[ctx] = frame;
    tags[6*ctx +: 6]  = 6'(32 + ctx);
    req[ctx]          = 1'b1;
  endtask

  // ===========================================================================
  // Output checks
  // ===========================================================================

  int  expect_bin = 0;
  int  last_out_time = 0;
  int  done_times [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_bin = 0;
    end else if (out_valid) begin
      automatic int frame = granted_frame[out_ctx];
      automatic int cycle = int'($time / 8);

      if (out_bin != 8'(expect_bin)) begin
        $display("ERROR: bin %0d, expected %0d", out_bin, expect_bin);
        frame_errors++;
      end
      if (out_bin != 0 && cycle - last_out_time != 2) begin
        $display("ERROR: bin %0d came %0d clocks after the last", out_bin, cycle - last_out_time);
        frame_errors++;
      end
      if ({out_q, out_i} != out_bins[frame*256 + int'(out_bin)]) begin
        $display("ERROR: frame %0d bin %0d is %08x, expected %08x", frame, out_bin,
                 {out_q, out_i}, out_bins[frame*256 + int'(out_bin)]);
        frame_errors++;
      end
      if (out_tag != 6'(32 + int'(out_ctx))) begin
        $display("ERROR: context %0d tag %02x", out_ctx, out_tag);
        frame_errors++;
      end
      if (frame_done != (out_bin == 8'd255)) begin
        $display("ERROR: frame_done %0d at bin %0d", frame_done, out_bin);
        frame_errors++;
      end
      if (frame_done) begin
        check(frame_errors == 0, $sformatf("frame %0d of context %0d", frame, out_ctx));
        frame_errors = 0;
        frames_checked++;
        done_times.push_back(cycle);
      end
      last_out_time = cycle;
      expect_bin    = (expect_bin + 1) % 256;
    end else if (frame_done) begin
      $display("ERROR: frame_done without a bin");
      frame_errors++;
    end
  end

  // Gated clock edges while the engine is idle
  int idle_edges = 0;
  bit count_idle = 1'b0;

  always @(posedge u_dut.dp_clk) begin
    if (count_idle) begin
      idle_edges++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_frames(int count);
    automatic int target = frames_checked + count;
    while (frames_checked < target) begin
      @(posedge clk);
    end
  endtask

  initial begin
    automatic int expected_order [12] = '{0, 4, 8, 1, 5, 9, 2, 6, 10, 3, 7, 11};
    automatic int first_grant;

    rst_n = 1'b0;
    run   = 1'b0;
    req   = '0;
    tags  = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    run = 1'b1;

    // Every context ready at once
    for (int ctx = 0; ctx < CTX; ctx++) begin
      request(ctx, ctx);
    end
    first_grant = int'($time / 8);
    wait_frames(12);
    for (int index = 0; index < 12; index++) begin
      check(grant_order[index] == expected_order[index],
            $sformatf("grant %0d went to context %0d, expected %0d", index,
                      grant_order[index], expected_order[index]));
    end
    $display("first frame out %0d clocks after the requests", done_times[0] - first_grant);
    for (int index = 1; index < 12; index++) begin
      $display("frame %2d done %0d clocks after the previous", index,
               done_times[index] - done_times[index - 1]);
    end

    // The merge goes on from the lane after the last one served
    request(6, 12);
    request(1, 0);
    wait_frames(2);
    check(grant_order[12] == 1 && grant_order[13] == 6,
          $sformatf("second round granted %0d then %0d", grant_order[12], grant_order[13]));

    // A load while the other pair unloads
    request(2, 7);
    @(posedge out_valid);
    request(3, 8);
    wait_frames(2);

    // The datapath clock stops while idle
    repeat (10) @(posedge clk);
    count_idle = 1'b1;
    repeat (50) @(posedge clk);
    count_idle = 1'b0;
    check(idle_edges == 0, $sformatf("%0d datapath clock edges while idle", idle_edges));

    // A stop in the middle of a load, then the frame again
    request(9, 6);
    @(posedge grant_valid);
    repeat (40) @(posedge clk);
    run = 1'b0;
    @(posedge clk);
    req = '0;
    repeat (5) @(posedge clk);
    check(u_dut.pair_state == '0, "pairs free after the stop");
    run = 1'b1;
    request(9, 6);
    wait_frames(1);

    repeat (20) @(posedge clk);
    check(frames_checked == 17, $sformatf("%0d frames out", frames_checked));
    $display("xform: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "xform unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "timeout");
  end

endmodule
