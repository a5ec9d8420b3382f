// =============================================================================
// css_row_fifo.sv
// Two-row FIFO on single-port banks with headers
// =============================================================================

module css_row_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        crossing_reset,

  input  logic        word_valid,
  input  logic [32:0] word_data,

  output logic        row_valid,
  output logic [15:0] row_header,
  output logic        data_valid,
  output logic        data_empty,
  output logic [31:0] data_word,
  input  logic        data_take,
  input  logic        row_pop,
  output logic        released,
  output logic        stored
);

  // Write side
  logic             write_bank;
  logic             filling;
  logic [7:0]       fill_address;
  logic [1:0]       complete;
  logic [1:0][15:0] header;
  logic             header_word;
  logic             header_accepted;
  logic             write_now;

  // Credits
  logic [1:0]       complete_count;
  logic [1:0]       free_banks;
  logic [1:0]       credits_owed;
  logic [1:0]       credit_wait;
  logic             credit_send;

  // Read side
  logic             read_bank;
  logic [8:0]       read_count;
  logic [8:0]       fetch_address;
  logic             fetch_issue;
  logic             fetch_sent;
  logic             fetch_performed;
  logic             pop_now;

  // Banks
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [31:0]      ram_wdata;
  logic [1:0]       capture_enable;
  logic [1:0][31:0] ram_rdata;

  // ===========================================================================
  // Incoming words
  // ===========================================================================

  // A header takes the write bank when it is free. A row cut short by a
  // header is dropped whole.
  assign header_word     = word_data[32];
  assign header_accepted = word_valid && header_word && !complete[write_bank];
  assign write_now       = word_valid && !header_word && filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      fill_address <= '0;
      write_bank   <= 1'b0;
    end else if (crossing_reset) begin
      filling      <= 1'b0;
    end else if (word_valid) begin
      if (header_word) begin
        filling      <= !complete[write_bank];
        fill_address <= '0;
      end else if (filling) begin
        fill_address <= fill_address + 1'b1;
        if (fill_address == 8'd255) begin
          filling    <= 1'b0;
          write_bank <= !write_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_accepted && !crossing_reset) begin
      header[write_bank] <= word_data[15:0];
    end
  end

  // ===========================================================================
  // Complete rows
  // ===========================================================================

  assign row_valid  = complete[read_bank];
  assign row_header = header[read_bank];
  assign pop_now    = row_pop && row_valid;

  // The ionogram counts its drain as in flight until this report, so a
  // crossing reset before the row is complete here has the row sent again
  assign stored = write_now && !crossing_reset && fill_address == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete  <= '0;
      read_bank <= 1'b0;
    end else begin
      if (stored) begin
        complete[write_bank] <= 1'b1;
      end
      if (pop_now) begin
        complete[read_bank] <= 1'b0;
        read_bank           <= !read_bank;
      end
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================

  // The ionogram holds no credit while the crossing is in reset. Rows kept
  // here through the reset hold their banks, so the credits owed when it
  // ends are those of the free banks, and each release adds one.
  assign complete_count = {1'b0, complete[0]} + {1'b0, complete[1]};
  assign free_banks     = 2'd2 - complete_count + {1'b0, pop_now};

  // The first credit waits three clocks after the reset, so the sample half
  // of the credit crossing is out of reset before the toggle reaches it.
  // Two toggles that arrived while it was still in reset would cancel.
  assign credit_send = credit_wait == 2'd3 && (credits_owed != 2'd0 || pop_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= 2'd2;
      credit_wait  <= '0;
      released     <= 1'b0;
    end else if (crossing_reset) begin
      credits_owed <= free_banks;
      credit_wait  <= '0;
      released     <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {1'b0, pop_now} - {1'b0, credit_send};
      if (credit_wait != 2'd3) begin
        credit_wait <= credit_wait + 1'b1;
      end
      released <= credit_send;
    end
  end

  // ===========================================================================
  // Read prefetch
  // ===========================================================================

  // One word of the current row is fetched ahead into the capture register
  // of its bank, so a read that finds it there has no wait state.
  assign data_empty  = !row_valid || read_count[8];
  assign data_word   = read_bank ? g_bank[1].capture : g_bank[0].capture;
  assign fetch_issue = row_valid && !fetch_address[8] && !pop_now
                       && !fetch_sent && !fetch_performed
                       && (!data_valid || data_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count      <= '0;
      fetch_address   <= '0;
      fetch_sent      <= 1'b0;
      fetch_performed <= 1'b0;
      data_valid      <= 1'b0;
    end else if (pop_now) begin
      read_count      <= '0;
      fetch_address   <= '0;
      fetch_sent      <= 1'b0;
      fetch_performed <= 1'b0;
      data_valid      <= 1'b0;
    end else begin
      fetch_sent      <= fetch_issue;
      fetch_performed <= fetch_sent;
      if (fetch_issue) begin
        fetch_address <= fetch_address + 1'b1;
      end
      if (data_take && data_valid) begin
        read_count <= read_count + 1'b1;
      end
      if (fetch_performed) begin
        data_valid <= 1'b1;
      end else if (data_take) begin
        data_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Bank control
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable     <= '0;
      ram_write      <= '0;
      capture_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_enable[b]     <= (write_now && !crossing_reset && write_bank == 1'(b))
                             || (fetch_issue && read_bank == 1'(b));
        ram_write[b]      <= write_now && !crossing_reset && write_bank == 1'(b);
        capture_enable[b] <= ram_enable[b] && !ram_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_now && write_bank == 1'(b)) begin
        ram_address[b] <= fill_address;
      end else if (fetch_issue && read_bank == 1'(b)) begin
        ram_address[b] <= fetch_address[7:0];
      end
    end
    if (write_now) begin
      ram_wdata <= word_data[31:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        capture_clk;
    logic [31:0] capture;

    css_sram_256x32 u_fifo_ram (
      .clk    (clk),
      .enable (ram_enable[b]),
      .write  (ram_write[b]),
      .addr   (ram_address[b]),
      .wdata  (ram_wdata),
      .wmask  ({32{1'b1}}),
      .rdata  (ram_rdata[b])
    );

    // Read data straight into flip-flops, clocked only after a read
    css_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_enable[b]),
      .test_en (test_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= ram_rdata[b];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The write bank and the read bank differ, and a header always finds its
  // write bank free
  always_ff @(posedge clk) begin
    if (word_valid && header_word && !crossing_reset) begin
      assert (!complete[write_bank])
        else $error("row header with no free bank");
    end
    if (ram_enable[0] && ram_enable[1]) begin
      assert (ram_write[0] != ram_write[1])
        else $error("both row banks in the same operation");
    end
    if (data_take) begin
      assert (data_valid)
        else $error("row word taken before it was fetched");
    end
  end

endmodule
