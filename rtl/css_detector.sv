// =============================================================================
// css_detector.sv
// Power, eight-frame average, peak search and track window
// =============================================================================

module css_detector #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        run,
  input  logic [4:0]  det_shift,
  input  logic [7:0]  thresh_factor,
  input  logic [4:0]  track_window,
  input  logic        in_valid,
  input  logic [4:0]  in_ctx,
  input  logic [5:0]  in_tag,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        pw_valid,
  output logic [4:0]  pw_ctx,
  output logic [5:0]  pw_tag,
  output logic [7:0]  pw_bin,
  output logic [23:0] pw_power,
  output logic        sr_valid,
  output logic [4:0]  sr_ctx,
  output logic [2:0]  sr_count,
  output logic [31:0] sr_bin,
  output logic [63:0] sr_sum,
  output logic [15:0] sr_floor,
  output logic        tr_valid,
  output logic [4:0]  tr_ctx,
  output logic [7:0]  tr_offset,
  output logic [12:0] tr_pm,
  output logic [12:0] tr_p0,
  output logic [12:0] tr_pp,
  output logic        tr_above
);

  localparam int PAIRS = (LANES + 1) / 2;

  // ===========================================================================
  // Detector clock
  // ===========================================================================

  logic det_enable;
  logic det_clk;
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable <= 1'b0;
    end else begin
      det_enable <= run && (in_valid || busy);
    end
  end

  css_clock_gate u_det_gate (
    .clk     (clk),
    .enable  (det_enable),
    .test_en (test_en),
    .gclk    (det_clk)
  );

  // ===========================================================================
  // Power pipeline
  // ===========================================================================

  // Stage 0 runs on the free clock, because the gate opens only one clock
  // after in_valid
  logic [4:0]         valid;
  logic [4:0]         sample_ctx;
  logic [5:0]         sample_tag;
  logic [7:0]         sample_bin;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [4:1][4:0]    ctx;
  logic [4:1][5:0]    tag;
  logic [4:1][7:0]    bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!run) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    sample_ctx <= in_ctx;
    sample_tag <= in_tag;
    sample_bin <= in_bin;
    sample_i   <= in_i;
    sample_q   <= in_q;
  end

  always_ff @(posedge det_clk) begin
    ctx <= {ctx[3:1], sample_ctx};
    tag <= {tag[3:1], sample_tag};
    bin <= {bin[3:1], sample_bin};
  end

  // Stage 1: byte products, with x = 256 h + l (h signed, l unsigned) and
  // x^2 = 65536 h^2 + 512 h l + l^2. Summing I and Q here leaves no
  // register that holds bit 1 of a square, which is always zero.
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic [15:0]        high_squares;
  logic signed [16:0] cross_products;
  logic [16:0]        low_squares;

  assign i_high = sample_i[15:8];
  assign q_high = sample_q[15:8];
  assign i_low  = {1'b0, sample_i[7:0]};
  assign q_low  = {1'b0, sample_q[7:0]};

  always_ff @(posedge det_clk) begin
    high_squares   <= 16'(i_high * i_high) + 16'(q_high * q_high);
    cross_products <= 17'(i_high * i_low) + 17'(q_high * q_low);
    low_squares    <= 17'(i_low * i_low) + 17'(q_low * q_low);
  end

  // Stage 2: upper part, which may be slightly negative
  logic signed [23:0] upper_part;
  logic [16:0]        low_squares_2;

  always_ff @(posedge det_clk) begin
    upper_part    <= signed'(24'({high_squares, 7'd0})) + 24'(cross_products);
    low_squares_2 <= low_squares;
  end

  // Stage 3: power
  logic [31:0] power;

  always_ff @(posedge det_clk) begin
    power <= 32'({upper_part, 9'd0}) + 32'(low_squares_2);
  end

  // Stage 4: p13 and the ionogram power
  logic [31:0] shifted;
  logic [12:0] p13;

  assign shifted = power >> det_shift;

  always_ff @(posedge det_clk) begin
    p13      <= |shifted[31:13] ? 13'h1fff : shifted[12:0];
    pw_power <= power[31] ? 24'hffffff : power[30:7];
  end

  assign pw_valid = valid[4];
  assign pw_ctx   = ctx[4];
  assign pw_tag   = tag[4];
  assign pw_bin   = bin[4];

  // Frame kinds from the tag's valid, track and num[3] bits
  function automatic logic is_average(logic [2:0] head);
    return head == 3'b100;
  endfunction

  function automatic logic is_track(logic [1:0] head);
    return head == 2'b11;
  endfunction

  // ===========================================================================
  // Lane-pair memories
  // ===========================================================================

  // The average is read and written a word (four bins) at a time. That is
  // one read and one write in every eight clocks, and the result pass has
  // the port in the other clocks.
  logic [PAIRS-1:0]        memory_enable;
  logic [PAIRS-1:0]        memory_write;
  logic [8:0]              memory_addr;
  logic [PAIRS-1:0][63:0]  memory_rdata;
  logic [PAIRS-1:0][63:0]  memory_rdata_q;
  logic [3:0][15:0]        word;

  logic                    average_read;
  logic                    average_write;
  logic                    pass_read;
  logic [1:0]              pass_pair;
  logic [4:0]              pass_ctx;
  logic [8:0]              pass_index;

  assign average_read  = valid[1] && is_average(tag[1][5:3]) && tag[1][2:0] != 3'd0
                         && bin[1][1:0] == 2'd0;
  assign average_write = valid[4] && is_average(tag[4][5:3]) && bin[4][1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write  <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        memory_enable[pair] <= run
            && ((average_read && ctx[1][4:3] == 2'(pair))
                || (average_write && ctx[4][4:3] == 2'(pair))
                || (pass_read && pass_pair == 2'(pair)));
        memory_write[pair]  <= run && average_write && ctx[4][4:3] == 2'(pair);
      end
    end
  end

  always_ff @(posedge det_clk) begin
    if (average_read) begin
      memory_addr <= {ctx[1][2:0], bin[1][7:2]};
    end else if (average_write) begin
      memory_addr <= {ctx[4][2:0], bin[4][7:2]};
    end else begin
      memory_addr <= {pass_ctx[2:0], pass_index[7:2]};
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    css_sram_512x64 u_avg_ram (
      .clk    (clk),
      .enable (memory_enable[pair]),
      .write  (memory_write[pair]),
      .addr   (memory_addr),
      .wdata  (word),
      .wmask  ({64{1'b1}}),
      .rdata  (memory_rdata[pair])
    );
  end

  always_ff @(posedge det_clk) begin
    memory_rdata_q <= memory_rdata;
  end

  // ===========================================================================
  // Average and floor
  // ===========================================================================

  // The word read for bin 4m is in the read data register when p13 of
  // that bin reaches stage 4. Frames with num 0 start from zero.
  logic [3:0][15:0] word_base;
  logic [15:0]      bin_sum;
  logic [15:0]      addend;
  logic             addend_valid;
  logic             addend_first;
  logic             addend_last;
  logic             addend_track;
  logic [4:0]       addend_ctx;
  logic [23:0]      floor_sum;

  always_comb begin
    word_base = word;
    if (bin[4][1:0] == 2'd0) begin
      word_base = '0;
      if (tag[4][2:0] != 3'd0) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (ctx[4][4:3] == 2'(pair)) begin
            word_base = memory_rdata_q[pair];
          end
        end
      end
    end
    bin_sum = word_base[bin[4][1:0]] + 16'(p13);
  end

  always_ff @(posedge det_clk) begin
    if (valid[4] && is_average(tag[4][5:3])) begin
      word                <= word_base;
      word[bin[4][1:0]]   <= bin_sum;
    end
  end

  // Track frames sum p13, the last frame of an average sums the new sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_valid <= 1'b0;
    end else begin
      addend_valid <= run && valid[4]
                      && (is_track(tag[4][5:4]) || (is_average(tag[4][5:3]) && tag[4][2:0] == 3'd7));
    end
  end

  always_ff @(posedge det_clk) begin
    addend       <= is_track(tag[4][5:4]) ? 16'(p13) : bin_sum;
    addend_first <= bin[4] == 8'd0;
    addend_last  <= bin[4] == 8'd255;
    addend_track <= is_track(tag[4][5:4]);
    addend_ctx   <= ctx[4];
    if (addend_valid) begin
      floor_sum <= (addend_first ? 24'd0 : floor_sum) + 24'(addend);
    end
  end

  logic floor_ready;
  logic floor_track;
  logic [4:0] floor_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_ready <= 1'b0;
    end else begin
      floor_ready <= run && addend_valid && addend_last;
    end
  end

  always_ff @(posedge det_clk) begin
    if (addend_valid && addend_last) begin
      floor_track <= addend_track;
      floor_ctx   <= addend_ctx;
    end
  end

  // ===========================================================================
  // Track window
  // ===========================================================================

  // Bin 0 is always in the window. The neighbour below bin 0 and the one
  // above bin 255 come at the other end of the frame.
  logic [12:0] previous_p13;
  logic [12:0] first_p13;
  logic [7:0]  best_bin;
  logic [12:0] best_pm;
  logic [12:0] best_p0;
  logic [12:0] best_pp;
  logic        in_window;
  logic        track_bin;

  assign track_bin = valid[4] && is_track(tag[4][5:4]);
  assign in_window = {1'b0, bin[4]} <= {4'd0, track_window}
                     || {1'b0, bin[4]} >= 9'd256 - {4'd0, track_window};

  always_ff @(posedge det_clk) begin
    if (track_bin) begin
      previous_p13 <= p13;
      if (bin[4] == 8'd0) begin
        first_p13 <= p13;
        best_bin  <= 8'd0;
        best_p0   <= p13;
      end else if (in_window && p13 > best_p0) begin
        best_bin <= bin[4];
        best_p0  <= p13;
        best_pm  <= previous_p13;
        if (bin[4] == 8'd255) begin
          best_pp <= first_p13;
        end
      end else begin
        if (best_bin == bin[4] - 8'd1) begin
          best_pp <= p13;
        end
        if (bin[4] == 8'd255 && best_bin == 8'd0) begin
          best_pm <= p13;
        end
      end
    end
  end

  // Result registers are taken before the next frame can reach the window
  logic [20:0] track_threshold;
  logic        track_compare;

  always_ff @(posedge det_clk) begin
    if (floor_ready && floor_track) begin
      tr_ctx          <= floor_ctx;
      tr_offset       <= best_bin;
      tr_pm           <= best_pm;
      tr_p0           <= best_p0;
      tr_pp           <= best_pp;
      track_threshold <= 21'(floor_sum[20:8] * thresh_factor);
    end
    if (track_compare) begin
      tr_above <= {8'd0, tr_p0} > track_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_compare <= 1'b0;
      tr_valid      <= 1'b0;
    end else begin
      track_compare <= run && floor_ready && floor_track;
      tr_valid      <= run && track_compare;
    end
  end

  // ===========================================================================
  // Search result pass
  // ===========================================================================

  // After the frame with num 7 the 256 sums are read back in bin order, one
  // bin a clock where the average leaves the port free.
  logic              pass_active;
  logic [23:0]       pass_threshold;
  logic [2:0]        pass_pending;
  logic [2:0][7:0]   pass_bin;
  logic              candidate_valid;
  logic [7:0]        candidate_bin;
  logic [15:0]       candidate_sum;
  logic              pass_start;
  logic              pass_end;

  assign pass_start = floor_ready && !floor_track;
  assign pass_read  = pass_active && !pass_index[8] && !average_read && !average_write;
  assign pass_end   = candidate_valid && candidate_bin == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active     <= 1'b0;
      pass_index      <= '0;
      pass_pending    <= '0;
      candidate_valid <= 1'b0;
      sr_valid        <= 1'b0;
    end else if (!run) begin
      pass_active     <= 1'b0;
      pass_index      <= '0;
      pass_pending    <= '0;
      candidate_valid <= 1'b0;
      sr_valid        <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_index  <= '0;
      end else if (pass_read) begin
        pass_index <= pass_index + 9'd1;
      end
      if (pass_end) begin
        pass_active <= 1'b0;
      end
      pass_pending    <= {pass_pending[1:0], pass_read};
      candidate_valid <= pass_pending[2];
      sr_valid        <= pass_end;
    end
  end

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pass_pair == 2'(pair)) begin
        read_word = memory_rdata_q[pair];
      end
    end
  end

  always_ff @(posedge det_clk) begin
    if (pass_start) begin
      pass_ctx       <= floor_ctx;
      pass_pair      <= floor_ctx[4:3];
      sr_floor       <= floor_sum[23:8];
      pass_threshold <= floor_sum[23:8] * thresh_factor;
    end

    pass_bin      <= {pass_bin[1:0], pass_index[7:0]};
    candidate_bin <= pass_bin[2];
    candidate_sum <= read_word[16*pass_bin[2][1:0] +: 16];
  end

  css_detector_top4 u_top4 (
    .clk           (det_clk),
    .rst_n         (rst_n),
    .clear         (pass_start),
    .insert        (candidate_valid),
    .candidate_bin (candidate_bin),
    .candidate_sum (candidate_sum),
    .threshold     (pass_threshold),
    .peak_bins     (sr_bin),
    .peak_sums     (sr_sum),
    .peak_count    (sr_count)
  );

  assign sr_ctx = pass_ctx;

  // ===========================================================================
  // Activity
  // ===========================================================================

  assign busy = |valid || addend_valid || floor_ready || track_compare
                || pass_active || |pass_pending || candidate_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The word-wide average needs bins in order, one every two clocks
  always_ff @(posedge clk) begin
    if (run && in_valid) begin
      assert (!valid[0] && (in_bin == 8'd0 || in_bin == bin[1] + 8'd1))
        else $error("bin %0d out of order or too soon", in_bin);
    end
  end

  // Frames end at least 512 clocks apart, so one result pass runs at a time
  always_ff @(posedge clk) begin
    if (run && pass_start) begin
      assert (!pass_active)
        else $error("search result pass still running at the next frame");
    end
  end

  always_ff @(posedge clk) begin
    assert (!(average_read && average_write))
      else $error("average read and write in one clock");
  end

endmodule
