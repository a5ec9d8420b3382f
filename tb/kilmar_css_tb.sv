// ============================================================================
// kilmar_css_tb.sv
// Self-checking top-level testbench of the chirp sounder scanner
// ============================================================================

`timescale 1ns/1ps

module kilmar_css_tb;

  import kilmar_css_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         FABRIC_PERIOD_NS = 10.0;
  localparam real         FABRIC_PHASE_NS  = 2.371;
  localparam int          SAMPLE_SPACING   = 4;
  localparam int          FRAME_CYCLES     = 256 * 64 * SAMPLE_SPACING;
  localparam int          RELOAD_LIMIT     = 208;
  localparam int          ROW_POLL_LIMIT   = 50000;
  localparam int          SETTLE_CYCLES    = 10000;
  localparam int          START_GAP        = 400;
  localparam int          SMP_WORDS        = 262144;
  localparam int          CFG_WORDS        = 4096;
  localparam int          EXP_WORDS        = 12288;
  localparam int          ROW_WORDS        = 1 + 257 * 128;
  localparam int          PRINT_LIMIT      = 8;
  localparam int          SWEEP_SPAN_NS    = 150;
  localparam int          SHIFT_RATIO      = 66;
  localparam int          ROW_HOLD_CYCLES  = 3000;
  localparam int          SLOT_WINDOW      = 12;
  localparam logic [47:0] SCAN_BASE        = 48'hFFF0_0000_0000;
  localparam logic [47:0] SCAN_RATE        = 48'h0000_0000_3A00;
  localparam logic [47:0] NULL_STEP        = 48'h0400_0000_0000;
  localparam logic [47:0] SEARCH_BIN       = 48'h0004_0000_0000;
  localparam int          TONES            = 2;
  localparam int          TONE_SLOTS       = 9;
  localparam int          TONE_CONTEXT [2] = '{3, 1};
  localparam int          TONE_BIN [2]     = '{6, -5};
  localparam real         TONE_AMPLITUDE   = 2000.0;
  localparam int          TRACK_ROW_LIMIT  = 12000;
  localparam logic [31:0] UNSET            = 32'hBAD0_BAD0;
  localparam logic [31:0] END_MARK         = 32'hFFFF_FFFF;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic        clk_sample   = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic        rst_sample_n = 1'b1;
  logic        rst_fabric_n = 1'b1;

  logic        smp_valid    = 1'b0;
  logic [15:0] smp_i        = '0;
  logic [15:0] smp_q        = '0;
  logic        smp_pps      = 1'b0;

  logic        bus_sel      = 1'b0;
  logic [11:0] bus_addr     = '0;
  logic [1:0]  bus_trans    = HTRANS_IDLE;
  logic        bus_write    = 1'b0;
  logic [2:0]  bus_size     = HSIZE_WORD;
  logic [31:0] bus_wdata    = '0;
  logic        bus_busy     = 1'b0;

  // A reset of the fabric domain also resets the master
  wire         ahb_hsel     = bus_sel & rst_fabric_n;
  wire  [1:0]  ahb_htrans   = rst_fabric_n ? bus_trans : HTRANS_IDLE;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [31:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  kilmar_css dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_pps       (smp_pps),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (bus_addr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (bus_write),
    .ahb_hsize     (bus_size),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (bus_wdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  int monitor_errors;
  int monitor_transfers;

  kilmar_css_ahb_monitor u_monitor (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .errors    (monitor_errors),
    .transfers (monitor_transfers)
  );

  real sample_period_ns = 7.8125;

  // Edges are placed on whole picoseconds from the exact period, so the
  // average period stays exact and the two clocks keep their phase relation
  // across a whole frame period.
  initial begin : sample_clock
    longint half_index;
    longint edge_ps;
    longint next_ps;
    void'($value$plusargs("period_ns=%f", sample_period_ns));
    half_index = 0;
    edge_ps    = 0;
    forever begin
      half_index++;
      next_ps = longint'($floor(real'(half_index) * sample_period_ns * 500.0 + 0.5));
      #(real'(next_ps - edge_ps) / 1000.0);
      edge_ps    = next_ps;
      clk_sample = ~clk_sample;
    end
  end

  initial begin : fabric_clock
    #(FABRIC_PHASE_NS);
    forever begin
      clk_fabric = ~clk_fabric;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Reporting and watchdog
  // ==========================================================================

  string test_name   = "";
  string first_error = "";
  int    errors      = 0;
  int    lanes       = 3;
  int    contexts    = 12;
  real   deadline_ns = 2.0e6;

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 24)
      $display("ERROR %0t ns %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + monitor_errors;
    $display("%s: %0d AHB transfers, %0d errors", test_name, monitor_transfers, total);
    if (total == 0)
      $display("BENCH PASS");
    else if (first_error != "")
      $display("BENCH FAIL (%0d errors): %s", total, first_error);
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  task automatic arm_watchdog(real budget_ns);
    deadline_ns = $realtime + budget_ns;
  endtask

  initial begin : watchdog
    forever begin
      #10000;
      if ($realtime > deadline_ns) begin
        $display("ERROR %0t ns %s: watchdog expired, the run hangs", $realtime, test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  typedef enum int {SMP_OFF, SMP_NOISE, SMP_TONE, SMP_JITTER, SMP_CASE, SMP_MANUAL} smp_mode_t;

  smp_mode_t   smp_mode    = SMP_OFF;
  int          smp_wait    = 0;
  int          smp_index   = 0;
  int          smp_total   = 0;
  longint      smp_sent    = 0;
  logic [31:0] noise_state = 32'h1357_9BDF;
  logic [47:0] tone_freq  [TONE_SLOTS];
  logic [31:0] tone_phase [TONE_SLOTS];
  real         tone_level [TONE_SLOTS] = '{default: TONE_AMPLITUDE};
  int          tone_count  = TONES;
  int          noise_shift = 1;
  logic [31:0] smp_words [SMP_WORDS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Noise (half scale unless noise_shift says otherwise) plus weak tones at
  // the phases of their NCOs
  function automatic logic [31:0] tone_sample(logic [31:0] noise);
    real         angle;
    logic [15:0] sum_i;
    logic [15:0] sum_q;
    sum_i = 16'($signed(noise[15:0]) >>> noise_shift);
    sum_q = 16'($signed(noise[31:16]) >>> noise_shift);
    for (int t = 0; t < tone_count; t++) begin
      angle = 2.0 * 3.14159265358979 * real'(tone_phase[t]) / 4294967296.0;
      sum_i += 16'(int'(tone_level[t] * $cos(angle)));
      sum_q += 16'(int'(tone_level[t] * $sin(angle)));
    end
    return {sum_q, sum_i};
  endfunction

  // Written like a flip-flop, so the design takes each value one edge later
  always @(posedge clk_sample) begin
    if (smp_mode == SMP_OFF) begin
      smp_valid <= 1'b0;
      smp_pps   <= 1'b0;
    end else if (smp_mode != SMP_MANUAL) begin
      smp_valid <= 1'b0;
      smp_pps   <= 1'b0;
      if (smp_wait > 0) begin
        smp_wait--;
      end else begin
        if (smp_mode == SMP_CASE) begin
          smp_index++;
          {smp_q, smp_i} <= smp_words[smp_index];
          if (smp_index >= smp_total)
            smp_mode = SMP_OFF;
        end else if (smp_mode == SMP_TONE) begin
          noise_state = xorshift(noise_state);
          {smp_q, smp_i} <= tone_sample(noise_state);
          for (int t = 0; t < tone_count; t++) begin
            tone_phase[t] = tone_phase[t] + tone_freq[t][47:16];
            tone_freq[t]  = tone_freq[t] + SCAN_RATE;
          end
        end else begin
          noise_state = xorshift(noise_state);
          {smp_q, smp_i} <= noise_state;
        end
        smp_valid <= 1'b1;
        smp_sent++;
        smp_wait = (smp_mode == SMP_JITTER) ? int'($urandom_range(5, 0)) : SAMPLE_SPACING - 1;
      end
    end
  end

  task automatic start_samples(smp_mode_t mode);
    @(negedge clk_sample);
    smp_wait = 0;
    smp_mode = mode;
  endtask

  task automatic stop_samples();
    smp_mode = SMP_OFF;
    @(negedge clk_sample);
  endtask

  longint sample_cycles = 0;

  always @(posedge clk_sample)
    sample_cycles <= sample_cycles + 1;

  // Long waits sleep through most of the time and count the last edges
  task automatic wait_until_cycle(longint cycle);
    if (cycle - sample_cycles > 8)
      #(real'(cycle - sample_cycles - 4) * sample_period_ns);
    while (sample_cycles < cycle)
      @(negedge clk_sample);
  endtask

  task automatic wait_sample(int cycles);
    @(negedge clk_sample);
    wait_until_cycle(sample_cycles + cycles - 1);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        cmd_go    = 1'b0;
  logic        cmd_done  = 1'b0;
  logic        cmd_write = 1'b0;
  logic [11:0] cmd_addr  = '0;
  logic [2:0]  cmd_size  = HSIZE_WORD;
  logic [1:0]  cmd_trans = HTRANS_IDLE;
  logic [31:0] cmd_wdata = '0;
  logic [31:0] cmd_rdata = '0;
  resp_t       cmd_resp  = RESP_ABORT;
  int          cmd_waits = 0;
  bit          cmd_check = 1'b0;
  bit          cmd_now   = 1'b0;
  bit          cmd_match = 1'b0;
  logic [31:0] cmd_value = '0;
  logic [31:0] cmd_mask  = '0;
  string       cmd_what  = "";

  function automatic string access_kind(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  bit waits_reported [2][1024];

  // A wrong wait count is reported once for each register and direction
  function automatic void check_waits(logic write, logic [11:0] addr, int waits);
    domain_t domain;
    string   kind;
    bit      wrong;
    domain = reg_domain(addr, contexts);
    kind   = access_kind(write);
    if (domain == DOM_F && !write && addr == REG_ROW_DATA)
      wrong = waits > 2;
    else
      wrong = (domain == DOM_F && waits != 0)
              || (((domain == DOM_S && !write) || (domain == DOM_C && write)) && (waits < 6 || waits > 12));
    if (!wrong || waits_reported[write][addr[11:2]])
      return;
    waits_reported[write][addr[11:2]] = 1'b1;
    if (domain == DOM_F && !write && addr == REG_ROW_DATA)
      fail($sformatf("read of ROW_DATA took %0d wait states, expected 0 to 2", waits));
    else if (domain == DOM_F)
      fail($sformatf("%s of fabric register 0x%03x took %0d wait states, expected none", kind, addr, waits));
    else
      fail($sformatf("%s of 0x%03x took %0d wait states, expected 6 to 12", kind, addr, waits));
  endfunction

  // One process drives the bus. Inputs change on the falling edge and the
  // response is read just after it, so the design's flip-flops never race
  // with the bench.
  initial begin : bus_engine
    logic ready;
    logic error;
    forever begin
      wait (cmd_go);
      cmd_rdata = '0;
      cmd_resp  = RESP_ABORT;
      cmd_waits = 0;
      error     = 1'b0;

      // Address phase, at once for a transfer in the cycle of a release
      if (!cmd_now)
        @(negedge clk_fabric);
      if (rst_fabric_n) begin
        bus_sel   = 1'b1;
        bus_trans = cmd_trans;
        bus_addr  = cmd_addr;
        bus_write = cmd_write;
        bus_size  = cmd_size;

        // The rising edge may be less than a step away after a release
        if (!cmd_now) begin
          #0.001;
          if (!ahb_hready)
            fail($sformatf("address phase of 0x%03x while hready is low", cmd_addr));
        end
        @(posedge clk_fabric);

        // Data phase
        forever begin
          @(negedge clk_fabric);
          if (!rst_fabric_n)
            break;
          bus_sel   = 1'b0;
          bus_trans = HTRANS_IDLE;
          bus_write = 1'b0;
          if (cmd_write)
            bus_wdata = cmd_wdata;
          #0.001;
          ready     = ahb_hreadyout;
          error     = ahb_hresp;
          cmd_rdata = ahb_hrdata;
          @(posedge clk_fabric);
          if (!rst_fabric_n)
            break;
          if (ready) begin
            cmd_resp = error ? RESP_ERROR : RESP_OKAY;
            break;
          end
          cmd_waits++;
          if (cmd_waits > 64) begin
            fail($sformatf("transfer to 0x%03x never ended", cmd_addr));
            finish_run();
          end
        end
      end
      bus_sel   = 1'b0;
      bus_trans = HTRANS_IDLE;
      if (cmd_resp == RESP_ERROR)
        cmd_waits--;

      if (cmd_check && cmd_resp != RESP_OKAY)
        fail($sformatf("%s of 0x%03x ended with %s", access_kind(cmd_write), cmd_addr, cmd_resp.name()));
      else if (cmd_check)
        check_waits(cmd_write, cmd_addr, cmd_waits);
      if (cmd_match && (cmd_rdata & cmd_mask) !== (cmd_value & cmd_mask))
        fail($sformatf("%s: 0x%03x expected 0x%08x read 0x%08x (mask 0x%08x)",
                       cmd_what, cmd_addr, cmd_value, cmd_rdata, cmd_mask));

      cmd_done = 1'b1;
      wait (!cmd_go);
      cmd_done = 1'b0;
    end
  end

  task automatic ahb_transfer(input  logic        write,
                              input  logic [11:0] addr,
                              input  logic [2:0]  size,
                              input  logic [1:0]  trans,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output resp_t       resp,
                              output int          waits,
                              input  bit          check = 1'b0,
                              input  bit          now   = 1'b0);
    while (bus_busy)
      @(negedge clk_fabric);
    bus_busy  = 1'b1;
    cmd_match = 1'b0;
    cmd_write = write;
    cmd_addr  = addr;
    cmd_size  = size;
    cmd_trans = trans;
    cmd_wdata = wdata;
    cmd_check = check;
    cmd_now   = now;
    cmd_go    = 1'b1;
    wait (cmd_done);
    rdata    = cmd_rdata;
    resp     = cmd_resp;
    waits    = cmd_waits;
    cmd_go   = 1'b0;
    wait (!cmd_done);
    bus_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    resp_t resp;
    int    waits;
    ahb_transfer(1'b0, addr, HSIZE_WORD, HTRANS_NONSEQ, '0, data, resp, waits, 1'b1);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    resp_t       resp;
    int          waits;
    ahb_transfer(1'b1, addr, HSIZE_WORD, HTRANS_NONSEQ, data, unused, resp, waits, 1'b1);
  endtask

  // The bus engine compares the read data, which keeps each call small
  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    while (bus_busy)
      @(negedge clk_fabric);
    bus_busy  = 1'b1;
    cmd_write = 1'b0;
    cmd_addr  = addr;
    cmd_size  = HSIZE_WORD;
    cmd_trans = HTRANS_NONSEQ;
    cmd_check = 1'b1;
    cmd_now   = 1'b0;
    cmd_match = 1'b1;
    cmd_value = expected;
    cmd_mask  = mask;
    cmd_what  = what;
    cmd_go    = 1'b1;
    wait (cmd_done);
    cmd_go    = 1'b0;
    wait (!cmd_done);
    bus_busy  = 1'b0;
  endtask

  task automatic expect_resp(input logic write, input logic [11:0] addr, input logic [2:0] size,
                             input resp_t expected, input string what);
    logic [31:0] data;
    resp_t       resp;
    int          waits;
    ahb_transfer(write, addr, size, HTRANS_NONSEQ, 32'h5A5A_5A5A, data, resp, waits);
    if (resp != expected)
      fail($sformatf("%s: %s of 0x%03x size %0d ended with %s, expected %s", what,
                     access_kind(write), addr, size, resp.name(), expected.name()));
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit traffic_on      = 1'b0;
  bit traffic_running = 1'b0;

  // Responses are judged by the monitor only, since resets cut into them
  task automatic traffic_loop();
    logic [31:0] data;
    logic [11:0] addr;
    resp_t       resp;
    int          waits;
    logic        write;
    traffic_running = 1'b1;
    while (traffic_on && rst_fabric_n) begin
      write = 1'b0;
      case ($urandom_range(5, 0))
        0:       addr = REG_TIME_SMP;
        1:       addr = REG_FRAMES_DONE;
        2:       addr = ctx_reg(int'($urandom_range(contexts - 1, 0)), CTX_STATE);
        3:       addr = REG_ID;
        4:       addr = REG_RATIO_SEARCH;
        default: begin
          addr  = REG_THRESH_FACTOR;
          write = 1'b1;
        end
      endcase
      ahb_transfer(write, addr, HSIZE_WORD, HTRANS_NONSEQ, 32'd255, data, resp, waits);
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  function automatic real reset_min_ns();
    return 32.0 * ((sample_period_ns > FABRIC_PERIOD_NS) ? sample_period_ns : FABRIC_PERIOD_NS);
  endfunction

  function automatic real random_ns(real span_ns);
    return real'($urandom_range(9999, 0)) * span_ns / 10000.0;
  endfunction

  // The Nth clk_fabric cycle after a reset rises ends with the Nth rising
  // edge after it, where the address of a transfer issued in that cycle is
  // sampled. In the first cycle the address is driven at once if no falling
  // edge comes before that rising edge.
  task automatic wait_cycle_after_reset(input int cycle, output bit now);
    now = (cycle == 1) && !clk_fabric;
    repeat (cycle - 1) @(posedge clk_fabric);
  endtask

  // A sample read between two STATUS reads: served once SAMPLE_READY was
  // seen set before it, ERROR while SAMPLE_READY is still clear after it
  task automatic sample_probe(input string what, inout logic [31:0] status);
    logic [31:0] data;
    resp_t       resp;
    int          waits;
    bit          ready_before;
    ready_before = status[ST_SAMPLE_READY];
    ahb_transfer(1'b0, REG_TIME_SMP, HSIZE_WORD, HTRANS_NONSEQ, '0, data, resp, waits);
    reg_read(REG_STATUS, status);
    if (ready_before && resp != RESP_OKAY)
      fail($sformatf("%s: sample read ended with %s after SAMPLE_READY was set", what, resp.name()));
    else if (!status[ST_SAMPLE_READY] && resp != RESP_ERROR)
      fail($sformatf("%s: sample read ended with %s before SAMPLE_READY was set", what, resp.name()));
    else if (resp == RESP_OKAY)
      check_waits(1'b0, REG_TIME_SMP, waits);
    if (ready_before && !status[ST_SAMPLE_READY])
      fail($sformatf("%s: SAMPLE_READY fell again without a reset", what));
  endtask

  task automatic wait_sample_ready(input real released_ns, input bit expect_busy, input string what);
    logic [31:0] status;
    bit          seen_busy;
    seen_busy = 1'b0;
    reg_read(REG_STATUS, status);
    forever begin
      if (status[ST_RELOAD_BUSY])
        seen_busy = 1'b1;
      if (status[ST_SAMPLE_READY]) begin
        if (status[ST_RELOAD_BUSY])
          fail($sformatf("%s: RELOAD_BUSY still set with SAMPLE_READY", what));
        sample_probe(what, status);
        break;
      end
      if ($realtime - released_ns > RELOAD_LIMIT * FABRIC_PERIOD_NS) begin
        fail($sformatf("%s: SAMPLE_READY not set %0d fabric cycles after the reset", what, RELOAD_LIMIT));
        break;
      end
      sample_probe(what, status);
    end
    if (expect_busy && !seen_busy)
      fail($sformatf("%s: RELOAD_BUSY never seen during the reload", what));
  endtask

  task automatic bring_up();
    logic [31:0] status;
    real         released_ns;
    bit          now;
    smp_mode     = SMP_OFF;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(reset_min_ns() + 8.0 + random_ns(10.0));
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    released_ns  = $realtime;
    wait_cycle_after_reset(3, now);
    wait_sample_ready(released_ns, 1'b0, "power-up");
    reg_read(REG_STATUS, status);
    lanes = int'(status[15:8]);
    if (lanes < 3 || lanes > 7) begin
      fail($sformatf("STATUS.LANES reads %0d, expected 3 to 7", lanes));
      lanes = 3;
    end
    contexts = 4 * lanes;
    expect_reg(REG_ID, ID_VALUE, '1, "identification");
  endtask

  // Waits for a wait state of a crossing transfer, so the reset cuts into it
  task automatic wait_in_flight();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_fabric);
      #0.001;
      cycles++;
    end while (ahb_hreadyout && cycles < 200);
    if (cycles >= 200)
      fail("no transfer in flight to reset");
  endtask

  // First transfer after a reset, in the given cycle after its release
  task automatic first_access(input int cycle, input logic [11:0] addr, input resp_t expected,
                              input logic [31:0] data_expected, input string what);
    logic [31:0] data;
    resp_t       resp;
    int          waits;
    bit          now;
    wait_cycle_after_reset(cycle, now);
    ahb_transfer(1'b0, addr, HSIZE_WORD, HTRANS_NONSEQ, '0, data, resp, waits, 1'b0, now);
    if (resp != expected)
      fail($sformatf("%s: first read of 0x%03x ended with %s, expected %s", what, addr,
                     resp.name(), expected.name()));
    else if (resp == RESP_OKAY && data !== data_expected)
      fail($sformatf("%s: first read of 0x%03x expected 0x%08x read 0x%08x", what, addr,
                     data_expected, data));
    else if (resp == RESP_OKAY)
      check_waits(1'b0, addr, waits);
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  task automatic configure_scan(input int ratio, input bit null_step = 1'b0);
    reg_write(REG_RATIO_SEARCH, ratio);
    reg_write(REG_RATIO_TRACK, ratio);
    reg_write(REG_THRESH_FACTOR, 32'd255);
    if (null_step)
      reg_write(REG_OFFSET_STEP_HI, 32'(NULL_STEP >> 32));
    else
      reg_write(REG_OFFSET_STEP_LO, 32'h0180_0000);
    reg_write(REG_OFFSET_BASE_HI, 32'(SCAN_BASE >> 32));
    for (int r = 0; r < 8; r++)
      reg_write(rate_lo(r), 32'(SCAN_RATE) * (r + 1));
  endtask

  task automatic read_frames(output logic [31:0] frames);
    reg_read(REG_FRAMES_DONE, frames);
  endtask

  // Frames in one frame period, every context running at a ratio of 64
  task automatic check_frame_rate(input int offset_cycles, input string what);
    logic [31:0] first;
    logic [31:0] last;
    longint      origin;
    int          count;
    origin = sample_cycles + offset_cycles;
    wait_until_cycle(origin);
    read_frames(first);
    wait_until_cycle(origin + FRAME_CYCLES);
    read_frames(last);
    count = int'(last - first);
    $display("%s: %0d frames in one frame period at a ratio of 64 (%0d contexts)", what, count, contexts);
    if (count < contexts - 1 || count > contexts + 1)
      fail($sformatf("%s: %0d frames in one frame period, expected %0d (ratio 64)", what, count, contexts));
  endtask

  task automatic check_modes(input int mode, input string what);
    logic [31:0] state;
    for (int k = 0; k < contexts; k++) begin
      reg_read(ctx_reg(k, CTX_STATE), state);
      if (int'(state[1:0]) != mode)
        fail($sformatf("%s: context %0d mode %0d, expected %0d", what, k, state[1:0], mode));
    end
  endtask

  // A stop keeps each context's hypothesis and results: here the start
  // hypothesis and no result yet, since no dwell has ended
  task automatic check_stopped(input string what);
    for (int k = 0; k < contexts; k++) begin
      expect_reg(ctx_reg(k, CTX_STATE), 32'(k) << 16, '1, what);
      for (int word = 1; word < 8; word++)
        expect_reg(ctx_reg(k, word), 32'd0, '1, what);
    end
  endtask

  function automatic int stagger_points(input int k);
    return (32 * k / 3) % 256;
  endfunction

  // Clocks from RUN to the end of the earliest first frame at a ratio of 64,
  // with room for its transform
  function automatic int first_frame_cycles();
    int longest;
    longest = 0;
    for (int k = 0; k < contexts; k++)
      if (stagger_points(k) > longest)
        longest = stagger_points(k);
    return (256 - longest) * 64 * SAMPLE_SPACING + 4096;
  endfunction

  task automatic check_config_reset(input string what);
    logic [11:0] addr;
    for (int index = 0; index < CONFIG_COUNT; index++) begin
      addr = config_addr(index);
      expect_reg(addr, config_reset(addr), '1, what);
    end
    expect_reg(REG_IRQ_ENABLE, 32'd0, '1, what);
    expect_reg(REG_IRQ_STATUS, 32'd0, '1, what);
    expect_reg(REG_ROW_HEADER, 32'd0, '1, what);
    expect_reg(REG_ROW_DATA, 32'd0, '1, what);
  endtask

  task automatic check_sample_cleared(input string what);
    expect_reg(REG_TIME_SEC, 32'd0, '1, what);
    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, what);
    expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, what);
    expect_reg(REG_NO_LINK_COUNT, 32'd0, '1, what);
    expect_reg(REG_ROW_SKIP_COUNT, 32'd0, '1, what);
    expect_reg(REG_FRAMES_DONE, 32'd0, '1, what);
    for (int k = 0; k < contexts; k++)
      for (int word = 0; word < 8; word++)
        expect_reg(ctx_reg(k, word), 32'd0, '1, what);
  endtask

  task automatic expect_irq(input logic level, input string what);
    wait_fabric(3);
    if (irq !== level)
      fail($sformatf("%s: irq is %0b, expected %0b", what, irq, level));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Each tone lies three eighths of a bin above search bin TONE_BIN of its
  // context's hypothesis. Every other context sees it within a few bins of a
  // multiple of 500 kHz, where the decimator has its nulls.
  function automatic logic [47:0] tone_start_freq(input int t);
    return SCAN_BASE + 48'(TONE_CONTEXT[t]) * NULL_STEP + 48'(TONE_BIN[t]) * SEARCH_BIN
           + 3 * (SEARCH_BIN >> 3);
  endfunction

  function automatic int tone_of(input int k);
    for (int t = 0; t < TONES; t++)
      if (TONE_CONTEXT[t] == k)
        return t;
    return -1;
  endfunction

  // Both tone contexts detect after their first dwell, context 3 first, so
  // they take links 0 and 1. The first track frame of each ends ten frames
  // after its short first frame, and with ROW_FRAMES at 1 it is drained
  // alone as a row. No other context detects, so each has stepped once and
  // holds no peak.
  task automatic check_tone_track(input longint origin);
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] track;
    logic [31:0] largest;
    longint      last_end;
    longint      frame_end;
    int          largest_bin;
    int          fraction;
    int          offset;
    int          k;
    int          t;

    last_end = 0;
    for (t = 0; t < TONES; t++) begin
      frame_end = origin + SAMPLE_SPACING * 64 * (256 - stagger_points(TONE_CONTEXT[t]) + 10 * 256);
      if (frame_end > last_end)
        last_end = frame_end;
    end
    arm_watchdog(real'(last_end - sample_cycles + TRACK_ROW_LIMIT) * sample_period_ns + 2.0e5);
    wait_until_cycle(last_end);

    // One row for each link, in link order
    for (t = 0; t < TONES; t++) begin
      do
        reg_read(REG_ROW_HEADER, header);
      while (!header[31] && sample_cycles < last_end + TRACK_ROW_LIMIT);
      if (!header[31]) begin
        fail($sformatf("row of link %0d missing %0d clk_sample cycles after the last first track frame",
                       t, TRACK_ROW_LIMIT));
        continue;
      end
      if (header !== ((32'd1 << 31) | (32'd1 << 8) | (32'(TONE_CONTEXT[t]) << 3) | 32'(t)))
        fail($sformatf("row header 0x%08x, expected one frame of context %0d on link %0d",
                       header, TONE_CONTEXT[t], t));
      largest     = '0;
      largest_bin = 0;
      for (int bin = 0; bin < 256; bin++) begin
        reg_read(REG_ROW_DATA, data);
        if (data > largest) begin
          largest     = data;
          largest_bin = bin;
        end
      end
      if (largest_bin != 0)
        fail($sformatf("row of link %0d peaks in bin %0d (0x%08x), expected bin 0", t, largest_bin, largest));
      reg_write(REG_ROW_POP, 32'd1);
    end
    expect_reg(REG_ROW_HEADER, 32'd0, '1, "ROW_HEADER after the track rows");
    expect_reg(REG_IRQ_STATUS, 32'd1 << IRQ_DETECT, 32'h7F, "events of two detections");

    // Search and track results of the tone contexts
    for (t = 0; t < TONES; t++) begin
      k = TONE_CONTEXT[t];
      expect_reg(ctx_reg(k, CTX_STATE), (32'(k) << 16) | (32'(t) << 3) | 32'h6, '1, "tone context in track");
      expect_reg(ctx_reg(k, CTX_PEAK0), 32'(TONE_BIN[t] & 255), 32'h0000_00FF, "strongest search bin");
      reg_read(ctx_reg(k, CTX_FLOOR), data);
      if (data[18:16] == 3'd0)
        fail($sformatf("context %0d reports no peak in its search result", k));
      reg_read(ctx_reg(k, CTX_TRACK), track);
      fraction = int'($signed(track[16:8]));
      if (track[7:0] != 8'd0 || track[31:24] != 8'd0 || fraction < 1 || fraction > 127)
        fail($sformatf("context %0d CTX_TRACK 0x%08x, expected offset 0, no miss and a fraction of 1 to 127",
                       k, track));
      expect_reg(ctx_reg(k, CTX_CORR), {16'd0, 16'(fraction)}, '1, "first correction equals the fraction");
    end

    // Every other context stepped once without a peak, past OFFSET_COUNT
    // (32) only with more than 3 lanes
    for (k = 0; k < contexts; k++) begin
      if (tone_of(k) >= 0)
        continue;
      offset = k + contexts;
      if (offset >= 32)
        expect_reg(ctx_reg(k, CTX_STATE), (32'(offset - 32) << 16) | 32'h101, '1, "context stepped after its dwell");
      else
        expect_reg(ctx_reg(k, CTX_STATE), (32'(offset) << 16) | 32'h1, '1, "context stepped after its dwell");
      expect_reg(ctx_reg(k, CTX_FLOOR), 32'd0, 32'h0007_0000, "peak count of a noise dwell");
    end
    expect_reg(REG_NO_LINK_COUNT, 32'd0, '1, "NO_LINK_COUNT with two detections");
    expect_reg(REG_ROW_SKIP_COUNT, 32'd0, '1, "ROW_SKIP_COUNT with two detections");
    expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, "FRAME_DROP_COUNT with two detections");
  endtask

  task automatic run_workload();
    logic [31:0] first;
    logic [31:0] last;
    real         start_ns;
    real         end_ns;
    real         window_us;
    real         rate;
    longint      origin;
    int          frames;
    int          periods;

    periods = 1;
    arm_watchdog(real'((periods + 2) * FRAME_CYCLES) * sample_period_ns * 1.5 + 1.0e5);
    bring_up();
    configure_scan(64, 1'b1);
    reg_write(REG_CTRL, 32'd1);
    for (int t = 0; t < TONES; t++) begin
      tone_freq[t]  = tone_start_freq(t);
      tone_phase[t] = '0;
    end

    // The detector and row settings are written during the start gap, so
    // the window stays where it was
    fork
      wait_sample(START_GAP);
      begin
        reg_write(REG_DET_SHIFT, 32'd5);
        reg_write(REG_THRESH_FACTOR, 32'd16);
        reg_write(REG_ROW_FRAMES, 32'd1);
      end
    join
    start_samples(SMP_TONE);
    origin = sample_cycles;

    // Window of whole frame periods, one frame period after RUN
    wait_until_cycle(origin + FRAME_CYCLES);
    start_ns = $realtime;
    read_frames(first);
    wait_until_cycle(origin + (1 + periods) * FRAME_CYCLES);
    end_ns = $realtime;
    read_frames(last);

    frames    = int'(last - first);
    window_us = (end_ns - start_ns) / 1000.0;
    rate      = real'(frames) / real'(contexts) * 256.0 * 64.0 / window_us;
    $display("workload: %0d frames of %0d contexts in %0.3f us", frames, contexts, window_us);
    $display("FIGURE sample_rate_msps %0.3f", rate);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);

    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "workload drops");
    expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, "workload drops");
    expect_reg(REG_ROW_SKIP_COUNT, 32'd0, '1, "workload drops");
    check_modes(1, "workload");
    if (rate < 32.0)
      fail($sformatf("sample rate %0.3f MS/s is below 32.0", rate));

    check_tone_track(origin);
    stop_samples();
  endtask

  // ==========================================================================
  // Runs: model cases
  // ==========================================================================

  logic [31:0] cfg_words [CFG_WORDS];
  logic [31:0] exp_words [EXP_WORDS];
  logic [31:0] row_words [ROW_WORDS];

  task automatic load_case(input string name, output bit ok, output int rows);
    string path;
    int    index;
    ok = 1'b1;
    foreach (cfg_words[i]) cfg_words[i] = UNSET;
    foreach (smp_words[i]) smp_words[i] = UNSET;
    foreach (exp_words[i]) exp_words[i] = UNSET;
    foreach (row_words[i]) row_words[i] = UNSET;

    path = {"tests/cases/", name, "_cfg.hex"};
    $readmemh(path, cfg_words);
    index = 0;
    while (index + 1 < CFG_WORDS && cfg_words[index] != END_MARK && cfg_words[index] != UNSET)
      index += 2;
    if (index + 1 >= CFG_WORDS || cfg_words[index] != END_MARK) begin
      fail($sformatf("%s is missing or has no end pair", path));
      ok = 1'b0;
    end

    path = {"tests/cases/", name, "_smp.hex"};
    $readmemh(path, smp_words);
    smp_total = int'(smp_words[0]);
    if (smp_words[0] == UNSET || smp_total < 1 || smp_total >= SMP_WORDS
        || smp_words[smp_total] == UNSET) begin
      fail($sformatf("%s is missing or shorter than its count", path));
      ok = 1'b0;
    end

    path = {"tests/cases/", name, "_exp.hex"};
    $readmemh(path, exp_words);
    index = 0;
    while (index + 2 < EXP_WORDS && exp_words[index] != END_MARK && exp_words[index] != UNSET)
      index += 3;
    if (index + 2 >= EXP_WORDS || exp_words[index] != END_MARK) begin
      fail($sformatf("%s is missing or has no end triple", path));
      ok = 1'b0;
    end

    path = {"tests/cases/", name, "_rows.hex"};
    $readmemh(path, row_words);
    rows = int'(row_words[0]);
    if (row_words[0] == UNSET || 1 + 257 * rows > ROW_WORDS
        || (rows > 0 && row_words[257 * rows] == UNSET)) begin
      fail($sformatf("%s is missing or shorter than its count", path));
      ok = 1'b0;
    end
  endtask

  task automatic check_case_registers(input string name);
    logic [31:0] data;
    logic [11:0] addr;
    int          index;
    int          mismatches;
    int          checked;
    index      = 0;
    mismatches = 0;
    checked    = 0;
    while (exp_words[index] != END_MARK) begin
      addr = exp_words[index][11:0];
      reg_read(addr, data);
      checked++;
      if ((data & exp_words[index + 2]) !== (exp_words[index + 1] & exp_words[index + 2])) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
          $display("MISMATCH %s register 0x%03x expected 0x%08x read 0x%08x mask 0x%08x",
                   name, addr, exp_words[index + 1], data, exp_words[index + 2]);
      end
      index += 3;
    end
    $display("%s: %0d registers compared, %0d mismatches", name, checked, mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d of %0d expected registers differ", mismatches, checked));
  endtask

  task automatic check_case_rows(input string name, input int rows);
    logic [31:0] data;
    int          base;
    real         poll_ns;
    int          mismatches;
    mismatches = 0;
    for (int row = 0; row < rows; row++) begin
      base    = 1 + 257 * row;
      poll_ns = $realtime;
      do begin
        reg_read(REG_ROW_HEADER, data);
        if (!data[31] && data !== 32'd0)
          fail($sformatf("ROW_HEADER reads 0x%08x with no row", data));
      end while (!data[31] && $realtime - poll_ns < ROW_POLL_LIMIT * FABRIC_PERIOD_NS);
      if (!data[31]) begin
        fail($sformatf("row %0d of %0d not available after %0d fabric cycles", row, rows, ROW_POLL_LIMIT));
        return;
      end
      if (data !== row_words[base]) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
          $display("MISMATCH %s row %0d header 0x%03x expected 0x%08x read 0x%08x",
                   name, row, REG_ROW_HEADER, row_words[base], data);
      end
      for (int bin = 0; bin < 256; bin++) begin
        reg_read(REG_ROW_DATA, data);
        if (data !== row_words[base + 1 + bin]) begin
          mismatches++;
          if (mismatches <= PRINT_LIMIT)
            $display("MISMATCH %s row %0d bin %0d 0x%03x expected 0x%08x read 0x%08x",
                     name, row, bin, REG_ROW_DATA, row_words[base + 1 + bin], data);
        end
      end
      expect_reg(REG_ROW_DATA, 32'd0, '1, "ROW_DATA after 256 reads");
      reg_write(REG_ROW_POP, 32'd1);

      // The second row is held for the time of two drains while more rows
      // wait. Only one bank is free, so the ionogram drains one row into it
      // and keeps the others.
      if (row == 0 && rows > 2)
        wait_sample(ROW_HOLD_CYCLES);
    end
    $display("%s: %0d rows compared, %0d mismatches", name, rows, mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d row words differ", mismatches));
  endtask

  task automatic run_case(input string name);
    bit          ok;
    int          rows;
    int          index;
    logic [31:0] status;

    load_case(name, ok, rows);
    if (!ok)
      return;
    arm_watchdog((real'(smp_total) * SAMPLE_SPACING + 3.0 * SETTLE_CYCLES + START_GAP) * sample_period_ns
                 + real'(rows + 1) * ROW_POLL_LIMIT * FABRIC_PERIOD_NS + 2.0e5);
    bring_up();

    index = 0;
    while (cfg_words[index] != END_MARK) begin
      reg_write(cfg_words[index][11:0], cfg_words[index + 1]);
      index += 2;
    end
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    smp_index = 0;
    start_samples(SMP_CASE);
    wait (smp_mode == SMP_OFF);
    wait_sample(SETTLE_CYCLES);

    // The case lists IRQ_STATUS with the events of the model
    check_case_registers(name);

    // Enable and clear, then the ROW level bit
    reg_read(REG_IRQ_STATUS, status);
    expect_irq(1'b0, "interrupts disabled");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_ROW);
    expect_irq(status[IRQ_ROW], "ROW enabled");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    expect_reg(REG_IRQ_STATUS, {31'd0, status[IRQ_ROW]}, 32'h7F, "IRQ_STATUS after clearing every event");
    reg_write(REG_IRQ_ENABLE, 32'h7F);

    check_case_rows(name, rows);
    wait_sample(SETTLE_CYCLES);
    expect_reg(REG_ROW_HEADER, 32'd0, '1, "ROW_HEADER after the last row");
    expect_reg(REG_IRQ_STATUS, 32'd0, 32'h7F, "IRQ_STATUS after the last row");
    expect_irq(1'b0, "after the last row");
  endtask

  // ==========================================================================
  // Run: ratio clamp
  // ==========================================================================

  task automatic wait_samples_sent(input longint count);
    if (count - smp_sent > 4)
      wait_until_cycle(sample_cycles + SAMPLE_SPACING * (count - smp_sent - 2));
    while (smp_sent < count)
      @(negedge clk_sample);
  endtask

  // Steps of FRAMES_DONE, each with the samples sent when it was read
  longint done_at [$];
  bit     watch_done = 1'b0;

  task automatic watch_frames(input longint until_sent);
    logic [31:0] frames;
    logic [31:0] last;
    reg_read(REG_FRAMES_DONE, last);
    while (smp_sent < until_sent) begin
      reg_read(REG_FRAMES_DONE, frames);
      repeat (int'(frames - last))
        done_at.push_back(smp_sent);
      last = frames;

      // Other transfers of the run get the bus first
      wait_fabric(2);
    end
    watch_done = 1'b1;
  endtask

  function automatic longint first_done_after(input longint sent);
    foreach (done_at[i])
      if (done_at[i] > sent)
        return done_at[i];
    return -1;
  endfunction

  // The engine is idle whenever the last context ends a frame here, so the
  // frame is counted a fixed time after its end. That time is taken from the
  // first step, the short first frame of the last context. After its wait for
  // the slot, its next frame is the first to end after every second frame of
  // the others.
  task automatic check_slot(input longint base, input int context_index);
    longint first_end;
    longint latency;
    longint expected;
    longint seen;
    string  what;
    first_end = 64 * (256 - stagger_points(context_index));
    latency   = done_at[0] - base - first_end;
    expected  = first_end + 2 * 256 * 64;
    seen      = first_done_after(base + 2 * 256 * 64 + latency + SLOT_WINDOW);
    what      = $sformatf("first frame of context %0d after its wait for the slot", context_index);
    if (seen < 0)
      fail($sformatf("%s never counted in FRAMES_DONE", what));
    else if (seen - base - latency < expected - SLOT_WINDOW || seen - base - latency > expected + SLOT_WINDOW)
      fail($sformatf("%s ends near sample %0d, expected %0d at its stagger slot", what, seen - base - latency,
                     expected));
    else
      $display("%s ends near sample %0d, expected %0d", what, seen - base - latency, expected);
  endtask

  // Context 0 ends its first frame 10 output periods after context 1, about
  // 2,560 clocks, while the pair that took the frame of context 1 is still
  // busy (about 2,750 clocks from its grant), so its frame is counted at the
  // same latency only if the other pair takes it.
  task automatic check_second_pair(input longint base);
    longint latency;
    longint expected;
    longint seen;
    latency  = done_at[0] - base - 64 * (256 - stagger_points(contexts - 1));
    expected = 64 * 256;
    seen     = first_done_after(base + expected + latency - SLOT_WINDOW);
    if (seen < 0)
      fail("first frame of context 0 never counted in FRAMES_DONE");
    else if (seen - base - latency > expected + SLOT_WINDOW)
      fail($sformatf("first frame of context 0 counted as ending near sample %0d, expected %0d with a free pair",
                     seen - base - latency, expected));
    else
      $display("first frame of context 0 counted as ending near sample %0d, expected %0d",
               seen - base - latency, expected);
  endtask

  // The last context takes SHIFT_RATIO at the end of its short first frame
  // and waits there for its stagger slot. The ratio is 64 again before the
  // reference reaches the slot, so the context starts its next frame at 64 on
  // the slot, one frame period after its first frame end, and no frame of
  // another context is dropped meanwhile.
  task automatic run_ratio_clamp();
    logic [31:0] first;
    logic [31:0] last;
    longint      origin;
    longint      base;
    longint      shifted_end;
    longint      next_end;
    longint      third_end;
    int          count;

    arm_watchdog(3.0 * FRAME_CYCLES * sample_period_ns + 1.0e5);
    bring_up();
    configure_scan(2000);
    reg_write(REG_RATIO_SEARCH, 32'd16);
    expect_reg(REG_RATIO_SEARCH, 32'd64, '1, "RATIO_SEARCH written 16");
    reg_write(REG_RATIO_TRACK, 32'd16);
    expect_reg(REG_RATIO_TRACK, 32'd64, '1, "RATIO_TRACK written 16");
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    origin = sample_cycles;
    base   = smp_sent;
    fork
      watch_frames(base + 64 * (256 - stagger_points(contexts - 1)) + 2 * 256 * 64 + 2048);
    join_none

    // The last context alone takes SHIFT_RATIO
    shifted_end = base + 64 * (256 - stagger_points(contexts - 1));
    next_end    = base + 64 * (256 - stagger_points(contexts - 2));
    third_end   = base + 64 * (256 - stagger_points(contexts - 3)) + 256 * 64;
    reg_write(REG_RATIO_SEARCH, SHIFT_RATIO);
    wait_until_cycle(origin + 3 * FRAME_CYCLES / 8);
    read_frames(first);
    wait_samples_sent((shifted_end + next_end) / 2);
    reg_write(REG_RATIO_SEARCH, 32'd16);
    if (smp_sent >= next_end)
      fail($sformatf("RATIO_SEARCH written 16 after the frame end of context %0d", contexts - 2));
    expect_reg(REG_RATIO_SEARCH, 32'd64, '1, "RATIO_SEARCH written 16 while running");

    // Frames of one frame period
    wait_until_cycle(origin + 3 * FRAME_CYCLES / 8 + FRAME_CYCLES);
    read_frames(last);
    count = int'(last - first);
    $display("ratio written as 16: %0d frames in one frame period (%0d contexts)", count, contexts);
    if (count < contexts - 1 || count > contexts + 1)
      fail($sformatf("ratio written as 16: %0d frames in one frame period, expected %0d (ratio 64)", count, contexts));

    // A frame is dropped when point 0 of the next frame is written, one
    // output period after its end
    wait_samples_sent(third_end + 80);
    expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, "frames of three contexts within 3,328 clocks");

    // Frame end of the last context after the wait
    wait (watch_done);
    check_slot(base, contexts - 1);
    check_second_pair(base);
    stop_samples();
  endtask

  // ==========================================================================
  // Run: registers and AHB responses
  // ==========================================================================

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    expect_reg(addr, config_written(addr, data), '1, $sformatf("0x%08x written", data));
  endtask

  task automatic check_read_only(input logic [11:0] addr, input logic [31:0] mask);
    logic [31:0] original;
    reg_read(addr, original);
    reg_write(addr, ~original);
    expect_reg(addr, original, mask, "read-only register after a write");
  endtask

  // A transfer with hsel low must get no response at all
  task automatic unselected_write(input logic [11:0] addr, input logic [31:0] data);
    while (bus_busy)
      @(negedge clk_fabric);
    bus_busy = 1'b1;
    @(negedge clk_fabric);
    bus_sel   = 1'b0;
    bus_trans = HTRANS_NONSEQ;
    bus_addr  = addr;
    bus_write = 1'b1;
    @(negedge clk_fabric);
    bus_trans = HTRANS_IDLE;
    bus_write = 1'b0;
    bus_wdata = data;
    #0.001;
    if (!ahb_hreadyout || ahb_hresp)
      fail("response to a transfer with hsel low");
    bus_busy = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] addr;
    logic [31:0] full [4];
    logic [11:0] probes [7];
    logic [11:0] unmapped [15];
    int          ratios [9];
    int          windows [6];
    int          frame_counts [4];
    int          offset_counts [6];
    resp_t       resp;
    int          waits;
    real         asserted_ns;
    real         released_ns;
    bit          now;

    arm_watchdog(4.0e5);
    bring_up();

    // Reset values
    check_config_reset("reset value");
    expect_reg(REG_STATUS, (32'(lanes) << 8) | (32'd1 << ST_SAMPLE_READY), 32'hFFFF_FFFE, "STATUS after power-up");
    check_sample_cleared("reset value");
    expect_reg(REG_TIME_SMP, 32'd0, '1, "reset value");

    // Clamped fields
    ratios = '{16, 0, 63, 64, 65, 2000, 16000, 16001, 16383};
    foreach (ratios[i]) begin
      check_write(REG_RATIO_SEARCH, ratios[i]);
      check_write(REG_RATIO_TRACK, ratios[i]);
    end
    windows = '{0, 1, 16, 17, 31, 5};
    foreach (windows[i])
      check_write(REG_TRACK_WINDOW, windows[i]);
    frame_counts = '{0, 1, 255, 77};
    foreach (frame_counts[i]) begin
      check_write(REG_LOCK_LOSS_FRAMES, frame_counts[i]);
      check_write(REG_ROW_FRAMES, frame_counts[i]);
    end
    offset_counts = '{0, 5, 31, 32, 33, 65535};
    foreach (offset_counts[i])
      check_write(REG_OFFSET_COUNT, offset_counts[i]);

    // Plain fields, unnamed bits ignored
    full[0] = 32'hFFFF_FFFF;
    full[1] = 32'h0000_0000;
    full[2] = 32'hA5C3_5A3C;
    full[3] = $urandom;
    for (int index = 3; index < CONFIG_COUNT; index++) begin
      addr = config_addr(index);
      if (addr == REG_TRACK_WINDOW || addr == REG_LOCK_LOSS_FRAMES || addr == REG_ROW_FRAMES
          || addr == REG_OFFSET_COUNT)
        continue;
      foreach (full[i])
        check_write(addr, full[i]);
    end
    check_write(REG_CTRL, 32'hFFFF_FFFF);
    check_write(REG_CTRL, 32'h0000_0002);
    check_write(REG_CTRL, 32'h0000_0000);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h7F, '1, "IRQ_ENABLE written with ones");
    reg_write(REG_IRQ_ENABLE, 32'h55);
    expect_reg(REG_IRQ_ENABLE, 32'h55, '1, "IRQ_ENABLE written 0x55");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Read-only registers
    check_read_only(REG_ID, '1);
    check_read_only(REG_STATUS, 32'hFFFF_FFFE);
    check_read_only(REG_TIME_SEC, '1);
    check_read_only(REG_TIME_SMP, '1);
    check_read_only(ctx_reg(0, CTX_STATE), '1);
    check_read_only(ctx_reg(contexts - 1, CTX_PEAK0), '1);
    check_read_only(ctx_reg(contexts / 2, CTX_CORR), '1);
    check_read_only(REG_ROW_HEADER, '1);
    check_read_only(REG_ROW_DATA, '1);
    reg_write(REG_ROW_POP, 32'd1);
    expect_reg(REG_ROW_HEADER, 32'd0, '1, "ROW_POP with no row");
    expect_resp(1'b0, REG_ROW_POP, HSIZE_WORD, RESP_OKAY, "read of ROW_POP");

    // Wrong sizes change nothing
    reg_write(REG_RATIO_SEARCH, 32'd300);
    reg_write(REG_IRQ_ENABLE, 32'h12);
    reg_write(REG_CTRL, 32'd0);
    probes = '{REG_ID, REG_CTRL, REG_RATIO_SEARCH, REG_TIME_SMP, REG_CTX_BASE, REG_ROW_DATA, REG_IRQ_ENABLE};
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      foreach (probes[i]) begin
        expect_resp(1'b0, probes[i], 3'(size), RESP_ERROR, "wrong size");
        expect_resp(1'b1, probes[i], 3'(size), RESP_ERROR, "wrong size");
      end
    end

    // Unaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_resp(1'b0, REG_ID + 12'(offset), HSIZE_WORD, RESP_ERROR, "unaligned");
      expect_resp(1'b1, REG_RATIO_SEARCH + 12'(offset), HSIZE_WORD, RESP_ERROR, "unaligned");
      expect_resp(1'b0, REG_TIME_SMP + 12'(offset), HSIZE_WORD, RESP_ERROR, "unaligned");
      expect_resp(1'b1, REG_IRQ_ENABLE + 12'(offset), HSIZE_BYTE, RESP_ERROR, "unaligned byte");
    end

    // Unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h07C, 12'h0C0, 12'h0FC, 12'h11C,
                 12'h120, 12'h200, 12'h3FC, 12'h7FC, 12'h80C, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_resp(1'b0, unmapped[i], HSIZE_WORD, RESP_ERROR, "unmapped");
      expect_resp(1'b1, unmapped[i], HSIZE_WORD, RESP_ERROR, "unmapped");
    end
    for (int word = 0; word < 8; word++) begin
      expect_resp(1'b0, ctx_reg(contexts, word), HSIZE_WORD, RESP_ERROR, "context beyond 4 x LANES");
      expect_resp(1'b0, ctx_reg(contexts - 1, word), HSIZE_WORD, RESP_OKAY, "last context");
    end
    expect_resp(1'b0, ctx_reg(27, 7), HSIZE_WORD, (contexts > 27) ? RESP_OKAY : RESP_ERROR, "context 27");
    expect_resp(1'b1, ctx_reg(contexts, CTX_STATE), HSIZE_WORD, RESP_ERROR, "context beyond 4 x LANES");

    // IDLE, BUSY and unselected transfers
    ahb_transfer(1'b1, REG_RATIO_SEARCH, HSIZE_WORD, HTRANS_IDLE, 32'd999, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("IDLE transfer ended with %s after %0d wait states", resp.name(), waits));
    ahb_transfer(1'b1, REG_RATIO_SEARCH, HSIZE_WORD, HTRANS_BUSY, 32'd999, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("BUSY transfer ended with %s after %0d wait states", resp.name(), waits));
    unselected_write(REG_RATIO_SEARCH, 32'd999);
    expect_reg(REG_RATIO_SEARCH, 32'd300, '1, "RATIO_SEARCH after errors and idle transfers");
    expect_reg(REG_IRQ_ENABLE, 32'h12, '1, "IRQ_ENABLE after errors");
    expect_reg(REG_CTRL, 32'd0, '1, "CTRL after errors");

    // Sample accesses during a sample reset
    #(random_ns(10.0));
    rst_sample_n = 1'b0;
    asserted_ns  = $realtime;
    wait_fabric(8);
    reg_read(REG_STATUS, status);
    if (status[ST_SAMPLE_READY])
      fail("SAMPLE_READY set during the sample reset");
    expect_resp(1'b0, REG_TIME_SMP, HSIZE_WORD, RESP_ERROR, "sample read during the sample reset");
    expect_resp(1'b0, REG_FRAMES_DONE, HSIZE_WORD, RESP_ERROR, "sample read during the sample reset");
    expect_resp(1'b0, ctx_reg(0, CTX_STATE), HSIZE_WORD, RESP_ERROR, "context read during the sample reset");
    expect_resp(1'b1, REG_OVERRUN_COUNT, HSIZE_WORD, RESP_ERROR, "counter clear during the sample reset");
    expect_resp(1'b1, REG_RATIO_SEARCH, HSIZE_WORD, RESP_ERROR, "configuration write during the sample reset");
    expect_reg(REG_RATIO_SEARCH, 32'd300, '1, "fabric copy after an ERROR write");
    expect_reg(REG_ID, ID_VALUE, '1, "fabric read during the sample reset");
    reg_write(REG_IRQ_ENABLE, 32'h21);
    #(reset_min_ns() - ($realtime - asserted_ns) + random_ns(10.0));
    rst_sample_n = 1'b1;
    released_ns  = $realtime;

    // Configuration write while the reload runs
    wait_cycle_after_reset(1, now);
    ahb_transfer(1'b1, REG_RATIO_SEARCH, HSIZE_WORD, HTRANS_NONSEQ, 32'd700, data, resp, waits, 1'b0, now);
    if (resp != RESP_ERROR)
      fail($sformatf("configuration write in the first cycle after the sample reset ended with %s", resp.name()));
    wait_sample_ready(released_ns, 1'b1, "sample reset");
    expect_reg(REG_RATIO_SEARCH, 32'd300, '1, "RATIO_SEARCH after the reload");
    expect_reg(REG_IRQ_ENABLE, 32'h21, '1, "IRQ_ENABLE across the sample reset");
    expect_reg(REG_STATUS, 32'd1 << ST_SAMPLE_RESET, 32'd1 << ST_SAMPLE_RESET, "SAMPLE_RESET after the sample reset");
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    expect_reg(REG_STATUS, 32'd1 << ST_SAMPLE_RESET, 32'd1 << ST_SAMPLE_RESET, "SAMPLE_RESET after writing 0");
    reg_write(REG_STATUS, 32'd1 << ST_SAMPLE_RESET);
    expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_SAMPLE_RESET, "SAMPLE_RESET after writing 1");
    check_write(REG_RATIO_SEARCH, 32'd700);
  endtask

  // ==========================================================================
  // Run: sample overrun, time base and interrupt
  // ==========================================================================

  task automatic drive_valid(input int gap, input logic pps);
    repeat (gap - 1) begin
      @(negedge clk_sample);
      smp_valid = 1'b0;
      smp_pps   = 1'b0;
    end
    @(negedge clk_sample);
    noise_state    = xorshift(noise_state);
    {smp_q, smp_i} = noise_state;
    smp_valid      = 1'b1;
    smp_pps        = pps;
  endtask

  task automatic release_valid();
    @(negedge clk_sample);
    smp_valid = 1'b0;
    smp_pps   = 1'b0;
  endtask

  task automatic run_overrun();
    int          gaps [$];
    bit          pulses [$];
    longint      now;
    longint      last_accepted;
    int          overruns;
    int          seconds;
    int          samples;
    real         event_ns;
    real         limit_ns;

    arm_watchdog(6.0e5 + 90000.0 * sample_period_ns);
    bring_up();
    expect_reg(REG_TIME_SMP, 32'd0, '1, "TIME_SMP after reset");
    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT after reset");
    smp_mode = SMP_MANUAL;

    // Fixed gaps, then random ones
    gaps   = '{4, 4, 3, 1, 1, 1, 2, 4, 5, 1, 3, 3, 3, 8, 2, 2, 2, 2, 4, 6, 1, 1, 1, 1, 1, 1, 1, 1, 4, 4};
    pulses = '{0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1};
    for (int index = 0; index < 400; index++) begin
      gaps.push_back(int'($urandom_range(7, 1)));
      pulses.push_back($urandom_range(11, 0) == 0);
    end

    now           = 0;
    last_accepted = -100;
    overruns      = 0;
    seconds       = 0;
    samples       = 0;
    foreach (gaps[index]) begin
      now += gaps[index];
      if (now - last_accepted >= SAMPLE_SPACING) begin
        last_accepted = now;
        if (pulses[index]) begin
          seconds++;
          samples = 0;
        end else begin
          samples++;
        end
      end else begin
        overruns++;
      end
      drive_valid(gaps[index], pulses[index]);
    end
    release_valid();
    wait_sample(20);
    expect_reg(REG_TIME_SEC, 32'(seconds), '1, "TIME_SEC after the pattern");
    expect_reg(REG_TIME_SMP, 32'(samples), '1, "TIME_SMP after the pattern");
    expect_reg(REG_OVERRUN_COUNT, 32'(overruns), '1, "OVERRUN_COUNT after the pattern");
    $display("overrun: %0d valids, %0d dropped, %0d pulses taken", gaps.size(), overruns, seconds);

    // Event bit, enable and clear
    expect_reg(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN, 32'h7E, "IRQ_STATUS after overruns");
    expect_irq(1'b0, "OVERRUN not enabled");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
    expect_irq(1'b1, "OVERRUN enabled");
    reg_write(REG_IRQ_STATUS, ~(32'd1 << IRQ_OVERRUN));
    expect_reg(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN, 32'h7E, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    expect_reg(REG_IRQ_STATUS, 32'd0, 32'h7F, "IRQ_STATUS after clearing OVERRUN");
    expect_irq(1'b0, "OVERRUN cleared");

    // Interrupt latency of one event
    drive_valid(8, 1'b0);
    drive_valid(1, 1'b0);
    @(posedge clk_sample);
    event_ns = $realtime;
    release_valid();
    limit_ns = event_ns + 8.0 * FABRIC_PERIOD_NS + 3.0 * sample_period_ns;
    while (!irq && $realtime < limit_ns)
      @(negedge clk_fabric);
    if (!irq)
      fail("irq not raised within 8 fabric cycles of an overrun");
    expect_reg(REG_OVERRUN_COUNT, 32'(overruns + 1), '1, "OVERRUN_COUNT after one more");

    // Clearing write
    reg_write(REG_OVERRUN_COUNT, 32'h0000_1234);
    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT after a clearing write");
    reg_write(REG_TIME_SEC, 32'h0000_0000);
    expect_reg(REG_TIME_SEC, 32'(seconds), '1, "TIME_SEC after a write");

    // Saturation with valid held high
    @(negedge clk_sample);
    smp_valid = 1'b1;
    wait_sample(4 * 65535 / 3 + 64);
    release_valid();
    wait_sample(20);
    expect_reg(REG_OVERRUN_COUNT, 32'd65535, '1, "OVERRUN_COUNT saturated");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    expect_reg(REG_IRQ_STATUS, 32'd0, 32'h7F, "IRQ_STATUS cleared");
    smp_mode = SMP_OFF;
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  // Holds a reset for at least its minimum length after it was asserted
  task automatic hold_reset(input real asserted_ns, input real extra_ns);
    real remaining;
    remaining = reset_min_ns() - ($realtime - asserted_ns);
    if (remaining > 0.0)
      #(remaining);
    #(extra_ns);
  endtask

  task automatic check_time_base(input longint sent_at_release, input longint sent_at_read, input string what);
    logic [31:0] data;
    longint      accepted;
    reg_read(REG_TIME_SMP, data);
    accepted = longint'(data);
    if (accepted > smp_sent - sent_at_release + 1 || accepted + 2 < sent_at_read - sent_at_release)
      fail($sformatf("%s: TIME_SMP reads %0d, expected %0d to %0d samples since the release", what,
                     accepted, sent_at_read - sent_at_release - 2, smp_sent - sent_at_release));
  endtask

  task automatic run_reset_sample();
    logic [31:0] written [CONFIG_COUNT];
    logic [31:0] frames;
    real         asserted_ns;
    real         released_ns;
    longint      sent_at_release;
    longint      sent_at_read;

    bring_up();
    arm_watchdog(real'(2 * FRAME_CYCLES + 3 * first_frame_cycles()) * sample_period_ns + 2.0e5);
    configure_scan(64);
    reg_write(REG_DET_SHIFT, 32'd9);
    reg_write(REG_TRACK_WINDOW, 32'd5);
    reg_write(REG_LOCK_LOSS_FRAMES, 32'd3);
    reg_write(REG_ROW_FRAMES, 32'd7);
    reg_write(REG_OFFSET_COUNT, 32'd40);
    reg_write(REG_CTRL, 32'd1);
    for (int index = 0; index < CONFIG_COUNT; index++)
      reg_read(config_addr(index), written[index]);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    wait_sample(first_frame_cycles());
    read_frames(frames);
    if (frames == 0)
      fail("no frame before the sample reset");

    for (int round = 0; round < 2; round++) begin
      // Reset in mid-traffic
      start_traffic();
      wait_fabric(int'($urandom_range(40, 10)));
      wait_in_flight();
      #(random_ns(9.0));
      rst_sample_n = 1'b0;
      asserted_ns  = $realtime;
      stop_traffic();
      hold_reset(asserted_ns, random_ns(40.0));
      rst_sample_n    = 1'b1;
      released_ns     = $realtime;
      sent_at_release = smp_sent;

      // First accesses, in the first cycle after the release
      if (round == 0) begin
        first_access(1, REG_ID, RESP_OKAY, ID_VALUE, "fabric access after the sample reset");
      end else begin
        first_access(1, REG_TIME_SMP, RESP_ERROR, 32'd0, "sample access after the sample reset");
        expect_reg(REG_ID, ID_VALUE, '1, "fabric access after the sample reset");
      end
      wait_sample_ready(released_ns, 1'b1, "sample reset");

      // Cleared sample domain, kept configuration
      sent_at_read = smp_sent;
      expect_reg(REG_FRAMES_DONE, 32'd0, '1, "FRAMES_DONE after the sample reset");
      check_time_base(sent_at_release, sent_at_read, "after the sample reset");
      expect_reg(REG_STATUS, 32'd1 << ST_SAMPLE_RESET, 32'd1 << ST_SAMPLE_RESET, "SAMPLE_RESET");
      reg_write(REG_STATUS, 32'd1 << ST_SAMPLE_RESET);
      expect_reg(REG_STATUS, 32'd0, 32'd1 << ST_SAMPLE_RESET, "SAMPLE_RESET after writing 1");
      for (int index = 0; index < CONFIG_COUNT; index++)
        expect_reg(config_addr(index), written[index], '1, "configuration after the sample reset");

      // Configuration in use
      if (round == 0) begin
        check_frame_rate(FRAME_CYCLES / 8, "after the sample reset");
      end else begin
        wait_sample(first_frame_cycles());
        read_frames(frames);
        if (frames == 0)
          fail("no frame after the second sample reset");
      end
      check_modes(1, "after the sample reset");
      expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, "FRAME_DROP_COUNT after the sample reset");
      expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT after the sample reset");
    end
    stop_samples();
  endtask

  task automatic run_reset_fabric();
    logic [31:0] frames;
    logic [31:0] stopped;
    logic [31:0] time_before;
    logic [31:0] time_after;
    real         asserted_ns;
    real         released_ns;

    bring_up();
    arm_watchdog(3.0 * real'(first_frame_cycles() + 20000) * sample_period_ns + 3.0e5);
    frames = 32'd0;
    for (int round = 0; round < 3; round++) begin
      // Scanner running
      configure_scan(64);
      reg_write(REG_IRQ_ENABLE, 32'h7F);
      reg_write(REG_CTRL, 32'd1);
      if (round == 0) begin
        wait_sample(START_GAP);
        start_samples(SMP_NOISE);
      end
      wait_sample(first_frame_cycles());
      reg_read(REG_FRAMES_DONE, stopped);
      if (stopped == frames)
        fail($sformatf("no frame after RUN was set in round %0d", round));
      check_modes(1, "scanner running");
      if (round == 2)
        break;
      reg_read(REG_TIME_SMP, time_before);

      // Reset in mid-traffic
      start_traffic();
      wait_fabric(int'($urandom_range(40, 10)));
      wait_in_flight();
      #(random_ns(9.0));
      rst_fabric_n = 1'b0;
      asserted_ns  = $realtime;
      stop_traffic();
      hold_reset(asserted_ns, random_ns(40.0));
      rst_fabric_n = 1'b1;
      released_ns  = $realtime;

      // First accesses, in the third cycle after the release
      if (round == 0) begin
        first_access(3, REG_ID, RESP_OKAY, ID_VALUE, "fabric access after the fabric reset");
      end else begin
        first_access(3, REG_FRAMES_DONE, RESP_ERROR, 32'd0, "sample access after the fabric reset");
        expect_reg(REG_IRQ_ENABLE, 32'd0, '1, "fabric access after the fabric reset");
      end
      wait_sample_ready(released_ns, 1'b1, "fabric reset");

      // Fabric cleared, scanner stopped, sample domain still counting
      check_config_reset("after the fabric reset");
      expect_reg(REG_STATUS, 32'(lanes) << 8, 32'h0000_FF00, "STATUS.LANES after the fabric reset");
      expect_irq(1'b0, "after the fabric reset");
      check_stopped("scanner stopped by the fabric reset");
      reg_read(REG_FRAMES_DONE, frames);
      if (frames < stopped)
        fail($sformatf("FRAMES_DONE fell from %0d to %0d across the fabric reset", stopped, frames));
      reg_read(REG_TIME_SMP, time_after);
      if (time_after <= time_before)
        fail($sformatf("TIME_SMP stood still across the fabric reset (%0d, then %0d)", time_before, time_after));
      wait_sample(12000);
      expect_reg(REG_FRAMES_DONE, frames, '1, "FRAMES_DONE with the scanner stopped");
    end
    stop_samples();
  endtask

  task automatic run_reset_both();
    logic [31:0] frames;
    real         asserted_ns;
    real         released_ns;

    arm_watchdog(1.5e6);
    bring_up();
    for (int round = 0; round < 3; round++) begin
      // Random state
      reg_write(REG_RATIO_SEARCH, 64 + $urandom_range(200, 0));
      reg_write(REG_RATIO_TRACK, 64 + $urandom_range(200, 0));
      reg_write(REG_THRESH_FACTOR, $urandom_range(255, 0));
      reg_write(REG_DET_SHIFT, $urandom_range(31, 0));
      reg_write(REG_ROW_FRAMES, $urandom_range(255, 1));
      reg_write(REG_LOCK_LOSS_FRAMES, $urandom_range(255, 1));
      reg_write(REG_OFFSET_STEP_LO, $urandom);
      for (int r = 0; r < 8; r++)
        reg_write(rate_lo(r), $urandom);
      reg_write(REG_IRQ_ENABLE, $urandom_range(127, 0));
      reg_write(REG_CTRL, ($urandom_range(3, 0) != 0) ? 32'd1 : 32'd0);
      start_samples((round == 1) ? SMP_JITTER : SMP_NOISE);
      start_traffic();
      wait_sample(int'($urandom_range(15000, 2000)));
      wait_in_flight();
      #(random_ns(9.0));

      // Both resets at their minimum length
      rst_sample_n = 1'b0;
      rst_fabric_n = 1'b0;
      asserted_ns  = $realtime;
      smp_mode     = SMP_OFF;
      fork
        stop_traffic();
        #(reset_min_ns());
      join
      rst_sample_n = 1'b1;
      rst_fabric_n = 1'b1;
      released_ns  = $realtime;
      if (released_ns - asserted_ns > reset_min_ns() + 0.01)
        fail("both resets held longer than their minimum");

      first_access(3, REG_ID, RESP_OKAY, ID_VALUE, "fabric access after both resets");
      wait_sample_ready(released_ns, 1'b1, "both resets");

      // Everything at its reset value
      check_config_reset("after both resets");
      check_sample_cleared("after both resets");
      expect_reg(REG_TIME_SMP, 32'd0, '1, "after both resets");
      expect_reg(REG_STATUS, (32'(lanes) << 8) | (32'd1 << ST_SAMPLE_READY), 32'hFFFF_FFFE, "STATUS after both resets");
      expect_irq(1'b0, "after both resets");
    end

    // Normal operation afterwards
    configure_scan(64);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    wait_sample(first_frame_cycles());
    read_frames(frames);
    if (frames == 0)
      fail("no frame after both resets");
    check_modes(1, "after both resets");
    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "after both resets");
    expect_reg(REG_FRAME_DROP_COUNT, 32'd0, '1, "after both resets");
    stop_samples();
  endtask

  int sweep_responses [3] = '{0, 0, 0};

  typedef enum int {HYP_CLEARED, HYP_STARTED, HYP_EITHER} hypothesis_t;

  // Reset asserted at one point of a transfer between the clocks. The
  // contexts hold the start hypothesis once RUN has risen after the last
  // sample reset; a fabric reset that cuts a write of RUN leaves it open
  // whether the sample copy took it.
  task automatic sweep_point(input bit fabric, input bit read, input int step, inout logic running,
                             inout hypothesis_t started);
    logic [31:0] data;
    logic [31:0] state;
    resp_t       resp;
    int          waits;
    logic        request;
    real         asserted_ns;
    real         released_ns;
    string       what;
    bit          now;

    what = $sformatf("%s reset %0d sample cycles into a configuration write", fabric ? "fabric" : "sample", step);
    if (read)
      what = $sformatf("%s reset %0d sample cycles into a status read", fabric ? "fabric" : "sample", step);
    request = fabric ? 1'b1 : ~running;
    fork
      begin
        if (read)
          ahb_transfer(1'b0, REG_TIME_SMP, HSIZE_WORD, HTRANS_NONSEQ, '0, data, resp, waits);
        else
          ahb_transfer(1'b1, REG_CTRL, HSIZE_WORD, HTRANS_NONSEQ, {31'd0, request}, data, resp, waits);
      end
      begin
        @(negedge clk_fabric);
        #(real'(step) * sample_period_ns + random_ns(sample_period_ns));
        if (fabric)
          rst_fabric_n = 1'b0;
        else
          rst_sample_n = 1'b0;
        asserted_ns = $realtime;
      end
    join
    sweep_responses[int'(resp)]++;
    hold_reset(asserted_ns, random_ns(10.0));
    rst_fabric_n = 1'b1;
    rst_sample_n = 1'b1;
    released_ns  = $realtime;
    if (fabric)
      wait_cycle_after_reset(3, now);
    wait_sample_ready(released_ns, 1'b0, what);

    if (!fabric) begin
      expect_reg(REG_STATUS, 32'd1 << ST_SAMPLE_RESET, 32'd1 << ST_SAMPLE_RESET, what);
      reg_write(REG_STATUS, 32'd1 << ST_SAMPLE_RESET);
    end
    if (fabric) begin
      if (!read && resp == RESP_OKAY)
        started = HYP_STARTED;
      else if (!read && !running && started == HYP_CLEARED)
        started = HYP_EITHER;
      running = 1'b0;
    end else begin
      if (!read && resp == RESP_OKAY)
        running = request;
      started = running ? HYP_STARTED : HYP_CLEARED;
    end
    expect_reg(REG_CTRL, {31'd0, running}, '1, what);

    // Both copies agree, and no stale answer is left in the crossing
    wait_fabric(100);
    for (int k = 0; k < contexts; k += contexts - 1) begin
      reg_read(ctx_reg(k, CTX_STATE), state);
      if (state[15:0] != {15'd0, running}
          || (started == HYP_STARTED && state[31:16] != 16'(k))
          || (started == HYP_CLEARED && state[31:16] != 16'd0)
          || (started == HYP_EITHER && state[31:16] != 16'(k) && state[31:16] != 16'd0))
        fail($sformatf("%s: context %0d CTX_STATE 0x%08x with RUN %0b and hypothesis %s",
                       what, k, state, running, started.name()));
    end
    expect_reg(REG_TIME_SEC, 32'd0, '1, what);
    expect_reg(REG_ID, ID_VALUE, '1, what);
  endtask

  task automatic run_reset_sweep();
    logic        running;
    hypothesis_t started;
    int          steps;
    steps = int'(real'(SWEEP_SPAN_NS) / sample_period_ns) + 1;
    arm_watchdog(4.0 * steps * 6000.0 + 1.0e5);
    bring_up();
    configure_scan(64);
    start_samples(SMP_NOISE);
    running = 1'b0;
    started = HYP_CLEARED;
    for (int fabric = 0; fabric < 2; fabric++)
      for (int read = 0; read < 2; read++)
        for (int step = 0; step < steps; step++)
          sweep_point(fabric[0], read[0], step, running, started);
    $display("reset_sweep: %0d points per transfer, %0d ended OKAY, %0d ERROR, %0d cut by the reset",
             steps, sweep_responses[RESP_OKAY], sweep_responses[RESP_ERROR], sweep_responses[RESP_ABORT]);
    stop_samples();
  endtask

  // ==========================================================================
  // Runs: frame spacing and dwells after changes of ratio
  // ==========================================================================

  localparam int RESPACE_RATIO = 96;
  localparam int RESPACE_WRITE = 96 * 1024 + 60285;
  localparam int BACK_WRITE    = 360448;
  localparam int SETTLE_WRITE  = 557056;
  localparam int SETTLE_RATIO  = 128;
  localparam int STEP_PERIODS  = 22;

  function automatic longint period_cycles(input int ratio);
    return longint'(256 * SAMPLE_SPACING) * ratio;
  endfunction

  task automatic write_ratios(input int ratio);
    reg_write(REG_RATIO_SEARCH, ratio);
    reg_write(REG_RATIO_TRACK, ratio);
  endtask

  // Every context searches noise at RESPACE_RATIO. Both ratios are written to
  // 64 after the second frame boundary of context 10 and before that of
  // context 9, so contexts 10 and 11 take the new ratio one frame after the
  // others.
  task automatic start_respace(output longint origin);
    bring_up();
    configure_scan(RESPACE_RATIO);
    reg_write(REG_DET_SHIFT, 32'd0);
    reg_write(REG_OFFSET_COUNT, 32'hFFFF);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    origin = sample_cycles;
    wait_until_cycle(origin + RESPACE_WRITE);
    write_ratios(64);
  endtask

  task automatic run_ratio_respace();
    logic [31:0] frames_first;
    logic [31:0] frames_last;
    logic [31:0] drops_first;
    logic [31:0] drops_last;
    longint      origin;
    longint      window;
    int          frames;
    int          drops;

    arm_watchdog(real'(RESPACE_WRITE + period_cycles(RESPACE_RATIO) + 5 * FRAME_CYCLES) * sample_period_ns
                 + 4.0e5);
    start_respace(origin);

    // Three frame periods once every context runs at 64
    window = origin + RESPACE_WRITE + period_cycles(RESPACE_RATIO) + 2 * FRAME_CYCLES;
    wait_until_cycle(window);
    read_frames(frames_first);
    reg_read(REG_FRAME_DROP_COUNT, drops_first);
    wait_until_cycle(window + 3 * FRAME_CYCLES);
    read_frames(frames_last);
    reg_read(REG_FRAME_DROP_COUNT, drops_last);
    frames = int'(frames_last - frames_first);
    drops  = int'(drops_last - drops_first);
    $display("ratio_respace: %0d frames and %0d drops in 3 frame periods at a ratio of 64 (%0d contexts)",
             frames, drops, contexts);
    $display("ratio_respace: FRAME_DROP_COUNT %0d since the start", drops_last);

    if (drops != 0)
      fail($sformatf("%0d frames dropped in 3 frame periods with every context at a ratio of 64", drops));
    if (frames < 3 * contexts - 1 || frames > 3 * contexts + 1)
      fail($sformatf("%0d frames in 3 frame periods at a ratio of 64, expected %0d", frames, 3 * contexts));
    check_modes(1, "ratio_respace");
    stop_samples();
  endtask

  // Frames drop at 64 and at 96 after the changes, and a dwell of context 10
  // loses its frame with num = 7. At SETTLE_RATIO no frame drops, and every
  // search context must then step within about two dwells, whether a dwell
  // that lost a frame is repeated or stepped.
  task automatic run_dwell_lost_frame();
    logic [31:0] state;
    logic [31:0] drops_first;
    logic [31:0] drops_last;
    logic [15:0] offset [];
    int          steps [];
    longint      origin;
    longint      settle;
    string       counts;

    arm_watchdog(real'(RESPACE_WRITE + BACK_WRITE + SETTLE_WRITE + period_cycles(SETTLE_RATIO) * STEP_PERIODS)
                 * sample_period_ns + 1.0e6);
    start_respace(origin);
    wait_until_cycle(origin + RESPACE_WRITE + BACK_WRITE);
    write_ratios(RESPACE_RATIO);
    wait_until_cycle(origin + RESPACE_WRITE + BACK_WRITE + SETTLE_WRITE);
    write_ratios(SETTLE_RATIO);
    settle = sample_cycles;

    // Offset index of every context once a frame period
    offset = new[contexts];
    steps  = new[contexts];
    for (int k = 0; k < contexts; k++) begin
      reg_read(ctx_reg(k, CTX_STATE), state);
      offset[k] = state[31:16];
      steps[k]  = 0;
    end
    wait_until_cycle(settle + period_cycles(RESPACE_RATIO));
    reg_read(REG_FRAME_DROP_COUNT, drops_first);
    for (int period = 1; period <= STEP_PERIODS; period++) begin
      wait_until_cycle(settle + period_cycles(SETTLE_RATIO) * period);
      for (int k = 0; k < contexts; k++) begin
        reg_read(ctx_reg(k, CTX_STATE), state);
        if (state[1:0] != 2'd1)
          fail($sformatf("context %0d left search (CTX_STATE 0x%08x)", k, state));
        if (state[31:16] != offset[k]) begin
          offset[k] = state[31:16];
          steps[k]++;
        end
      end
    end
    reg_read(REG_FRAME_DROP_COUNT, drops_last);

    counts = "";
    for (int k = 0; k < contexts; k++)
      counts = {counts, $sformatf(" %0d", steps[k])};
    $display("dwell_lost_frame: steps of contexts 0 to %0d in %0d frame periods at a ratio of %0d:%s",
             contexts - 1, STEP_PERIODS, SETTLE_RATIO, counts);
    $display("dwell_lost_frame: %0d frames dropped at a ratio of %0d", drops_last - drops_first, SETTLE_RATIO);

    for (int k = 0; k < contexts; k++)
      if (steps[k] == 0)
        fail($sformatf("context %0d kept offset index %0d through %0d frame periods at a ratio of %0d",
                       k, offset[k], STEP_PERIODS, SETTLE_RATIO));
    if (drops_last != drops_first)
      fail($sformatf("%0d frames dropped at a ratio of %0d", drops_last - drops_first, SETTLE_RATIO));
    stop_samples();
  endtask

  // ==========================================================================
  // Run: workload at seven lanes
  // ==========================================================================

  localparam int WORKLOAD_PERIODS = 3;

  // A frame that ends on an edge of the window may be counted on either
  // side of it, so one frame less still passes.
  task automatic run_lanes7_workload();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] drops;
    real         start_ns;
    real         end_ns;
    real         rate;
    longint      origin;
    int          frames;

    arm_watchdog(real'((WORKLOAD_PERIODS + 2) * FRAME_CYCLES) * sample_period_ns + 4.0e5);
    bring_up();
    if (lanes != 7)
      fail($sformatf("bench built with LANES = %0d, expected 7", lanes));
    configure_scan(64);
    reg_write(REG_DET_SHIFT, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    origin = sample_cycles;

    wait_until_cycle(origin + FRAME_CYCLES);
    start_ns = $realtime;
    read_frames(first);
    wait_until_cycle(origin + (1 + WORKLOAD_PERIODS) * FRAME_CYCLES);
    end_ns = $realtime;
    read_frames(last);
    reg_read(REG_FRAME_DROP_COUNT, drops);

    frames = int'(last - first);
    rate   = real'(frames) / real'(contexts) * 256.0 * 64.0 / ((end_ns - start_ns) / 1000.0);
    $display("lanes7_workload: %0d frames of %0d contexts in %0d frame periods, %0.2f MS/s, FRAME_DROP_COUNT %0d",
             frames, contexts, WORKLOAD_PERIODS, rate, drops);

    if (drops != 0)
      fail($sformatf("FRAME_DROP_COUNT reads %0d with every context at a ratio of 64", drops));
    if (frames < WORKLOAD_PERIODS * contexts - 1)
      fail($sformatf("%0d frames in %0d frame periods, expected %0d (%0.2f MS/s)", frames, WORKLOAD_PERIODS,
                     WORKLOAD_PERIODS * contexts, rate));
    expect_reg(REG_OVERRUN_COUNT, 32'd0, '1, "lanes7_workload");
    check_modes(1, "lanes7_workload");
    stop_samples();
  endtask

  // ==========================================================================
  // Runs with tracked tones
  // ==========================================================================

  localparam int FRAME_SAMPLES   = 256 * 64;
  localparam int ROW_QUIET       = 4000;
  localparam int DRAIN_LEAD      = 165;
  localparam int RESET_LENGTH_NS = 330;

  // Sample at which frame i of context k ends at a ratio of 64, counted from
  // the first sample after RUN. Frame 0 is the short first frame, frames 1
  // to 9 are the first dwell and frame 10 is the first track frame.
  function automatic longint frame_end(input int k, input int frame);
    return longint'(64 * (256 - stagger_points(k))) + longint'(frame) * FRAME_SAMPLES;
  endfunction

  // Tone on search bin 0 of offset index o at rate index 0
  task automatic add_tone(input int offset);
    tone_freq[tone_count]  = SCAN_BASE + 48'(offset) * NULL_STEP;
    tone_phase[tone_count] = '0;
    tone_level[tone_count] = TONE_AMPLITUDE;
    tone_count++;
  endtask

  // Quiet noise, so that a power shift of 12 sees nothing but the tones
  task automatic configure_tracking(input int lock_loss);
    configure_scan(64, 1'b1);
    reg_write(REG_DET_SHIFT, 32'd12);
    reg_write(REG_THRESH_FACTOR, 32'd8);
    reg_write(REG_LOCK_LOSS_FRAMES, lock_loss);
    reg_write(REG_ROW_FRAMES, 32'd1);
    tone_count  = 0;
    noise_shift = 4;
  endtask

  // Largest bin of the row that read_row read last
  logic [31:0] row_peak = '0;

  // Reads the oldest row whole and releases it; the header reads 0 with no row
  task automatic read_row(output logic [31:0] header, output int peak_bin);
    logic [31:0] data;
    logic [31:0] largest;
    peak_bin = -1;
    reg_read(REG_ROW_HEADER, header);
    if (!header[31])
      return;
    largest = '0;
    for (int bin = 0; bin < 256; bin++) begin
      reg_read(REG_ROW_DATA, data);
      if (bin == 0 || data > largest) begin
        largest  = data;
        peak_bin = bin;
      end
    end
    row_peak = largest;
    expect_reg(REG_ROW_DATA, 32'd0, '1, "ROW_DATA after 256 reads");
    reg_write(REG_ROW_POP, 32'd1);
  endtask

  logic [31:0] headers_read [$];
  longint      headers_at [$];
  bit          reader_on = 1'b0;

  // Host that reads and releases at most one row every half frame period
  task automatic row_reader();
    logic [31:0] header;
    int          peak_bin;
    while (reader_on) begin
      wait_sample(FRAME_CYCLES / 2);
      read_row(header, peak_bin);
      if (header[31]) begin
        headers_read.push_back(header);
        headers_at.push_back(smp_sent);
      end
    end
  endtask

  function automatic string header_text(input logic [31:0] header);
    return $sformatf("link %0d context %0d frames %0d", header[2:0], header[7:3], header[15:8]);
  endfunction

  // Contexts 4 to 11 track the tones at their first hypotheses. Context 11
  // ends its dwell first and context 4 last, so context 4 takes link 7. A
  // ninth tone sits at the second hypothesis of context 0 (o = C), which it
  // detects at the end of its second dwell, about four frame periods after
  // link 7 has lost lock and been drained.
  task automatic run_closed_row_drain();
    logic [31:0] state;
    longint      base;
    longint      lost_at;
    int          lost;
    int          tracking;
    int          closed_rows;
    logic [31:0] no_link;

    arm_watchdog(real'(4 * frame_end(0, 21)) * sample_period_ns + 1.0e6);
    bring_up();
    configure_tracking(2);
    for (int k = 4; k < 12; k++)
      add_tone(k);
    add_tone(contexts);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_TONE);
    base      = smp_sent;
    reader_on = 1'b1;
    fork
      row_reader();
    join_none

    // Eight links tracking
    wait_samples_sent(base + frame_end(4, 11));
    lost     = -1;
    tracking = 0;
    for (int k = 0; k < contexts; k++) begin
      reg_read(ctx_reg(k, CTX_STATE), state);
      if (state[1:0] == 2'd2 && state[2]) begin
        tracking++;
        if (state[5:3] == 3'd7)
          lost = k;
      end
    end
    $display("closed_row_drain: %0d contexts tracking, context %0d on link 7", tracking, lost);
    if (tracking != 8 || lost < 4) begin
      fail($sformatf("%0d contexts tracking before the tone stops, expected 8 with link 7 held", tracking));
      return;
    end

    // Tone of link 7 stopped, lock lost after two misses
    tone_level[lost - 4] = 0.0;
    lost_at = -1;
    while (smp_sent < base + frame_end(lost, 15)) begin
      wait_sample(2000);
      reg_read(ctx_reg(lost, CTX_STATE), state);
      if (state[1:0] == 2'd1 && !state[2]) begin
        lost_at = smp_sent;
        break;
      end
    end
    if (lost_at < 0) begin
      fail($sformatf("context %0d kept lock without its tone (CTX_STATE 0x%08x)", lost, state));
      return;
    end
    $display("closed_row_drain: context %0d lost lock by sample %0d", lost, lost_at - base);

    // Detection of context 0 after its second dwell
    wait_samples_sent(base + frame_end(0, 20));
    reader_on = 1'b0;
    reg_read(REG_NO_LINK_COUNT, no_link);
    reg_read(ctx_reg(0, CTX_STATE), state);
    closed_rows = 0;
    foreach (headers_read[i]) begin
      if (headers_at[i] < lost_at - FRAME_SAMPLES || headers_read[i][2:0] != 3'd7)
        continue;
      $display("closed_row_drain: row of %s read at sample %0d", header_text(headers_read[i]),
               headers_at[i] - base);
      if (headers_read[i][7:3] == 5'(lost))
        closed_rows++;
    end
    $display("closed_row_drain: %0d rows read, %0d of link 7 after the loss, NO_LINK_COUNT %0d, context 0 CTX_STATE 0x%08x",
             headers_read.size(), closed_rows, no_link, state);

    if (closed_rows == 0)
      fail($sformatf("no row of link 7 in %0d frame periods after context %0d lost lock", 
                     (smp_sent - lost_at) / FRAME_SAMPLES, lost));
    if (no_link != 0)
      fail($sformatf("NO_LINK_COUNT reads %0d with link 7 closed", no_link));
    if (state[2:0] != 3'b110 || state[5:3] != 3'd7)
      fail($sformatf("context 0 CTX_STATE 0x%08x after its detection, expected track on link 7", state));
    stop_samples();
  endtask

  // Three tones are tracked while the host reads nothing, so the row FIFO
  // holds two rows through a sample reset. The reload restarts the scanner.
  // The samples stop half a frame period after a frame end, and every linked
  // frame before that must then be in a row that the host reads, or skipped
  // and counted.
  task automatic run_reset_kept_rows();
    int          tone_context [3];
    logic [31:0] kept_header;
    logic [31:0] header;
    logic [31:0] skipped;
    longint      base;
    longint      restart;
    longint      cut;
    real         asserted_ns;
    real         released_ns;
    int          peak_bin;
    int          linked;
    int          in_rows;
    int          kept;
    longint      quiet_from;

    tone_context = '{3, 7, 11};
    arm_watchdog(real'(4 * (frame_end(3, 13) + frame_end(3, 14))) * sample_period_ns + 2.0e6);
    bring_up();
    configure_tracking(8);
    foreach (tone_context[t])
      add_tone(tone_context[t]);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_TONE);
    base = smp_sent;

    // Sample reset with two rows in the row FIFO
    wait_samples_sent(base + frame_end(3, 12));
    reg_read(REG_ROW_HEADER, kept_header);
    if (!kept_header[31])
      fail("no row in the row FIFO before the sample reset");
    wait_sample(3000);
    rst_sample_n = 1'b0;
    asserted_ns  = $realtime;
    hold_reset(asserted_ns, real'(RESET_LENGTH_NS) - reset_min_ns());
    rst_sample_n = 1'b1;
    released_ns  = $realtime;
    wait_sample_ready(released_ns, 1'b1, "sample reset");
    restart = smp_sent;

    // Samples stop between frame ends of the tone contexts
    cut = restart + frame_end(3, 13) + FRAME_SAMPLES / 2;
    wait_samples_sent(cut);
    stop_samples();
    wait_sample(SETTLE_CYCLES);
    linked = 0;
    foreach (tone_context[t])
      linked += int'((cut - restart - frame_end(tone_context[t], 10)) / FRAME_SAMPLES) + 1;

    // Kept rows, then every row made after the reset
    kept = 0;
    for (int row = 0; row < 2; row++) begin
      read_row(header, peak_bin);
      if (row == 0 && header !== kept_header)
        fail($sformatf("first row after the reset has header 0x%08x, expected the kept 0x%08x",
                       header, kept_header));
      if (header[31] && header[15:8] == 8'd1 && peak_bin == 0)
        kept++;
    end
    in_rows    = 0;
    quiet_from = sample_cycles;
    while (sample_cycles < quiet_from + ROW_QUIET) begin
      read_row(header, peak_bin);
      if (header[31]) begin
        $display("reset_kept_rows: row of %s", header_text(header));
        in_rows   += int'(header[15:8]);
        quiet_from = sample_cycles;
      end
    end
    reg_read(REG_ROW_SKIP_COUNT, skipped);
    $display("reset_kept_rows: %0d of 2 kept rows whole, %0d linked frames after the reset, %0d in rows read, ROW_SKIP_COUNT %0d, %0d in no row",
             kept, linked, in_rows, skipped, linked - in_rows - int'(skipped));

    if (kept != 2)
      fail($sformatf("%0d of the 2 kept rows read back whole", kept));
    if (in_rows + int'(skipped) != linked)
      fail($sformatf("%0d of %0d linked frames after the reset in no row read and not counted in ROW_SKIP_COUNT",
                     linked - in_rows - int'(skipped), linked));
  endtask

  // Every context has stepped once and no result is due for two dwells when
  // the fabric reset comes.
  task automatic run_reset_fabric_stop();
    logic [31:0] held [][8];
    logic [31:0] data;
    logic [31:0] frames;
    longint      base;
    real         asserted_ns;
    real         released_ns;
    bit          now;

    arm_watchdog(real'(4 * frame_end(0, 11)) * sample_period_ns + 1.0e6);
    bring_up();
    configure_scan(64);
    reg_write(REG_DET_SHIFT, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_NOISE);
    base = smp_sent;
    wait_samples_sent(base + frame_end(0, 10) + FRAME_SAMPLES / 2);

    held = new[contexts];
    for (int k = 0; k < contexts; k++)
      for (int word = 0; word < 8; word++)
        reg_read(ctx_reg(k, word), held[k][word]);
    for (int k = 0; k < contexts; k++)
      if (held[k][0] !== ((32'(k + contexts) << 16) | 32'd1))
        fail($sformatf("context %0d CTX_STATE 0x%08x before the reset, expected one step", k, held[k][0]));

    rst_fabric_n = 1'b0;
    asserted_ns  = $realtime;
    hold_reset(asserted_ns, real'(RESET_LENGTH_NS) - reset_min_ns());
    rst_fabric_n = 1'b1;
    released_ns  = $realtime;
    wait_cycle_after_reset(3, now);
    wait_sample_ready(released_ns, 1'b1, "fabric reset");
    reg_read(ctx_reg(0, CTX_STATE), data);
    $display("reset_fabric_stop: context 0 CTX_STATE 0x%08x before the reset, 0x%08x after, expected 0x%08x",
             held[0][0], data, held[0][0] & 32'hFFFF_0700);

    // Idle with hypotheses and results kept, and no frame after the reset
    reg_read(REG_FRAMES_DONE, frames);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < contexts; k++) begin
        expect_reg(ctx_reg(k, CTX_STATE), held[k][0] & 32'hFFFF_0700, '1,
                   $sformatf("context %0d idle with its hypothesis after the fabric reset", k));
        for (int word = 1; word < 8; word++)
          expect_reg(ctx_reg(k, word), held[k][word], '1,
                     $sformatf("context %0d result kept through the fabric reset", k));
      end
      if (pass == 0)
        wait_sample(12000);
    end
    expect_reg(REG_FRAMES_DONE, frames, '1, "FRAMES_DONE with the scanner stopped");
    expect_reg(REG_CTRL, 32'd0, '1, "CTRL after the fabric reset");
    stop_samples();
  endtask

  // The first track row of a single tracked context dates the drain. The
  // fabric reset comes DRAIN_LEAD cycles before the next row would appear,
  // with its drain in flight.
  task automatic run_reset_fabric_drain();
    logic [31:0] header;
    longint      base;
    longint      frame_cycle;
    longint      delay;
    real         asserted_ns;
    real         released_ns;
    int          peak_bin;
    bit          now;

    arm_watchdog(real'(4 * frame_end(3, 12) + 40000) * sample_period_ns + 1.0e6);
    bring_up();
    configure_tracking(4);
    add_tone(3);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_TONE);
    base = smp_sent;

    // Delay from the frame end to the row in ROW_HEADER
    wait_samples_sent(base + frame_end(3, 10));
    frame_cycle = sample_cycles;
    do
      reg_read(REG_ROW_HEADER, header);
    while (!header[31] && sample_cycles < frame_cycle + 20000);
    delay = sample_cycles - frame_cycle;
    $display("reset_fabric_drain: first row (%s) %0d clk_sample cycles after its frame end",
             header_text(header), delay);
    if (!header[31]) begin
      fail("no row within 20,000 clk_sample cycles of the first track frame");
      return;
    end
    read_row(header, peak_bin);

    // Fabric reset during the drain of the second row
    wait_samples_sent(base + frame_end(3, 11));
    wait_until_cycle(sample_cycles + delay - DRAIN_LEAD);
    rst_fabric_n = 1'b0;
    asserted_ns  = $realtime;
    hold_reset(asserted_ns, real'(RESET_LENGTH_NS) - reset_min_ns());
    rst_fabric_n = 1'b1;
    released_ns  = $realtime;
    wait_cycle_after_reset(3, now);
    wait_sample_ready(released_ns, 1'b1, "fabric reset");
    wait_sample(25000);

    // The abandoned row whole, and once
    read_row(header, peak_bin);
    $display("reset_fabric_drain: ROW_HEADER 0x%08x 25,000 clk_sample cycles after SAMPLE_READY, peak in bin %0d",
             header, peak_bin);
    if (!header[31])
      fail("row drained during the fabric reset never reaches ROW_HEADER");
    else if (header !== ((32'd1 << 31) | (32'd1 << 8) | (32'd3 << 3)) || peak_bin != 0)
      fail($sformatf("row after the fabric reset has header 0x%08x and peak bin %0d, expected one frame of context 3 on link 0 peaking in bin 0",
                     header, peak_bin));
    wait_sample(ROW_QUIET);
    expect_reg(REG_ROW_HEADER, 32'd0, '1, "ROW_HEADER after the row");
    stop_samples();
  endtask

  // ==========================================================================
  // Run: search and track at two ratios
  // ==========================================================================

  // A row shows about 1,012 samples after its frame's end, and 525 more
  // when the frame computes behind another.
  localparam int MIXED_RATIO     = 81;
  localparam int MIXED_ROW_LIMIT = 2000;

  // Sample at which track frame n of context k ends at MIXED_RATIO. The
  // context takes track mode at the end of its decision frame (frame 9) and
  // waits there for its stagger slot at the track ratio, so frame 0 is the
  // first frame after that wait.
  function automatic longint track_end(input int k, input int n);
    longint period;
    longint start;
    period = longint'(256 * MIXED_RATIO);
    start  = longint'(MIXED_RATIO * ((256 - stagger_points(k)) % 256));
    while (start < frame_end(k, 9))
      start += period;
    return start + period * (n + 1);
  endfunction

  // Frames that end by sample last_sample: those of the search contexts at 64,
  // frames 0 to 9 of the tone context and its track frames after them
  function automatic int frames_ended(input int tone, input longint last_sample);
    int count;
    count = 0;
    for (int k = 0; k < contexts; k++)
      for (int i = 0; frame_end(k, i) <= last_sample && (k != tone || i <= 9); i++)
        count++;
    for (int n = 0; track_end(tone, n) <= last_sample; n++)
      count++;
    return count;
  endfunction

  // The last context detects the tone at its first hypothesis and tracks it
  // at MIXED_RATIO while the others search at 64. With 12 contexts its first
  // track frame ends 315 samples after frame 10 of context 5 and 389 before
  // that of context 4. The frame of context 4 then ends while the pair that
  // took the track frame is still busy and the pair of context 5 is free
  // again, so it must be granted at once, or it is dropped one output
  // period later. The count is read in the gap after frame 10 of context 0,
  // when every earlier frame has long been unloaded.
  task automatic run_ratio_mixed();
    logic [31:0] header;
    logic [31:0] frames;
    logic [31:0] drops;
    longint      base;
    longint      first_end;
    longint      check_at;
    int          tone;
    int          peak_bin;
    int          expected;

    check_at = frame_end(0, 10) + FRAME_SAMPLES / 4;
    arm_watchdog(real'(SAMPLE_SPACING * (check_at + START_GAP)) * sample_period_ns + 1.0e6);
    bring_up();
    tone = contexts - 1;
    configure_tracking(8);
    reg_write(REG_RATIO_TRACK, MIXED_RATIO);
    add_tone(tone);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_TONE);
    base = smp_sent;

    // Row of the first track frame, not before its end at the track slot
    first_end = track_end(tone, 0);
    wait_samples_sent(base + first_end);
    reg_read(REG_ROW_HEADER, header);
    if (header[31])
      fail($sformatf("row (%s) shown before the first track frame ends at sample %0d", header_text(header),
                     first_end));
    while (!header[31] && smp_sent < base + first_end + MIXED_ROW_LIMIT) begin
      wait_sample(64);
      reg_read(REG_ROW_HEADER, header);
    end
    $display("ratio_mixed: first track frame of context %0d ends at sample %0d, its row (%s) shown by sample %0d",
             tone, first_end, header_text(header), smp_sent - base);
    if (!header[31])
      fail($sformatf("no row within %0d samples of the first track frame end at sample %0d", MIXED_ROW_LIMIT,
                     first_end));
    read_row(header, peak_bin);
    if (header[31] && (header !== ((32'd1 << 31) | (32'd1 << 8) | (32'(tone) << 3)) || peak_bin != 0))
      fail($sformatf("first track row has header 0x%08x and peak bin %0d, expected one frame of context %0d on link 0, peak in bin 0",
                     header, peak_bin, tone));

    // Every frame ended so far transformed, none dropped
    wait_samples_sent(base + check_at);
    reg_read(REG_FRAME_DROP_COUNT, drops);
    read_frames(frames);
    expected = frames_ended(tone, check_at);
    $display("ratio_mixed: FRAMES_DONE %0d and FRAME_DROP_COUNT %0d at sample %0d, expected %0d and 0",
             frames, drops, check_at, expected);
    if (drops != 0)
      fail($sformatf("FRAME_DROP_COUNT reads %0d at sample %0d, with search frames at 64 and track frames at %0d",
                     drops, check_at, MIXED_RATIO));
    if (int'(frames) != expected)
      fail($sformatf("FRAMES_DONE reads %0d at sample %0d, expected %0d", frames, check_at, expected));
    expect_reg(ctx_reg(tone, CTX_STATE), (32'(tone) << 16) | 32'h6, '1, "tone context in track on link 0");
    expect_reg(REG_ROW_HEADER, 32'd0, '1, "ROW_HEADER after the first track row");
    expect_reg(REG_IRQ_STATUS, 32'd1 << IRQ_DETECT, 32'h7F, "events of one detection");
    expect_reg(REG_ROW_SKIP_COUNT, 32'd0, '1, "ROW_SKIP_COUNT with one link");
    stop_samples();
  endtask

  // ==========================================================================
  // Runs: row drains after a fabric reset and among waiting links
  // ==========================================================================

  localparam int TAIL_CONTEXT      = 3;
  localparam int TAIL_OFFSETS [4]  = '{8, 5, 6, 7};
  localparam int TAIL_WINDOW       = 25000;
  localparam int TAIL_POLL         = 100;
  localparam int TURN_START        = 14;
  localparam int TURN_PERIODS      = 16;
  localparam int TURN_PHASES [2]   = '{3000, 7000};
  localparam int TURN_LEAST        = 2;
  localparam int TURN_MOST         = 6;

  real irq_rose_ns = -1.0;

  always @(posedge irq)
    irq_rose_ns = $realtime;

  // Time of the next rise of irq, or -1 when it stays low for limit cycles.
  // The rise is dated by its own process, so the wait may look in steps.
  task automatic wait_irq_rise(input longint limit, output real rose_ns);
    real    last_ns;
    longint last_cycle;
    last_ns    = irq_rose_ns;
    last_cycle = sample_cycles + limit;
    while (irq_rose_ns == last_ns && sample_cycles < last_cycle)
      wait_sample(TAIL_POLL);
    rose_ns = (irq_rose_ns == last_ns) ? -1.0 : irq_rose_ns;
  endtask

  // Every context starts on one sample, as after the first RUN
  task automatic start_row_tail();
    stop_samples();
    configure_tracking(8);
    add_tone(TAIL_CONTEXT);
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_ROW);
    reg_write(REG_CTRL, 32'd1);
  endtask

  // Each trial dates the first two track rows of the tone context by the
  // rise of irq. The two clocks come back to one phase every frame period,
  // so the third row's irq is due exactly one period after the second, and
  // rst_fabric_n falls the trial's offset of clk_sample cycles before it,
  // while the row is still crossing. The reset stops the scanner, which the
  // host starts again for the next trial.
  task automatic run_reset_fabric_row_tail();
    logic [31:0] header;
    logic [31:0] expected;
    logic [31:0] second_peak;
    real         period_ns;
    real         first_ns;
    real         second_ns;
    real         reset_ns;
    real         asserted_ns;
    real         released_ns;
    longint      window_end;
    int          offset;
    int          peak_bin;
    int          rows;
    bit          now;

    bring_up();
    period_ns = real'(FRAME_CYCLES) * sample_period_ns;
    expected  = (32'd1 << 31) | (32'd1 << 8) | (32'(TAIL_CONTEXT) << 3);
    start_row_tail();
    wait_sample(START_GAP);
    start_samples(SMP_TONE);

    foreach (TAIL_OFFSETS[trial]) begin
      offset = TAIL_OFFSETS[trial];
      arm_watchdog(real'(14 * FRAME_CYCLES) * sample_period_ns + 1.0e6);

      // Two rows without reset
      wait_irq_rise(12 * FRAME_CYCLES, first_ns);
      if (first_ns < 0.0) begin
        fail($sformatf("offset %0d: no row within 12 frame periods of RUN", offset));
        return;
      end
      read_row(header, peak_bin);
      if (header !== expected || peak_bin != 0)
        fail($sformatf("offset %0d: first row has header 0x%08x and peak bin %0d, expected 0x%08x and bin 0",
                       offset, header, peak_bin, expected));
      wait_irq_rise(FRAME_CYCLES + 20000, second_ns);
      if (second_ns < 0.0) begin
        fail($sformatf("offset %0d: no second row within a frame period of the first", offset));
        return;
      end
      read_row(header, peak_bin);
      second_peak = row_peak;
      if (header !== expected || peak_bin != 0)
        fail($sformatf("offset %0d: second row has header 0x%08x and peak bin %0d, expected 0x%08x and bin 0",
                       offset, header, peak_bin, expected));
      if (second_ns - first_ns < period_ns - 0.5 || second_ns - first_ns > period_ns + 0.5) begin
        fail($sformatf("offset %0d: irq of two rows %.3f ns apart, expected one frame period of %.3f ns",
                       offset, second_ns - first_ns, period_ns));
        return;
      end

      // Fabric reset in the tail of the third row. The last header read ends
      // before the reset, and irq is looked at as the reset falls.
      reset_ns = second_ns + period_ns - real'(offset) * sample_period_ns;
      #(reset_ns - 30.0 - $realtime);
      reg_read(REG_ROW_HEADER, header);
      #(reset_ns - $realtime);
      if (irq !== 1'b0 || header !== 32'd0) begin
        fail($sformatf("offset %0d: irq %0b and ROW_HEADER 0x%08x as the reset falls, the row was already complete",
                       offset, irq, header));
        return;
      end
      rst_fabric_n = 1'b0;
      asserted_ns  = $realtime;
      hold_reset(asserted_ns, real'(RESET_LENGTH_NS) - reset_min_ns());
      rst_fabric_n = 1'b1;
      released_ns  = $realtime;
      wait_cycle_after_reset(3, now);
      wait_sample_ready(released_ns, 1'b1, "fabric reset");
      start_row_tail();

      // The row again, whole and once
      window_end = sample_cycles + TAIL_WINDOW;
      rows       = 0;
      while (sample_cycles < window_end) begin
        read_row(header, peak_bin);
        if (!header[31]) begin
          wait_sample(TAIL_POLL);
          continue;
        end
        rows++;
        $display("reset_fabric_row_tail: offset %0d, row %0d after the fabric reset (%s) peaks in bin %0d at 0x%08x, the row before at 0x%08x",
                 offset, rows, header_text(header), peak_bin, row_peak, second_peak);
        if (header !== expected || peak_bin != 0 || row_peak < second_peak / 2 || row_peak > second_peak * 2)
          fail($sformatf("offset %0d: row after the fabric reset has header 0x%08x, peak bin %0d and peak 0x%08x, expected 0x%08x, bin 0 and about 0x%08x",
                         offset, header, peak_bin, row_peak, expected, second_peak));
      end
      $display("reset_fabric_row_tail: offset %0d, reset %.3f ns before the irq due at %.3f ns, %0d rows in %0d clk_sample cycles after RUN",
               offset, real'(offset) * sample_period_ns, reset_ns + real'(offset) * sample_period_ns, rows,
               TAIL_WINDOW);
      if (rows == 0)
        fail($sformatf("row in flight %0d clk_sample cycles before its irq never reaches ROW_HEADER after the fabric reset",
                       offset));
      else if (rows > 1)
        fail($sformatf("row in flight %0d clk_sample cycles before its irq read %0d times after the fabric reset",
                       offset, rows));
      start_samples(SMP_TONE);
    end
    stop_samples();
  endtask

  // Contexts 4 to 11 track tones on links 0 to 7, and every link completes a
  // row each frame period. The host releases two rows a frame period, in
  // the part of the period after the last row shows and before the next
  // frame ends, so most links wait with a complete row at every release.
  task automatic run_row_drain_turns();
    logic [31:0] state;
    logic [31:0] header;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    logic [31:0] first_peak;
    int          link_context [8];
    int          link_rows [8];
    longint      base;
    longint      period_start;
    int          peak_bin;
    int          link;
    int          rows;
    bit          spread;
    string       counts;

    arm_watchdog(real'(4 * FRAME_SAMPLES * (TURN_START + TURN_PERIODS + 1)) * sample_period_ns + 1.0e6);
    bring_up();
    configure_tracking(8);
    for (int k = 4; k < 12; k++)
      add_tone(k);
    reg_write(REG_CTRL, 32'd1);
    wait_sample(START_GAP);
    start_samples(SMP_TONE);
    base = smp_sent;

    // Eight links tracking
    wait_samples_sent(base + longint'(TURN_START - 1) * FRAME_SAMPLES + TURN_PHASES[0]);
    link_context = '{default: -1};
    for (int k = 0; k < contexts; k++) begin
      reg_read(ctx_reg(k, CTX_STATE), state);
      if (state[1:0] == 2'd2 && state[2])
        link_context[state[5:3]] = k;
    end
    foreach (link_context[l])
      if (link_context[l] < 0) begin
        fail($sformatf("link %0d has no tracking context %0d frame periods after RUN", l, TURN_START - 1));
        return;
      end
    reg_read(REG_ROW_SKIP_COUNT, skipped_before);

    // Two rows a frame period
    link_rows  = '{default: 0};
    rows       = 0;
    first_peak = '0;
    for (int period = 0; period < TURN_PERIODS; period++) begin
      period_start = base + longint'(TURN_START + period) * FRAME_SAMPLES;
      foreach (TURN_PHASES[turn]) begin
        wait_samples_sent(period_start + TURN_PHASES[turn]);
        read_row(header, peak_bin);
        if (!header[31]) begin
          fail($sformatf("no row in the row FIFO at read %0d", 2 * period + turn));
          continue;
        end
        link = int'(header[2:0]);
        rows++;
        link_rows[link]++;
        if (rows == 1)
          first_peak = row_peak;
        if (header[15:8] != 8'd1 || int'(header[7:3]) != link_context[link] || peak_bin != 0
            || row_peak < first_peak / 2 || row_peak > first_peak * 2)
          fail($sformatf("row of %s at read %0d peaks in bin %0d at 0x%08x, expected one frame of context %0d, bin 0 and about 0x%08x",
                         header_text(header), 2 * period + turn, peak_bin, row_peak, link_context[link], first_peak));
      end
    end
    reg_read(REG_ROW_SKIP_COUNT, skipped_after);

    counts = "";
    spread = 1'b1;
    foreach (link_rows[l]) begin
      counts = {counts, $sformatf(" %0d", link_rows[l])};
      if (link_rows[l] < TURN_LEAST || link_rows[l] > TURN_MOST)
        spread = 1'b0;
    end
    $display("row_drain_turns: rows of links 0 to 7:%s of %0d read, ROW_SKIP_COUNT %0d before and %0d after",
             counts, rows, skipped_before, skipped_after);
    if (!spread)
      fail($sformatf("rows of links 0 to 7:%s of %0d read, expected %0d to %0d each", counts, rows, TURN_LEAST,
                     TURN_MOST));
    if (skipped_after <= skipped_before)
      fail($sformatf("ROW_SKIP_COUNT stayed at %0d while rows waited for a bank", skipped_after));
    stop_samples();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", sample_period_ns));
    #1;
    case (test_name)
      "workload":              run_workload();
      "detect_track",
      "chirp_dwell",
      "links_loss",
      "ratio_change":          run_case(test_name);
      "ratio_clamp":           run_ratio_clamp();
      "registers":             run_registers();
      "overrun":               run_overrun();
      "reset_sample":          run_reset_sample();
      "reset_fabric":          run_reset_fabric();
      "reset_both":            run_reset_both();
      "reset_sweep":           run_reset_sweep();
      "ratio_respace":         run_ratio_respace();
      "dwell_lost_frame":      run_dwell_lost_frame();
      "lanes7_workload":       run_lanes7_workload();
      "closed_row_drain":      run_closed_row_drain();
      "reset_kept_rows":       run_reset_kept_rows();
      "reset_fabric_stop":     run_reset_fabric_stop();
      "reset_fabric_drain":    run_reset_fabric_drain();
      "ratio_mixed":           run_ratio_mixed();
      "reset_fabric_row_tail": run_reset_fabric_row_tail();
      "row_drain_turns":       run_row_drain_turns();
      default:                 fail($sformatf("unknown run %s", test_name));
    endcase
    wait_fabric(4);
    finish_run();
  end

endmodule
