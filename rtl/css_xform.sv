// =============================================================================
// css_xform.sv
// Transform engine with merge, loader, FFT and unloader
// =============================================================================

module css_xform #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  run,
  input  logic [4*LANES-1:0]    req,
  input  logic [24*LANES-1:0]   tags,
  output logic                  grant_valid,
  output logic [4:0]            grant_ctx,
  input  logic                  rd_valid,
  input  logic [63:0]           rd_data,
  output logic                  out_valid,
  output logic [4:0]            out_ctx,
  output logic [5:0]            out_tag,
  output logic [7:0]            out_bin,
  output logic [15:0]           out_i,
  output logic [15:0]           out_q,
  output logic                  frame_done
);

  // ===========================================================================
  // Bank pairs
  // ===========================================================================

  typedef enum logic [2:0] {
    PAIR_FREE,
    PAIR_LOAD,
    PAIR_READY,
    PAIR_CALC,
    PAIR_DONE,
    PAIR_UNLOAD
  } pair_state_e;

  // A stage reads on 128 even clocks and writes each butterfly 7 clocks
  // after its read. The next stage reads only after the last write.
  localparam int WRITE_DELAY = 7;
  localparam int STAGE_LAST  = 254 + WRITE_DELAY;

  // A pair is held until its last bin is registered at the output, because
  // its context and tag registers feed that output.
  localparam int UNLOAD_LAST = 510 + 3;

  pair_state_e [1:0]  pair_state;
  logic [1:0][4:0]    pair_ctx;
  logic [1:0][5:0]    pair_tag;

  logic               load_pair;
  logic [6:0]         load_count;
  logic               calc_pair;
  logic [2:0]         calc_stage;
  logic [8:0]         calc_cycle;
  logic               unload_pair;
  logic [9:0]         unload_cycle;

  logic               loading;
  logic               calculating;
  logic               unloading;
  logic               pair_free;
  logic [5:0]         grant_tag;
  logic               grant_pair;

  assign loading     = pair_state[load_pair] == PAIR_LOAD;
  assign calculating = pair_state[calc_pair] == PAIR_CALC;
  assign unloading   = pair_state[unload_pair] == PAIR_UNLOAD;
  assign pair_free   = pair_state[0] == PAIR_FREE || pair_state[1] == PAIR_FREE;
  assign grant_pair   = pair_state[0] != PAIR_FREE;

  // ===========================================================================
  // Merge
  // ===========================================================================

  css_xform_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .allow       (pair_free && !loading),
    .req         (req),
    .tags        (tags),
    .grant_valid (grant_valid),
    .grant_ctx   (grant_ctx),
    .grant_tag   (grant_tag)
  );

  // ===========================================================================
  // Frame control
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state   <= {PAIR_FREE, PAIR_FREE};
      load_pair    <= 1'b0;
      load_count   <= '0;
      calc_pair    <= 1'b0;
      calc_stage   <= '0;
      calc_cycle   <= '0;
      unload_pair  <= 1'b0;
      unload_cycle <= '0;
    end else if (!run) begin
      pair_state   <= {PAIR_FREE, PAIR_FREE};
      load_count   <= '0;
      calc_stage   <= '0;
      calc_cycle   <= '0;
      unload_cycle <= '0;
    end else begin
      // Grant into a free pair
      if (grant_valid) begin
        pair_state[grant_pair] <= PAIR_LOAD;
        load_pair             <= grant_pair;
        load_count            <= '0;
      end

      // Loader
      if (loading && rd_valid) begin
        load_count <= load_count + 7'd1;
        if (load_count == 7'd127) begin
          pair_state[load_pair] <= PAIR_READY;
        end
      end

      // Transform
      if (calculating) begin
        calc_cycle <= calc_cycle + 9'd1;
        if (calc_cycle == 9'(STAGE_LAST)) begin
          calc_cycle <= '0;
          calc_stage <= calc_stage + 3'd1;
          if (calc_stage == 3'd7) begin
            pair_state[calc_pair] <= PAIR_DONE;
          end
        end
      end else if (pair_state[0] == PAIR_READY) begin
        pair_state[0] <= PAIR_CALC;
        calc_pair     <= 1'b0;
      end else if (pair_state[1] == PAIR_READY) begin
        pair_state[1] <= PAIR_CALC;
        calc_pair     <= 1'b1;
      end

      // Unloader
      if (unloading) begin
        unload_cycle <= unload_cycle + 10'd1;
        if (unload_cycle == 10'(UNLOAD_LAST)) begin
          unload_cycle            <= '0;
          pair_state[unload_pair] <= PAIR_FREE;
        end
      end else if (pair_state[0] == PAIR_DONE) begin
        pair_state[0] <= PAIR_UNLOAD;
        unload_pair   <= 1'b0;
      end else if (pair_state[1] == PAIR_DONE) begin
        pair_state[1] <= PAIR_UNLOAD;
        unload_pair   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      pair_ctx[grant_pair] <= grant_ctx;
      pair_tag[grant_pair] <= grant_tag;
    end
  end

  // ===========================================================================
  // Datapath clock
  // ===========================================================================

  logic dp_enable;
  logic dp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_enable <= 1'b0;
    end else begin
      dp_enable <= run && (grant_valid || pair_state[0] != PAIR_FREE
                           || pair_state[1] != PAIR_FREE);
    end
  end

  css_clock_gate u_dp_gate (
    .clk     (clk),
    .enable  (dp_enable),
    .test_en (test_en),
    .gclk    (dp_clk)
  );

  // ===========================================================================
  // Butterfly addresses
  // ===========================================================================

  // Reads on even clocks of a stage, writes on odd clocks WRITE_DELAY later
  logic       calc_read;
  logic       calc_write;
  logic [6:0] butterfly;
  logic [7:0] half;
  logic [7:0] low_mask;
  logic [7:0] addr_a;
  logic [7:0] addr_b;
  logic       parity_a;
  logic [6:0] twiddle_index;

  assign calc_read  = calculating && !calc_cycle[0] && calc_cycle < 9'd256;
  assign calc_write = calculating && calc_cycle[0] && calc_cycle >= 9'(WRITE_DELAY);
  assign butterfly  = calc_cycle[0] ? 7'(calc_cycle[8:1] - 8'((WRITE_DELAY - 1) / 2))
                                    : calc_cycle[7:1];

  always_comb begin
    half          = 8'h80 >> calc_stage;
    low_mask      = half - 8'd1;
    addr_a        = (({1'b0, butterfly} & ~low_mask) << 1) | ({1'b0, butterfly} & low_mask);
    addr_b        = addr_a | half;
    parity_a      = ^addr_a;
    twiddle_index = (butterfly & low_mask[6:0]) << calc_stage;
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][31:0]  bank_wdata;
  logic [3:0][31:0]  bank_rdata;
  logic [3:0][31:0]  bank_rdata_q;

  logic [31:0]       x_a;
  logic [31:0]       x_b;
  logic [7:0]        unload_bin;
  logic              unload_read;
  logic              load_parity;

  assign unload_bin  = unload_cycle[8:1];
  assign unload_read = unloading && !unload_cycle[0] && !unload_cycle[9];
  assign load_parity = ^load_count;

  function automatic logic [7:0] bit_reverse(logic [7:0] value);
    for (int index = 0; index < 8; index++) begin
      bit_reverse[index] = value[7 - index];
    end
  endfunction

  // Side s of a pair holds the points whose address parity is s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
        if (run && calc_pair == bank[1] && (calc_read || calc_write)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank]  <= calc_write;
        end else if (run && load_pair == bank[1] && loading && rd_valid) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank]  <= 1'b1;
        end else if (run && unload_pair == bank[1] && unload_read
                     && ^unload_bin == bank[0]) begin
          bank_enable[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge dp_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (calculating && calc_pair == bank[1]) begin
        bank_addr[bank]  <= parity_a == bank[0] ? addr_a : addr_b;
        bank_wdata[bank] <= parity_a == bank[0] ? x_a : x_b;
      end else begin
        bank_addr[bank]  <= loading && load_pair == bank[1]
                            ? {load_count, load_parity != bank[0]}
                            : bit_reverse(unload_bin);
        bank_wdata[bank] <= load_parity == bank[0] ? rd_data[31:0] : rd_data[63:32];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    css_sram_256x32 u_bank_ram (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_addr[bank]),
      .wdata  (bank_wdata[bank]),
      .wmask  ({32{1'b1}}),
      .rdata  (bank_rdata[bank])
    );
  end

  always_ff @(posedge dp_clk) begin
    bank_rdata_q <= bank_rdata;
  end

  // ===========================================================================
  // Butterfly pipeline
  // ===========================================================================

  // Parity and twiddle index follow the read to the read data registers
  logic [2:0]       read_parity;
  logic [2:0][6:0]  read_twiddle;
  logic [15:0]      w_re;
  logic [15:0]      w_im;
  logic [31:0]      butterfly_u;
  logic [31:0]      butterfly_v;

  always_ff @(posedge dp_clk) begin
    read_parity  <= {read_parity[1:0], parity_a};
    read_twiddle <= {read_twiddle[1:0], twiddle_index};
  end

  css_twiddle_rom u_twiddle_rom (
    .index (read_twiddle[2]),
    .w_re  (w_re),
    .w_im  (w_im)
  );

  assign butterfly_u = bank_rdata_q[{calc_pair, read_parity[2]}];
  assign butterfly_v = bank_rdata_q[{calc_pair, !read_parity[2]}];

  css_xform_butterfly u_butterfly (
    .clk  (dp_clk),
    .u    (butterfly_u),
    .v    (butterfly_v),
    .w_re (w_re),
    .w_im (w_im),
    .x_a  (x_a),
    .x_b  (x_b)
  );

  // ===========================================================================
  // Unloader output
  // ===========================================================================

  logic [2:0]       unload_valid;
  logic [2:0][7:0]  unload_pipe_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= '0;
      out_valid    <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      unload_valid <= {unload_valid[1:0], run && unload_read};
      out_valid    <= run && unload_valid[2];
      frame_done   <= run && unload_valid[2] && unload_pipe_bin[2] == 8'd255;
    end
  end

  always_ff @(posedge dp_clk) begin
    unload_pipe_bin <= {unload_pipe_bin[1:0], unload_bin};
    if (unload_valid[2]) begin
      out_bin <= unload_pipe_bin[2];
      out_ctx <= pair_ctx[unload_pair];
      out_tag <= pair_tag[unload_pair];
      {out_q, out_i} <= bank_rdata_q[{unload_pair, ^unload_pipe_bin[2]}];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Capture words outside a load would be lost without a trace
  always_ff @(posedge clk) begin
    if (run && rd_valid) begin
      assert (loading)
        else $error("capture word with no load in progress");
    end
  end

  // A grant is made only into a free pair with the loader idle
  always_ff @(posedge clk) begin
    if (run && grant_valid) begin
      assert (pair_free && !loading)
        else $error("grant with no free pair or a load in progress");
    end
  end

endmodule
