// =============================================================================
// css_lane_cic.sv
// Pruned CIC integrators and combs of four contexts
// =============================================================================

module css_lane_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [17:0] mixed_i,
  input  logic [17:0] mixed_q,
  input  logic [3:1]  integrate,
  input  logic [3:1]  integrate_clear,
  input  logic        comb_window,
  input  logic        comb_dump,
  input  logic        comb_fresh,
  output logic [44:0] comb_i,
  output logic [44:0] comb_q
);

  // ===========================================================================
  // Integrators
  // ===========================================================================

  // Entry 0 of each ring holds the context just updated. A cleared context
  // adds into zero instead of its old sum.
  logic [3:0][59:0] integrator1_i_q;
  logic [3:0][59:0] integrator1_q_q;
  logic [3:0][51:0] integrator2_i_q;
  logic [3:0][51:0] integrator2_q_q;
  logic [3:0][44:0] integrator3_i_q;
  logic [3:0][44:0] integrator3_q_q;

  logic [59:0] integrator1_i_base;
  logic [59:0] integrator1_q_base;
  logic [51:0] integrator2_i_base;
  logic [51:0] integrator2_q_base;
  logic [44:0] integrator3_i_base;
  logic [44:0] integrator3_q_base;
  logic [59:0] integrator1_i_next;
  logic [59:0] integrator1_q_next;
  logic [51:0] integrator2_i_next;
  logic [51:0] integrator2_q_next;
  logic [44:0] integrator3_i_next;
  logic [44:0] integrator3_q_next;

  always_comb begin
    integrator1_i_base = integrate_clear[1] ? 60'd0 : integrator1_i_q[3];
    integrator1_q_base = integrate_clear[1] ? 60'd0 : integrator1_q_q[3];
    integrator2_i_base = integrate_clear[2] ? 52'd0 : integrator2_i_q[3];
    integrator2_q_base = integrate_clear[2] ? 52'd0 : integrator2_q_q[3];
    integrator3_i_base = integrate_clear[3] ? 45'd0 : integrator3_i_q[3];
    integrator3_q_base = integrate_clear[3] ? 45'd0 : integrator3_q_q[3];

    integrator1_i_next = integrator1_i_base + {{42{mixed_i[17]}}, mixed_i};
    integrator1_q_next = integrator1_q_base + {{42{mixed_q[17]}}, mixed_q};
    integrator2_i_next = integrator2_i_base + integrator1_i_q[0][59:8];
    integrator2_q_next = integrator2_q_base + integrator1_q_q[0][59:8];
    integrator3_i_next = integrator3_i_base + integrator2_i_q[0][51:7];
    integrator3_q_next = integrator3_q_base + integrator2_q_q[0][51:7];
  end

  always_ff @(posedge clk) begin
    if (integrate[1]) begin
      integrator1_i_q <= {integrator1_i_q[2:0], integrator1_i_next};
      integrator1_q_q <= {integrator1_q_q[2:0], integrator1_q_next};
    end
    if (integrate[2]) begin
      integrator2_i_q <= {integrator2_i_q[2:0], integrator2_i_next};
      integrator2_q_q <= {integrator2_q_q[2:0], integrator2_q_next};
    end
    if (integrate[3]) begin
      integrator3_i_q <= {integrator3_i_q[2:0], integrator3_i_next};
      integrator3_q_q <= {integrator3_q_q[2:0], integrator3_q_next};
    end
  end

  // ===========================================================================
  // Combs
  // ===========================================================================

  // The comb delays are kept as I3_prev, C1_prev and the sum
  // K = I3_prev + C1_prev + C2_prev, so that C3 = I3 - K takes one subtraction.
  // At a dump, entry 0 takes I3, C1 and the old C1_prev, and K = I3 + 2 * C1 -
  // C1_prev is formed as the entry moves to entry 1.
  logic comb_enable_q;
  logic comb_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_enable_q <= 1'b0;
    end else begin
      comb_enable_q <= comb_window;
    end
  end

  css_clock_gate u_comb_gate (
    .clk     (clk),
    .enable  (comb_enable_q),
    .test_en (test_en),
    .gclk    (comb_clk)
  );

  logic [3:0][44:0] prev_i3_i_q;
  logic [3:0][44:0] prev_i3_q_q;
  logic [3:0][44:0] prev_c1_i_q;
  logic [3:0][44:0] prev_c1_q_q;
  logic [3:0][44:0] prev_sum_i_q;
  logic [3:0][44:0] prev_sum_q_q;
  logic             settle_q;

  logic [44:0] prev_i3_i;
  logic [44:0] prev_i3_q;
  logic [44:0] prev_c1_i;
  logic [44:0] prev_c1_q;
  logic [44:0] prev_sum_i;
  logic [44:0] prev_sum_q;
  logic [44:0] prev_i3_i_head;
  logic [44:0] prev_i3_q_head;
  logic [44:0] prev_c1_i_head;
  logic [44:0] prev_c1_q_head;
  logic [44:0] prev_sum_i_head;
  logic [44:0] prev_sum_q_head;
  logic [44:0] prev_sum_i_settled;
  logic [44:0] prev_sum_q_settled;

  always_comb begin
    prev_i3_i  = comb_fresh ? 45'd0 : prev_i3_i_q[3];
    prev_i3_q  = comb_fresh ? 45'd0 : prev_i3_q_q[3];
    prev_c1_i  = comb_fresh ? 45'd0 : prev_c1_i_q[3];
    prev_c1_q  = comb_fresh ? 45'd0 : prev_c1_q_q[3];
    prev_sum_i = comb_fresh ? 45'd0 : prev_sum_i_q[3];
    prev_sum_q = comb_fresh ? 45'd0 : prev_sum_q_q[3];

    prev_i3_i_head  = prev_i3_i_q[3];
    prev_i3_q_head  = prev_i3_q_q[3];
    prev_c1_i_head  = prev_c1_i_q[3];
    prev_c1_q_head  = prev_c1_q_q[3];
    prev_sum_i_head = prev_sum_i_q[3];
    prev_sum_q_head = prev_sum_q_q[3];
    if (comb_dump) begin
      prev_i3_i_head  = integrator3_i_q[0];
      prev_i3_q_head  = integrator3_q_q[0];
      prev_c1_i_head  = integrator3_i_q[0] - prev_i3_i;
      prev_c1_q_head  = integrator3_q_q[0] - prev_i3_q;
      prev_sum_i_head = prev_c1_i;
      prev_sum_q_head = prev_c1_q;
    end

    prev_sum_i_settled = prev_sum_i_q[0];
    prev_sum_q_settled = prev_sum_q_q[0];
    if (settle_q) begin
      prev_sum_i_settled = prev_i3_i_q[0] + {prev_c1_i_q[0][43:0], 1'b0} - prev_sum_i_q[0];
      prev_sum_q_settled = prev_i3_q_q[0] + {prev_c1_q_q[0][43:0], 1'b0} - prev_sum_q_q[0];
    end
  end

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= comb_dump;
    end
  end

  always_ff @(posedge comb_clk) begin
    prev_i3_i_q  <= {prev_i3_i_q[2:0], prev_i3_i_head};
    prev_i3_q_q  <= {prev_i3_q_q[2:0], prev_i3_q_head};
    prev_c1_i_q  <= {prev_c1_i_q[2:0], prev_c1_i_head};
    prev_c1_q_q  <= {prev_c1_q_q[2:0], prev_c1_q_head};
    prev_sum_i_q <= {prev_sum_i_q[2:1], prev_sum_i_settled, prev_sum_i_head};
    prev_sum_q_q <= {prev_sum_q_q[2:1], prev_sum_q_settled, prev_sum_q_head};

    comb_i <= integrator3_i_q[0] - prev_sum_i;
    comb_q <= integrator3_q_q[0] - prev_sum_q;
  end

endmodule
