// =============================================================================
// tb_lock.sv
// Unit testbench of css_lock against generated vectors
// =============================================================================

`timescale 1ns / 1ps

module tb_lock;

  localparam int LANES = 6;
  localparam int CTX   = 4 * LANES;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 run = 1'b0;
  logic [15:0]          offset_count = '0;
  logic [47:0]          offset_base = '0;
  logic [47:0]          offset_step = '0;
  logic [383:0]         rates = '0;
  logic [13:0]          ratio_search = '0;
  logic [13:0]          ratio_track = '0;
  logic [7:0]           lock_loss_frames = '0;
  logic                 sr_valid = 1'b0;
  logic [4:0]           sr_ctx = '0;
  logic [2:0]           sr_count = '0;
  logic [31:0]          sr_bin = '0;
  logic [63:0]          sr_sum = '0;
  logic [15:0]          sr_floor = '0;
  logic                 tr_valid = 1'b0;
  logic [4:0]           tr_ctx = '0;
  logic [7:0]           tr_offset = '0;
  logic [12:0]          tr_pm = '0;
  logic [12:0]          tr_p0 = '0;
  logic [12:0]          tr_pp = '0;
  logic                 tr_above = 1'b0;
  logic                 cmd_valid;
  logic [4:0]           cmd_ctx;
  logic                 cmd_reload;
  logic                 cmd_track;
  logic [47:0]          cmd_f;
  logic [47:0]          cmd_r;
  logic [CTX-1:0]       link_valid;
  logic [3*CTX-1:0]     link_id;
  logic                 close_valid;
  logic [2:0]           close_link;
  logic                 freed_valid = 1'b0;
  logic [2:0]           freed_link = '0;
  logic                 ev_detect;
  logic                 ev_lost;
  logic                 ev_no_link;
  logic [4:0]           st_ctx = '0;
  logic [2:0]           st_word = '0;
  logic [31:0]          st_data;

  always #3.906 clk = ~clk;

  css_lock #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .run              (run),
    .offset_count     (offset_count),
    .offset_base      (offset_base),
    .offset_step      (offset_step),
    .rates            (rates),
    .ratio_search     (ratio_search),
    .ratio_track      (ratio_track),
    .lock_loss_frames (lock_loss_frames),
    .sr_valid         (sr_valid),
    .sr_ctx           (sr_ctx),
    .sr_count         (sr_count),
    .sr_bin           (sr_bin),
    .sr_sum           (sr_sum),
    .sr_floor         (sr_floor),
    .tr_valid         (tr_valid),
    .tr_ctx           (tr_ctx),
    .tr_offset        (tr_offset),
    .tr_pm            (tr_pm),
    .tr_p0            (tr_p0),
    .tr_pp            (tr_pp),
    .tr_above         (tr_above),
    .cmd_valid        (cmd_valid),
    .cmd_ctx          (cmd_ctx),
    .cmd_reload       (cmd_reload),
    .cmd_track        (cmd_track),
    .cmd_f            (cmd_f),
    .cmd_r            (cmd_r),
    .link_valid       (link_valid),
    .link_id          (link_id),
    .close_valid      (close_valid),
    .close_link       (close_link),
    .freed_valid      (freed_valid),
    .freed_link       (freed_link),
    .ev_detect        (ev_detect),
    .ev_lost          (ev_lost),
    .ev_no_link       (ev_no_link),
    .st_ctx           (st_ctx),
    .st_word          (st_word),
    .st_data          (st_data)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int          cycle;
  int          command_count;
  logic [4:0]  seen_ctx[$];
  logic        seen_reload[$];
  logic        seen_track[$];
  logic [47:0] seen_f[$];
  logic [47:0] seen_r[$];
  int          last_command_cycle;
  int          detects;
  int          losses;
  int          no_links;
  int          closes;
  logic [2:0]  last_close;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cmd_valid) begin
      seen_ctx.push_back(cmd_ctx);
      seen_reload.push_back(cmd_reload);
      seen_track.push_back(cmd_track);
      seen_f.push_back(cmd_f);
      seen_r.push_back(cmd_r);
      last_command_cycle <= cycle;
      command_count <= command_count + 1;
    end
    if (ev_detect) detects <= detects + 1;
    if (ev_lost) losses <= losses + 1;
    if (ev_no_link) no_links <= no_links + 1;
    if (close_valid) begin
      closes <= closes + 1;
      last_close <= close_link;
    end
  end

  // Close comes with the loss event
  always @(posedge clk) begin
    if (rst_n && close_valid && ev_lost !== 1'b1) begin
      $error("close without a loss event");
    end
  end

  // ---------------------------------------------------------------------------
  // Vector replay
  // ---------------------------------------------------------------------------

  int    errors;
  int    checks;
  int    fd;
  int    status;
  int    run_rise_cycle;
  string kind;
  logic [63:0] field[12];

  task automatic fail(input string message);
    errors++;
    $display("ERROR line kind %s: %s", kind, message);
  endtask

  task automatic read_fields(input int count);
    for (int i = 0; i < count; i++) begin
      status = $fscanf(fd, "%h", field[i]);
    end
  endtask

  task automatic expect_command();
    int waited;
    waited = 0;
    while (seen_ctx.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (seen_ctx.size() == 0) begin
      fail($sformatf("no command for context %0d", field[0]));
      return;
    end
    if (seen_ctx[0] !== field[0][4:0] || seen_reload[0] !== field[1][0] || seen_track[0] !== field[2][0]
        || seen_f[0] !== field[3][47:0] || (field[1][0] && seen_r[0] !== field[4][47:0])) begin
      fail($sformatf("command ctx %0d reload %0d track %0d f %h r %h, expected ctx %0d reload %0d track %0d f %h r %h",
                     seen_ctx[0], seen_reload[0], seen_track[0], seen_f[0], seen_r[0],
                     field[0], field[1], field[2], field[3][47:0], field[4][47:0]));
    end
    void'(seen_ctx.pop_front());
    void'(seen_reload.pop_front());
    void'(seen_track.pop_front());
    void'(seen_f.pop_front());
    void'(seen_r.pop_front());
  endtask

  initial begin
    fd = $fopen("vectors.txt", "r");
    if (fd == 0) begin
      $display("ERROR cannot open vectors.txt");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    while (!$feof(fd)) begin
      status = $fscanf(fd, "%s", kind);
      if (status != 1) begin
        break;
      end
      if (kind == "#") begin
        void'($fgets(kind, fd));
        continue;
      end
      case (kind)
        "K": begin
          read_fields(6);
          offset_count     = field[0][15:0];
          offset_base      = field[1][47:0];
          offset_step      = field[2][47:0];
          ratio_search     = field[3][13:0];
          ratio_track      = field[4][13:0];
          lock_loss_frames = field[5][7:0];
        end
        "A": begin
          read_fields(2);
          rates[48*field[0] +: 48] = field[1][47:0];
        end
        "U": begin
          read_fields(1);
          @(negedge clk);
          run = 1'b1;
          run_rise_cycle = cycle;
        end
        "D": begin
          read_fields(1);
          checks++;
          if (last_command_cycle - run_rise_cycle > int'(field[0])) begin
            fail($sformatf("start reloads took %0d clocks", last_command_cycle - run_rise_cycle));
          end
        end
        "Z": begin
          @(negedge clk);
          run = 1'b0;
        end
        "S": begin
          read_fields(11);
          @(negedge clk);
          sr_valid = 1'b1;
          sr_ctx   = field[0][4:0];
          sr_count = field[1][2:0];
          sr_bin   = {field[5][7:0], field[4][7:0], field[3][7:0], field[2][7:0]};
          sr_sum   = {field[9][15:0], field[8][15:0], field[7][15:0], field[6][15:0]};
          sr_floor = field[10][15:0];
          @(negedge clk);
          sr_valid = 1'b0;
          sr_bin   = '1;
          sr_sum   = '1;
        end
        "T": begin
          read_fields(6);
          @(negedge clk);
          tr_valid  = 1'b1;
          tr_ctx    = field[0][4:0];
          tr_offset = field[1][7:0];
          tr_pm     = field[2][12:0];
          tr_p0     = field[3][12:0];
          tr_pp     = field[4][12:0];
          tr_above  = field[5][0];
          @(negedge clk);
          tr_valid = 1'b0;
          tr_pm    = '1;
          tr_p0    = '1;
          tr_pp    = '1;
        end
        "F": begin
          read_fields(1);
          @(negedge clk);
          freed_valid = 1'b1;
          freed_link  = field[0][2:0];
          @(negedge clk);
          freed_valid = 1'b0;
        end
        "C": begin
          read_fields(5);
          expect_command();
        end
        "E": begin
          read_fields(4);
          repeat (2) @(posedge clk);
          checks++;
          if (detects != int'(field[0]) || losses != int'(field[1]) || no_links != int'(field[2])
              || (closes != 0 && last_close != field[3][2:0])) begin
            fail($sformatf("events detect %0d lost %0d no_link %0d close %0d", detects, losses, no_links, last_close));
          end
        end
        "R": begin
          read_fields(3);
          @(negedge clk);
          st_ctx  = field[0][4:0];
          st_word = field[1][2:0];
          @(negedge clk);
          checks++;
          if (st_data !== field[2][31:0]) begin
            fail($sformatf("context %0d word %0d read %h, expected %h", field[0], field[1], st_data, field[2][31:0]));
          end
          if (field[1] == 0 && (link_valid[field[0]] !== field[2][2] || link_id[3*field[0] +: 3] !== field[2][5:3])) begin
            fail($sformatf("context %0d link outputs %0d %0d", field[0], link_valid[field[0]], link_id[3*field[0] +: 3]));
          end
        end
        "N": begin
          read_fields(1);
          repeat (int'(field[0])) @(posedge clk);
          checks++;
          if (seen_ctx.size() != 0) begin
            fail($sformatf("unexpected command to context %0d", seen_ctx[0]));
          end
        end
        default: begin
          fail("unknown line");
        end
      endcase
    end

    repeat (400) @(posedge clk);
    checks++;
    if (seen_ctx.size() != 0) begin
      fail($sformatf("%0d commands left over", seen_ctx.size()));
    end

    $display("tb_lock: %0d commands, %0d checks, %0d errors", command_count, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
