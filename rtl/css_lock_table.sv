// =============================================================================
// css_lock_table.sv
// Context table of the lock unit with host read port
// =============================================================================

module css_lock_table #(
  parameter int CTX = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             run_rise,

  // Search result
  input  logic             sr_write,
  input  logic [4:0]       sr_ctx,
  input  logic [2:0]       sr_count,
  input  logic [31:0]      sr_bin,
  input  logic [63:0]      sr_sum,
  input  logic [15:0]      sr_floor,

  // Engine writes to context job_ctx
  input  logic [4:0]       job_ctx,
  input  logic             write_state,
  input  logic [1:0]       new_mode,
  input  logic             new_link_valid,
  input  logic [2:0]       new_link,
  input  logic             write_hypothesis,
  input  logic [2:0]       new_rate,
  input  logic [15:0]      new_offset_index,
  input  logic             write_miss,
  input  logic [7:0]       new_miss,
  input  logic             write_track,
  input  logic [7:0]       new_track_offset,
  input  logic             write_frac,
  input  logic [8:0]       new_frac,
  input  logic             write_correction,
  input  logic [15:0]      new_correction,

  // Row of job_ctx
  output logic [2:0]       row_link,
  output logic [2:0]       row_rate,
  output logic [15:0]      row_offset_index,
  output logic [7:0]       row_miss,
  output logic [15:0]      row_correction,

  // Every context
  output logic [2*CTX-1:0] modes,
  output logic [CTX-1:0]   link_valid,
  output logic [3*CTX-1:0] link_id,

  // Host read
  input  logic [4:0]       st_ctx,
  input  logic [2:0]       st_word,
  output logic [31:0]      st_data
);

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_SEARCH = 2'd1;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [CTX-1:0][1:0]  mode_q;
  logic [CTX-1:0]       link_valid_q;
  logic [CTX-1:0][2:0]  link_q;
  logic [CTX-1:0][2:0]  rate_q;
  logic [CTX-1:0][15:0] offset_index_q;
  logic [CTX-1:0][7:0]  miss_q;
  logic [CTX-1:0][15:0] correction_q;
  logic [CTX-1:0][7:0]  track_offset_q;
  logic [CTX-1:0][8:0]  frac_q;
  logic [CTX-1:0][2:0]  count_q;
  logic [CTX-1:0][95:0] peaks_q;
  logic [CTX-1:0][15:0] floor_q;

  // Entries beyond the count are stored as zero
  logic [95:0] sr_peaks;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (e < int'(sr_count)) begin
        sr_peaks[24*e +: 24] = {sr_sum[16*e +: 16], sr_bin[8*e +: 8]};
      end else begin
        sr_peaks[24*e +: 24] = '0;
      end
    end
  end

  // Context state and hypothesis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q         <= '0;
      link_valid_q   <= '0;
      link_q         <= '0;
      rate_q         <= '0;
      offset_index_q <= '0;
    end else begin
      for (int k = 0; k < CTX; k++) begin
        if (!run) begin
          mode_q[k]       <= MODE_IDLE;
          link_valid_q[k] <= 1'b0;
          link_q[k]       <= '0;
        end else if (run_rise) begin
          mode_q[k]         <= MODE_SEARCH;
          link_valid_q[k]   <= 1'b0;
          link_q[k]         <= '0;
          rate_q[k]         <= '0;
          offset_index_q[k] <= 16'(k);
        end else if (job_ctx == 5'(k)) begin
          if (write_state) begin
            mode_q[k]       <= new_mode;
            link_valid_q[k] <= new_link_valid;
            link_q[k]       <= new_link;
          end
          if (write_hypothesis) begin
            rate_q[k]         <= new_rate;
            offset_index_q[k] <= new_offset_index;
          end
        end
      end
    end
  end

  // Track loop state and last results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_q         <= '0;
      correction_q   <= '0;
      track_offset_q <= '0;
      frac_q         <= '0;
      count_q        <= '0;
      peaks_q        <= '0;
      floor_q        <= '0;
    end else begin
      for (int k = 0; k < CTX; k++) begin
        if (job_ctx == 5'(k)) begin
          if (write_miss) begin
            miss_q[k] <= new_miss;
          end
          if (write_track) begin
            track_offset_q[k] <= new_track_offset;
          end
          if (write_frac) begin
            frac_q[k] <= new_frac;
          end
          if (write_correction) begin
            correction_q[k] <= new_correction;
          end
        end
        if (sr_write && sr_ctx == 5'(k)) begin
          count_q[k] <= sr_count;
          peaks_q[k] <= sr_peaks;
          floor_q[k] <= sr_floor;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  always_comb begin
    row_link         = '0;
    row_rate         = '0;
    row_offset_index = '0;
    row_miss         = '0;
    row_correction   = '0;
    for (int k = 0; k < CTX; k++) begin
      if (job_ctx == 5'(k)) begin
        row_link         = link_q[k];
        row_rate         = rate_q[k];
        row_offset_index = offset_index_q[k];
        row_miss         = miss_q[k];
        row_correction   = correction_q[k];
      end
    end
  end

  assign modes      = mode_q;
  assign link_valid = link_valid_q;
  assign link_id    = link_q;

  // Host word, one clock after the address
  logic [1:0]  st_mode;
  logic        st_link_valid;
  logic [2:0]  st_link;
  logic [2:0]  st_rate;
  logic [15:0] st_offset_index;
  logic [95:0] st_peaks;
  logic [2:0]  st_count;
  logic [15:0] st_floor;
  logic [7:0]  st_miss;
  logic [8:0]  st_frac;
  logic [7:0]  st_track_offset;
  logic [15:0] st_correction;
  logic [31:0] st_word_data;

  always_comb begin
    st_mode         = '0;
    st_link_valid   = 1'b0;
    st_link         = '0;
    st_rate         = '0;
    st_offset_index = '0;
    st_peaks        = '0;
    st_count        = '0;
    st_floor        = '0;
    st_miss         = '0;
    st_frac         = '0;
    st_track_offset = '0;
    st_correction   = '0;
    for (int k = 0; k < CTX; k++) begin
      if (st_ctx == 5'(k)) begin
        st_mode         = mode_q[k];
        st_link_valid   = link_valid_q[k];
        st_link         = link_q[k];
        st_rate         = rate_q[k];
        st_offset_index = offset_index_q[k];
        st_peaks        = peaks_q[k];
        st_count        = count_q[k];
        st_floor        = floor_q[k];
        st_miss         = miss_q[k];
        st_frac         = frac_q[k];
        st_track_offset = track_offset_q[k];
        st_correction   = correction_q[k];
      end
    end
  end

  always_comb begin
    case (st_word)
      3'd0:    st_word_data = {st_offset_index, 5'd0, st_rate, 2'd0, st_link, st_link_valid, st_mode};
      3'd1:    st_word_data = {8'd0, st_peaks[23:0]};
      3'd2:    st_word_data = {8'd0, st_peaks[47:24]};
      3'd3:    st_word_data = {8'd0, st_peaks[71:48]};
      3'd4:    st_word_data = {8'd0, st_peaks[95:72]};
      3'd5:    st_word_data = {13'd0, st_count, st_floor};
      3'd6:    st_word_data = {st_miss, 7'd0, st_frac, st_track_offset};
      default: st_word_data = {16'd0, st_correction};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= '0;
    end else begin
      st_data <= st_word_data;
    end
  end

endmodule
