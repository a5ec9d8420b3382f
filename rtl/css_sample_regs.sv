// =============================================================================
// css_sample_regs.sv
// Sample copy of configuration, status reads, counters
// =============================================================================

module css_sample_regs #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               crossing_reset,

  input  logic               request_valid,
  input  logic [57:0]        request,
  output logic               reply,
  output logic [31:0]        reply_data,

  output logic               run,
  output logic [13:0]        ratio_search,
  output logic [13:0]        ratio_track,
  output logic [4:0]         det_shift,
  output logic [7:0]         thresh_factor,
  output logic [4:0]         track_window,
  output logic [7:0]         lock_loss_frames,
  output logic [7:0]         row_frames,
  output logic [15:0]        offset_count,
  output logic [47:0]        offset_base,
  output logic [47:0]        offset_step,
  output logic [383:0]       rates,

  input  logic [15:0]        time_sec,
  input  logic [24:0]        time_smp,
  output logic [4:0]         st_ctx,
  output logic [2:0]         st_word,
  input  logic [31:0]        st_data,

  input  logic               overrun,
  input  logic [LANES-1:0]   drop,
  input  logic               frame_done,
  input  logic               ev_detect,
  input  logic               ev_lost,
  input  logic               ev_no_link,
  input  logic               ev_skip,
  output logic [5:0]         events
);

  // ===========================================================================
  // Register words
  // ===========================================================================

  localparam logic [8:0] WORD_CTRL             = 9'h001;
  localparam logic [8:0] WORD_RATIO_SEARCH     = 9'h008;
  localparam logic [8:0] WORD_RATIO_TRACK      = 9'h009;
  localparam logic [8:0] WORD_DET_SHIFT        = 9'h00A;
  localparam logic [8:0] WORD_THRESH_FACTOR    = 9'h00B;
  localparam logic [8:0] WORD_TRACK_WINDOW     = 9'h00C;
  localparam logic [8:0] WORD_LOCK_LOSS_FRAMES = 9'h00D;
  localparam logic [8:0] WORD_ROW_FRAMES       = 9'h00E;
  localparam logic [8:0] WORD_OFFSET_COUNT     = 9'h00F;
  localparam logic [8:0] WORD_OFFSET_BASE      = 9'h010;
  localparam logic [8:0] WORD_OFFSET_STEP      = 9'h012;
  localparam logic [8:0] WORD_RATE             = 9'h020;
  localparam logic [8:0] WORD_TIME_SEC         = 9'h040;
  localparam logic [8:0] WORD_TIME_SMP         = 9'h041;
  localparam logic [8:0] WORD_OVERRUN_COUNT    = 9'h042;
  localparam logic [8:0] WORD_FRAME_DROP_COUNT = 9'h043;
  localparam logic [8:0] WORD_NO_LINK_COUNT    = 9'h044;
  localparam logic [8:0] WORD_ROW_SKIP_COUNT   = 9'h045;
  localparam logic [8:0] WORD_FRAMES_DONE      = 9'h046;

  localparam int DROP_WIDTH = $clog2(LANES + 1);

  logic                  request_write;
  logic [8:0]            request_word;
  logic [47:0]           request_value;
  logic                  write_taken;
  logic                  read_reply;

  logic                  config_clk;
  logic                  reset_hold;
  logic                  run_copy;
  logic                  run_hold;

  logic                  overrun_q;
  logic [LANES-1:0]      drop_q;
  logic                  frame_done_q;
  logic                  detect_q;
  logic                  lost_q;
  logic                  no_link_q;
  logic                  skip_q;
  logic [DROP_WIDTH-1:0] drop_sum;
  logic [16:0]           drop_total;

  logic [15:0]           overrun_count;
  logic [15:0]           frame_drop_count;
  logic [15:0]           no_link_count;
  logic [15:0]           row_skip_count;
  logic [31:0]           frames_done;

  assign request_write = request[57];
  assign request_word  = request[56:48];
  assign request_value = request[47:0];
  assign write_taken = request_valid && request_write;

  // ===========================================================================
  // Sample copy of the configuration
  // ===========================================================================

  // The copy is clocked only in the clock after a request arrives. The
  // fabric side sends values already clamped and merged to full width.
  // The gate also stays open in reset, because a simulator that starts
  // with the reset already low sees no reset edge on a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  css_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (request_valid || reset_hold),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_copy         <= 1'b0;
      ratio_search     <= 14'd2000;
      ratio_track      <= 14'd16000;
      det_shift        <= 5'd12;
      thresh_factor    <= 8'd8;
      track_window     <= 5'd8;
      lock_loss_frames <= 8'd4;
      row_frames       <= 8'd16;
      offset_count     <= 16'd32;
      offset_base      <= '0;
      offset_step      <= '0;
      rates            <= '0;
    end else if (write_taken) begin
      if (request_word == WORD_CTRL) begin
        run_copy <= request_value[0];
      end
      if (request_word == WORD_RATIO_SEARCH) begin
        ratio_search <= request_value[13:0];
      end
      if (request_word == WORD_RATIO_TRACK) begin
        ratio_track <= request_value[13:0];
      end
      if (request_word == WORD_DET_SHIFT) begin
        det_shift <= request_value[4:0];
      end
      if (request_word == WORD_THRESH_FACTOR) begin
        thresh_factor <= request_value[7:0];
      end
      if (request_word == WORD_TRACK_WINDOW) begin
        track_window <= request_value[4:0];
      end
      if (request_word == WORD_LOCK_LOSS_FRAMES) begin
        lock_loss_frames <= request_value[7:0];
      end
      if (request_word == WORD_ROW_FRAMES) begin
        row_frames <= request_value[7:0];
      end
      if (request_word == WORD_OFFSET_COUNT) begin
        offset_count <= request_value[15:0];
      end
      if (request_word[8:1] == WORD_OFFSET_BASE[8:1]) begin
        offset_base <= request_value;
      end
      if (request_word[8:1] == WORD_OFFSET_STEP[8:1]) begin
        offset_step <= request_value;
      end
      for (int r = 0; r < 8; r++) begin
        if (request_word[8:4] == WORD_RATE[8:4] && request_word[3:1] == 3'(r)) begin
          rates[48*r +: 48] <= request_value;
        end
      end
    end
  end

  // Held stopped from a crossing reset until the reload's CTRL write is
  // taken. run_copy keeps the value written before a fabric reset, and CTRL
  // is the last register of the reload.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_hold <= 1'b1;
    end else if (crossing_reset) begin
      run_hold <= 1'b1;
    end else if (write_taken && request_word == WORD_CTRL) begin
      run_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_copy && !crossing_reset && !run_hold;
    end
  end

  // ===========================================================================
  // Replies
  // ===========================================================================

  // A write is answered as it is taken. A read waits one clock for the
  // context table word.
  assign st_ctx  = request_word[7:3];
  assign st_word = request_word[2:0];
  assign reply   = write_taken || read_reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reply <= 1'b0;
    end else begin
      read_reply <= request_valid && !request_write;
    end
  end

  always_comb begin
    case (request_word)
      WORD_TIME_SEC:         reply_data = {16'd0, time_sec};
      WORD_TIME_SMP:         reply_data = {7'd0, time_smp};
      WORD_OVERRUN_COUNT:    reply_data = {16'd0, overrun_count};
      WORD_FRAME_DROP_COUNT: reply_data = {16'd0, frame_drop_count};
      WORD_NO_LINK_COUNT:    reply_data = {16'd0, no_link_count};
      WORD_ROW_SKIP_COUNT:   reply_data = {16'd0, row_skip_count};
      WORD_FRAMES_DONE:      reply_data = frames_done;
      default:               reply_data = request_word[8] ? st_data : 32'd0;
    endcase
  end

  // ===========================================================================
  // Event inputs
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q    <= 1'b0;
      drop_q       <= '0;
      frame_done_q <= 1'b0;
      detect_q     <= 1'b0;
      lost_q       <= 1'b0;
      no_link_q    <= 1'b0;
      skip_q       <= 1'b0;
    end else begin
      overrun_q    <= overrun;
      drop_q       <= drop;
      frame_done_q <= frame_done;
      detect_q     <= ev_detect;
      lost_q       <= ev_lost;
      no_link_q    <= ev_no_link;
      skip_q       <= ev_skip;
    end
  end

  assign events = {skip_q, |drop_q, overrun_q, no_link_q, lost_q, detect_q};

  // ===========================================================================
  // Counters
  // ===========================================================================

  // Drops of several lanes in one clock add
  always_comb begin
    drop_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_sum = drop_sum + DROP_WIDTH'(drop_q[lane]);
    end
  end

  assign drop_total = {1'b0, frame_drop_count} + 17'(drop_sum);

  // A clearing write wins over an event in the same clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count    <= '0;
      frame_drop_count <= '0;
      no_link_count    <= '0;
      row_skip_count   <= '0;
      frames_done      <= '0;
    end else begin
      if (write_taken && request_word == WORD_OVERRUN_COUNT) begin
        overrun_count <= '0;
      end else if (overrun_q && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 1'b1;
      end

      if (write_taken && request_word == WORD_FRAME_DROP_COUNT) begin
        frame_drop_count <= '0;
      end else if (drop_total[16]) begin
        frame_drop_count <= 16'hFFFF;
      end else begin
        frame_drop_count <= drop_total[15:0];
      end

      if (write_taken && request_word == WORD_NO_LINK_COUNT) begin
        no_link_count <= '0;
      end else if (no_link_q && no_link_count != 16'hFFFF) begin
        no_link_count <= no_link_count + 1'b1;
      end

      if (write_taken && request_word == WORD_ROW_SKIP_COUNT) begin
        row_skip_count <= '0;
      end else if (skip_q && row_skip_count != 16'hFFFF) begin
        row_skip_count <= row_skip_count + 1'b1;
      end

      if (write_taken && request_word == WORD_FRAMES_DONE) begin
        frames_done <= '0;
      end else if (frame_done_q) begin
        frames_done <= frames_done + 1'b1;
      end
    end
  end

endmodule
