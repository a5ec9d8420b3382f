// =============================================================================
// clock_gates_nested.v
// Netlist with a nested and a small inferred clock gate
// =============================================================================

module gated_pair (clk, scan_mode, enable, d, q);
  input clk;
  input scan_mode;
  input [1:0] enable;
  input [10:0] d;
  output [10:0] q;
  wire outer_clk;
  wire inner_clk;

  sg13g2_slgcp_1 \u_demo.wide_q_clock_gate_0  (
    .GCLK(outer_clk),
    .CLK(clk),
    .GATE(enable[0]),
    .SCE(scan_mode)
  );
  sg13g2_slgcp_1 \u_demo.narrow_q_clock_gate_0  (
    .GCLK(inner_clk),
    .CLK(outer_clk),
    .GATE(enable[1]),
    .SCE(scan_mode)
  );

  sg13g2_dfrbpq_1 \u_demo.wide_q[0]$_DFFE_PP_  (.CLK(outer_clk), .D(d[0]), .Q(q[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[1]$_DFFE_PP_  (.CLK(outer_clk), .D(d[1]), .Q(q[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[2]$_DFFE_PP_  (.CLK(outer_clk), .D(d[2]), .Q(q[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[3]$_DFFE_PP_  (.CLK(outer_clk), .D(d[3]), .Q(q[3]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[4]$_DFFE_PP_  (.CLK(outer_clk), .D(d[4]), .Q(q[4]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[5]$_DFFE_PP_  (.CLK(outer_clk), .D(d[5]), .Q(q[5]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[6]$_DFFE_PP_  (.CLK(outer_clk), .D(d[6]), .Q(q[6]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.wide_q[7]$_DFFE_PP_  (.CLK(outer_clk), .D(d[7]), .Q(q[7]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.narrow_q[0]$_DFFE_PP_  (.CLK(inner_clk), .D(d[8]), .Q(q[8]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.narrow_q[1]$_DFFE_PP_  (.CLK(inner_clk), .D(d[9]), .Q(q[9]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_demo.narrow_q[2]$_DFFE_PP_  (.CLK(inner_clk), .D(d[10]), .Q(q[10]), .RESET_B(1'b1));
endmodule
