// =============================================================================
// css_xform_merge.sv
// Round-robin merge of the ready frames
// =============================================================================

module css_xform_merge #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  allow,
  input  logic [4*LANES-1:0]    req,
  input  logic [24*LANES-1:0]   tags,
  output logic                  grant_valid,
  output logic [4:0]            grant_ctx,
  output logic [5:0]            grant_tag
);

  logic [2:0]           last_lane;
  logic [2*LANES-1:0]   last_slot;

  logic [LANES-1:0]     lane_req;
  logic                 found;
  logic [2:0]           pick_lane;
  logic [1:0]           pick_slot;
  logic [4:0]           pick_ctx;
  logic [5:0]           pick_tag;

  // Requests per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_req[lane] = |req[4*lane +: 4];
    end
  end

  // Next lane after the last one served
  always_comb begin
    found     = 1'b0;
    pick_lane = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!found && lane_req[lane] && lane == (int'(last_lane) + offset) % LANES) begin
          found     = 1'b1;
          pick_lane = 3'(lane);
        end
      end
    end
  end

  // Within that lane, the next slot after its last one served
  always_comb begin
    logic [1:0] pointer;
    logic [3:0] slots;
    logic [1:0] slot;

    pointer = '0;
    slots   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_lane == 3'(lane)) begin
        pointer = last_slot[2*lane +: 2];
        slots   = req[4*lane +: 4];
      end
    end

    pick_slot = pointer;
    for (int offset = 4; offset >= 1; offset--) begin
      slot = pointer + 2'(offset);
      if (slots[slot]) begin
        pick_slot = slot;
      end
    end

    pick_ctx = {pick_lane, pick_slot};

    pick_tag = '0;
    for (int ctx = 0; ctx < 4 * LANES; ctx++) begin
      if (pick_ctx == 5'(ctx)) begin
        pick_tag = tags[6*ctx +: 6];
      end
    end
  end

  // Grant register, one grant in flight at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_ctx   <= '0;
      grant_tag   <= '0;
      last_lane   <= 3'(LANES - 1);
      last_slot   <= {LANES{2'd3}};
    end else begin
      grant_valid <= 1'b0;
      if (run && allow && !grant_valid && found) begin
        grant_valid <= 1'b1;
        grant_ctx   <= pick_ctx;
        grant_tag   <= pick_tag;
        last_lane   <= pick_lane;
        for (int lane = 0; lane < LANES; lane++) begin
          if (pick_lane == 3'(lane)) begin
            last_slot[2*lane +: 2] <= pick_slot;
          end
        end
      end
    end
  end

  // The lane must still hold the request in the grant clock, or it would
  // drop the frame that the loader then waits for.
  always_ff @(posedge clk) begin
    if (run && grant_valid) begin
      assert (((32'(req) >> grant_ctx) & 32'd1) != 32'd0)
        else $error("grant to context %0d, whose request fell", grant_ctx);
    end
  end

endmodule
