// =============================================================================
// leaky_pieces.sv
// New logic of the leaky revision, grafted onto the base
// =============================================================================

// Each port names what it joins in the base database. Inputs: reg:R, the
// output of register R (R[i] for bit i); port:P, an input port; d:R, what
// drives register R's data pin now; enable:R, the load enable of register R.
// Outputs: d:R drives register R's data pin; loads:R takes the loads of
// register R's output that lead to the changed registers alone.

// Old value of a row bin as the adder stage takes it. The revision takes the
// leak off in the adder's own sum; here it is taken off ahead of the base's
// adder, which gives the same sum.
module leaky_select (
  (* graft = "reg:u_ionogram.old_q" *)                 input  logic [31:0] old_q,
  (* graft = "reg:u_ionogram.u_leaky_sync.stage2_q" *) input  logic        leaky_s,
  (* graft = "loads:u_ionogram.old_q" *)               output logic [31:0] old_effective
);

  assign old_effective = leaky_s ? old_q - (old_q >> 3) : old_q;

endmodule

// CTRL read back: LEAKY in bit 1, which read 0 in the base
module leaky_read (
  (* graft = "d:u_host.hrdata_q[1]" *)     input  logic        data_old,
  (* graft = "reg:u_host.leaky" *)         input  logic        leaky,
  (* graft = "reg:u_host.state" *)         input  logic [2:0]  state,
  (* graft = "port:ahb_hsel" *)            input  logic        hsel,
  (* graft = "port:ahb_htrans" *)          input  logic [1:0]  htrans,
  (* graft = "port:ahb_hready" *)          input  logic        hready,
  (* graft = "port:ahb_hwrite" *)          input  logic        hwrite,
  (* graft = "port:ahb_haddr" *)           input  logic [11:0] haddr,
  (* graft = "port:ahb_hsize" *)           input  logic [2:0]  hsize,
  (* graft = "d:u_host.hrdata_q[1]" *)     output logic        data_new
);

  logic control_read;

  // An accepted, unrefused read of CTRL in the idle state
  assign control_read = state == 3'd0 && hsel && htrans[1] && hready && !hwrite
                        && haddr == 12'h004 && hsize == 3'd2;

  assign data_new = data_old | (control_read & leaky);

endmodule
