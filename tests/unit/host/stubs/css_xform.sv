// =============================================================================
// css_xform.sv
// Unit-test stub of the transform engine
// =============================================================================

/* verilator lint_off UNUSEDSIGNAL */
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
/* verilator lint_on UNUSEDSIGNAL */

  assign grant_valid = 1'b0;
  assign grant_ctx   = '0;
  assign out_valid   = 1'b0;
  assign out_ctx     = '0;
  assign out_tag     = '0;
  assign out_bin     = '0;
  assign out_i       = '0;
  assign out_q       = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= stub_control::frame_done;
    end
  end

endmodule
