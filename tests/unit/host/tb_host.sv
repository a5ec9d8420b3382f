// =============================================================================
// tb_host.sv
// Host interface, crossings and row FIFO unit test
// =============================================================================

module tb_host;

  localparam int LANES          = 6;
  localparam int SAMPLE_HALF    = 3906;
  localparam int FABRIC_HALF    = 5000;
  localparam int RESET_LENGTH   = 320_000;
  localparam int RELOAD_LIMIT   = 200;
  localparam int SAMPLE_WAIT_MIN = 6;
  localparam int SAMPLE_WAIT_MAX = 12;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] ADDR_RATIO_SEARCH  = 12'h020;
  localparam logic [11:0] ADDR_THRESH_FACTOR = 12'h02C;
  localparam logic [11:0] ADDR_TIME_SEC      = 12'h100;
  localparam logic [11:0] ADDR_OVERRUN       = 12'h108;
  localparam logic [11:0] ADDR_FRAME_DROP    = 12'h10C;
  localparam logic [11:0] ADDR_NO_LINK       = 12'h110;
  localparam logic [11:0] ADDR_ROW_SKIP      = 12'h114;
  localparam logic [11:0] ADDR_FRAMES_DONE   = 12'h118;
  localparam logic [11:0] ADDR_ROW_HEADER    = 12'h800;
  localparam logic [11:0] ADDR_ROW_DATA      = 12'h804;
  localparam logic [11:0] ADDR_ROW_POP       = 12'h808;

  // ===========================================================================
  // Clocks, resets and the block
  // ===========================================================================

  logic        clk_sample = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  int          fabric_phase = 0;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [31:0] scan_out;

  int          errors = 0;
  int          checks = 0;

  always #(SAMPLE_HALF) clk_sample = !clk_sample;

  initial begin
    if (!$value$plusargs("fabric_phase=%d", fabric_phase)) begin
      fabric_phase = 1700;
    end
    #(fabric_phase);
    forever #(FABRIC_HALF) clk_fabric = !clk_fabric;
  end

  kilmar_css #(
    .LANES (LANES)
  ) dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .smp_valid     (1'b0),
    .smp_i         (16'd0),
    .smp_q         (16'd0),
    .smp_pps       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s: read %0h, expected %0h", what, actual, expected));
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
    #1;
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
    #1;
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct {
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    logic        aborted;
  } transfer_t;

  // Pipelined: a new address phase goes out in the cycle after the last was
  // taken. Signals change 1 ps after the clock edge, outputs are read then.
  task automatic ahb_run(ref transfer_t list[$]);
    int  issued    = 0;
    int  finished  = 0;
    int  in_data   = -1;
    int  in_address = -1;
    bit  ready_before = 1'b1;
    int  guard     = 0;
    int  guard_limit = 100 + 4 * list.size();

    @(posedge clk_fabric);
    #1;
    while (finished < list.size()) begin
      if (!rst_fabric_n) begin
        for (int i = finished; i < list.size(); i++) begin
          list[i].aborted = 1'b1;
        end
        break;
      end
      if (ready_before) begin
        in_data = in_address;
        if (issued < list.size()) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr  = list[issued].address;
          ahb_hwrite = list[issued].write;
          ahb_hsize  = list[issued].size;
          in_address = issued;
          issued++;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          in_address = -1;
        end
        ahb_hwdata = in_data >= 0 ? list[in_data].wdata : 32'hDEAD_BEEF;
      end
      if (in_data >= 0) begin
        if (ahb_hreadyout) begin
          list[in_data].rdata = ahb_hrdata;
          list[in_data].error = ahb_hresp;
          finished++;
        end else begin
          list[in_data].waits++;
        end
      end
      ready_before = ahb_hreadyout;
      guard++;
      if (guard > guard_limit) begin
        fail("AHB transfer never ended");
        break;
      end
      @(posedge clk_fabric);
      #1;
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output transfer_t result);
    transfer_t list[$];
    transfer_t entry;
    entry = '{write, size, address, wdata, 32'd0, 1'b0, 0, 1'b0};
    list.push_back(entry);
    ahb_run(list);
    result = list[0];
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer_t result;
    ahb_single(1'b0, address, 32'd0, 3'd2, result);
    if (result.error) begin
      fail($sformatf("read of %03h ended with ERROR", address));
    end
    data = result.rdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    transfer_t result;
    ahb_single(1'b1, address, data, 3'd2, result);
    if (result.error) begin
      fail($sformatf("write of %03h ended with ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("register %03h", address), data, expected);
  endtask

  // ERROR takes two cycles, hreadyout low in the first
  logic hresp_before;
  logic hreadyout_before;

  always @(posedge clk_fabric) begin
    if (rst_fabric_n && dut.fabric_rst_n) begin
      if (hresp_before && !hreadyout_before && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_hresp && ahb_hreadyout && !(hresp_before && !hreadyout_before)) begin
        fail("ERROR response without its first cycle");
      end
    end
    hresp_before     <= ahb_hresp;
    hreadyout_before <= ahb_hreadyout;
  end

  // ===========================================================================
  // Wait states
  // ===========================================================================

  int config_wait_min = 99;
  int config_wait_max = 0;
  int clear_wait_min  = 99;
  int clear_wait_max  = 0;
  int status_wait_min = 99;
  int status_wait_max = 0;

  function automatic bit is_sample_access(input transfer_t t);
    logic [9:0] word;
    word = t.address[11:2];
    if (t.write) begin
      return word == 10'h001 || (word >= 10'h008 && word <= 10'h013)
             || (word >= 10'h020 && word <= 10'h02F) || (word >= 10'h042 && word <= 10'h046);
    end
    return (word >= 10'h040 && word <= 10'h046) || (word[9:8] == 2'b01 && word[7:3] < 5'(4 * LANES));
  endfunction

  task automatic account_waits(input transfer_t t);
    if (t.error || t.aborted) begin
      return;
    end
    if (!is_sample_access(t)) begin
      checks++;
      if (t.waits != 0 && t.address != ADDR_ROW_DATA) begin
        fail($sformatf("fabric access %03h took %0d wait states", t.address, t.waits));
      end
    end else begin
      checks++;
      if (t.waits < SAMPLE_WAIT_MIN || t.waits > SAMPLE_WAIT_MAX) begin
        fail($sformatf("sample access %03h took %0d wait states", t.address, t.waits));
      end
      if (t.write && t.address[11:8] == 4'h1) begin
        clear_wait_min = t.waits < clear_wait_min ? t.waits : clear_wait_min;
        clear_wait_max = t.waits > clear_wait_max ? t.waits : clear_wait_max;
      end else if (t.write) begin
        config_wait_min = t.waits < config_wait_min ? t.waits : config_wait_min;
        config_wait_max = t.waits > config_wait_max ? t.waits : config_wait_max;
      end else begin
        status_wait_min = t.waits < status_wait_min ? t.waits : status_wait_min;
        status_wait_max = t.waits > status_wait_max ? t.waits : status_wait_max;
      end
    end
  endtask

  // ===========================================================================
  // Sample copy
  // ===========================================================================

  function automatic logic [47:0] sample_copy(input int slot);
    case (slot)
      0:       return 48'(dut.u_sample_regs.ratio_search);
      1:       return 48'(dut.u_sample_regs.ratio_track);
      2:       return 48'(dut.u_sample_regs.det_shift);
      3:       return 48'(dut.u_sample_regs.thresh_factor);
      4:       return 48'(dut.u_sample_regs.track_window);
      5:       return 48'(dut.u_sample_regs.lock_loss_frames);
      6:       return 48'(dut.u_sample_regs.row_frames);
      7:       return 48'(dut.u_sample_regs.offset_count);
      8:       return dut.u_sample_regs.offset_base;
      9:       return dut.u_sample_regs.offset_step;
      18:      return 48'(dut.u_sample_regs.run_copy);
      default: return dut.u_sample_regs.rates[48 * (slot - 10) +: 48];
    endcase
  endfunction

  // ===========================================================================
  // Reset helpers
  // ===========================================================================

  int reload_cycles;

  // Counts fabric clocks from the sample reset release to SAMPLE_READY
  task automatic wait_sample_ready(input bit from_sample_release);
    int count = 0;
    while (!dut.u_host.sample_ready) begin
      @(posedge clk_fabric);
      count++;
      if (count > 1000) begin
        fail("SAMPLE_READY never rose");
        break;
      end
    end
    #1;
    reload_cycles = count;
    if (from_sample_release) begin
      checks++;
      if (count > RELOAD_LIMIT) begin
        fail($sformatf("reload took %0d fabric cycles", count));
      end
    end
  endtask

  // ===========================================================================
  // Register vectors
  // ===========================================================================

  task automatic run_vectors();
    int          file;
    int          fields;
    int          operation;
    int          size;
    int          address;
    longint      data;
    int          response;
    longint      expected;
    string       line;
    transfer_t   result;
    int          count = 0;

    file = $fopen("vectors.hex", "r");
    if (file == 0) begin
      fail("vectors.hex not found");
      return;
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", operation, size, address, data, response, expected);
      if (fields != 6) begin
        fail($sformatf("bad vector line: %s", line));
        continue;
      end
      count++;
      if (operation == 2) begin
        expect_equal($sformatf("sample copy slot %0d", address), longint'(sample_copy(address)),
                     (data << 32) | expected);
        continue;
      end
      ahb_single(operation == 1, 12'(address), 32'(data), 3'(size), result);
      checks++;
      if (result.error != response[0]) begin
        fail($sformatf("%s %03h size %0d: response %0d, expected %0d",
                       operation == 1 ? "write" : "read", address, size, result.error, response));
      end else if (operation == 0 && !result.error) begin
        expect_equal($sformatf("read %03h", address), result.rdata, expected);
      end
      account_waits(result);
    end
    $fclose(file);
    $display("vectors: %0d lines", count);
  endtask

  // ===========================================================================
  // Counters, events and interrupt
  // ===========================================================================

  task automatic pulse_sample(ref logic signal, input int clocks);
    @(posedge clk_sample);
    #1;
    signal = 1'b1;
    repeat (clocks) @(posedge clk_sample);
    #1;
    signal = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] data;

    // Several lanes in one clock add
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'b0010_0101;
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'b0000_0010;
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'd0;
    pulse_sample(stub_control::overrun, 3);
    pulse_sample(stub_control::ev_no_link, 2);
    pulse_sample(stub_control::ev_skip, 1);
    pulse_sample(stub_control::frame_done, 5);
    sample_cycles(10);
    expect_register(ADDR_FRAME_DROP, 4);
    expect_register(ADDR_OVERRUN, 3);
    expect_register(ADDR_NO_LINK, 2);
    expect_register(ADDR_ROW_SKIP, 1);
    expect_register(ADDR_FRAMES_DONE, 5);

    // Saturation, and six lanes a clock near the top
    pulse_sample(stub_control::overrun, 65_540);
    expect_register(ADDR_OVERRUN, 16'hFFFF);
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'b0011_1111;
    repeat (10_925) @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'd0;
    sample_cycles(4);
    expect_register(ADDR_FRAME_DROP, 16'hFFFF);

    // Any write clears
    write_register(ADDR_OVERRUN, 32'h1234);
    write_register(ADDR_FRAME_DROP, 0);
    write_register(ADDR_FRAMES_DONE, 0);
    expect_register(ADDR_OVERRUN, 0);
    expect_register(ADDR_FRAME_DROP, 0);
    expect_register(ADDR_FRAMES_DONE, 0);
    expect_register(ADDR_NO_LINK, 2);

    // A clear while events keep coming leaves a small count
    fork
      pulse_sample(stub_control::frame_done, 400);
      begin
        fabric_cycles(100);
        write_register(ADDR_FRAMES_DONE, 0);
      end
    join
    read_register(ADDR_FRAMES_DONE, data);
    checks++;
    if (data == 0 || data > 300) begin
      fail($sformatf("FRAMES_DONE after a clear in traffic: %0d", data));
    end
  endtask

  task automatic test_interrupt();
    int          latency;
    time         event_time;
    logic [31:0] data;

    write_register(ADDR_IRQ_STATUS, 32'h7E);
    expect_register(ADDR_IRQ_STATUS, 0);
    write_register(ADDR_IRQ_ENABLE, 32'h02);

    // DETECT raises irq within eight fabric clocks of the lock unit's pulse
    fork
      pulse_sample(stub_control::ev_detect, 1);
      begin
        @(posedge dut.ev_detect);
        event_time = $time;
        @(posedge irq);
        latency = int'(($time - event_time + 9_999) / 10_000);
      end
    join
    checks++;
    if (latency > 8) begin
      fail($sformatf("irq after %0d fabric clocks", latency));
    end
    $display("irq latency: %0d fabric clocks from the event", latency);
    expect_register(ADDR_IRQ_STATUS, 32'h02);

    // Each source sets its own bit
    pulse_sample(stub_control::ev_lost, 1);
    pulse_sample(stub_control::ev_no_link, 1);
    pulse_sample(stub_control::overrun, 1);
    pulse_sample(stub_control::ev_skip, 1);
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'b0001_0000;
    @(posedge clk_sample);
    #1;
    stub_control::lane_drop = 8'd0;
    fabric_cycles(10);
    expect_register(ADDR_IRQ_STATUS, 32'h7E);

    // Clear by writing one, a disabled bit does not interrupt
    write_register(ADDR_IRQ_STATUS, 32'h02);
    expect_register(ADDR_IRQ_STATUS, 32'h7C);
    fabric_cycles(2);
    expect_equal("irq with DETECT cleared", irq, 0);
    write_register(ADDR_IRQ_ENABLE, 32'h10);
    fabric_cycles(2);
    expect_equal("irq with OVERRUN enabled", irq, 1);
    write_register(ADDR_IRQ_STATUS, 32'h7C);
    read_register(ADDR_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS after clear", data, 0);
    fabric_cycles(2);
    expect_equal("irq after clear", irq, 0);
    write_register(ADDR_IRQ_ENABLE, 0);
    clear_overrun_count();
  endtask

  task automatic clear_overrun_count();
    write_register(ADDR_OVERRUN, 0);
    write_register(ADDR_NO_LINK, 0);
    write_register(ADDR_ROW_SKIP, 0);
    write_register(ADDR_FRAME_DROP, 0);
  endtask

  // ===========================================================================
  // Row FIFO
  // ===========================================================================

  function automatic logic [31:0] bin_value(input int row, input int bin);
    return 32'(row) * 32'h0100_0000 + 32'(bin) * 32'h0001_0003 + 32'h55;
  endfunction

  function automatic logic [15:0] header_value(input int row);
    return {8'(row + 1), 5'(row * 3), 3'(row)};
  endfunction

  // Queues a row of the ionogram stub, cut after a number of bins if asked
  task automatic queue_row(input int row, input int bin_count);
    stub_control::row_words[stub_control::row_word_count] = {1'b1, 16'h0, header_value(row)};
    for (int bin = 0; bin < bin_count; bin++) begin
      stub_control::row_words[stub_control::row_word_count + 1 + bin] = {1'b0, bin_value(row, bin)};
    end
    stub_control::row_word_count = stub_control::row_word_count + 1 + bin_count;
  endtask

  task automatic wait_rows_sent();
    int guard = 0;
    while (stub_control::row_words_sent < stub_control::row_word_count && guard < 20_000) begin
      @(posedge clk_sample);
      guard++;
    end
    fabric_cycles(20);
  endtask

  // Reads the current row with single or back-to-back transfers
  task automatic read_row(input int row, input bit pipelined, output int max_waits);
    transfer_t list[$];
    transfer_t entry;
    logic [31:0] data;

    max_waits = 0;
    read_register(ADDR_ROW_HEADER, data);
    expect_equal($sformatf("row %0d header", row), data, {1'b1, 15'd0, header_value(row)});
    if (pipelined) begin
      for (int bin = 0; bin < 257; bin++) begin
        entry = '{1'b0, 3'd2, ADDR_ROW_DATA, 32'd0, 32'd0, 1'b0, 0, 1'b0};
        list.push_back(entry);
      end
      ahb_run(list);
    end else begin
      for (int bin = 0; bin < 257; bin++) begin
        transfer_t result;
        ahb_single(1'b0, ADDR_ROW_DATA, 32'd0, 3'd2, result);
        list.push_back(result);
        fabric_cycles(1);
      end
    end
    for (int bin = 0; bin < 257; bin++) begin
      expect_equal($sformatf("row %0d bin %0d", row, bin), list[bin].rdata,
                   bin < 256 ? bin_value(row, bin) : 32'd0);
      max_waits = list[bin].waits > max_waits ? list[bin].waits : max_waits;
    end
  endtask

  task automatic test_row_fifo();
    logic [31:0] data;
    int          waits;
    int          credits_before;

    // Two rows fill both banks, a third waits for a credit
    expect_register(ADDR_ROW_HEADER, 0);
    expect_register(ADDR_ROW_DATA, 0);
    write_register(ADDR_ROW_POP, 0);
    queue_row(0, 256);
    queue_row(1, 256);
    queue_row(2, 256);
    wait_rows_sent();
    expect_equal("words sent before a credit", stub_control::row_words_sent, 2 * 257);
    expect_register(ADDR_IRQ_STATUS, 32'h01);
    write_register(ADDR_IRQ_ENABLE, 32'h01);
    fabric_cycles(2);
    expect_equal("irq with a row", irq, 1);

    read_row(0, 1'b0, waits);
    $display("row data, single reads: %0d wait states at most", waits);
    checks++;
    if (waits > 1) begin
      fail($sformatf("single ROW_DATA reads took %0d wait states", waits));
    end
    credits_before = stub_control::credit_pulses;
    write_register(ADDR_ROW_POP, 32'h0);
    sample_cycles(12);
    expect_equal("credit after a pop", stub_control::credit_pulses, credits_before + 1);
    wait_rows_sent();
    expect_equal("third row sent after the credit", stub_control::row_words_sent, 3 * 257);

    read_row(1, 1'b1, waits);
    $display("row data, back-to-back reads: %0d wait states at most", waits);
    checks++;
    if (waits > 2) begin
      fail($sformatf("back-to-back ROW_DATA reads took %0d wait states", waits));
    end
    write_register(ADDR_ROW_POP, 0);

    // Part of a row read, then popped
    read_register(ADDR_ROW_HEADER, data);
    expect_equal("row 2 header", data, {1'b1, 15'd0, header_value(2)});
    expect_register(ADDR_ROW_DATA, bin_value(2, 0));
    expect_register(ADDR_ROW_DATA, bin_value(2, 1));
    write_register(ADDR_ROW_POP, 0);
    expect_register(ADDR_ROW_HEADER, 0);
    expect_register(ADDR_IRQ_STATUS, 0);
    fabric_cycles(2);
    expect_equal("irq without a row", irq, 0);

    // A row cut short by a header is dropped whole
    queue_row(3, 100);
    queue_row(4, 256);
    wait_rows_sent();
    read_row(4, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    expect_register(ADDR_ROW_HEADER, 0);
    write_register(ADDR_IRQ_ENABLE, 0);

    // The cut row took a credit that no pop returns
    stub_control::credits = stub_control::credits + 1;
  endtask

  // A reset of the sample domain keeps complete rows and drops the one
  // crossing, and the credits never pass two
  task automatic test_row_reset();
    logic [31:0] data;
    int          waits;

    queue_row(5, 256);
    wait_rows_sent();
    queue_row(6, 256);
    while (stub_control::row_words_sent < stub_control::row_word_count - 100) begin
      @(posedge clk_sample);
    end
    rst_sample_n = 1'b0;
    #(RESET_LENGTH);
    rst_sample_n = 1'b1;
    wait_sample_ready(1'b1);
    read_register(ADDR_ROW_HEADER, data);
    expect_equal("kept row header", data, {1'b1, 15'd0, header_value(5)});

    // Row 6 comes again from its header, into the free bank
    wait_rows_sent();
    read_row(5, 1'b0, waits);
    write_register(ADDR_ROW_POP, 0);
    read_row(6, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    queue_row(7, 256);
    queue_row(8, 256);
    wait_rows_sent();
    read_row(7, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    read_row(8, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    expect_register(ADDR_ROW_HEADER, 0);

    // With both banks kept through the reset, the next row waits for the
    // first release, and every row arrives whole
    queue_row(9, 256);
    queue_row(10, 256);
    wait_rows_sent();
    queue_row(11, 256);
    sample_cycles(100);
    rst_sample_n = 1'b0;
    #(RESET_LENGTH);
    rst_sample_n = 1'b1;
    wait_sample_ready(1'b1);
    sample_cycles(200);
    expect_equal("row held back with both banks kept", stub_control::row_words_sent,
                 stub_control::row_word_count - 257);
    read_row(9, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    wait_rows_sent();
    read_row(10, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    read_row(11, 1'b1, waits);
    write_register(ADDR_ROW_POP, 0);
    expect_register(ADDR_ROW_HEADER, 0);
    write_register(ADDR_STATUS, 1);
  endtask

  // ===========================================================================
  // Scanner stop at a fabric reset
  // ===========================================================================

  bit watch_run;
  bit run_seen;

  always @(posedge clk_sample) begin
    if (watch_run && dut.u_sample_regs.run) begin
      run_seen = 1'b1;
    end
  end

  // The sample copy of RUN falls with the crossing reset and stays 0 through
  // the reload, which brings the reset value of CTRL
  task automatic test_fabric_stop();
    write_register(ADDR_CTRL, 1);
    sample_cycles(4);
    expect_equal("sample RUN before the reset", dut.u_sample_regs.run, 1);
    rst_fabric_n = 1'b0;
    while (!dut.sample_crossing_reset) begin
      @(posedge clk_sample);
    end
    sample_cycles(2);
    run_seen  = 1'b0;
    watch_run = 1'b1;
    #(RESET_LENGTH);
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    wait_sample_ready(1'b0);
    sample_cycles(50);
    watch_run = 1'b0;
    expect_equal("sample RUN seen from the fabric reset to the reload's end", run_seen, 0);
    expect_register(ADDR_CTRL, 0);
    write_register(ADDR_STATUS, 1);
  endtask

  // ===========================================================================
  // Resets in each cycle of a transfer
  // ===========================================================================

  // A sample reset keeps the written configuration, a fabric reset returns
  // it to the reset values. The transfer in flight ends with OKAY, ERROR or
  // is abandoned with the fabric reset, and never hangs.
  task automatic reset_in_transfer(input bit fabric, input bit write, input int delay_cycles,
                                   input int offset_ps);
    transfer_t   result;
    transfer_t   early;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;

    write_register(ADDR_RATIO_SEARCH, 777);
    read_register(ADDR_THRESH_FACTOR, previous);
    value = 32'(20 + delay_cycles + (write ? 40 : 0) + (fabric ? 80 : 0));
    write_register(ADDR_STATUS, 1);

    fork
      ahb_single(write, write ? ADDR_THRESH_FACTOR : ADDR_TIME_SEC, value, 3'd2, result);
      begin
        fabric_cycles(delay_cycles + 1);
        #(offset_ps);
        if (fabric) begin
          rst_fabric_n = 1'b0;
        end else begin
          rst_sample_n = 1'b0;
        end
        #(RESET_LENGTH);
        if (fabric) begin
          @(posedge clk_fabric);
          #1;
          rst_fabric_n = 1'b1;
        end else begin
          rst_sample_n = 1'b1;
        end
      end
    join

    // First access once the reset is over
    if (fabric) begin
      fabric_cycles(1);
    end else begin
      while (!rst_sample_n) begin
        @(posedge clk_fabric);
      end
      fabric_cycles(1);
    end
    expect_register(ADDR_ID, 32'h4B43_5301);
    ahb_single(1'b0, ADDR_TIME_SEC, 0, 3'd2, early);
    expect_equal("sample read before SAMPLE_READY", early.error, 1);

    wait_sample_ready(!fabric);
    read_register(ADDR_STATUS, data);
    expect_equal("STATUS after the reset", data, {16'd0, 8'(LANES), 5'd0, 3'b100 | 3'(!fabric)});
    write_register(ADDR_STATUS, 1);

    if (fabric) begin
      expect_register(ADDR_RATIO_SEARCH, 2000);
      expect_register(ADDR_THRESH_FACTOR, 8);
      expect_equal("sample RUN after a fabric reset", dut.u_sample_regs.run, 0);
    end else begin
      expect_register(ADDR_RATIO_SEARCH, 777);
      read_register(ADDR_THRESH_FACTOR, data);
      expect_equal("THRESH_FACTOR after the reset", data,
                   write && !result.error ? value : previous);
    end
    read_register(ADDR_THRESH_FACTOR, data);
    expect_equal("sample copy of THRESH_FACTOR", dut.u_sample_regs.thresh_factor, data);
    expect_equal("sample copy of RATIO_SEARCH", dut.u_sample_regs.ratio_search,
                 fabric ? 2000 : 777);
    expect_register(ADDR_TIME_SEC, 16'h1234);
  endtask

  task automatic test_reset_sweep();
    int max_reload_cycles = 0;
    for (int fabric = 0; fabric < 2; fabric++) begin
      for (int write = 0; write < 2; write++) begin
        for (int delay = 0; delay < 14; delay++) begin
          reset_in_transfer(fabric[0], write[0], delay, (delay * 3731 + fabric * 977) % 10_000);
          if (!fabric && reload_cycles > max_reload_cycles) begin
            max_reload_cycles = reload_cycles;
          end
        end
      end
    end
    $display("reload: %0d fabric cycles at most from the sample reset release", max_reload_cycles);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    transfer_t result;

    stub_control::time_sec = 16'h1234;
    stub_control::time_smp = 25'h1ABCDEF;

    // A sample access before the first reload ends with ERROR
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    rst_sample_n = 1'b1;
    fabric_cycles(3);
    ahb_single(1'b0, ADDR_TIME_SEC, 0, 3'd2, result);
    expect_equal("sample read during the reload", result.error, 1);
    ahb_single(1'b1, ADDR_CTRL, 1, 3'd2, result);
    expect_equal("configuration write during the reload", result.error, 1);
    wait_sample_ready(1'b1);
    $display("power-on reload: %0d fabric cycles", reload_cycles);
    checks++;
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq, ahb_hrdata, dut.run, dut.credit,
                    dut.sample_crossing_reset, dut.fabric_crossing_reset})) begin
      fail("control output unknown after reset");
    end

    run_vectors();
    test_counters();
    test_interrupt();
    test_row_fifo();
    test_row_reset();
    test_fabric_stop();
    test_reset_sweep();

    $display("wait states: configuration writes %0d to %0d, counter clears %0d to %0d, status reads %0d to %0d",
             config_wait_min, config_wait_max, clear_wait_min, clear_wait_max,
             status_wait_min, status_wait_max);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(5_000_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
