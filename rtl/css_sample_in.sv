// =============================================================================
// css_sample_in.sv
// Sample port registers, overrun filter and time base
// =============================================================================

module css_sample_in (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */ // rst_n also disables the assertions
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_pps,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] time_sec,
  output logic [24:0] time_smp,
  output logic        overrun
);

  logic        port_valid_q;
  logic [15:0] port_i_q;
  logic [15:0] port_q_q;
  logic        port_pps_q;
  logic [1:0]  holdoff_q;
  logic        accept;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_i_q   <= smp_i;
    port_q_q   <= smp_q;
    port_pps_q <= smp_pps;
  end

  // Overrun filter
  assign accept = port_valid_q && holdoff_q == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_q <= 2'd0;
      overrun   <= 1'b0;
    end else begin
      overrun <= port_valid_q && !accept;
      if (accept) begin
        holdoff_q <= 2'd3;
      end else if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end
    end
  end

  assign out_valid = accept;
  assign out_i     = port_i_q;
  assign out_q     = port_q_q;

  // Time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_sec <= 16'd0;
      time_smp <= 25'd0;
    end else if (accept) begin
      if (port_pps_q) begin
        time_sec <= time_sec + 16'd1;
        time_smp <= 25'd0;
      end else begin
        time_smp <= time_smp + 25'd1;
      end
    end
  end

  // Accepted samples are at least four clocks apart
  accept_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !out_valid || !($past(out_valid, 1) || $past(out_valid, 2) || $past(out_valid, 3)));

endmodule
