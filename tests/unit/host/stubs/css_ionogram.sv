// =============================================================================
// css_ionogram.sv
// Unit-test stub of the ionogram drain with credits
// =============================================================================

/* verilator lint_off UNUSEDSIGNAL */
module css_ionogram #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                run,
  input  logic [7:0]          row_frames,
  input  logic                pw_valid,
  input  logic [4:0]          pw_ctx,
  input  logic [5:0]          pw_tag,
  input  logic [7:0]          pw_bin,
  input  logic [23:0]         pw_power,
  input  logic [4*LANES-1:0]  link_valid,
  input  logic [12*LANES-1:0] link_id,
  input  logic                close_valid,
  input  logic [2:0]          close_link,
  output logic                freed_valid,
  output logic [2:0]          freed_link,
  input  logic                xrst,
  input  logic                credit,
  output logic                wf_valid,
  output logic [32:0]         wf_data,
  input  logic                wf_ready,
  output logic                ev_skip
);
/* verilator lint_on UNUSEDSIGNAL */

  int row_start;
  bit row_open;

  assign freed_valid = 1'b0;
  assign freed_link  = '0;

  // A header leaves only with a credit, and the credits are cleared while the
  // crossing is in reset. A reset of the crossing rewinds the row in flight
  // to its header, as the real drain restarts.
  always_comb begin
    wf_valid = 1'b0;
    wf_data  = '0;
    if (rst_n && !xrst && stub_control::row_words_sent < stub_control::row_word_count) begin
      wf_data  = stub_control::row_words[stub_control::row_words_sent];
      wf_valid = !wf_data[32] || stub_control::credits > 0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_skip <= 1'b0;
    end else begin
      ev_skip <= stub_control::ev_skip;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || xrst) begin
      stub_control::credits = 0;
      if (row_open) begin
        stub_control::row_words_sent = row_start;
        row_open = 1'b0;
      end
    end else begin
      if (credit) begin
        stub_control::credits = stub_control::credits + 1;
        stub_control::credit_pulses = stub_control::credit_pulses + 1;
        if (stub_control::credits > 2) begin
          $error("ionogram stub: more than two credits");
        end
      end
      if (wf_valid && wf_ready) begin
        if (wf_data[32]) begin
          stub_control::credits = stub_control::credits - 1;
          row_start = stub_control::row_words_sent;
          row_open  = 1'b1;
        end
        stub_control::row_words_sent = stub_control::row_words_sent + 1;
        if (stub_control::row_words_sent - row_start == 257) begin
          row_open = 1'b0;
        end
      end
    end
  end

endmodule
