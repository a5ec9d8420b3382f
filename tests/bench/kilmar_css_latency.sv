// ============================================================================
// kilmar_css_latency.sv
// Bound probes of the latency after a frame's end
// ============================================================================

package kilmar_css_latency_pkg;

  // Time of the last capture write of each context's latest frame
  realtime frame_end[32];
  bit      frame_seen[32];

  // Shortest and longest latency by kind, in clk_sample cycles
  int      shortest[4] = '{default: 1_000_000_000};
  int      longest[4];
  int      samples[4];

  // Time at which the last bin of a frame reached the ionogram
  realtime last_bin_at;
  bit      last_bin_seen;

  localparam realtime SAMPLE_PERIOD = 7.8125;

  function automatic void note(input int kind, input int context_index, input realtime now);
    int cycles;
    if (!frame_seen[context_index])
      return;
    cycles = int'((now - frame_end[context_index]) / SAMPLE_PERIOD);
    samples[kind]++;
    if (cycles < shortest[kind]) shortest[kind] = cycles;
    if (cycles > longest[kind])  longest[kind]  = cycles;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Frame ends at the capture writer
// ----------------------------------------------------------------------------

module kilmar_css_latency_capture #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       last_write_q,
  input logic [8:7] slot
);

  import kilmar_css_latency_pkg::*;

  // last_write_q rises one clock after the last write
  always @(posedge clk) begin
    if (rst_n && last_write_q) begin
      frame_end[LANE * 4 + int'(slot)]  = $realtime - SAMPLE_PERIOD;
      frame_seen[LANE * 4 + int'(slot)] = 1'b1;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Results at the lock unit and the last bin at the ionogram
// ----------------------------------------------------------------------------

module kilmar_css_latency_detector (
  input logic       clk,
  input logic       rst_n,
  input logic       sr_valid,
  input logic [4:0] sr_ctx,
  input logic       tr_valid,
  input logic [4:0] tr_ctx,
  input logic       pw_valid,
  input logic [4:0] pw_ctx,
  input logic [7:0] pw_bin
);

  import kilmar_css_latency_pkg::*;

  always @(posedge clk) begin
    if (rst_n && sr_valid)
      note(0, int'(sr_ctx), $realtime);
    if (rst_n && tr_valid)
      note(0, int'(tr_ctx), $realtime);
    if (rst_n && pw_valid && pw_bin == 8'd255) begin
      note(1, int'(pw_ctx), $realtime);
      last_bin_at   = $realtime;
      last_bin_seen = 1'b1;
    end
  end

  final begin
    $display("LATENCY result: %0d frames, %0d to %0d clk_sample cycles", samples[0], shortest[0], longest[0]);
    $display("LATENCY last bin to the ionogram: %0d frames, %0d to %0d clk_sample cycles",
             samples[1], shortest[1], longest[1]);
    $display("LATENCY last bin at the ionogram to its write: %0d frames, %0d to %0d clk_sample cycles",
             samples[3], shortest[3], longest[3]);
    $display("LATENCY header in ROW_HEADER, row FIFO empty: %0d rows, %0d to %0d clk_sample cycles",
             samples[2], shortest[2], longest[2]);
  end

endmodule

// ----------------------------------------------------------------------------
// Write of a frame's last bin in the ionogram
// ----------------------------------------------------------------------------

module kilmar_css_latency_ionogram (
  input logic clk,
  input logic rst_n,
  input logic frame_end
);

  import kilmar_css_latency_pkg::*;

  int cycles;

  always @(posedge clk) begin
    if (rst_n && frame_end && last_bin_seen) begin
      cycles = int'(($realtime - last_bin_at) / SAMPLE_PERIOD);
      samples[3]++;
      if (cycles < shortest[3]) shortest[3] = cycles;
      if (cycles > longest[3])  longest[3]  = cycles;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Row headers that the host sees
// ----------------------------------------------------------------------------

// A row counts only where ROW_HEADER showed no row before it, so the row
// found a free bank and did not wait for a release.
module kilmar_css_latency_rows (
  input logic        clk,
  input logic        rst_n,
  input logic        row_valid,
  input logic [15:0] row_header
);

  import kilmar_css_latency_pkg::*;

  logic row_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
      if (row_valid && !row_valid_q)
        note(2, int'(row_header[7:3]), $realtime);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind css_lane_capture kilmar_css_latency_capture #(.LANE(LANE)) u_latency_capture (
  .clk          (clk),
  .rst_n        (rst_n),
  .last_write_q (last_write_q),
  .slot         (ram_addr[8:7])
);

bind css_detector kilmar_css_latency_detector u_latency_detector (
  .clk      (clk),
  .rst_n    (rst_n),
  .sr_valid (sr_valid),
  .sr_ctx   (sr_ctx),
  .tr_valid (tr_valid),
  .tr_ctx   (tr_ctx),
  .pw_valid (pw_valid),
  .pw_ctx   (pw_ctx),
  .pw_bin   (pw_bin)
);

bind css_ionogram kilmar_css_latency_ionogram u_latency_ionogram (
  .clk       (clk),
  .rst_n     (rst_n),
  .frame_end (frame_end)
);

bind css_row_fifo kilmar_css_latency_rows u_latency_rows (
  .clk        (clk),
  .rst_n      (rst_n),
  .row_valid  (row_valid),
  .row_header (row_header)
);
