// =============================================================================
// css_lock.sv
// Lock and schedule: context table, track loops, commands
// =============================================================================

module css_lock #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 run,

  // Configuration
  input  logic [15:0]          offset_count,
  input  logic [47:0]          offset_base,
  input  logic [47:0]          offset_step,
  input  logic [383:0]         rates,
  input  logic [13:0]          ratio_search,
  input  logic [13:0]          ratio_track,
  input  logic [7:0]           lock_loss_frames,

  // Search result
  input  logic                 sr_valid,
  input  logic [4:0]           sr_ctx,
  input  logic [2:0]           sr_count,
  input  logic [31:0]          sr_bin,
  input  logic [63:0]          sr_sum,
  input  logic [15:0]          sr_floor,

  // Track result
  input  logic                 tr_valid,
  input  logic [4:0]           tr_ctx,
  input  logic [7:0]           tr_offset,
  input  logic [12:0]          tr_pm,
  input  logic [12:0]          tr_p0,
  input  logic [12:0]          tr_pp,
  input  logic                 tr_above,

  // Lane commands
  output logic                 cmd_valid,
  output logic [4:0]           cmd_ctx,
  output logic                 cmd_reload,
  output logic                 cmd_track,
  output logic [47:0]          cmd_f,
  output logic [47:0]          cmd_r,

  // Links
  output logic [4*LANES-1:0]   link_valid,
  output logic [12*LANES-1:0]  link_id,
  output logic                 close_valid,
  output logic [2:0]           close_link,
  input  logic                 freed_valid,
  input  logic [2:0]           freed_link,

  // Events
  output logic                 ev_detect,
  output logic                 ev_lost,
  output logic                 ev_no_link,

  // Host read
  input  logic [4:0]           st_ctx,
  input  logic [2:0]           st_word,
  output logic [31:0]          st_data
);

  localparam int CTX = 4 * LANES;

  localparam logic [1:0] MODE_SEARCH = 2'd1;
  localparam logic [1:0] MODE_TRACK  = 2'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_SEARCH,
    S_TRACK,
    S_FRAC,
    S_CORR,
    S_RECIP,
    S_MUL,
    S_ISSUE
  } state_t;

  // ---------------------------------------------------------------------------
  // Run edge
  // ---------------------------------------------------------------------------

  logic run_q;
  logic run_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign run_rise = run & ~run_q;

  // ---------------------------------------------------------------------------
  // Context table
  // ---------------------------------------------------------------------------

  state_t           state_q;
  state_t           state_next;
  logic             search_pending_q;
  logic [4:0]       search_ctx_q;
  logic             search_detect_q;
  logic [7:0]       search_bin_q;
  logic             track_pending_q;
  logic [4:0]       track_ctx_q;
  logic [7:0]       track_offset_q;
  logic [13:0]      track_diff_q;
  logic [14:0]      track_den_q;
  logic             track_above_q;
  logic [4:0]       job_ctx_q;
  logic             write_state;
  logic [1:0]       new_mode;
  logic             new_link_valid;
  logic [2:0]       new_link;
  logic             write_hypothesis;
  logic             write_miss;
  logic [7:0]       new_miss;
  logic [7:0]       table_miss;
  logic             write_track;
  logic             write_frac;
  logic [8:0]       new_frac;
  logic             write_correction;
  logic [15:0]      new_correction;
  logic [15:0]      table_correction;
  logic [2:0]       row_link;
  logic [2:0]       row_rate;
  logic [15:0]      row_offset_index;
  logic [7:0]       row_miss;
  logic [15:0]      row_correction;
  logic [2*CTX-1:0] modes;
  logic [2:0]       step_rate;
  logic [15:0]      step_offset_index;
  logic             sr_accept;
  logic             tr_accept;

  logic [1:0] sr_mode;
  logic [1:0] tr_mode;

  always_comb begin
    sr_mode = '0;
    tr_mode = '0;
    for (int k = 0; k < CTX; k++) begin
      if (sr_ctx == 5'(k)) begin
        sr_mode = modes[2*k +: 2];
      end
      if (tr_ctx == 5'(k)) begin
        tr_mode = modes[2*k +: 2];
      end
    end
  end

  assign sr_accept = sr_valid & run & (sr_mode == MODE_SEARCH);
  assign tr_accept = tr_valid & run & (tr_mode == MODE_TRACK);

  css_lock_table #(
    .CTX (CTX)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .run_rise         (run_rise),
    .sr_write         (sr_accept),
    .sr_ctx           (sr_ctx),
    .sr_count         (sr_count),
    .sr_bin           (sr_bin),
    .sr_sum           (sr_sum),
    .sr_floor         (sr_floor),
    .job_ctx          (job_ctx_q),
    .write_state      (write_state),
    .new_mode         (new_mode),
    .new_link_valid   (new_link_valid),
    .new_link         (new_link),
    .write_hypothesis (write_hypothesis),
    .new_rate         (step_rate),
    .new_offset_index (step_offset_index),
    .write_miss       (write_miss),
    .new_miss         (table_miss),
    .write_track      (write_track),
    .new_track_offset (track_offset_q),
    .write_frac       (write_frac),
    .new_frac         (new_frac),
    .write_correction (write_correction),
    .new_correction   (table_correction),
    .row_link         (row_link),
    .row_rate         (row_rate),
    .row_offset_index (row_offset_index),
    .row_miss         (row_miss),
    .row_correction   (row_correction),
    .modes            (modes),
    .link_valid       (link_valid),
    .link_id          (link_id),
    .st_ctx           (st_ctx),
    .st_word          (st_word),
    .st_data          (st_data)
  );

  // ---------------------------------------------------------------------------
  // Pending results
  // ---------------------------------------------------------------------------

  logic take_search;
  logic take_track;

  assign take_search = (state_q == S_IDLE) & ~run_rise & search_pending_q;
  assign take_track  = (state_q == S_IDLE) & ~run_rise & ~search_pending_q & track_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending_q <= 1'b0;
      track_pending_q  <= 1'b0;
    end else if (!run) begin
      search_pending_q <= 1'b0;
      track_pending_q  <= 1'b0;
    end else begin
      if (sr_accept) begin
        search_pending_q <= 1'b1;
      end else if (take_search) begin
        search_pending_q <= 1'b0;
      end
      if (tr_accept) begin
        track_pending_q <= 1'b1;
      end else if (take_track) begin
        track_pending_q <= 1'b0;
      end
    end
  end

  // The peak offset and the interpolation terms are formed on arrival
  always_ff @(posedge clk) begin
    if (sr_accept) begin
      search_ctx_q    <= sr_ctx;
      search_detect_q <= (sr_count != 3'd0);
      search_bin_q    <= sr_bin[7:0];
    end
    if (tr_accept) begin
      track_ctx_q    <= tr_ctx;
      track_offset_q <= tr_offset;
      track_diff_q   <= {1'b0, tr_pp} - {1'b0, tr_pm};
      track_den_q    <= {1'b0, tr_p0, 1'b0} - {2'b00, tr_pm} - {2'b00, tr_pp};
      track_above_q  <= tr_above;
    end
  end

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  logic [7:0] link_busy_q;
  logic       link_free_any;
  logic [2:0] link_free;
  logic       link_take;

  always_comb begin
    link_free_any = 1'b0;
    link_free     = '0;
    for (int l = 7; l >= 0; l--) begin
      if (!link_busy_q[l]) begin
        link_free_any = 1'b1;
        link_free     = 3'(l);
      end
    end
  end

  assign link_take = (state_q == S_SEARCH) & search_detect_q & link_free_any;

  // A freed link can be taken from the next clock on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_busy_q <= '0;
    end else if (!run) begin
      link_busy_q <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (link_take && link_free == 3'(l)) begin
          link_busy_q[l] <= 1'b1;
        end else if (freed_valid && freed_link == 3'(l)) begin
          link_busy_q[l] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hypothesis step
  // ---------------------------------------------------------------------------

  logic [16:0] offset_sum;
  logic [16:0] offset_wrap;
  logic        offset_over;

  assign offset_sum  = {1'b0, row_offset_index} + 17'(CTX);
  assign offset_wrap = offset_sum - {1'b0, offset_count};
  assign offset_over = ~offset_wrap[16];

  assign step_offset_index = offset_over ? offset_wrap[15:0] : offset_sum[15:0];
  assign step_rate         = offset_over ? row_rate + 3'd1 : row_rate;

  // ---------------------------------------------------------------------------
  // Miss count
  // ---------------------------------------------------------------------------

  logic lost;

  assign new_miss = track_above_q ? 8'd0 : row_miss + 8'd1;
  assign lost     = ~track_above_q & (new_miss >= lock_loss_frames);

  // ---------------------------------------------------------------------------
  // Arithmetic clock
  // ---------------------------------------------------------------------------

  logic busy_q;
  logic arith_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (state_next != S_IDLE) & (state_next != S_START);
    end
  end

  css_clock_gate u_arith_gate (
    .clk     (clk),
    .enable  (busy_q),
    .test_en (test_en),
    .gclk    (arith_clk)
  );

  // ---------------------------------------------------------------------------
  // Interpolation and correction
  // ---------------------------------------------------------------------------

  logic        divide_start;
  logic [13:0] divide_remainder;
  logic [13:0] divide_divisor;
  logic [5:0]  divide_steps;
  logic [34:0] quotient;
  logic        divide_done;
  logic        multiply_start;
  logic [16:0] multiplicand;
  logic [47:0] multiplier;
  logic [5:0]  multiply_steps;
  logic [16:0] product_high;
  logic [47:0] product_low;
  logic        multiply_done;

  css_lock_divider u_divider (
    .clk            (arith_clk),
    .rst_n          (rst_n),
    .start          (divide_start),
    .remainder_init (divide_remainder),
    .divisor        (divide_divisor),
    .steps          (divide_steps),
    .quotient       (quotient),
    .done           (divide_done)
  );

  css_lock_multiplier u_multiplier (
    .clk          (arith_clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .steps        (multiply_steps),
    .product_high (product_high),
    .product_low  (product_low),
    .done         (multiply_done)
  );

  // Terms of the interpolation, taken in S_TRACK
  logic [12:0] diff_magnitude;
  logic        frac_negative_q;
  logic        frac_zero_q;
  logic        frac_clamp_q;
  logic        lost_q;
  logic        reload_q;
  logic [7:0]  offset_q;
  logic [15:0] factor_q;

  assign diff_magnitude = track_diff_q[13] ? 13'(-track_diff_q) : track_diff_q[12:0];

  // b is scaled by 256 so that both corrections leave the multiplier as
  // product >>> 8
  logic [15:0] detect_scaled;

  assign detect_scaled = {search_bin_q, 8'd0};

  always_ff @(posedge arith_clk) begin
    if (state_q == S_SEARCH) begin
      reload_q <= ~link_take;
      factor_q <= detect_scaled;
    end
    if (state_q == S_TRACK) begin
      frac_negative_q <= track_diff_q[13];
      frac_zero_q     <= track_den_q[14] | (track_den_q == '0);
      frac_clamp_q    <= ({2'b00, diff_magnitude} >= track_den_q);
      lost_q          <= lost;
      reload_q        <= lost;
      offset_q        <= track_offset_q;
    end
    if (state_q == S_CORR) begin
      factor_q <= new_correction;
    end
  end

  // frac = clamp(trunc(128 * (pp - pm) / den), -128, 128), 0 for den <= 0
  logic [8:0]  frac_magnitude;
  logic [15:0] estimate;

  assign frac_magnitude = frac_clamp_q ? 9'd128 : {2'b00, quotient[6:0]};

  always_comb begin
    if (frac_zero_q) begin
      new_frac = '0;
    end else if (frac_negative_q) begin
      new_frac = -frac_magnitude;
    end else begin
      new_frac = frac_magnitude;
    end
  end

  // e = offset * 256 + frac, c = e - last correction, both kept in 16 bits
  assign estimate       = {offset_q, 8'd0} + {{7{new_frac[8]}}, new_frac};
  assign new_correction = estimate - row_correction;

  // A new track loop starts from zero
  assign table_miss       = (state_q == S_SEARCH) ? 8'd0 : new_miss;
  assign table_correction = (state_q == S_SEARCH) ? 16'd0 : new_correction;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next       = state_q;
    divide_start     = 1'b0;
    divide_remainder = 14'd1;
    divide_divisor   = ratio_track;
    divide_steps     = 6'd40;
    multiply_start   = 1'b0;
    multiplicand     = {1'b0, step_offset_index};
    multiplier       = offset_step;
    multiply_steps   = 6'd48;
    write_state      = 1'b0;
    new_mode         = MODE_SEARCH;
    new_link_valid   = 1'b0;
    new_link         = '0;
    write_hypothesis = 1'b0;
    write_miss       = 1'b0;
    write_track      = 1'b0;
    write_frac       = 1'b0;
    write_correction = 1'b0;

    case (state_q)
      S_IDLE: begin
        if (run_rise) begin
          state_next = S_START;
        end else if (search_pending_q) begin
          state_next = S_SEARCH;
        end else if (track_pending_q) begin
          state_next = S_TRACK;
        end
      end

      S_START: begin
        if (job_ctx_q == 5'(CTX - 1)) begin
          state_next = S_IDLE;
        end
      end

      // Detection with a free link: track with dF = b * floor(2^40 / RATIO_SEARCH)
      S_SEARCH: begin
        if (link_take) begin
          write_state      = 1'b1;
          new_mode         = MODE_TRACK;
          new_link_valid   = 1'b1;
          new_link         = link_free;
          write_miss       = 1'b1;
          write_correction = 1'b1;
          divide_start     = 1'b1;
          divide_divisor   = ratio_search;
          state_next       = S_RECIP;
        end else begin
          write_hypothesis = 1'b1;
          multiply_start   = 1'b1;
          state_next       = S_MUL;
        end
      end

      S_TRACK: begin
        write_miss       = 1'b1;
        write_track      = 1'b1;
        divide_start     = 1'b1;
        divide_remainder = {1'b0, diff_magnitude};
        divide_divisor   = track_den_q[13:0];
        divide_steps     = 6'd7;
        if (lost) begin
          write_state      = 1'b1;
          write_hypothesis = 1'b1;
        end
        state_next = S_FRAC;
      end

      S_FRAC: begin
        if (divide_done) begin
          state_next = S_CORR;
        end
      end

      // The stepped offset index is already in the table after a loss
      S_CORR: begin
        write_frac       = 1'b1;
        write_correction = 1'b1;
        if (lost_q) begin
          multiply_start = 1'b1;
          multiplicand   = {1'b0, row_offset_index};
          state_next     = S_MUL;
        end else begin
          divide_start     = 1'b1;
          state_next       = S_RECIP;
        end
      end

      S_RECIP: begin
        if (divide_done) begin
          multiply_start = 1'b1;
          multiplicand   = {factor_q[15], factor_q};
          multiplier     = {13'd0, quotient};
          multiply_steps = 6'd35;
          state_next     = S_MUL;
        end
      end

      S_MUL: begin
        if (multiply_done) begin
          state_next = S_ISSUE;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase

    if (!run) begin
      state_next = S_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Context of the job, or of the next start reload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ctx_q <= '0;
    end else if (run_rise) begin
      job_ctx_q <= '0;
    end else if (state_q == S_START) begin
      job_ctx_q <= job_ctx_q + 5'd1;
    end else if (take_search) begin
      job_ctx_q <= search_ctx_q;
    end else if (take_track) begin
      job_ctx_q <= track_ctx_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands and events
  // ---------------------------------------------------------------------------

  logic [47:0] f_addend;
  logic [47:0] f_augend;
  logic [47:0] f_sum;

  // Start reloads step F by OFFSET_STEP, other reloads add OFFSET_BASE
  assign f_augend = (state_q == S_START) ? cmd_f : product_low;
  assign f_addend = (state_q == S_START) ? offset_step : offset_base;
  assign f_sum    = f_augend + f_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_ctx    <= '0;
      cmd_reload <= 1'b0;
      cmd_track  <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      if (run && (state_q == S_START || state_q == S_ISSUE)) begin
        cmd_valid  <= 1'b1;
        cmd_ctx    <= job_ctx_q;
        cmd_reload <= (state_q == S_START) | reload_q;
        cmd_track  <= (state_q == S_ISSUE) & ~reload_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_START) begin
      cmd_r <= rates[47:0];
      if (job_ctx_q == '0) begin
        cmd_f <= offset_base;
      end else begin
        cmd_f <= f_sum;
      end
    end else if (state_q == S_ISSUE) begin
      cmd_r <= rates[48*row_rate +: 48];
      if (reload_q) begin
        cmd_f <= f_sum;
      end else begin
        cmd_f <= 48'($signed({product_high, product_low[47:21]}));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_detect   <= 1'b0;
      ev_lost     <= 1'b0;
      ev_no_link  <= 1'b0;
      close_valid <= 1'b0;
      close_link  <= '0;
    end else begin
      ev_detect   <= run & link_take;
      ev_no_link  <= run & (state_q == S_SEARCH) & search_detect_q & ~link_free_any;
      ev_lost     <= run & (state_q == S_TRACK) & lost;
      close_valid <= run & (state_q == S_TRACK) & lost;
      if (state_q == S_TRACK) begin
        close_link <= row_link;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A result that finds one of its kind still waiting would be lost
  assert property (@(posedge clk) !(sr_accept && search_pending_q))
    else $error("search result overrun for context %0d", sr_ctx);
  assert property (@(posedge clk) !(tr_accept && track_pending_q))
    else $error("track result overrun for context %0d", tr_ctx);

  // Only a busy link can be freed
  assert property (@(posedge clk) !(run_q && freed_valid && !link_busy_q[freed_link]))
    else $error("link %0d freed while free", freed_link);

endmodule
