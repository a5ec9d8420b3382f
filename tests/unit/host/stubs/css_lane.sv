// =============================================================================
// css_lane.sv
// Unit-test stub of a dechirp lane
// =============================================================================

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module css_lane #(
  parameter int LANES = 6,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        run,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [13:0] ratio_search,
  input  logic [13:0] ratio_track,
  input  logic [13:0] shared_search_index,
  input  logic [7:0]  shared_search_point,
  input  logic [13:0] shared_search_limit,
  input  logic [13:0] shared_track_index,
  input  logic [7:0]  shared_track_point,
  input  logic [13:0] shared_track_limit,
  input  logic        cmd_valid,
  input  logic [4:0]  cmd_ctx,
  input  logic        cmd_reload,
  input  logic        cmd_track,
  input  logic [47:0] cmd_f,
  input  logic [47:0] cmd_r,
  output logic [3:0]  req,
  output logic [23:0] tags,
  input  logic        grant_valid,
  input  logic [4:0]  grant_ctx,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        drop,
  output logic [13:0] reference_search_index,
  output logic [7:0]  reference_search_point,
  output logic [13:0] reference_search_limit,
  output logic [13:0] reference_track_index,
  output logic [7:0]  reference_track_point,
  output logic [13:0] reference_track_limit
);
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

  assign req      = '0;
  assign tags     = '0;
  assign rd_valid = 1'b0;
  assign rd_data  = '0;

  assign reference_search_index = '0;
  assign reference_search_point = '0;
  assign reference_search_limit = '0;
  assign reference_track_index  = '0;
  assign reference_track_point  = '0;
  assign reference_track_limit  = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= stub_control::lane_drop[LANE];
    end
  end

endmodule
