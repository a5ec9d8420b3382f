// =============================================================================
// css_lane_control.sv
// Context control ring and pending commands of a lane
// =============================================================================

module css_lane_control #(
  parameter int LANES = 6,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        slot_on,
  input  logic [1:0]  slot,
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
  input  logic        lost,
  input  logic [1:0]  lost_slot,
  output logic        head_active,
  output logic        head_start,
  output logic        head_reload,
  output logic        head_adjust,
  output logic [47:0] head_f,
  output logic [47:0] head_r,
  output logic        head_dump,
  output logic        head_first,
  output logic        head_fresh,
  output logic        head_any,
  output logic [7:0]  head_point,
  output logic [4:0]  head_shift,
  output logic [23:0] tags,
  output logic [13:0] reference_search_index,
  output logic [7:0]  reference_search_point,
  output logic [13:0] reference_search_limit,
  output logic [13:0] reference_track_index,
  output logic [7:0]  reference_track_point,
  output logic [13:0] reference_track_limit
);

  // ===========================================================================
  // Ratio limits
  // ===========================================================================

  // The shift kept per context is s - 1 = 3 * ceil(log2(D)) - 14, the right
  // shift that leaves the rounding bit in bit 0.
  function automatic logic [4:0] rounding_shift(input logic [13:0] limit);
    int length;
    length = 0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (limit[bit_index]) begin
        length = bit_index + 1;
      end
    end
    return 5'(3 * length - 14);
  endfunction

  // Up to 24 contexts the slots are 32 / 3 points apart, beyond that the
  // contexts share the 256 points evenly
  localparam int SPREAD = (4 * LANES > 24) ? 4 * LANES : 24;

  function automatic logic [7:0] stagger(input logic [1:0] slot_index);
    return 8'((256 * (4 * LANE + int'(slot_index))) / SPREAD);
  endfunction

  logic [13:0] search_limit_q;
  logic [13:0] track_limit_q;
  logic [4:0]  search_shift_q;
  logic [4:0]  track_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_limit_q <= 14'd0;
      track_limit_q  <= 14'd0;
      search_shift_q <= 5'd0;
      track_shift_q  <= 5'd0;
    end else begin
      search_limit_q <= ratio_search - 14'd1;
      track_limit_q  <= ratio_track - 14'd1;
      search_shift_q <= rounding_shift(ratio_search - 14'd1);
      track_shift_q  <= rounding_shift(ratio_track - 14'd1);
    end
  end

  // ===========================================================================
  // Stagger reference
  // ===========================================================================

  // A context of slot 0 at each ratio, started on the first sample after
  // RUN. Like every context it takes a new ratio only at its own frame
  // boundary, so the contexts that keep their ratio stay in its slots.
  // Every lane's ring turns in step, so lane 0 holds the only copy and every
  // lane, lane 0 included, reads it through the shared ports. These run
  // across the die and must feed nothing but the slot compare and the ring's
  // multiplexer.
  if (LANE == 0) begin : g_reference
    logic [13:0] search_index_q;
    logic [13:0] track_index_q;
    logic [7:0]  search_point_q;
    logic [7:0]  track_point_q;
    logic [13:0] search_reference_q;
    logic [13:0] track_reference_q;
    logic        search_wrap;
    logic        track_wrap;

    assign search_wrap = search_index_q >= search_reference_q;
    assign track_wrap  = track_index_q >= track_reference_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        search_index_q     <= 14'd0;
        track_index_q      <= 14'd0;
        search_point_q     <= 8'd0;
        track_point_q      <= 8'd0;
        search_reference_q <= 14'd0;
        track_reference_q  <= 14'd0;
      end else if (!run) begin
        search_index_q     <= 14'd0;
        track_index_q      <= 14'd0;
        search_point_q     <= 8'd0;
        track_point_q      <= 8'd0;
        search_reference_q <= search_limit_q;
        track_reference_q  <= track_limit_q;
      end else if (slot_on && slot == 2'd3) begin
        search_index_q <= search_wrap ? 14'd0 : search_index_q + 14'd1;
        track_index_q  <= track_wrap ? 14'd0 : track_index_q + 14'd1;
        search_point_q <= search_point_q + 8'(search_wrap);
        track_point_q  <= track_point_q + 8'(track_wrap);
        if (search_wrap && search_point_q == 8'd255) begin
          search_reference_q <= search_limit_q;
        end
        if (track_wrap && track_point_q == 8'd255) begin
          track_reference_q <= track_limit_q;
        end
      end
    end

    assign reference_search_index = search_index_q;
    assign reference_search_point = search_point_q;
    assign reference_search_limit = search_reference_q;
    assign reference_track_index  = track_index_q;
    assign reference_track_point  = track_point_q;
    assign reference_track_limit  = track_reference_q;
  end else begin : g_no_reference
    assign reference_search_index = 14'd0;
    assign reference_search_point = 8'd0;
    assign reference_search_limit = 14'd0;
    assign reference_track_index  = 14'd0;
    assign reference_track_point  = 8'd0;
    assign reference_track_limit  = 14'd0;
  end

  // ===========================================================================
  // Lost frames
  // ===========================================================================

  // A lost frame ends the dwell. The frame of that context now in capture
  // gets num 0 at its next slot, so no result takes sums of two dwells.
  logic [3:0] lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 4'd0;
    end else begin
      for (int context_index = 0; context_index < 4; context_index++) begin
        if (!run) begin
          lost_q[context_index] <= 1'b0;
        end else if (lost && lost_slot == 2'(context_index)) begin
          lost_q[context_index] <= 1'b1;
        end else if (slot_on && slot == 2'(context_index)) begin
          lost_q[context_index] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Pending commands
  // ===========================================================================

  logic [3:0]       pending_valid_q;
  logic [3:0]       pending_reload_q;
  logic [3:0]       pending_track_q;
  logic [3:0][47:0] pending_f_q;
  logic [3:0][47:0] pending_r_q;
  logic             cmd_hit;
  logic             taken;

  assign cmd_hit = run && cmd_valid && cmd_ctx[4:2] == 3'(LANE);

  // A command that arrives as the old one is taken stays for the next boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 4'd0;
    end else begin
      for (int context_index = 0; context_index < 4; context_index++) begin
        if (!run) begin
          pending_valid_q[context_index] <= 1'b0;
        end else if (cmd_hit && cmd_ctx[1:0] == 2'(context_index)) begin
          pending_valid_q[context_index] <= 1'b1;
        end else if (taken && slot == 2'(context_index)) begin
          pending_valid_q[context_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < 4; context_index++) begin
      if (cmd_hit && cmd_ctx[1:0] == 2'(context_index)) begin
        pending_reload_q[context_index] <= cmd_reload;
        pending_track_q[context_index]  <= cmd_track;
        pending_f_q[context_index]      <= cmd_f;
        pending_r_q[context_index]      <= cmd_r;
      end
    end
  end

  // ===========================================================================
  // Context ring
  // ===========================================================================

  // Entry 3 holds the context in its slot and entry 0 takes it back updated,
  // so the ring turns once per sample
  logic [3:0]       active_q;
  logic [3:0]       dump_q;
  logic [3:0][13:0] count_q;
  logic [3:0][13:0] limit_q;
  logic [3:0][4:0]  shift_q;
  logic [3:0][7:0]  point_q;
  logic [3:0]       track_q;
  logic [3:0]       tag_valid_q;
  logic [3:0][3:0]  num_q;
  logic [3:0]       first_q;
  logic [3:0]       fresh_q;
  logic [3:0]       wait_q;
  logic [3:0][5:0]  tag_q;
  logic             any_q;

  logic        pending;
  logic        pending_reload;
  logic        pending_track;
  logic        running;
  logic        frame_end;
  logic        take;
  logic        mode_now;
  logic [13:0] limit_now;
  logic [13:0] count_inc;
  logic        mode_after;
  logic [13:0] limit_after;
  logic        clear;
  logic        any_now;
  logic [7:0]  slot_point;
  logic        slot_reached;
  logic        waiting;
  logic        restart;

  logic        dump_next;
  logic [13:0] count_next;
  logic [13:0] limit_next;
  logic [4:0]  shift_next;
  logic [7:0]  point_next;
  logic        track_next;
  logic        tag_valid_next;
  logic [3:0]  num_next;
  logic        first_next;
  logic        fresh_next;
  logic        wait_next;

  always_comb begin
    pending        = pending_valid_q[slot];
    pending_reload = pending_reload_q[slot];
    pending_track  = pending_track_q[slot];
    head_f         = pending_f_q[slot];
    head_r         = pending_r_q[slot];

    // Head context
    running     = run && active_q[3];
    head_start  = run && !active_q[3] && pending;
    head_active = running || head_start;
    head_dump   = running && dump_q[3];
    frame_end   = head_dump && point_q[3] == 8'd255;
    take        = frame_end && pending;
    taken       = slot_on && (head_start || take);
    head_reload = take && pending_reload;
    head_adjust = take && !pending_reload;

    mode_now   = head_start ? pending_track : track_q[3];
    limit_now  = limit_q[3];
    head_shift = shift_q[3];
    head_point = point_q[3];
    count_inc  = count_q[3] + 14'd1;
    if (head_start) begin
      limit_now  = pending_track ? track_limit_q : search_limit_q;
      head_shift = pending_track ? track_shift_q : search_shift_q;
      head_point = stagger(slot);
      count_inc  = 14'd1;
    end
    head_first = head_start || first_q[3];
    head_fresh = head_start || fresh_q[3];

    // Same frame
    count_next     = head_dump ? 14'd0 : count_inc;
    dump_next      = head_active && !head_dump && count_inc == limit_now;
    point_next     = head_point + 8'(head_dump);
    limit_next     = limit_now;
    shift_next     = head_shift;
    track_next     = mode_now;
    tag_valid_next = !head_start && tag_valid_q[3];
    restart        = lost_q[slot];
    num_next       = (head_start || restart) ? 4'd0 : num_q[3];
    first_next     = 1'b0;
    fresh_next     = head_fresh && !head_dump;
    wait_next      = 1'b0;

    // Waiting for the stagger slot
    slot_point   = 8'd0 - stagger(slot);
    slot_reached = track_q[3] ? shared_track_index == 14'd0 && shared_track_point == slot_point
                                && shared_track_limit == limit_q[3]
                              : shared_search_index == 14'd0 && shared_search_point == slot_point
                                && shared_search_limit == limit_q[3];
    waiting      = running && wait_q[3] && !slot_reached;
    if (waiting) begin
      count_next = 14'd0;
      dump_next  = 1'b0;
      point_next = 8'd0;
      limit_next = track_q[3] ? track_limit_q : search_limit_q;
      shift_next = track_q[3] ? track_shift_q : search_shift_q;
      first_next = 1'b1;
      fresh_next = 1'b1;
      wait_next  = 1'b1;
    end

    // Frame boundary
    mode_after  = take ? pending_track : track_q[3];
    limit_after = mode_after ? track_limit_q : search_limit_q;
    clear       = head_reload || mode_after != track_q[3] || limit_after != limit_q[3];
    if (frame_end) begin
      limit_next     = limit_after;
      shift_next     = mode_after ? track_shift_q : search_shift_q;
      track_next     = mode_after;
      tag_valid_next = 1'b1;
      first_next     = clear;
      fresh_next     = clear;
      wait_next      = limit_after != limit_q[3];
      if (take || restart) begin
        num_next = 4'd0;
      end else if (tag_valid_q[3] && num_q[3] != 4'd15) begin
        num_next = num_q[3] + 4'd1;
      end
    end

    // Combs turn for every slot of a sample in which any context dumps
    any_now  = run && (active_q & dump_q) != 4'd0;
    head_any = (slot == 2'd0) ? any_now : any_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 4'd0;
      dump_q   <= 4'd0;
    end else if (!run) begin
      active_q <= 4'd0;
      dump_q   <= 4'd0;
    end else if (slot_on) begin
      active_q <= {active_q[2:0], head_active};
      dump_q   <= {dump_q[2:0], dump_next};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_on) begin
      count_q     <= {count_q[2:0], count_next};
      limit_q     <= {limit_q[2:0], limit_next};
      shift_q     <= {shift_q[2:0], shift_next};
      point_q     <= {point_q[2:0], point_next};
      track_q     <= {track_q[2:0], track_next};
      tag_valid_q <= {tag_valid_q[2:0], tag_valid_next};
      num_q       <= {num_q[2:0], num_next};
      first_q     <= {first_q[2:0], first_next};
      fresh_q     <= {fresh_q[2:0], fresh_next};
      wait_q      <= {wait_q[2:0], wait_next};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_q <= 1'b0;
    end else if (slot_on && slot == 2'd0) begin
      any_q <= any_now;
    end
  end

  // ===========================================================================
  // Frame tags
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else if (slot_on && frame_end) begin
      tag_q[slot] <= {tag_valid_q[3], track_q[3], num_q[3]};
    end
  end

  assign tags = tag_q;

endmodule
