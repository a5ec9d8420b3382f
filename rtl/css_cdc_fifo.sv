// =============================================================================
// css_cdc_fifo.sv
// Word FIFO between clocks with Gray-coded pointers
// =============================================================================

module css_cdc_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH         = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic [DEPTH-1:0][WIDTH-1:0]  storage;

  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     write_pointer_next;
  logic [POINTER_WIDTH-1:0]     write_gray;
  logic [POINTER_WIDTH-1:0]     write_gray_sync;
  logic [POINTER_WIDTH-1:0]     write_gray_late;
  logic                         push;
  logic                         full;

  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer_next;
  logic [POINTER_WIDTH-1:0]     read_gray;
  logic [POINTER_WIDTH-1:0]     read_gray_sync;
  logic [POINTER_WIDTH-1:0]     read_gray_late;
  logic                         pop;
  logic                         empty;

  // ===========================================================================
  // Write half
  // ===========================================================================

  assign full = write_gray == {~read_gray_late[POINTER_WIDTH-1 -: 2], read_gray_late[POINTER_WIDTH-3:0]};
  assign write_ready = !full && !write_reset;
  assign push = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // ===========================================================================
  // Read half
  // ===========================================================================

  assign empty = read_gray == write_gray_late;
  assign read_valid = !empty && !read_reset;
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign pop = read_valid && read_ready;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ===========================================================================
  // Pointer synchronizers
  // ===========================================================================

  for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_pointer_sync
    css_sync_ff u_write_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );

    css_sync_ff u_read_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  // The third stage keeps a pointer that the other domain's reset clears
  // behind that reset, so no code that never existed is compared
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late <= '0;
    end else if (read_reset) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_sync;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_late <= '0;
    end else if (write_reset) begin
      read_gray_late <= '0;
    end else begin
      read_gray_late <= read_gray_sync;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // One Gray bit changes per push or pop
  always_ff @(posedge write_clk) begin
    if (push) begin
      assert ($countones(write_gray ^ write_pointer_next ^ (write_pointer_next >> 1)) == 1)
        else $error("write pointer moved by more than one Gray step");
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      assert ($countones(read_gray ^ read_pointer_next ^ (read_pointer_next >> 1)) == 1)
        else $error("read pointer moved by more than one Gray step");
    end
  end

endmodule
