// =============================================================================
// tb_lane.sv
// Unit testbench of the sample input and one lane
// =============================================================================

module tb_lane;

  localparam int LANES              = 6;
  localparam int LANE               = 5;
  localparam int FRAMES_PER_CONTEXT = 4;
  localparam int WORDS_PER_FRAME    = 130;
  localparam int HEADER_WORDS       = 16;
  localparam int VECTOR_WORDS       = HEADER_WORDS + 4 * FRAMES_PER_CONTEXT * WORDS_PER_FRAME;
  localparam int SKIP_SLOT          = 3;
  localparam int SKIP_FRAME         = 1;
  localparam int GRANT_DELAY        = 20;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst_n;
  logic        run;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_pps;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] time_sec;
  logic [24:0] time_smp;
  logic        overrun;

  css_sample_in u_sample_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_pps   (smp_pps),
    .out_valid (sample_valid),
    .out_i     (sample_i),
    .out_q     (sample_q),
    .time_sec  (time_sec),
    .time_smp  (time_smp),
    .overrun   (overrun)
  );

  // Broadcast register of the top level
  logic        broadcast_valid;
  logic [15:0] broadcast_i;
  logic [15:0] broadcast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_i <= sample_i;
    broadcast_q <= sample_q;
  end

  logic        cmd_valid;
  logic [4:0]  cmd_ctx;
  logic        cmd_reload;
  logic        cmd_track;
  logic [47:0] cmd_f;
  logic [47:0] cmd_r;
  logic [3:0]  req;
  logic [23:0] tags;
  logic        grant_valid;
  logic [4:0]  grant_ctx;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        drop;

  logic [13:0] search_index;
  logic [7:0]  search_point;
  logic [13:0] search_limit;
  logic [13:0] track_index;
  logic [7:0]  track_point;
  logic [13:0] track_limit;

  css_lane #(
    .LANES (LANES),
    .LANE  (LANE)
  ) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_en                (1'b0),
    .run                    (run),
    .in_valid               (broadcast_valid),
    .in_i                   (broadcast_i),
    .in_q                   (broadcast_q),
    .ratio_search           (14'd64),
    .ratio_track            (14'd100),
    .shared_search_index    (search_index),
    .shared_search_point    (search_point),
    .shared_search_limit    (search_limit),
    .shared_track_index     (track_index),
    .shared_track_point     (track_point),
    .shared_track_limit     (track_limit),
    .cmd_valid              (cmd_valid),
    .cmd_ctx                (cmd_ctx),
    .cmd_reload             (cmd_reload),
    .cmd_track              (cmd_track),
    .cmd_f                  (cmd_f),
    .cmd_r                  (cmd_r),
    .req                    (req),
    .tags                   (tags),
    .grant_valid            (grant_valid),
    .grant_ctx              (grant_ctx),
    .rd_valid               (rd_valid),
    .rd_data                (rd_data),
    .drop                   (drop),
    .reference_search_index (),
    .reference_search_point (),
    .reference_search_limit (),
    .reference_track_index  (),
    .reference_track_point  (),
    .reference_track_limit  ()
  );

  // Stagger reference of the block, which lane 0's control holds. It runs on
  // the lane's own slot counter, as lane 0 does beside it in the block.
  css_lane_control #(
    .LANES (LANES),
    .LANE  (0)
  ) u_reference (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .run                    (run),
    .slot_on                (dut.slot_on_q),
    .slot                   (dut.slot_q),
    .ratio_search           (14'd64),
    .ratio_track            (14'd100),
    .shared_search_index    (search_index),
    .shared_search_point    (search_point),
    .shared_search_limit    (search_limit),
    .shared_track_index     (track_index),
    .shared_track_point     (track_point),
    .shared_track_limit     (track_limit),
    .cmd_valid              (1'b0),
    .cmd_ctx                (5'd0),
    .cmd_reload             (1'b0),
    .cmd_track              (1'b0),
    .cmd_f                  (48'd0),
    .cmd_r                  (48'd0),
    .lost                   (1'b0),
    .lost_slot              (2'd0),
    .head_active            (),
    .head_start             (),
    .head_reload            (),
    .head_adjust            (),
    .head_f                 (),
    .head_r                 (),
    .head_dump              (),
    .head_first             (),
    .head_fresh             (),
    .head_any               (),
    .head_point             (),
    .head_shift             (),
    .tags                   (),
    .reference_search_index (search_index),
    .reference_search_point (search_point),
    .reference_search_limit (search_limit),
    .reference_track_index  (track_index),
    .reference_track_point  (track_point),
    .reference_track_limit  (track_limit)
  );

  // ===========================================================================
  // Stimulus rules (same as gen_vectors.py)
  // ===========================================================================

  function automatic int port_gap(input int index);
    if (index % 211 == 100) begin
      return 2;
    end
    if (index % 97 == 50) begin
      return 7;
    end
    return 4;
  endfunction

  function automatic logic [15:0] port_i(input int index);
    int square;
    if (index < 19500) begin
      return 16'd12000;
    end
    square = ((index / 25) % 2 == 0) ? 6000 : -6000;
    return 16'(11000 + square + (index * 7919) % 301 - 150);
  endfunction

  function automatic logic [15:0] port_q(input int index);
    if (index < 19500) begin
      return -16'sd3000;
    end
    return 16'(-7000 + (index % 40) * 300);
  endfunction

  task automatic send_command(input int slot, input logic reload, input logic track,
                              input logic [47:0] f, input logic [47:0] r);
    cmd_valid  <= 1'b1;
    cmd_ctx    <= 5'(4 * LANE + slot);
    cmd_reload <= reload;
    cmd_track  <= track;
    cmd_f      <= f;
    cmd_r      <= r;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [63:0] expected [VECTOR_WORDS];
  int          passed;
  int          failed;
  int          overruns;
  int          drops;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      overruns += int'(overrun);
      drops    += int'(drop);
      if (!rd_valid && rd_data != 64'd0) begin
        failed++;
        $display("FAIL: read data not zero while idle at %0t", $time);
      end
    end
  end

  // ===========================================================================
  // Engine model: grants ready frames and compares them
  // ===========================================================================

  typedef enum logic [1:0] {ENGINE_IDLE, ENGINE_WAIT, ENGINE_READ} engine_state_t;

  engine_state_t engine_state;
  logic [3:0]    req_seen;
  int            frames_ready [4];
  int            frames_read [4];
  int            grant_slot;
  int            grant_frame;
  int            wait_count;
  int            word_count;
  logic [5:0]    grant_tag;
  logic [63:0]   words [128];

  function automatic logic skipped(input int slot);
    return slot == SKIP_SLOT && frames_ready[slot] - 1 == SKIP_FRAME;
  endfunction

  task automatic compare_frame(input int slot, input int frame, input logic [5:0] tag);
    int          base;
    int          first;
    int          mismatches;
    logic [31:0] got;
    logic [31:0] want;
    base       = HEADER_WORDS + (slot * FRAMES_PER_CONTEXT + frame) * WORDS_PER_FRAME;
    first      = int'(expected[base + 129]);
    mismatches = 0;
    for (int point = first; point < 256; point++) begin
      got  = words[point / 2][32 * (point % 2) +: 32];
      want = expected[base + point / 2][32 * (point % 2) +: 32];
      if (got !== want) begin
        if (mismatches < 4) begin
          $display("  context %0d frame %0d point %0d: %08h, expected %08h", 4 * LANE + slot, frame, point, got, want);
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("context %0d frame %0d: %0d points differ", 4 * LANE + slot, frame, mismatches));
    check(tag == expected[base + 128][5:0],
          $sformatf("context %0d frame %0d: tag %02h, expected %02h", 4 * LANE + slot, frame, tag, expected[base + 128][5:0]));
    frames_read[slot]++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      req_seen     <= 4'd0;
      grant_valid  <= 1'b0;
      grant_ctx    <= 5'd0;
    end else begin
      grant_valid <= 1'b0;
      req_seen    <= req;
      for (int slot = 0; slot < 4; slot++) begin
        if (req[slot] && !req_seen[slot]) begin
          frames_ready[slot]++;
        end
      end

      case (engine_state)
        ENGINE_IDLE: begin
          for (int slot = 3; slot >= 0; slot--) begin
            if (req[slot] && !skipped(slot)) begin
              grant_slot   = slot;
              wait_count   = GRANT_DELAY + 7 * slot;
              engine_state <= ENGINE_WAIT;
            end
          end
        end

        ENGINE_WAIT: begin
          if (!req[grant_slot]) begin
            engine_state <= ENGINE_IDLE;
          end else if (wait_count == 0) begin
            grant_valid  <= 1'b1;
            grant_ctx    <= 5'(4 * LANE + grant_slot);
            grant_frame  = frames_ready[grant_slot] - 1;
            grant_tag    = tags[6 * grant_slot +: 6];
            word_count   = 0;
            engine_state <= ENGINE_READ;
          end else begin
            wait_count--;
          end
        end

        default: begin
          if (rd_valid) begin
            words[word_count] = rd_data;
            word_count++;
            if (word_count == 128) begin
              compare_frame(grant_slot, grant_frame, grant_tag);
              engine_state <= ENGINE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    string vectors;
    int    port_samples;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "expected.hex";
    end
    $readmemh(vectors, expected);
    port_samples = int'(expected[0]);

    rst_n     = 1'b0;
    run       = 1'b0;
    smp_valid = 1'b0;
    smp_i     = 16'd0;
    smp_q     = 16'd0;
    smp_pps   = 1'b0;
    cmd_valid = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // A capture write with no sample behind it must trip the latency check
    if ($test$plusargs("break_latency")) begin
      force dut.u_capture.ram_enable = 1'b1;
      force dut.u_capture.ram_write  = 1'b1;
      @(posedge clk);
      release dut.u_capture.ram_enable;
      release dut.u_capture.ram_write;
      repeat (4) @(posedge clk);
      $display("latency check did not fire");
      $finish;
    end

    // Start reloads while no samples flow
    run <= 1'b1;
    @(posedge clk);
    send_command(0, 1'b1, 1'b0, 48'h0000_0000_0000, 48'h0000_0000_0000);
    send_command(1, 1'b1, 1'b0, 48'h0001_2345_6789, 48'h0000_0000_0000);
    send_command(2, 1'b1, 1'b1, -48'h0002_468a_ce00, 48'h0000_0012_3456);
    send_command(3, 1'b1, 1'b0, 48'h0800_0000_0000, -48'h0000_0004_0000);
    repeat (4) @(posedge clk);

    for (int index = 0; index < port_samples; index++) begin
      smp_valid <= 1'b1;
      smp_i     <= port_i(index);
      smp_q     <= port_q(index);
      smp_pps   <= index == 3000 || index == 20000;
      @(posedge clk);
      smp_valid <= 1'b0;
      case (index)
        1000:    send_command(1, 1'b0, 1'b0, 48'h0010_0000_0000, 48'h0000_0000_0000);
        1010:    send_command(1, 1'b0, 1'b1, -48'h0000_0100_0000, 48'h0000_0000_7777);
        9000:    send_command(0, 1'b1, 1'b0, 48'h0000_4000_0000, 48'h0000_0000_0005);
        default: @(posedge clk);
      endcase
      repeat (port_gap(index) - 2) @(posedge clk);
    end
    repeat (2000) @(posedge clk);

    // Totals
    for (int slot = 0; slot < 4; slot++) begin
      int expected_frames;
      expected_frames = int'(expected[4 + slot]) - ((slot == SKIP_SLOT) ? 1 : 0);
      check(frames_read[slot] == expected_frames,
            $sformatf("context %0d: %0d frames read, expected %0d", 4 * LANE + slot, frames_read[slot], expected_frames));
    end
    check(drops == 1, $sformatf("%0d drops, expected 1", drops));
    check(time_sec == 16'(expected[1]), $sformatf("time_sec %0d, expected %0d", time_sec, expected[1]));
    check(time_smp == 25'(expected[2]), $sformatf("time_smp %0d, expected %0d", time_smp, expected[2]));
    check(overruns == int'(expected[3]), $sformatf("%0d overruns, expected %0d", overruns, expected[3]));

    // Scanner stop
    run <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(req == 4'd0 && !rd_valid, "run low leaves requests or reads");

    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane unit test failed");
    end
    $finish;
  end

endmodule
