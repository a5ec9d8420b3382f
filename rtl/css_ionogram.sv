// =============================================================================
// css_ionogram.sv
// Link rows, read-modify-write accumulation and row drain
// =============================================================================

module css_ionogram #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                run,
  input  logic [7:0]          row_frames,

  // Power stream
  input  logic                pw_valid,
  input  logic [4:0]          pw_ctx,
  // Only the valid and track bits of the tag matter here, num is the detector's
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]          pw_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]          pw_bin,
  input  logic [23:0]         pw_power,

  // Links
  input  logic [4*LANES-1:0]  link_valid,
  input  logic [12*LANES-1:0] link_id,
  input  logic                close_valid,
  input  logic [2:0]          close_link,
  output logic                freed_valid,
  output logic [2:0]          freed_link,

  // Row words
  input  logic                xrst,
  input  logic                credit,
  input  logic                stored,
  output logic                wf_valid,
  output logic [32:0]         wf_data,
  input  logic                wf_ready,

  output logic                ev_skip
);

  localparam int CTX = 4 * LANES;

  // ---------------------------------------------------------------------------
  // Frame admission
  // ---------------------------------------------------------------------------

  logic [7:0][7:0] frames_q;
  logic [7:0]      complete_q;
  logic [7:0]      closing_q;
  logic [7:0][4:0] row_ctx_q;

  logic       in_linked;
  logic [2:0] in_link;

  always_comb begin
    in_linked = 1'b0;
    in_link   = '0;
    for (int k = 0; k < CTX; k++) begin
      if (pw_ctx == 5'(k)) begin
        in_linked = link_valid[k];
        in_link   = link_id[3*k +: 3];
      end
    end
  end

  logic frame_start;
  logic frame_eligible;
  logic start_take;
  logic start_skip;

  // Valid track frames of a linked context, unless the row waits for its drain
  assign frame_start    = run & pw_valid & (pw_bin == 8'd0);
  assign frame_eligible = pw_tag[5] & pw_tag[4] & in_linked;
  assign start_take     = frame_start & frame_eligible & ~complete_q[in_link];
  assign start_skip     = frame_start & frame_eligible & complete_q[in_link];

  logic       frame_active_q;
  logic [4:0] frame_ctx_q;
  logic [2:0] frame_link_q;
  logic       frame_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
    end else if (!run) begin
      frame_active_q <= 1'b0;
    end else if (frame_start) begin
      frame_active_q <= start_take;
    end else if (pw_valid && pw_ctx == frame_ctx_q && pw_bin == 8'd255) begin
      frame_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_ctx_q   <= pw_ctx;
      frame_link_q  <= in_link;
      frame_first_q <= (frames_q[in_link] == 8'd0);
    end
  end

  logic       accumulate;
  logic [2:0] accumulate_link;
  logic       accumulate_first;

  assign accumulate       = start_take | (run & pw_valid & ~frame_start & frame_active_q & (pw_ctx == frame_ctx_q));
  assign accumulate_link  = frame_start ? in_link : frame_link_q;
  assign accumulate_first = frame_start ? (frames_q[in_link] == 8'd0) : frame_first_q;

  // ---------------------------------------------------------------------------
  // Accumulation pipeline
  // ---------------------------------------------------------------------------

  // A bin enters at clock A and is read at A+1. The read data flip-flop takes
  // it at A+2, the old-value flip-flop at A+3 and the write-data flip-flop at
  // A+4, and the write is made at A+6. The write is five clocks after the
  // read, so with bins two clocks apart reads and writes never share a clock,
  // and each stage register holds its bin for two clocks.
  logic [4:0]  stage_valid_q;
  logic [23:0] stage0_power_q;
  logic [2:0]  stage0_link_q;
  logic [6:0]  stage0_word_q;
  logic        stage0_half_q;
  logic        stage0_first_q;
  logic        stage0_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else if (!run) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:0], accumulate};
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      stage0_power_q <= pw_power;
      stage0_link_q  <= accumulate_link;
      stage0_word_q  <= pw_bin[7:1];
      stage0_half_q  <= pw_bin[0];
      stage0_first_q <= accumulate_first;
      stage0_last_q  <= (pw_bin == 8'd255);
    end
  end

  // Datapath clock
  logic drain_read_q;
  logic gate_enable_q;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= (|stage_valid_q[2:0]) | drain_read_q;
    end
  end

  css_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  logic [1:0][63:0] bank_rdata;
  logic [1:0][63:0] rdata_q;
  logic [23:0]      stage1_power_q;
  logic [2:0]       stage1_link_q;
  logic [6:0]       stage1_word_q;
  logic             stage1_half_q;
  logic             stage1_first_q;
  logic             stage1_last_q;
  logic [2:0]       stage2_link_q;
  logic [6:0]       stage2_word_q;
  logic             stage2_half_q;
  logic             stage2_last_q;
  logic [63:0]      old_word;
  logic [31:0]      old_q;
  logic [23:0]      power_q;
  logic [31:0]      sum_q;

  assign old_word = rdata_q[stage1_link_q[2]];

  // Read data registered at the macro pins
  always_ff @(posedge gclk) begin
    rdata_q <= bank_rdata;
  end

  always_ff @(posedge gclk) begin
    if (stage_valid_q[1]) begin
      stage1_power_q <= stage0_power_q;
      stage1_link_q  <= stage0_link_q;
      stage1_word_q  <= stage0_word_q;
      stage1_half_q  <= stage0_half_q;
      stage1_first_q <= stage0_first_q;
      stage1_last_q  <= stage0_last_q;
    end
    if (stage_valid_q[2]) begin
      power_q <= stage1_power_q;
      if (stage1_first_q) begin
        old_q <= '0;
      end else if (stage1_half_q) begin
        old_q <= old_word[63:32];
      end else begin
        old_q <= old_word[31:0];
      end
    end
    if (stage_valid_q[3]) begin
      stage2_link_q <= stage1_link_q;
      stage2_word_q <= stage1_word_q;
      stage2_half_q <= stage1_half_q;
      stage2_last_q <= stage1_last_q;
    end
  end

  // Adder stage, kept free of any other logic between its flip-flops
  always_ff @(posedge gclk) begin
    sum_q <= old_q + {8'd0, power_q};
  end

  // ---------------------------------------------------------------------------
  // Memory control
  // ---------------------------------------------------------------------------

  logic       drain_active_q;
  logic [2:0] drain_link_q;
  logic [8:0] drain_bin_q;
  logic       drain_want;
  logic [1:0] write_now;
  logic [1:0] read_now;
  logic [1:0] drain_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_now[b] = stage_valid_q[4] & (stage2_link_q[2] == 1'(b));
      read_now[b]  = accumulate & (accumulate_link[2] == 1'(b));
      drain_now[b] = drain_want & (drain_link_q[2] == 1'(b)) & ~write_now[b] & ~read_now[b];
    end
  end

  logic [1:0]      mem_enable_q;
  logic [1:0]      mem_write_q;
  logic [1:0][8:0] mem_addr_q;
  logic [1:0]      mask_high_q;
  logic [1:0]      mask_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= '0;
      mem_write_q  <= '0;
    end else begin
      mem_enable_q <= write_now | read_now | drain_now;
      mem_write_q  <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_now[b]) begin
        mem_addr_q[b] <= {stage2_link_q[1:0], stage2_word_q};
      end else if (read_now[b]) begin
        mem_addr_q[b] <= {accumulate_link[1:0], pw_bin[7:1]};
      end else begin
        mem_addr_q[b] <= {drain_link_q[1:0], drain_bin_q[7:1]};
      end
      mask_high_q[b] <= write_now[b] & stage2_half_q;
      mask_low_q[b]  <= write_now[b] & ~stage2_half_q;
    end
  end

  // Links 0 to 3 in bank 0, links 4 to 7 in bank 1
  for (genvar b = 0; b < 2; b++) begin : g_bank
    css_sram_512x64 u_row_ram (
      .clk   (clk),
      .enable(mem_enable_q[b]),
      .write (mem_write_q[b]),
      .addr  (mem_addr_q[b]),
      .wdata ({sum_q, sum_q}),
      .wmask ({{32{mask_high_q[b]}}, {32{mask_low_q[b]}}}),
      .rdata (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------

  logic       frame_end;
  logic [7:0] frames_next;
  logic       row_done;
  logic       drain_begin;
  logic       release_empty;
  logic [2:0] pick_link;

  assign frame_end   = stage_valid_q[4] & stage2_last_q;
  assign frames_next = frames_q[stage2_link_q] + 8'd1;

  // ROW_FRAMES of 0 completes a row after one frame, as 1 does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_q   <= '0;
      complete_q <= '0;
      closing_q  <= '0;
      row_ctx_q  <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (!run) begin
          closing_q[l] <= 1'b0;
          if (!(drain_active_q && drain_link_q == 3'(l))) begin
            frames_q[l]   <= '0;
            complete_q[l] <= 1'b0;
          end
        end else begin
          if (start_take && in_link == 3'(l)) begin
            row_ctx_q[l] <= pw_ctx;
          end
          if (frame_end && stage2_link_q == 3'(l)) begin
            frames_q[l] <= frames_next;
            if (frames_next >= row_frames) begin
              complete_q[l] <= 1'b1;
            end
          end
          if (row_done && drain_link_q == 3'(l)) begin
            frames_q[l]   <= '0;
            complete_q[l] <= 1'b0;
            closing_q[l]  <= 1'b0;
          end
          if (release_empty && pick_link == 3'(l)) begin
            complete_q[l] <= 1'b0;
            closing_q[l]  <= 1'b0;
          end
          if (close_valid && close_link == 3'(l)) begin
            complete_q[l] <= 1'b1;
            closing_q[l]  <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row drain
  // ---------------------------------------------------------------------------

  logic       pick_any;
  logic [7:0] pick_rows;
  logic [2:0] last_link_q;
  logic [1:0] credits_q;
  logic [1:0] drain_read_pipe_q;
  logic       drain_restart_q;
  logic       drain_resume;
  logic       header_send;
  logic [2:0] header_link;
  logic       wf_last_q;
  logic       word_taken;
  logic       drain_sent_q;

  // Closed rows drain first, so running links that complete a row at every
  // release cannot keep a closed link busy
  assign pick_rows = (|closing_q) ? closing_q : complete_q;
  assign pick_any  = |pick_rows;

  // Round robin from the link after the last one picked, so a link that
  // completes a row before every release cannot hold the others back
  always_comb begin
    pick_link = '0;
    for (int step = 8; step >= 1; step--) begin
      if (pick_rows[3'(last_link_q + 3'(step))]) begin
        pick_link = 3'(last_link_q + 3'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_link_q <= 3'd7;
    end else if (drain_begin || release_empty) begin
      last_link_q <= pick_link;
    end
  end

  // A closed row without frames frees its link without a drain
  assign drain_begin   = run & ~xrst & ~drain_active_q & pick_any & (credits_q != 2'd0) & (frames_q[pick_link] != 8'd0);
  assign release_empty = run & ~drain_active_q & pick_any & (frames_q[pick_link] == 8'd0);

  // A drain cut by a crossing reset starts again from its header with a new
  // credit, whatever run holds, since the stop that follows the reset keeps
  // only the row being drained
  assign drain_resume = drain_restart_q & ~xrst & (credits_q != 2'd0);
  assign header_send  = drain_begin | drain_resume;
  assign header_link  = drain_restart_q ? drain_link_q : pick_link;

  // The drain stays in flight after its last word until the row FIFO
  // reports the row complete, so a crossing reset in between restarts it
  assign word_taken = wf_valid & wf_ready;
  assign row_done   = drain_active_q & drain_sent_q & stored & ~xrst;

  // One read in flight at a time, issued once the previous word is taken
  assign drain_want = drain_active_q & ~drain_restart_q & ~xrst & ~drain_bin_q[8] & ~wf_valid
                      & ~drain_read_q & (drain_read_pipe_q == 2'd0);

  // Credits come from the row FIFO, one for each free bank once the crossing
  // leaves reset and one for each bank released after that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 2'd0;
    end else if (xrst) begin
      credits_q <= 2'd0;
    end else begin
      credits_q <= credits_q + {1'b0, credit} - {1'b0, header_send};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q    <= 1'b0;
      drain_restart_q   <= 1'b0;
      drain_link_q      <= '0;
      drain_bin_q       <= '0;
      drain_read_q      <= 1'b0;
      drain_read_pipe_q <= '0;
      wf_valid          <= 1'b0;
      wf_last_q         <= 1'b0;
      drain_sent_q      <= 1'b0;
    end else if (xrst) begin
      drain_restart_q   <= drain_active_q;
      drain_read_q      <= 1'b0;
      drain_read_pipe_q <= '0;
      wf_valid          <= 1'b0;
      drain_sent_q      <= 1'b0;
    end else begin
      drain_read_q      <= |drain_now;
      drain_read_pipe_q <= {drain_read_pipe_q[0], drain_read_q};
      if (header_send) begin
        drain_active_q  <= 1'b1;
        drain_restart_q <= 1'b0;
        drain_link_q    <= header_link;
        drain_bin_q     <= '0;
        wf_valid        <= 1'b1;
        wf_last_q       <= 1'b0;
        drain_sent_q    <= 1'b0;
      end else if (drain_read_pipe_q[1]) begin
        wf_valid    <= 1'b1;
        wf_last_q   <= (drain_bin_q == 9'd255);
        drain_bin_q <= drain_bin_q + 9'd1;
      end else if (word_taken) begin
        wf_valid <= 1'b0;
        if (wf_last_q) begin
          drain_sent_q <= 1'b1;
        end
      end
      if (row_done) begin
        drain_active_q <= 1'b0;
        drain_sent_q   <= 1'b0;
      end
    end
  end

  logic [63:0] drain_word;

  assign drain_word = rdata_q[drain_link_q[2]];

  always_ff @(posedge clk) begin
    if (header_send) begin
      wf_data <= {1'b1, 16'd0, frames_q[header_link], row_ctx_q[header_link], header_link};
    end else if (drain_read_pipe_q[1]) begin
      wf_data <= {1'b0, drain_bin_q[0] ? drain_word[63:32] : drain_word[31:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Link release and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      freed_link  <= '0;
      ev_skip     <= 1'b0;
    end else begin
      freed_valid <= (row_done & closing_q[drain_link_q]) | (release_empty & closing_q[pick_link]);
      if (row_done) begin
        freed_link <= drain_link_q;
      end else if (release_empty) begin
        freed_link <= pick_link;
      end
      ev_skip <= start_skip;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Bins two clocks apart never put a read and a write on one bank
  assert property (@(posedge clk) !(|(write_now & read_now)))
    else $error("accumulation read and write meet on one bank");

  // A close arrives a frame after the last frame of its link
  assert property (@(posedge clk) !(run && close_valid && frame_active_q && close_link == frame_link_q))
    else $error("close of link %0d during its frame", close_link);

  assert property (@(posedge clk) !(credit && !xrst && credits_q == 2'd2 && !header_send))
    else $error("credit returned with both banks free");

endmodule
