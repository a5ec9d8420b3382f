// =============================================================================
// css_lock.sv
// Unit-test stub of the lock unit with a patterned table
// =============================================================================

/* verilator lint_off UNUSEDSIGNAL */
module css_lock #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 run,
  input  logic [15:0]          offset_count,
  input  logic [47:0]          offset_base,
  input  logic [47:0]          offset_step,
  input  logic [383:0]         rates,
  input  logic [13:0]          ratio_search,
  input  logic [13:0]          ratio_track,
  input  logic [7:0]           lock_loss_frames,
  input  logic                 sr_valid,
  input  logic [4:0]           sr_ctx,
  input  logic [2:0]           sr_count,
  input  logic [31:0]          sr_bin,
  input  logic [63:0]          sr_sum,
  input  logic [15:0]          sr_floor,
  input  logic                 tr_valid,
  input  logic [4:0]           tr_ctx,
  input  logic [7:0]           tr_offset,
  input  logic [12:0]          tr_pm,
  input  logic [12:0]          tr_p0,
  input  logic [12:0]          tr_pp,
  input  logic                 tr_above,
  output logic                 cmd_valid,
  output logic [4:0]           cmd_ctx,
  output logic                 cmd_reload,
  output logic                 cmd_track,
  output logic [47:0]          cmd_f,
  output logic [47:0]          cmd_r,
  output logic [4*LANES-1:0]   link_valid,
  output logic [12*LANES-1:0]  link_id,
  output logic                 close_valid,
  output logic [2:0]           close_link,
  input  logic                 freed_valid,
  input  logic [2:0]           freed_link,
  output logic                 ev_detect,
  output logic                 ev_lost,
  output logic                 ev_no_link,
  input  logic [4:0]           st_ctx,
  input  logic [2:0]           st_word,
  output logic [31:0]          st_data
);
/* verilator lint_on UNUSEDSIGNAL */

  assign cmd_valid   = 1'b0;
  assign cmd_ctx     = '0;
  assign cmd_reload  = 1'b0;
  assign cmd_track   = 1'b0;
  assign cmd_f       = '0;
  assign cmd_r       = '0;
  assign link_valid  = '0;
  assign link_id     = '0;
  assign close_valid = 1'b0;
  assign close_link  = '0;

  // Table word pattern, one clock after the address as in the real unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data    <= '0;
      ev_detect  <= 1'b0;
      ev_lost    <= 1'b0;
      ev_no_link <= 1'b0;
    end else begin
      st_data    <= {16'hC7A0, 3'd0, st_ctx, 5'd0, st_word};
      ev_detect  <= stub_control::ev_detect;
      ev_lost    <= stub_control::ev_lost;
      ev_no_link <= stub_control::ev_no_link;
    end
  end

endmodule
