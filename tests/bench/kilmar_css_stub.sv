// ============================================================================
// kilmar_css_stub.sv
// Port-only stand-in of the scanner for bench builds
// ============================================================================

module kilmar_css #(
  parameter int LANES = 6
) (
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

  assign ahb_hrdata    = 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign irq           = 1'b0;
  assign scan_out      = 32'd0;

endmodule
