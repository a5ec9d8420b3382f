// =============================================================================
// css_xform_butterfly.sv
// Radix-2 DIF butterfly in four register stages
// =============================================================================

module css_xform_butterfly (
  input  logic        clk,
  input  logic [31:0] u,
  input  logic [31:0] v,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  output logic [31:0] x_a,
  output logic [31:0] x_b
);

  // Stage A: half sum and difference
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic signed [15:0] half_sum_re;
  logic signed [15:0] half_sum_im;

  logic [15:0]        sum_re_a;
  logic [15:0]        sum_im_a;
  logic signed [16:0] diff_re_a;
  logic signed [16:0] diff_im_a;
  logic signed [15:0] w_re_a;
  logic signed [15:0] w_im_a;

  assign u_re        = u[15:0];
  assign u_im        = u[31:16];
  assign v_re        = v[15:0];
  assign v_im        = v[31:16];
  assign half_sum_re = 16'((17'(u_re) + 17'(v_re) + 17'sd1) >>> 1);
  assign half_sum_im = 16'((17'(u_im) + 17'(v_im) + 17'sd1) >>> 1);

  always_ff @(posedge clk) begin
    sum_re_a  <= half_sum_re;
    sum_im_a  <= half_sum_im;
    diff_re_a <= 17'(u_re) - 17'(v_re);
    diff_im_a <= 17'(u_im) - 17'(v_im);
    w_re_a    <= w_re;
    w_im_a    <= w_im;
  end

  // Stage B: 17 x 8 partial products, twiddle split into a signed high
  // byte and an unsigned low byte
  logic [15:0]        sum_re_b;
  logic [15:0]        sum_im_b;
  logic signed [24:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] ri_high;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_high;
  logic signed [24:0] ir_low;

  function automatic logic signed [24:0] times_high(logic signed [16:0] value,
                                                    logic signed [7:0]  high);
    return 25'(value * high);
  endfunction

  function automatic logic signed [24:0] times_low(logic signed [16:0] value,
                                                   logic [7:0]         low);
    return 25'(value * signed'({1'b0, low}));
  endfunction

  always_ff @(posedge clk) begin
    sum_re_b <= sum_re_a;
    sum_im_b <= sum_im_a;
    rr_high  <= times_high(diff_re_a, w_re_a[15:8]);
    rr_low   <= times_low(diff_re_a, w_re_a[7:0]);
    ii_high  <= times_high(diff_im_a, w_im_a[15:8]);
    ii_low   <= times_low(diff_im_a, w_im_a[7:0]);
    ri_high  <= times_high(diff_re_a, w_im_a[15:8]);
    ri_low   <= times_low(diff_re_a, w_im_a[7:0]);
    ir_high  <= times_high(diff_im_a, w_re_a[15:8]);
    ir_low   <= times_low(diff_im_a, w_re_a[7:0]);
  end

  // Stage C: full products
  logic [15:0]        sum_re_c;
  logic [15:0]        sum_im_c;
  logic signed [31:0] rr_c;
  logic signed [31:0] ii_c;
  logic signed [31:0] ri_c;
  logic signed [31:0] ir_c;

  always_ff @(posedge clk) begin
    sum_re_c <= sum_re_b;
    sum_im_c <= sum_im_b;
    rr_c     <= (32'(rr_high) <<< 8) + 32'(rr_low);
    ii_c     <= (32'(ii_high) <<< 8) + 32'(ii_low);
    ri_c     <= (32'(ri_high) <<< 8) + 32'(ri_low);
    ir_c     <= (32'(ir_high) <<< 8) + 32'(ir_low);
  end

  // Stage D: complex product
  logic [15:0]        sum_re_d;
  logic [15:0]        sum_im_d;
  logic [17:0]        t_re_d;
  logic [17:0]        t_im_d;

  always_ff @(posedge clk) begin
    sum_re_d <= sum_re_c;
    sum_im_d <= sum_im_c;
    t_re_d   <= 18'((33'(rr_c) - 33'(ii_c)) >>> 15);
    t_im_d   <= 18'((33'(ri_c) + 33'(ir_c)) >>> 15);
  end

  // Round at bit 15 and saturate, into the bank write registers
  function automatic logic [15:0] round_sat(logic [17:0] value);
    logic signed [16:0] rounded;
    rounded = value[17:1] + 17'(value[0]);
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign x_a = {sum_im_d, sum_re_d};
  assign x_b = {round_sat(t_im_d), round_sat(t_re_d)};

endmodule
