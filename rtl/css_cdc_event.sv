// =============================================================================
// css_cdc_event.sv
// Event pulses crossing as toggles
// =============================================================================

module css_cdc_event #(
  parameter int WIDTH   = 1,
  parameter int SPACING = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_pulse,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_pulse
);

  logic [WIDTH-1:0] toggle;
  logic [WIDTH-1:0] toggle_sync;
  logic [WIDTH-1:0] toggle_late;
  logic [WIDTH-1:0] toggle_seen;

  // ===========================================================================
  // Source half
  // ===========================================================================

  if (SPACING > 1) begin : g_spaced

    // A faster source holds each toggle level for two of its clocks, longer
    // than one destination clock. Events in between are merged.
    logic [WIDTH-1:0] pending;
    logic [WIDTH-1:0] recent;
    logic [WIDTH-1:0] fire;

    assign fire = (source_pulse | pending) & ~recent;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        toggle  <= '0;
        pending <= '0;
        recent  <= '0;
      end else if (source_reset) begin
        toggle  <= '0;
        pending <= '0;
        recent  <= '0;
      end else begin
        toggle  <= toggle ^ fire;
        pending <= (source_pulse | pending) & recent;
        recent  <= fire;
      end
    end

  end else begin : g_direct

    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        toggle <= '0;
      end else if (source_reset) begin
        toggle <= '0;
      end else begin
        toggle <= toggle ^ source_pulse;
      end
    end

  end

  // ===========================================================================
  // Destination half
  // ===========================================================================

  for (genvar b = 0; b < WIDTH; b++) begin : g_sync
    css_sync_ff u_sync (
      .clk   (destination_clk),
      .rst_n (destination_rst_n),
      .d     (toggle[b]),
      .q     (toggle_sync[b])
    );
  end

  // The third stage keeps a toggle cleared by the source reset behind that
  // reset, so it raises no false event
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      toggle_late <= '0;
      toggle_seen <= '0;
    end else if (destination_reset) begin
      toggle_late <= '0;
      toggle_seen <= '0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
    end
  end

  assign destination_pulse = (toggle_late ^ toggle_seen) & {WIDTH{!destination_reset}};

endmodule
