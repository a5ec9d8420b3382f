// =============================================================================
// css_detector.sv
// Unit-test stub of the detector
// =============================================================================

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module css_detector #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        run,
  input  logic [4:0]  det_shift,
  input  logic [7:0]  thresh_factor,
  input  logic [4:0]  track_window,
  input  logic        in_valid,
  input  logic [4:0]  in_ctx,
  input  logic [5:0]  in_tag,
  input  logic [7:0]  in_bin,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        pw_valid,
  output logic [4:0]  pw_ctx,
  output logic [5:0]  pw_tag,
  output logic [7:0]  pw_bin,
  output logic [23:0] pw_power,
  output logic        sr_valid,
  output logic [4:0]  sr_ctx,
  output logic [2:0]  sr_count,
  output logic [31:0] sr_bin,
  output logic [63:0] sr_sum,
  output logic [15:0] sr_floor,
  output logic        tr_valid,
  output logic [4:0]  tr_ctx,
  output logic [7:0]  tr_offset,
  output logic [12:0] tr_pm,
  output logic [12:0] tr_p0,
  output logic [12:0] tr_pp,
  output logic        tr_above
);
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

  assign pw_valid  = 1'b0;
  assign pw_ctx    = '0;
  assign pw_tag    = '0;
  assign pw_bin    = '0;
  assign pw_power  = '0;
  assign sr_valid  = 1'b0;
  assign sr_ctx    = '0;
  assign sr_count  = '0;
  assign sr_bin    = '0;
  assign sr_sum    = '0;
  assign sr_floor  = '0;
  assign tr_valid  = 1'b0;
  assign tr_ctx    = '0;
  assign tr_offset = '0;
  assign tr_pm     = '0;
  assign tr_p0     = '0;
  assign tr_pp     = '0;
  assign tr_above  = 1'b0;

endmodule
