// =============================================================================
// css_cdc_handshake.sv
// Toggle handshake crossing with held request and response
// =============================================================================

module css_cdc_handshake #(
  parameter int REQUEST_WIDTH  = 58,
  parameter int RESPONSE_WIDTH = 32
) (
  input  logic                      initiator_clk,
  input  logic                      initiator_rst_n,
  input  logic                      initiator_reset,
  input  logic                      request_start,
  input  logic [REQUEST_WIDTH-1:0]  request_data,
  output logic [REQUEST_WIDTH-1:0]  request_held,
  output logic                      response_done,
  output logic [RESPONSE_WIDTH-1:0] response_data,

  input  logic                      target_clk,
  input  logic                      target_rst_n,
  input  logic                      target_reset,
  output logic                      target_valid,
  output logic [REQUEST_WIDTH-1:0]  target_request,
  input  logic                      target_reply,
  input  logic [RESPONSE_WIDTH-1:0] target_response
);

  // A third stage behind each synchronizer makes a toggle arrive no earlier
  // than the other domain's reset, so the toggle that a reset clears is never
  // taken for a request or an acknowledge.
  logic                      request_toggle;
  logic                      request_busy;
  logic                      acknowledge_sync;
  logic                      acknowledge_late;
  logic                      acknowledge_seen;
  logic                      request_sync;
  logic                      request_late;
  logic                      request_seen;
  logic                      request_arrived;
  logic                      acknowledge_toggle;
  logic [RESPONSE_WIDTH-1:0] response_held;

  // ===========================================================================
  // Initiator half
  // ===========================================================================

  assign request_busy  = request_toggle != acknowledge_seen;
  assign response_done = (acknowledge_late != acknowledge_seen) && !initiator_reset;

  always_ff @(posedge initiator_clk or negedge initiator_rst_n) begin
    if (!initiator_rst_n) begin
      request_toggle   <= 1'b0;
      acknowledge_late <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else if (initiator_reset) begin
      request_toggle   <= 1'b0;
      acknowledge_late <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (request_start && !request_busy) begin
        request_toggle <= !request_toggle;
      end
      acknowledge_late <= acknowledge_sync;
      if (response_done) begin
        acknowledge_seen <= acknowledge_late;
      end
    end
  end

  // Held until the acknowledge returns
  always_ff @(posedge initiator_clk) begin
    if (request_start && !request_busy) begin
      request_held <= request_data;
    end
  end

  css_sync_ff u_acknowledge_sync (
    .clk   (initiator_clk),
    .rst_n (initiator_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // ===========================================================================
  // Target half
  // ===========================================================================

  assign request_arrived = (request_late != request_seen) && !target_reset;

  css_sync_ff u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      request_late       <= 1'b0;
      request_seen       <= 1'b0;
      target_valid       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (target_reset) begin
      request_late       <= 1'b0;
      request_seen       <= 1'b0;
      target_valid       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_late <= request_sync;
      target_valid <= request_arrived;
      if (request_arrived) begin
        request_seen <= request_late;
      end
      if (target_reply) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Request and response words
  always_ff @(posedge target_clk) begin
    if (request_arrived) begin
      target_request <= request_held;
    end
  end

  always_ff @(posedge target_clk) begin
    if (target_reply) begin
      response_held <= target_response;
    end
  end

  assign response_data = response_held;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // One request at a time
  always_ff @(posedge initiator_clk) begin
    if (request_start && !initiator_reset) begin
      assert (!request_busy)
        else $error("request started while the handshake is busy");
    end
  end

endmodule
