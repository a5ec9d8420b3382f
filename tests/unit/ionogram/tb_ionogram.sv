// =============================================================================
// tb_ionogram.sv
// Unit testbench of css_ionogram against generated vectors
// =============================================================================

`timescale 1ns / 1ps

module tb_ionogram;

  localparam int LANES = 6;
  localparam int CTX   = 4 * LANES;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              run = 1'b0;
  logic [7:0]        row_frames = '0;
  logic              pw_valid = 1'b0;
  logic [4:0]        pw_ctx = '0;
  logic [5:0]        pw_tag = '0;
  logic [7:0]        pw_bin = '0;
  logic [23:0]       pw_power = '0;
  logic [CTX-1:0]    link_valid = '0;
  logic [3*CTX-1:0]  link_id = '0;
  logic              close_valid = 1'b0;
  logic [2:0]        close_link = '0;
  logic              freed_valid;
  logic [2:0]        freed_link;
  logic              xrst = 1'b0;
  logic              credit = 1'b0;
  logic              stored = 1'b0;
  int                stored_delay = 0;
  logic              wf_valid;
  logic [32:0]       wf_data;
  logic              wf_ready;
  logic              ev_skip;

  always #3.906 clk = ~clk;

  css_ionogram #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .run         (run),
    .row_frames  (row_frames),
    .pw_valid    (pw_valid),
    .pw_ctx      (pw_ctx),
    .pw_tag      (pw_tag),
    .pw_bin      (pw_bin),
    .pw_power    (pw_power),
    .link_valid  (link_valid),
    .link_id     (link_id),
    .close_valid (close_valid),
    .close_link  (close_link),
    .freed_valid (freed_valid),
    .freed_link  (freed_link),
    .xrst        (xrst),
    .credit      (credit),
    .stored      (stored),
    .wf_valid    (wf_valid),
    .wf_data     (wf_data),
    .wf_ready    (wf_ready),
    .ev_skip     (ev_skip)
  );

  // ---------------------------------------------------------------------------
  // Word sink with a random ready
  // ---------------------------------------------------------------------------

  logic [15:0] lfsr = 16'hACE1;
  logic        held_valid = 1'b0;
  logic [32:0] held_data;
  logic [32:0] current[$];
  logic [32:0] rows[$][$];
  int          dropped;
  int          skips;
  logic [2:0]  freed[$];
  int          errors;

  assign wf_ready = lfsr[0] | lfsr[3];

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // A word offered and not taken must stay
    if (held_valid && !xrst && (wf_valid !== 1'b1 || wf_data !== held_data)) begin
      errors++;
      $display("ERROR word withdrawn before it was taken");
    end
    held_valid <= wf_valid && !wf_ready;
    held_data  <= wf_data;

    // A row cut short is dropped whole, as the row FIFO does
    if (wf_valid && wf_ready) begin
      if (wf_data[32]) begin
        if (current.size() != 0) begin
          dropped++;
        end
        current = {wf_data};
      end else if (current.size() == 0) begin
        errors++;
        $display("ERROR row word without a header");
      end else begin
        current.push_back(wf_data);
        if (current.size() == 257) begin
          rows.push_back(current);
          current = {};
          stored_delay = 4;
        end
      end
    end

    // The row FIFO reports a complete row a few clocks after its last word
    stored <= (stored_delay == 1);
    if (stored_delay != 0) stored_delay <= stored_delay - 1;
    if (xrst) stored_delay <= 0;

    if (ev_skip) skips++;
    if (freed_valid) freed.push_back(freed_link);
  end

  // ---------------------------------------------------------------------------
  // Vector replay
  // ---------------------------------------------------------------------------

  int          fd;
  int          status;
  int          checks;
  int          expected_rows;
  string       kind;
  logic [63:0] field[260];

  task automatic fail(input string message);
    errors++;
    $display("ERROR line kind %s: %s", kind, message);
  endtask

  task automatic read_fields(input int count);
    for (int i = 0; i < count; i++) begin
      status = $fscanf(fd, "%h", field[i]);
    end
  endtask

  task automatic wait_until_rows(input int count);
    int waited;
    waited = 0;
    while (rows.size() < count && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    checks++;
    if (rows.size() != count) begin
      fail($sformatf("%0d rows received, expected %0d", rows.size(), count));
    end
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
    @(negedge clk);
    run = 1'b1;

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
        "M": begin
          read_fields(1);
          row_frames = field[0][7:0];
        end
        "L": begin
          read_fields(3);
          link_valid[field[0]] = field[2][0];
          link_id[3*field[0] +: 3] = field[1][2:0];
        end
        "P": begin
          read_fields(258);
          for (int n = 0; n < 256; n++) begin
            @(negedge clk);
            pw_valid = 1'b1;
            pw_ctx   = field[0][4:0];
            pw_tag   = field[1][5:0];
            pw_bin   = 8'(n);
            pw_power = field[2 + n][23:0];
            @(negedge clk);
            pw_valid = 1'b0;
            pw_power = 'x;
          end
          repeat (20) @(negedge clk);
        end
        "F": begin
          read_fields(4);
          repeat (int'(field[3])) begin
            for (int n = 0; n < 256; n++) begin
              @(negedge clk);
              pw_valid = 1'b1;
              pw_ctx   = field[0][4:0];
              pw_tag   = field[1][5:0];
              pw_bin   = 8'(n);
              pw_power = field[2][23:0];
              @(negedge clk);
              pw_valid = 1'b0;
              pw_power = 'x;
            end
            repeat (20) @(negedge clk);
          end
        end
        "G": begin
          read_fields(1);
          repeat (int'(field[0])) @(posedge clk);
        end
        "X": begin
          read_fields(1);
          @(negedge clk);
          close_valid = 1'b1;
          close_link  = field[0][2:0];
          @(negedge clk);
          close_valid = 1'b0;
        end
        "C": begin
          @(negedge clk);
          credit = 1'b1;
          @(negedge clk);
          credit = 1'b0;
        end
        "S": begin
          read_fields(1);
          @(negedge clk);
          run = field[0][0];
        end
        "W": begin
          read_fields(1);
          while (current.size() < int'(field[0])) begin
            @(posedge clk);
          end
        end
        "R": begin
          read_fields(1);
          @(negedge clk);
          xrst = 1'b1;
          repeat (int'(field[0])) @(negedge clk);
          xrst = 1'b0;
        end
        "Q": begin
          read_fields(1);
          wait_until_rows(int'(field[0]));
        end
        "K": begin
          read_fields(3);
          checks++;
          if (skips != int'(field[0]) || dropped != int'(field[1]) || freed.size() != int'(field[2])) begin
            fail($sformatf("skips %0d dropped %0d freed %0d, expected %0d %0d %0d",
                           skips, dropped, freed.size(), field[0], field[1], field[2]));
          end
          for (int i = 0; i < int'(field[2]); i++) begin
            status = $fscanf(fd, "%h", field[3]);
            checks++;
            if (i < freed.size() && freed[i] !== field[3][2:0]) begin
              fail($sformatf("freed link %0d, expected %0d", freed[i], field[3]));
            end
          end
        end
        "O": begin
          read_fields(257);
          checks++;
          if (expected_rows >= rows.size()) begin
            fail("row missing");
          end else begin
            for (int w = 0; w < 257; w++) begin
              if (rows[expected_rows][w] !== field[w][32:0]) begin
                fail($sformatf("row %0d word %0d is %h, expected %h", expected_rows, w, rows[expected_rows][w], field[w][32:0]));
                break;
              end
            end
          end
          expected_rows++;
        end
        default: begin
          fail("unknown line");
        end
      endcase
    end

    checks++;
    if (expected_rows != rows.size()) begin
      fail($sformatf("%0d rows received, %0d expected", rows.size(), expected_rows));
    end

    $display("tb_ionogram: %0d rows, %0d checks, %0d errors", rows.size(), checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
