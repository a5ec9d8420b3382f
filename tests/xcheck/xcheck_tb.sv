// =============================================================================
// xcheck_tb.sv
// Four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk_sample;
  logic        clk_fabric;
  logic        rst_sample_n;
  logic        rst_fabric_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_pps;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  `XCHECK_DUT dut (.*);

  // Clocks
  initial clk_sample = 1'b0;
  always #3.90625 clk_sample = ~clk_sample;
  initial clk_fabric = 1'b0;
  always #5.0 clk_fabric = ~clk_fabric;

  // Inputs idle, resets held for the minimum length
  initial begin
    smp_valid    = 1'b0;
    smp_i        = 16'd0;
    smp_q        = 16'd0;
    smp_pps      = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = 12'd0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hburst   = 3'd0;
    ahb_hprot    = 4'd0;
    ahb_hwdata   = 32'd0;
    ahb_hready   = 1'b1;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = 32'd0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    #400;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
  end

  // Every output known from the end of reset on. In a netlist the scan
  // outputs are the chains' last flip-flops, which need no reset, so only
  // the functional outputs are held there.
`ifdef XCHECK_NETLIST
  wire [31:0] scan_checked = '0;
`else
  wire [31:0] scan_checked = scan_out;
`endif

  int errors;
  initial begin
    errors = 0;
    #440;
    repeat (400) begin
      @(negedge clk_fabric);
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq, ahb_hrdata, scan_checked})) begin
        errors++;
        if (errors <= 5)
          $display("XCHECK unknown output at %0t: hreadyout=%b hresp=%b irq=%b hrdata=%h scan_out=%h", $time, ahb_hreadyout, ahb_hresp, irq, ahb_hrdata, scan_out);
      end
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d cycles with an unknown output", errors);
    $finish;
  end

endmodule
