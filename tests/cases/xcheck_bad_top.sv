// =============================================================================
// xcheck_bad_top.sv
// Deliberately bad top: an interrupt without a reset
// =============================================================================

module xcheck_bad_top (
  input  logic        clk_sample,
  input  logic        clk_fabric,
  input  logic        rst_sample_n,
  input  logic        rst_fabric_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_pps,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic irq_unused;
  logic held_q;

  kilmar_css u_real (
    .clk_sample, .clk_fabric, .rst_sample_n, .rst_fabric_n,
    .smp_valid, .smp_i, .smp_q, .smp_pps,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .irq (irq_unused),
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // A register that holds its power-up value
  always_ff @(posedge clk_fabric)
    held_q <= held_q;

  assign irq = held_q;

endmodule
