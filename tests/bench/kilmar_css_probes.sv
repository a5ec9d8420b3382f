// ============================================================================
// kilmar_css_probes.sv
// Bound checks of internal states for the bench runs
// ============================================================================

// ----------------------------------------------------------------------------
// Host: reload slot within the slot table
// ----------------------------------------------------------------------------

module kilmar_css_probe_host #(
  parameter int SLOT_LAST = 18
) (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] reload_slot
);

  always @(posedge clk) begin
    if (rst_n && int'(reload_slot) > SLOT_LAST)
      $error("PROBE host: reload_slot is %0d, past the last slot %0d", reload_slot, SLOT_LAST);
  end

endmodule

// ----------------------------------------------------------------------------
// Lane control: no pending command without its data
// ----------------------------------------------------------------------------

// The data registers of a pending command have no reset. A flag of the
// probe's own marks each context whose data was written since the reset, and
// a valid pending command must find it set.
module kilmar_css_probe_pending (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_hit,
  input logic [4:0] cmd_ctx,
  input logic [3:0] pending_valid_q
);

  logic [3:0] written_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written_q <= '0;
    else if (cmd_hit)
      written_q[cmd_ctx[1:0]] <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && (pending_valid_q & ~written_q) != 4'd0)
      $error("PROBE lane: pending command valid for slots %b with no data written since reset",
             pending_valid_q & ~written_q);
  end

endmodule

// ----------------------------------------------------------------------------
// Top four: empty entries hold a sum of 0 whenever a candidate enters
// ----------------------------------------------------------------------------

module kilmar_css_probe_top4 (
  input logic             clk,
  input logic             rst_n,
  input logic             clear,
  input logic             enters,
  input logic [3:0]       entry_valid,
  input logic [3:0][15:0] entry_sum
);

  logic cleared_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cleared_q <= 1'b0;
    else if (clear)
      cleared_q <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && enters && !clear) begin
      if (!cleared_q)
        $error("PROBE top4: a candidate enters before the first clear since reset");
      for (int entry = 0; entry < 4; entry++)
        if (!entry_valid[entry] && entry_sum[entry] != 16'd0)
          $error("PROBE top4: empty entry %0d holds sum %0d as a candidate enters", entry, entry_sum[entry]);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Butterfly: no written difference term needs saturation
// ----------------------------------------------------------------------------

// The butterfly computes on whatever its read registers hold, so a term is
// judged only in a clock that writes the result to a bank.
module kilmar_css_probe_butterfly (
  input logic        clk,
  input logic        rst_n,
  input logic        run,
  input logic        calculating,
  input logic        calc_write,
  input logic [17:0] t_re_d,
  input logic [17:0] t_im_d
);

  function automatic int rounded(logic [17:0] value);
    return int'($signed(value[17:1])) + int'(value[0]);
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  int largest = 0;

  always @(posedge clk) begin
    if (rst_n && run && calculating && calc_write) begin
      if (rounded(t_re_d) > 32767 || rounded(t_re_d) < -32768
          || rounded(t_im_d) > 32767 || rounded(t_im_d) < -32768)
        $error("PROBE butterfly: saturated term (%0d, %0d)", rounded(t_re_d), rounded(t_im_d));
      if (magnitude(rounded(t_re_d)) > largest)
        largest = magnitude(rounded(t_re_d));
      if (magnitude(rounded(t_im_d)) > largest)
        largest = magnitude(rounded(t_im_d));
    end
  end

  final
    $display("PROBE butterfly: largest difference term %0d of 32767", largest);

endmodule

// ----------------------------------------------------------------------------
// Ionogram: no complete row without frames
// ----------------------------------------------------------------------------

// Such a row is released by release_empty without a drain. The state needs a
// close that arrives after the row was drained for a frame that was skipped,
// so it is counted, not judged. The link of stage 0 and stage 1 agree while
// stage 1 is in use, since every bin of a frame has one link and frames are
// far apart.
module kilmar_css_probe_ionogram (
  input logic            clk,
  input logic            rst_n,
  input logic            run,
  input logic [7:0]      complete_q,
  input logic [7:0][7:0] frames_q,
  input logic            release_empty,
  input logic [4:0]      stage_valid_q,
  input logic [2:0]      stage0_link_q,
  input logic [2:0]      stage1_link_q
);

  int releases = 0;

  always @(posedge clk) begin
    if (rst_n && run && release_empty)
      releases++;
    for (int link = 0; link < 8; link++)
      if (rst_n && complete_q[link] && frames_q[link] == 8'd0)
        $display("PROBE ionogram: link %0d complete with no frame at %0t", link, $realtime);
    if (rst_n && run && (stage_valid_q[2] || stage_valid_q[3]) && stage0_link_q != stage1_link_q)
      $error("PROBE ionogram: stage 0 holds link %0d while stage 1 holds link %0d in use",
             stage0_link_q, stage1_link_q);
  end

  final
    $display("PROBE ionogram: %0d releases of an empty row", releases);

endmodule

// ----------------------------------------------------------------------------
// Sample registers: largest FRAMES_DONE
// ----------------------------------------------------------------------------

module kilmar_css_probe_frames (
  input logic        clk,
  input logic [31:0] frames_done
);

  logic [31:0] largest = '0;

  always @(posedge clk)
    if (frames_done > largest)
      largest <= frames_done;

  final
    $display("PROBE frames: FRAMES_DONE reached %0d", largest);

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind css_host kilmar_css_probe_host u_probe_host (
  .clk         (clk),
  .rst_n       (rst_n),
  .reload_slot (reload_slot)
);

bind css_lane_control kilmar_css_probe_pending u_probe_pending (
  .clk             (clk),
  .rst_n           (rst_n),
  .cmd_hit         (cmd_hit),
  .cmd_ctx         (cmd_ctx),
  .pending_valid_q (pending_valid_q)
);

bind css_detector_top4 kilmar_css_probe_top4 u_probe_top4 (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .enters      (enters),
  .entry_valid (entry_valid),
  .entry_sum   (entry_sum)
);

bind css_xform kilmar_css_probe_butterfly u_probe_butterfly (
  .clk         (clk),
  .rst_n       (rst_n),
  .run         (run),
  .calculating (calculating),
  .calc_write  (calc_write),
  .t_re_d      (u_butterfly.t_re_d),
  .t_im_d      (u_butterfly.t_im_d)
);

bind css_ionogram kilmar_css_probe_ionogram u_probe_ionogram (
  .clk           (clk),
  .rst_n         (rst_n),
  .run           (run),
  .complete_q    (complete_q),
  .frames_q      (frames_q),
  .release_empty (release_empty),
  .stage_valid_q (stage_valid_q),
  .stage0_link_q (stage0_link_q),
  .stage1_link_q (stage1_link_q)
);

bind css_sample_regs kilmar_css_probe_frames u_probe_frames (
  .clk         (clk),
  .frames_done (frames_done)
);
