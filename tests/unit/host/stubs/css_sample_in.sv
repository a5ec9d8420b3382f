// =============================================================================
// css_sample_in.sv
// Unit-test stub of the sample input
// =============================================================================

module css_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_pps,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] time_sec,
  output logic [24:0] time_smp,
  output logic        overrun
);

  assign out_valid = 1'b0;
  assign out_i     = '0;
  assign out_q     = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_sec <= '0;
      time_smp <= '0;
      overrun  <= 1'b0;
    end else begin
      time_sec <= stub_control::time_sec;
      time_smp <= stub_control::time_smp;
      overrun  <= stub_control::overrun;
    end
  end

endmodule
