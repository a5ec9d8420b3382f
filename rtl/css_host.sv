// =============================================================================
// css_host.sv
// AHB-Lite slave, register file, configuration reload, interrupt
// =============================================================================

module css_host #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */ // SEQ and NONSEQ are served alike
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        crossing_reset,
  input  logic        sample_running,

  output logic        request_start,
  output logic [57:0] request,
  /* verilator lint_off UNUSEDSIGNAL */ // the copy takes only the value
  input  logic [57:0] request_held,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        response_done,
  input  logic [31:0] response_data,

  input  logic        row_valid,
  input  logic [15:0] row_header,
  input  logic        data_valid,
  input  logic        data_empty,
  input  logic [31:0] data_word,
  output logic        data_take,
  output logic        row_pop,

  input  logic [5:0]  events
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4B43_5301;
  localparam int          CTX      = 4 * LANES;
  localparam int          SLOTS    = 19;

  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_ROW_HEADER    = 10'h200;
  localparam logic [9:0] WORD_ROW_DATA      = 10'h201;
  localparam logic [9:0] WORD_ROW_POP       = 10'h202;

  // Configuration slots in reload order. CTRL comes last, so a reloaded RUN
  // finds the rest of the configuration already in place.
  localparam int SLOT_RATIO_SEARCH     = 0;
  localparam int SLOT_RATIO_TRACK      = 1;
  localparam int SLOT_DET_SHIFT        = 2;
  localparam int SLOT_THRESH_FACTOR    = 3;
  localparam int SLOT_TRACK_WINDOW     = 4;
  localparam int SLOT_LOCK_LOSS_FRAMES = 5;
  localparam int SLOT_ROW_FRAMES       = 6;
  localparam int SLOT_OFFSET_COUNT     = 7;
  localparam int SLOT_OFFSET_BASE      = 8;
  localparam int SLOT_OFFSET_STEP      = 9;
  localparam int SLOT_RATE             = 10;
  localparam int SLOT_CTRL             = 18;

  function automatic logic [4:0] slot_of_word(input logic [9:0] word);
    if (word[9:3] == 7'h01) begin
      return {2'b00, word[2:0]};
    end else if (word[9:1] == 9'h008) begin
      return 5'(SLOT_OFFSET_BASE);
    end else if (word[9:1] == 9'h009) begin
      return 5'(SLOT_OFFSET_STEP);
    end else if (word[9:4] == 6'h02) begin
      return 5'(SLOT_RATE) + {2'b00, word[3:1]};
    end else begin
      return 5'(SLOT_CTRL);
    end
  endfunction

  function automatic logic [8:0] word_of_slot(input logic [4:0] slot);
    if (slot < 5'(SLOT_OFFSET_BASE)) begin
      return 9'h008 + {4'd0, slot};
    end else if (slot == 5'(SLOT_OFFSET_BASE)) begin
      return 9'h010;
    end else if (slot == 5'(SLOT_OFFSET_STEP)) begin
      return 9'h012;
    end else if (slot < 5'(SLOT_CTRL)) begin
      return 9'h020 + {3'd0, slot - 5'(SLOT_RATE), 1'b0};
    end else begin
      return 9'h001;
    end
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_SAMPLE_START,
    STATE_SAMPLE_WAIT,
    STATE_COPY,
    STATE_ROW_WAIT
  } state_e;

  // Address phase
  logic              accept;
  logic [9:0]        word;
  logic              is_config;
  logic              is_wide;
  logic              is_time;
  logic              is_counter;
  logic              is_ctx;
  logic              is_fabric_write;
  logic              mapped;
  logic              needs_sample;
  logic              refused;
  logic [31:0]       read_value;

  // Data phase
  state_e            state;
  logic [9:0]        address_word_q;
  logic              write_q;
  logic              fabric_write_q;
  logic [31:0]       hrdata_q;
  logic              hreadyout_q;
  logic              hresp_q;

  // Fabric copy of the configuration
  logic              run_copy;
  logic [13:0]       ratio_search;
  logic [13:0]       ratio_track;
  logic [4:0]        det_shift;
  logic [7:0]        thresh_factor;
  logic [4:0]        track_window;
  logic [7:0]        lock_loss_frames;
  logic [7:0]        row_frames;
  logic [15:0]       offset_count;
  logic [47:0]       offset_base;
  logic [47:0]       offset_step;
  logic [7:0][47:0]  rate_values;
  logic [SLOTS-1:0][47:0] slot_value;
  logic [SLOTS-1:0]  copy_enable;
  logic              reset_hold;
  logic [SLOTS-1:0]  copy_clk;
  logic [47:0]       write_value;

  // Reload
  logic [4:0]        reload_slot;
  logic              reload_wait;
  logic              reload_done;
  logic              reload_start;
  logic              reload_busy;
  logic              sample_ready;

  // Status and interrupt
  logic              sample_reset;
  logic              sample_reset_next;
  logic [5:0]        irq_event;
  logic [5:0]        irq_event_next;
  logic [6:0]        irq_enable;
  logic [6:0]        irq_enable_next;
  logic              status_write;
  logic              irq_status_write;
  logic              irq_enable_write;

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // ===========================================================================
  // Address phase decode
  // ===========================================================================

  assign accept     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word       = ahb_haddr[11:2];
  assign is_wide    = word[9:2] == 8'h04 || word[9:4] == 6'h02;
  assign is_config  = word == WORD_CTRL || word[9:3] == 7'h01 || is_wide;
  assign is_time    = word[9:1] == 9'h020;
  assign is_counter = word >= 10'h042 && word <= 10'h046;
  assign is_ctx     = word[9:8] == 2'b01 && word[7:3] < 5'(CTX);

  assign is_fabric_write = word == WORD_STATUS || word == WORD_IRQ_STATUS
                           || word == WORD_IRQ_ENABLE;

  assign mapped = word <= WORD_IRQ_ENABLE || is_config || is_time || is_counter || is_ctx
                  || word == WORD_ROW_HEADER || word == WORD_ROW_DATA || word == WORD_ROW_POP;

  // Writes to read-only sample registers are ignored here and need no crossing
  assign needs_sample = ahb_hwrite ? (is_config || is_counter) : (is_time || is_counter || is_ctx);

  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped
                   || (needs_sample && !sample_ready);

  // Reads answered without wait states. The writable fabric registers are
  // read through their next value, so a read right behind a write sees it.
  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = {16'd0, 8'(LANES), 5'd0, sample_ready, reload_busy,
                                     sample_reset_next};
      WORD_IRQ_STATUS: read_value = {25'd0, irq_event_next, row_valid};
      WORD_IRQ_ENABLE: read_value = {25'd0, irq_enable_next};
      WORD_ROW_HEADER: read_value = row_valid ? {1'b1, 15'd0, row_header} : 32'd0;
      default: begin
        if (is_wide) begin
          read_value = word[0] ? {16'd0, slot_value[slot_of_word(word)][47:32]}
                               : slot_value[slot_of_word(word)][31:0];
        end else if (is_config) begin
          read_value = slot_value[slot_of_word(word)][31:0];
        end
      end
    endcase
  end

  // ===========================================================================
  // Data phase
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      address_word_q <= '0;
      write_q        <= 1'b0;
      fabric_write_q <= 1'b0;
      copy_enable    <= '1;
      hrdata_q       <= '0;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
    end else begin
      fabric_write_q <= 1'b0;
      copy_enable    <= '0;

      case (state)
        STATE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (accept) begin
            address_word_q <= word;
            write_q        <= ahb_hwrite;
            if (refused) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state       <= STATE_ERROR;
            end else if (needs_sample) begin
              hreadyout_q <= 1'b0;
              state       <= STATE_SAMPLE_START;
            end else if (ahb_hwrite) begin
              fabric_write_q <= is_fabric_write;
            end else if (word == WORD_ROW_DATA) begin
              if (data_empty) begin
                hrdata_q <= 32'd0;
              end else if (data_valid) begin
                hrdata_q <= data_word;
              end else begin
                hreadyout_q <= 1'b0;
                state       <= STATE_ROW_WAIT;
              end
            end else begin
              hrdata_q <= read_value;
            end
          end
        end

        // Second cycle of the ERROR response
        STATE_ERROR: begin
          hreadyout_q <= 1'b1;
          state       <= STATE_IDLE;
        end

        STATE_SAMPLE_START: begin
          if (crossing_reset) begin
            hresp_q <= 1'b1;
            state   <= STATE_ERROR;
          end else begin
            state   <= STATE_SAMPLE_WAIT;
          end
        end

        STATE_SAMPLE_WAIT: begin
          if (crossing_reset) begin
            hresp_q <= 1'b1;
            state   <= STATE_ERROR;
          end else if (response_done) begin
            if (write_q && address_word_q < 10'h040) begin
              copy_enable[slot_of_word(address_word_q)] <= 1'b1;
              state <= STATE_COPY;
            end else begin
              if (!write_q) begin
                hrdata_q <= response_data;
              end
              hreadyout_q <= 1'b1;
              state       <= STATE_IDLE;
            end
          end
        end

        // The fabric copy takes the write in the clock that ends the transfer
        STATE_COPY: begin
          hreadyout_q <= 1'b1;
          state       <= STATE_IDLE;
        end

        STATE_ROW_WAIT: begin
          if (data_valid) begin
            hrdata_q    <= data_word;
            hreadyout_q <= 1'b1;
            state       <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Row FIFO side effects come with the address phase
  assign data_take = (state == STATE_IDLE && accept && !refused && !ahb_hwrite
                      && word == WORD_ROW_DATA && !data_empty && data_valid)
                     || (state == STATE_ROW_WAIT && data_valid);

  assign row_pop = state == STATE_IDLE && accept && !refused && ahb_hwrite
                   && word == WORD_ROW_POP;

  // ===========================================================================
  // Configuration writes and reload
  // ===========================================================================

  // Clamped and merged to the full register, as both copies store it
  always_comb begin
    write_value = 48'd0;
    case (slot_of_word(address_word_q))
      5'(SLOT_RATIO_SEARCH),
      5'(SLOT_RATIO_TRACK): begin
        if (ahb_hwdata[13:0] < 14'd64) begin
          write_value = 48'd64;
        end else if (ahb_hwdata[13:0] > 14'd16000) begin
          write_value = 48'd16000;
        end else begin
          write_value = {34'd0, ahb_hwdata[13:0]};
        end
      end
      5'(SLOT_DET_SHIFT): write_value = {43'd0, ahb_hwdata[4:0]};
      5'(SLOT_THRESH_FACTOR): write_value = {40'd0, ahb_hwdata[7:0]};
      5'(SLOT_TRACK_WINDOW): begin
        if (ahb_hwdata[4:0] == 5'd0) begin
          write_value = 48'd1;
        end else if (ahb_hwdata[4:0] > 5'd16) begin
          write_value = 48'd16;
        end else begin
          write_value = {43'd0, ahb_hwdata[4:0]};
        end
      end
      5'(SLOT_LOCK_LOSS_FRAMES),
      5'(SLOT_ROW_FRAMES): begin
        if (ahb_hwdata[7:0] == 8'd0) begin
          write_value = 48'd1;
        end else begin
          write_value = {40'd0, ahb_hwdata[7:0]};
        end
      end
      5'(SLOT_OFFSET_COUNT): begin
        if (ahb_hwdata[15:0] < 16'd32) begin
          write_value = 48'd32;
        end else begin
          write_value = {32'd0, ahb_hwdata[15:0]};
        end
      end
      5'(SLOT_CTRL): write_value = {47'd0, ahb_hwdata[0]};
      default: begin
        if (address_word_q[0]) begin
          write_value = {ahb_hwdata[15:0], slot_value[slot_of_word(address_word_q)][31:0]};
        end else begin
          write_value = {slot_value[slot_of_word(address_word_q)][47:32], ahb_hwdata};
        end
      end
    endcase
  end

  always_comb begin
    if (!reload_done) begin
      request = {1'b1, word_of_slot(reload_slot), slot_value[reload_slot]};
    end else begin
      request = {write_q, address_word_q[8:0], write_value};
    end
  end

  assign reload_start  = !crossing_reset && !reload_done && !reload_wait;
  assign request_start = reload_start || (state == STATE_SAMPLE_START && !crossing_reset);
  assign reload_busy   = !crossing_reset && !reload_done;
  assign sample_ready  = !crossing_reset && reload_done;

  // Every configuration register is sent again after the crossing leaves reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_slot <= '0;
      reload_wait <= 1'b0;
      reload_done <= 1'b0;
    end else if (crossing_reset) begin
      reload_slot <= '0;
      reload_wait <= 1'b0;
      reload_done <= 1'b0;
    end else if (!reload_done) begin
      if (!reload_wait) begin
        reload_wait <= 1'b1;
      end else if (response_done) begin
        reload_wait <= 1'b0;
        if (reload_slot == 5'(SLOT_CTRL)) begin
          reload_done <= 1'b1;
        end else begin
          reload_slot <= reload_slot + 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Fabric copy
  // ===========================================================================

  // One clock gate a register, opened for the clock that takes a write.
  // The gates also stay open in reset and in the clock after it, which
  // loads the reset values on a clock edge as well. A simulator that starts
  // with the reset already low sees no reset edge on a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_copy_gate
    css_clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (copy_enable[s]),
      .test_en (test_en),
      .gclk    (copy_clk[s])
    );
  end

  always_ff @(posedge copy_clk[SLOT_RATIO_SEARCH] or negedge rst_n) begin
    if (!rst_n) begin
      ratio_search <= 14'd2000;
    end else begin
      ratio_search <= reset_hold ? 14'd2000 : request_held[13:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_RATIO_TRACK] or negedge rst_n) begin
    if (!rst_n) begin
      ratio_track <= 14'd16000;
    end else begin
      ratio_track <= reset_hold ? 14'd16000 : request_held[13:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_DET_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      det_shift <= 5'd12;
    end else begin
      det_shift <= reset_hold ? 5'd12 : request_held[4:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_THRESH_FACTOR] or negedge rst_n) begin
    if (!rst_n) begin
      thresh_factor <= 8'd8;
    end else begin
      thresh_factor <= reset_hold ? 8'd8 : request_held[7:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_TRACK_WINDOW] or negedge rst_n) begin
    if (!rst_n) begin
      track_window <= 5'd8;
    end else begin
      track_window <= reset_hold ? 5'd8 : request_held[4:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_LOCK_LOSS_FRAMES] or negedge rst_n) begin
    if (!rst_n) begin
      lock_loss_frames <= 8'd4;
    end else begin
      lock_loss_frames <= reset_hold ? 8'd4 : request_held[7:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_ROW_FRAMES] or negedge rst_n) begin
    if (!rst_n) begin
      row_frames <= 8'd16;
    end else begin
      row_frames <= reset_hold ? 8'd16 : request_held[7:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_OFFSET_COUNT] or negedge rst_n) begin
    if (!rst_n) begin
      offset_count <= 16'd32;
    end else begin
      offset_count <= reset_hold ? 16'd32 : request_held[15:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_OFFSET_BASE] or negedge rst_n) begin
    if (!rst_n) begin
      offset_base <= '0;
    end else begin
      offset_base <= reset_hold ? 48'd0 : request_held[47:0];
    end
  end

  always_ff @(posedge copy_clk[SLOT_OFFSET_STEP] or negedge rst_n) begin
    if (!rst_n) begin
      offset_step <= '0;
    end else begin
      offset_step <= reset_hold ? 48'd0 : request_held[47:0];
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_rate
    logic [47:0] rate;

    always_ff @(posedge copy_clk[SLOT_RATE + r] or negedge rst_n) begin
      if (!rst_n) begin
        rate <= '0;
      end else begin
        rate <= reset_hold ? 48'd0 : request_held[47:0];
      end
    end

    assign rate_values[r] = rate;
  end

  always_ff @(posedge copy_clk[SLOT_CTRL] or negedge rst_n) begin
    if (!rst_n) begin
      run_copy <= 1'b0;
    end else begin
      run_copy <= !reset_hold && request_held[0];
    end
  end

  always_comb begin
    slot_value                        = '0;
    slot_value[SLOT_RATIO_SEARCH]     = {34'd0, ratio_search};
    slot_value[SLOT_RATIO_TRACK]      = {34'd0, ratio_track};
    slot_value[SLOT_DET_SHIFT]        = {43'd0, det_shift};
    slot_value[SLOT_THRESH_FACTOR]    = {40'd0, thresh_factor};
    slot_value[SLOT_TRACK_WINDOW]     = {43'd0, track_window};
    slot_value[SLOT_LOCK_LOSS_FRAMES] = {40'd0, lock_loss_frames};
    slot_value[SLOT_ROW_FRAMES]       = {40'd0, row_frames};
    slot_value[SLOT_OFFSET_COUNT]     = {32'd0, offset_count};
    slot_value[SLOT_OFFSET_BASE]      = offset_base;
    slot_value[SLOT_OFFSET_STEP]      = offset_step;
    for (int r = 0; r < 8; r++) begin
      slot_value[SLOT_RATE + r] = rate_values[r];
    end
    slot_value[SLOT_CTRL]             = {47'd0, run_copy};
  end

  // ===========================================================================
  // Status and interrupt
  // ===========================================================================

  // Writes land in their data phase. An event wins over a clear in one clock.
  assign status_write     = fabric_write_q && address_word_q == WORD_STATUS;
  assign irq_status_write = fabric_write_q && address_word_q == WORD_IRQ_STATUS;
  assign irq_enable_write = fabric_write_q && address_word_q == WORD_IRQ_ENABLE;

  assign sample_reset_next = (sample_reset && !(status_write && ahb_hwdata[0])) || !sample_running;
  assign irq_event_next    = (irq_event & ~({6{irq_status_write}} & ahb_hwdata[6:1])) | events;
  assign irq_enable_next   = irq_enable_write ? ahb_hwdata[6:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_reset <= 1'b0;
      irq_event    <= '0;
      irq_enable   <= '0;
      irq          <= 1'b0;
    end else begin
      sample_reset <= sample_reset_next;
      irq_event    <= irq_event_next;
      irq_enable   <= irq_enable_next;
      irq          <= |({irq_event, row_valid} & irq_enable);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The first ERROR cycle is shown only in its own state, which always
  // goes on to the second
  always_ff @(posedge clk) begin
    if (hresp_q && !hreadyout_q) begin
      assert (state == STATE_ERROR)
        else $error("ERROR response outside its state");
    end
    if (state == STATE_ERROR) begin
      assert (hresp_q && !hreadyout_q)
        else $error("ERROR state without its response");
    end
  end

endmodule
