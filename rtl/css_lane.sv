// =============================================================================
// css_lane.sv
// Dechirp lane of four contexts with capture memory
// =============================================================================

module css_lane #(
  parameter int LANES = 6,
  parameter int LANE  = 0
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */ // rst_n also disables the assertions
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_en,
  input  logic        run,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [13:0] ratio_search,
  input  logic [13:0] ratio_track,
  input  logic [13:0] shared_search_index,
  input  logic [7:0]  shared_search_point,
  input  logic [13:0] shared_search_limit,
  input  logic [13:0] shared_track_index,
  input  logic [7:0]  shared_track_point,
  input  logic [13:0] shared_track_limit,
  input  logic        cmd_valid,
  input  logic [4:0]  cmd_ctx,
  input  logic        cmd_reload,
  input  logic        cmd_track,
  input  logic [47:0] cmd_f,
  input  logic [47:0] cmd_r,
  output logic [3:0]  req,
  output logic [23:0] tags,
  input  logic        grant_valid,
  input  logic [4:0]  grant_ctx,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        drop,
  output logic [13:0] reference_search_index,
  output logic [7:0]  reference_search_point,
  output logic [13:0] reference_search_limit,
  output logic [13:0] reference_track_index,
  output logic [7:0]  reference_track_point,
  output logic [13:0] reference_track_limit
);

  // ===========================================================================
  // Input register and context slots
  // ===========================================================================

  // Context c is served in the c-th clock after the sample enters the lane
  logic [15:0] sample_i_q;
  logic [15:0] sample_q_q;
  logic        slot_on_q;
  logic [1:0]  slot_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_i_q <= in_i;
      sample_q_q <= in_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_on_q <= 1'b0;
      slot_q    <= 2'd0;
    end else if (in_valid) begin
      slot_on_q <= 1'b1;
      slot_q    <= 2'd0;
    end else if (slot_on_q) begin
      slot_q <= slot_q + 2'd1;
      if (slot_q == 2'd3) begin
        slot_on_q <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Context control
  // ===========================================================================

  logic        head_active;
  logic        head_start;
  logic        head_reload;
  logic        head_adjust;
  logic [47:0] head_f;
  logic [47:0] head_r;
  logic        head_dump;
  logic        head_first;
  logic        head_fresh;
  logic        head_any;
  logic [7:0]  head_point;
  logic [4:0]  head_shift;
  logic [1:0]  drop_slot_q;

  css_lane_control #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .run                    (run),
    .slot_on                (slot_on_q),
    .slot                   (slot_q),
    .ratio_search           (ratio_search),
    .ratio_track            (ratio_track),
    .shared_search_index    (shared_search_index),
    .shared_search_point    (shared_search_point),
    .shared_search_limit    (shared_search_limit),
    .shared_track_index     (shared_track_index),
    .shared_track_point     (shared_track_point),
    .shared_track_limit     (shared_track_limit),
    .cmd_valid              (cmd_valid),
    .cmd_ctx                (cmd_ctx),
    .cmd_reload             (cmd_reload),
    .cmd_track              (cmd_track),
    .cmd_f                  (cmd_f),
    .cmd_r                  (cmd_r),
    .lost                   (drop),
    .lost_slot              (drop_slot_q),
    .head_active            (head_active),
    .head_start             (head_start),
    .head_reload            (head_reload),
    .head_adjust            (head_adjust),
    .head_f                 (head_f),
    .head_r                 (head_r),
    .head_dump              (head_dump),
    .head_first             (head_first),
    .head_fresh             (head_fresh),
    .head_any               (head_any),
    .head_point             (head_point),
    .head_shift             (head_shift),
    .tags                   (tags),
    .reference_search_index (reference_search_index),
    .reference_search_point (reference_search_point),
    .reference_search_limit (reference_search_limit),
    .reference_track_index  (reference_track_index),
    .reference_track_point  (reference_track_point),
    .reference_track_limit  (reference_track_limit)
  );

  // ===========================================================================
  // Oscillator and mixer
  // ===========================================================================

  logic [15:0] lo_cos;
  logic [15:0] lo_sin;
  logic [17:0] mixed_i;
  logic [17:0] mixed_q;

  css_lane_nco u_nco (
    .clk       (clk),
    .run       (run),
    .advance   (slot_on_q),
    .active    (head_active),
    .start     (head_start),
    .reload    (head_reload),
    .adjust    (head_adjust),
    .command_f (head_f),
    .command_r (head_r),
    .lo_cos    (lo_cos),
    .lo_sin    (lo_sin)
  );

  css_lane_mixer u_mixer (
    .clk      (clk),
    .sample_i (sample_i_q),
    .sample_q (sample_q_q),
    .lo_cos   (lo_cos),
    .lo_sin   (lo_sin),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  // ===========================================================================
  // Slot pipeline
  // ===========================================================================

  // Entry k follows the slot whose data is in register stage k: mixer 1 to 3,
  // integrators 4 to 6, combs 7, rounding 8 and 9, memory inputs 10
  logic [5:1]      stage_valid_q;
  logic [5:1]      stage_any_q;
  logic [5:1]      stage_first_q;
  logic [6:1]      stage_fresh_q;
  logic [9:1]      stage_dump_q;
  logic [7:1][4:0] stage_shift_q;
  logic [9:1][1:0] stage_slot_q;
  logic [9:1][7:0] stage_point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_any_q   <= '0;
      stage_dump_q  <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:1], slot_on_q};
      stage_any_q   <= {stage_any_q[4:1], slot_on_q && head_any};
      stage_dump_q  <= {stage_dump_q[8:1], slot_on_q && head_dump};
    end
  end

  // Slot of the capture write, aligned with the registered drop pulse
  always_ff @(posedge clk) begin
    drop_slot_q <= stage_slot_q[9];
  end

  always_ff @(posedge clk) begin
    stage_first_q <= {stage_first_q[4:1], head_first};
    stage_fresh_q <= {stage_fresh_q[5:1], head_fresh};
    stage_shift_q <= {stage_shift_q[6:1], head_shift};
    stage_slot_q  <= {stage_slot_q[8:1], slot_q};
    stage_point_q <= {stage_point_q[8:1], head_point};
  end

  // ===========================================================================
  // Decimator
  // ===========================================================================

  logic [44:0] comb_i;
  logic [44:0] comb_q;

  css_lane_cic u_cic (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .mixed_i         (mixed_i),
    .mixed_q         (mixed_q),
    .integrate       (stage_valid_q[5:3]),
    .integrate_clear (stage_first_q[5:3]),
    .comb_window     (stage_valid_q[5] && stage_any_q[5]),
    .comb_dump       (stage_dump_q[6]),
    .comb_fresh      (stage_fresh_q[6]),
    .comb_i          (comb_i),
    .comb_q          (comb_q)
  );

  // ===========================================================================
  // Capture
  // ===========================================================================

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  css_lane_capture #(
    .LANE (LANE)
  ) u_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .run         (run),
    .comb_i      (comb_i),
    .comb_q      (comb_q),
    .round_shift (stage_shift_q[7]),
    .dump_stage  (stage_dump_q[9:6]),
    .write_slot  (stage_slot_q[9]),
    .write_point (stage_point_q[9]),
    .close_valid (slot_on_q && head_dump && head_point == 8'd0),
    .close_slot  (slot_q),
    .grant_valid (grant_valid),
    .grant_ctx   (grant_ctx),
    .req         (req),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .drop        (drop),
    .ram_enable  (ram_enable),
    .ram_write   (ram_write),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_wmask   (ram_wmask),
    .ram_rdata   (ram_rdata)
  );

  css_sram_512x64 u_cap_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .wmask  (ram_wmask),
    .rdata  (ram_rdata)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  in_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || !($past(in_valid, 1) || $past(in_valid, 2) || $past(in_valid, 3)));

  cmd_range: assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_valid || int'(cmd_ctx) < 4 * LANES);

  grant_range: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_valid || int'(grant_ctx) < 4 * LANES);

  // The capture write of slot c is taken 11 + c clocks after in_valid. The
  // deep $past only keeps a one-bit history in simulation.
  /* verilator lint_off TICKCOUNT */
  for (genvar slot_index = 0; slot_index < 4; slot_index++) begin : g_latency
    write_latency: assert property (@(posedge clk) disable iff (!rst_n)
      !(ram_enable && ram_write && ram_addr[8:7] == 2'(slot_index))
      || $past(in_valid, 11 + slot_index));

    dump_written: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(slot_on_q && slot_q == 2'(slot_index) && head_dump, 10) && $past(run, 1))
      || (ram_enable && ram_write && ram_addr[8:7] == 2'(slot_index)));
  end
  /* verilator lint_on TICKCOUNT */

endmodule
