// =============================================================================
// css_lane_capture.sv
// Output rounding, capture writer, frame flags and reader
// =============================================================================

module css_lane_capture #(
  parameter int LANE = 0
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */ // rst_n also disables the assertions
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_en,
  input  logic        run,
  input  logic [44:0] comb_i,
  input  logic [44:0] comb_q,
  input  logic [4:0]  round_shift,
  input  logic [9:6]  dump_stage,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_point,
  input  logic        close_valid,
  input  logic [1:0]  close_slot,
  input  logic        grant_valid,
  input  logic [4:0]  grant_ctx,
  output logic [3:0]  req,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        drop,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  input  logic [63:0] ram_rdata
);

  // ===========================================================================
  // Writer clock gate
  // ===========================================================================

  logic writer_enable_q;
  logic writer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_enable_q <= 1'b0;
    end else begin
      writer_enable_q <= dump_stage[6] || dump_stage[7] || dump_stage[8];
    end
  end

  css_clock_gate u_writer_gate (
    .clk     (clk),
    .enable  (writer_enable_q),
    .test_en (test_en),
    .gclk    (writer_clk)
  );

  // ===========================================================================
  // Rounding and saturation
  // ===========================================================================

  // Shifting by s - 1 first leaves v = 2a + b, and (v + 1) >>> 1 = a + b
  // when v fits in 17 bits. The bits above decide the saturation.
  logic [44:0] shifted_i;
  logic [44:0] shifted_q;
  logic [16:0] shifted_i_q;
  logic [16:0] shifted_q_q;
  logic        over_i_q;
  logic        over_q_q;
  logic        under_i_q;
  logic        under_q_q;

  assign shifted_i = 45'($signed(comb_i) >>> round_shift);
  assign shifted_q = 45'($signed(comb_q) >>> round_shift);

  always_ff @(posedge writer_clk) begin
    shifted_i_q <= shifted_i[16:0];
    shifted_q_q <= shifted_q[16:0];
    over_i_q    <= !shifted_i[44] && (shifted_i[43:16] != 28'd0 || shifted_i[15:0] == 16'hffff);
    over_q_q    <= !shifted_q[44] && (shifted_q[43:16] != 28'd0 || shifted_q[15:0] == 16'hffff);
    under_i_q   <= shifted_i[44] && shifted_i[43:16] != {28{1'b1}};
    under_q_q   <= shifted_q[44] && shifted_q[43:16] != {28{1'b1}};
  end

  logic [15:0] point_i_q;
  logic [15:0] point_q_q;

  always_ff @(posedge writer_clk) begin
    if (over_i_q) begin
      point_i_q <= 16'h7fff;
    end else if (under_i_q) begin
      point_i_q <= 16'h8000;
    end else begin
      point_i_q <= shifted_i_q[16:1] + 16'(shifted_i_q[0]);
    end

    if (over_q_q) begin
      point_q_q <= 16'h7fff;
    end else if (under_q_q) begin
      point_q_q <= 16'h8000;
    end else begin
      point_q_q <= shifted_q_q[16:1] + 16'(shifted_q_q[0]);
    end
  end

  // ===========================================================================
  // Memory port
  // ===========================================================================

  logic        write_request;
  logic        read_now;
  logic        read_busy_q;
  logic [1:0]  read_slot_q;
  logic [6:0]  read_word_q;
  logic        read_issue_q;
  logic        read_return_q;
  logic        last_write_q;
  logic [31:0] write_data_q;
  logic        mask_high_q;
  logic        mask_low_q;

  assign write_request = run && dump_stage[9];
  assign read_now      = read_busy_q && !write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable   <= 1'b0;
      ram_write    <= 1'b0;
      last_write_q <= 1'b0;
    end else begin
      ram_enable   <= write_request || read_now;
      ram_write    <= write_request;
      last_write_q <= write_request && write_point == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      ram_addr <= {write_slot, write_point[7:1]};
    end else begin
      ram_addr <= {read_slot_q, read_word_q};
    end
  end

  always_ff @(posedge writer_clk) begin
    write_data_q <= {point_q_q, point_i_q};
    mask_high_q  <= write_point[0];
    mask_low_q   <= !write_point[0];
  end

  assign ram_wdata = {write_data_q, write_data_q};
  assign ram_wmask = {{32{mask_high_q}}, {32{mask_low_q}}};

  // ===========================================================================
  // Frame flags
  // ===========================================================================

  // A ready frame stops requesting when point 0 of the next frame leaves the
  // context slot, ten clocks before that point is written. A grant that comes
  // within six clocks of that is still served, and word 0 is read in time.
  logic       grant_hit;
  logic [1:0] grant_slot;
  logic       drop_now;
  logic [3:0] ready_q;
  logic [3:0] closing_q;

  assign grant_hit  = run && grant_valid && grant_ctx[4:2] == 3'(LANE);
  assign grant_slot = grant_ctx[1:0];
  assign drop_now   = write_request && write_point == 8'd0 && ready_q[write_slot]
                      && !(grant_hit && grant_slot == write_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= 4'd0;
      closing_q <= 4'd0;
      drop      <= 1'b0;
    end else begin
      drop <= drop_now;
      for (int slot_index = 0; slot_index < 4; slot_index++) begin
        if (!run) begin
          ready_q[slot_index]   <= 1'b0;
          closing_q[slot_index] <= 1'b0;
        end else if (grant_hit && grant_slot == 2'(slot_index)) begin
          ready_q[slot_index]   <= 1'b0;
          closing_q[slot_index] <= 1'b0;
        end else if (drop_now && write_slot == 2'(slot_index)) begin
          ready_q[slot_index]   <= 1'b0;
          closing_q[slot_index] <= 1'b0;
        end else if (last_write_q && ram_addr[8:7] == 2'(slot_index)) begin
          ready_q[slot_index] <= 1'b1;
        end else if (close_valid && close_slot == 2'(slot_index)) begin
          closing_q[slot_index] <= ready_q[slot_index];
        end
      end
    end
  end

  assign req = ready_q & ~closing_q;

  // ===========================================================================
  // Reader
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q <= 1'b0;
      read_slot_q <= 2'd0;
      read_word_q <= 7'd0;
    end else if (!run) begin
      read_busy_q <= 1'b0;
    end else if (grant_hit) begin
      read_busy_q <= 1'b1;
      read_slot_q <= grant_slot;
      read_word_q <= 7'd0;
    end else if (read_now) begin
      read_word_q <= read_word_q + 7'd1;
      if (read_word_q == 7'd127) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  // Read data is valid at the macro pins in the clock after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue_q  <= 1'b0;
      read_return_q <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      read_issue_q  <= run && read_now;
      read_return_q <= run && read_issue_q;
      rd_valid      <= run && read_return_q;
    end
  end

  // The pin register loads every clock and the output is cleared behind it,
  // to keep the macro's late read data on a bare path.
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    read_data_q <= ram_rdata;
  end

  assign rd_data = rd_valid ? read_data_q : 64'd0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The engine grants only ready frames, one at a time
  grant_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_hit || (ready_q[grant_slot] && !read_busy_q));

endmodule
