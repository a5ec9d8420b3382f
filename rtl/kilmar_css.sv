// =============================================================================
// kilmar_css.sv
// Chirp sounder scanner top level
// =============================================================================

module kilmar_css #(
  parameter int LANES = 3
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
  /* verilator lint_off UNUSEDSIGNAL */
  // Bursts are served as single transfers and protection is not checked
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched by the flow, which connects these
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [31:0] scan_out
);

  localparam int CTX   = 4 * LANES;
  localparam int NORTH = (LANES + 1) / 2;

  // Resets
  logic                  sample_rst_n;
  logic                  fabric_rst_n;
  logic                  fabric_released;
  logic                  sample_released;
  logic                  sample_running;
  logic                  sample_crossing_reset;
  logic                  fabric_crossing_reset;

  // Sample broadcast
  logic                  sample_valid;
  logic [15:0]           sample_i;
  logic [15:0]           sample_q;
  logic [15:0]           time_sec;
  logic [24:0]           time_smp;
  logic                  overrun;
  logic                  north_valid;
  logic [15:0]           north_i;
  logic [15:0]           north_q;
  logic                  south_valid;
  logic [15:0]           south_i;
  logic [15:0]           south_q;

  // Lanes and capture read bus
  logic [CTX-1:0]        lane_req;
  logic [6*CTX-1:0]      lane_tags;
  logic [LANES-1:0]      lane_rd_valid;
  logic [LANES-1:0][63:0] lane_rd_data;
  logic [LANES-1:0]      lane_drop;

  // Stagger reference, driven by lane 0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][13:0] lane_search_index;
  logic [LANES-1:0][7:0]  lane_search_point;
  logic [LANES-1:0][13:0] lane_search_limit;
  logic [LANES-1:0][13:0] lane_track_index;
  logic [LANES-1:0][7:0]  lane_track_point;
  logic [LANES-1:0][13:0] lane_track_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0]           north_bus;
  logic [63:0]           south_bus;
  logic                  north_rd_valid;
  logic [63:0]           north_rd_data;
  logic                  south_rd_valid;
  logic [63:0]           south_rd_data;
  logic                  xform_rd_valid;
  logic [63:0]           xform_rd_data;
  logic                  grant_valid;
  logic [4:0]            grant_ctx;

  // Transform to detector
  logic                  bin_valid;
  logic [4:0]            bin_ctx;
  logic [5:0]            bin_tag;
  logic [7:0]            bin_number;
  logic [15:0]           bin_i;
  logic [15:0]           bin_q;
  logic                  frame_done;

  // Detector results
  logic                  pw_valid;
  logic [4:0]            pw_ctx;
  logic [5:0]            pw_tag;
  logic [7:0]            pw_bin;
  logic [23:0]           pw_power;
  logic                  sr_valid;
  logic [4:0]            sr_ctx;
  logic [2:0]            sr_count;
  logic [31:0]           sr_bin;
  logic [63:0]           sr_sum;
  logic [15:0]           sr_floor;
  logic                  tr_valid;
  logic [4:0]            tr_ctx;
  logic [7:0]            tr_offset;
  logic [12:0]           tr_pm;
  logic [12:0]           tr_p0;
  logic [12:0]           tr_pp;
  logic                  tr_above;

  // Lock unit
  logic                  cmd_valid;
  logic [4:0]            cmd_ctx;
  logic                  cmd_reload;
  logic                  cmd_track;
  logic [47:0]           cmd_f;
  logic [47:0]           cmd_r;
  logic [CTX-1:0]        link_valid;
  logic [3*CTX-1:0]      link_id;
  logic                  close_valid;
  logic [2:0]            close_link;
  logic                  freed_valid;
  logic [2:0]            freed_link;
  logic                  ev_detect;
  logic                  ev_lost;
  logic                  ev_no_link;
  logic [4:0]            st_ctx;
  logic [2:0]            st_word;
  logic [31:0]           st_data;

  // Ionogram
  logic                  wf_valid;
  logic [32:0]           wf_data;
  logic                  wf_ready;
  logic                  ev_skip;
  logic                  credit;
  logic                  row_stored;

  // Sample copy of the configuration
  logic                  run;
  logic [13:0]           ratio_search;
  logic [13:0]           ratio_track;
  logic [4:0]            det_shift;
  logic [7:0]            thresh_factor;
  logic [4:0]            track_window;
  logic [7:0]            lock_loss_frames;
  logic [7:0]            row_frames;
  logic [15:0]           offset_count;
  logic [47:0]           offset_base;
  logic [47:0]           offset_step;
  logic [383:0]          rates;
  logic [5:0]            sample_events;

  // Crossings
  logic                  request_start;
  logic [57:0]           request;
  logic [57:0]           request_held;
  logic                  response_done;
  logic [31:0]           response_data;
  logic                  config_valid;
  logic [57:0]           config_request;
  logic                  config_reply;
  logic [31:0]           config_reply_data;
  logic [5:0]            fabric_events;
  logic                  word_valid;
  logic [32:0]           word_data;

  // Row FIFO
  logic                  row_valid;
  logic [15:0]           row_header;
  logic                  data_valid;
  logic                  data_empty;
  logic [31:0]           data_word;
  logic                  data_take;
  logic                  row_pop;
  logic                  released;
  logic                  stored;

  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  css_reset_sync u_sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_en   (scan_mode),
    .rst_out_n (sample_rst_n)
  );

  css_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_en   (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Each half of a crossing is also held by the other domain's reset,
  // brought over synchronously so the running domain sees no async edge
  css_sync_ff u_fabric_reset_sync (
    .clk   (clk_sample),
    .rst_n (sample_rst_n),
    .d     (fabric_rst_n),
    .q     (fabric_released)
  );

  css_sync_ff u_sample_reset_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (sample_rst_n),
    .q     (sample_released)
  );

  // Starts from "running" after a fabric reset, so STATUS.SAMPLE_RESET
  // records only a reset of the sample domain
  css_sync_ff #(
    .RESET_VALUE (1'b1)
  ) u_sample_running_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (sample_rst_n),
    .q     (sample_running)
  );

  assign sample_crossing_reset = !fabric_released;
  assign fabric_crossing_reset = !sample_released;

  // ===========================================================================
  // Sample input and broadcast
  // ===========================================================================

  css_sample_in u_sample_in (
    .clk       (clk_sample),
    .rst_n     (sample_rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_pps   (smp_pps),
    .out_valid (sample_valid),
    .out_i     (sample_i),
    .out_q     (sample_q),
    .time_sec  (time_sec),
    .time_smp  (time_smp),
    .overrun   (overrun)
  );

  // One register for each band, north and south of the center
  always_ff @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= sample_valid;
      south_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk_sample) begin
    north_i <= sample_i;
    north_q <= sample_q;
    south_i <= sample_i;
    south_q <= sample_q;
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    css_lane #(
      .LANES (LANES),
      .LANE  (L)
    ) u_lane (
      .clk                    (clk_sample),
      .rst_n                  (sample_rst_n),
      .test_en                (scan_mode),
      .run                    (run),
      .in_valid               (L < NORTH ? north_valid : south_valid),
      .in_i                   (L < NORTH ? north_i : south_i),
      .in_q                   (L < NORTH ? north_q : south_q),
      .ratio_search           (ratio_search),
      .ratio_track            (ratio_track),
      .shared_search_index    (lane_search_index[0]),
      .shared_search_point    (lane_search_point[0]),
      .shared_search_limit    (lane_search_limit[0]),
      .shared_track_index     (lane_track_index[0]),
      .shared_track_point     (lane_track_point[0]),
      .shared_track_limit     (lane_track_limit[0]),
      .cmd_valid              (cmd_valid),
      .cmd_ctx                (cmd_ctx),
      .cmd_reload             (cmd_reload),
      .cmd_track              (cmd_track),
      .cmd_f                  (cmd_f),
      .cmd_r                  (cmd_r),
      .req                    (lane_req[4*L +: 4]),
      .tags                   (lane_tags[24*L +: 24]),
      .grant_valid            (grant_valid),
      .grant_ctx              (grant_ctx),
      .rd_valid               (lane_rd_valid[L]),
      .rd_data                (lane_rd_data[L]),
      .drop                   (lane_drop[L]),
      .reference_search_index (lane_search_index[L]),
      .reference_search_point (lane_search_point[L]),
      .reference_search_limit (lane_search_limit[L]),
      .reference_track_index  (lane_track_index[L]),
      .reference_track_point  (lane_track_point[L]),
      .reference_track_limit  (lane_track_limit[L])
    );
  end

  // ===========================================================================
  // Capture read bus
  // ===========================================================================

  // AND-OR of the lanes with one register stage a band, then the center
  always_ff @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      north_rd_valid <= 1'b0;
      south_rd_valid <= 1'b0;
      xform_rd_valid <= 1'b0;
    end else begin
      north_rd_valid <= |lane_rd_valid[NORTH-1:0];
      south_rd_valid <= |lane_rd_valid[LANES-1:NORTH];
      xform_rd_valid <= north_rd_valid || south_rd_valid;
    end
  end

  always_comb begin
    north_bus = '0;
    south_bus = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < NORTH) begin
        north_bus = north_bus | (lane_rd_data[lane] & {64{lane_rd_valid[lane]}});
      end else begin
        south_bus = south_bus | (lane_rd_data[lane] & {64{lane_rd_valid[lane]}});
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    north_rd_data <= north_bus;
    south_rd_data <= south_bus;
    xform_rd_data <= north_rd_data | south_rd_data;
  end

  // ===========================================================================
  // Transform, detector, lock and ionogram
  // ===========================================================================

  css_xform #(
    .LANES (LANES)
  ) u_xform (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_en     (scan_mode),
    .run         (run),
    .req         (lane_req),
    .tags        (lane_tags),
    .grant_valid (grant_valid),
    .grant_ctx   (grant_ctx),
    .rd_valid    (xform_rd_valid),
    .rd_data     (xform_rd_data),
    .out_valid   (bin_valid),
    .out_ctx     (bin_ctx),
    .out_tag     (bin_tag),
    .out_bin     (bin_number),
    .out_i       (bin_i),
    .out_q       (bin_q),
    .frame_done  (frame_done)
  );

  css_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk           (clk_sample),
    .rst_n         (sample_rst_n),
    .test_en       (scan_mode),
    .run           (run),
    .det_shift     (det_shift),
    .thresh_factor (thresh_factor),
    .track_window  (track_window),
    .in_valid      (bin_valid),
    .in_ctx        (bin_ctx),
    .in_tag        (bin_tag),
    .in_bin        (bin_number),
    .in_i          (bin_i),
    .in_q          (bin_q),
    .pw_valid      (pw_valid),
    .pw_ctx        (pw_ctx),
    .pw_tag        (pw_tag),
    .pw_bin        (pw_bin),
    .pw_power      (pw_power),
    .sr_valid      (sr_valid),
    .sr_ctx        (sr_ctx),
    .sr_count      (sr_count),
    .sr_bin        (sr_bin),
    .sr_sum        (sr_sum),
    .sr_floor      (sr_floor),
    .tr_valid      (tr_valid),
    .tr_ctx        (tr_ctx),
    .tr_offset     (tr_offset),
    .tr_pm         (tr_pm),
    .tr_p0         (tr_p0),
    .tr_pp         (tr_pp),
    .tr_above      (tr_above)
  );

  css_lock #(
    .LANES (LANES)
  ) u_lock (
    .clk              (clk_sample),
    .rst_n            (sample_rst_n),
    .test_en          (scan_mode),
    .run              (run),
    .offset_count     (offset_count),
    .offset_base      (offset_base),
    .offset_step      (offset_step),
    .rates            (rates),
    .ratio_search     (ratio_search),
    .ratio_track      (ratio_track),
    .lock_loss_frames (lock_loss_frames),
    .sr_valid         (sr_valid),
    .sr_ctx           (sr_ctx),
    .sr_count         (sr_count),
    .sr_bin           (sr_bin),
    .sr_sum           (sr_sum),
    .sr_floor         (sr_floor),
    .tr_valid         (tr_valid),
    .tr_ctx           (tr_ctx),
    .tr_offset        (tr_offset),
    .tr_pm            (tr_pm),
    .tr_p0            (tr_p0),
    .tr_pp            (tr_pp),
    .tr_above         (tr_above),
    .cmd_valid        (cmd_valid),
    .cmd_ctx          (cmd_ctx),
    .cmd_reload       (cmd_reload),
    .cmd_track        (cmd_track),
    .cmd_f            (cmd_f),
    .cmd_r            (cmd_r),
    .link_valid       (link_valid),
    .link_id          (link_id),
    .close_valid      (close_valid),
    .close_link       (close_link),
    .freed_valid      (freed_valid),
    .freed_link       (freed_link),
    .ev_detect        (ev_detect),
    .ev_lost          (ev_lost),
    .ev_no_link       (ev_no_link),
    .st_ctx           (st_ctx),
    .st_word          (st_word),
    .st_data          (st_data)
  );

  css_ionogram #(
    .LANES (LANES)
  ) u_ionogram (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_en     (scan_mode),
    .run         (run),
    .row_frames  (row_frames),
    .pw_valid    (pw_valid),
    .pw_ctx      (pw_ctx),
    .pw_tag      (pw_tag),
    .pw_bin      (pw_bin),
    .pw_power    (pw_power),
    .link_valid  (link_valid),
    .link_id     (link_id),
    .close_valid (close_valid),
    .close_link  (close_link),
    .freed_valid (freed_valid),
    .freed_link  (freed_link),
    .xrst        (sample_crossing_reset),
    .credit      (credit),
    .stored      (row_stored),
    .wf_valid    (wf_valid),
    .wf_data     (wf_data),
    .wf_ready    (wf_ready),
    .ev_skip     (ev_skip)
  );

  // ===========================================================================
  // Sample registers
  // ===========================================================================

  css_sample_regs #(
    .LANES (LANES)
  ) u_sample_regs (
    .clk              (clk_sample),
    .rst_n            (sample_rst_n),
    .test_en          (scan_mode),
    .crossing_reset   (sample_crossing_reset),
    .request_valid    (config_valid),
    .request          (config_request),
    .reply            (config_reply),
    .reply_data       (config_reply_data),
    .run              (run),
    .ratio_search     (ratio_search),
    .ratio_track      (ratio_track),
    .det_shift        (det_shift),
    .thresh_factor    (thresh_factor),
    .track_window     (track_window),
    .lock_loss_frames (lock_loss_frames),
    .row_frames       (row_frames),
    .offset_count     (offset_count),
    .offset_base      (offset_base),
    .offset_step      (offset_step),
    .rates            (rates),
    .time_sec         (time_sec),
    .time_smp         (time_smp),
    .st_ctx           (st_ctx),
    .st_word          (st_word),
    .st_data          (st_data),
    .overrun          (overrun),
    .drop             (lane_drop),
    .frame_done       (frame_done),
    .ev_detect        (ev_detect),
    .ev_lost          (ev_lost),
    .ev_no_link       (ev_no_link),
    .ev_skip          (ev_skip),
    .events           (sample_events)
  );

  // ===========================================================================
  // Crossings
  // ===========================================================================

  css_cdc_handshake #(
    .REQUEST_WIDTH  (58),
    .RESPONSE_WIDTH (32)
  ) u_config_cdc (
    .initiator_clk   (clk_fabric),
    .initiator_rst_n (fabric_rst_n),
    .initiator_reset (fabric_crossing_reset),
    .request_start   (request_start),
    .request_data    (request),
    .request_held    (request_held),
    .response_done   (response_done),
    .response_data   (response_data),
    .target_clk      (clk_sample),
    .target_rst_n    (sample_rst_n),
    .target_reset    (sample_crossing_reset),
    .target_valid    (config_valid),
    .target_request  (config_request),
    .target_reply    (config_reply),
    .target_response (config_reply_data)
  );

  css_cdc_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (2)
  ) u_row_cdc (
    .write_clk   (clk_sample),
    .write_rst_n (sample_rst_n),
    .write_reset (sample_crossing_reset),
    .write_valid (wf_valid),
    .write_data  (wf_data),
    .write_ready (wf_ready),
    .read_clk    (clk_fabric),
    .read_rst_n  (fabric_rst_n),
    .read_reset  (fabric_crossing_reset),
    .read_valid  (word_valid),
    .read_data   (word_data),
    .read_ready  (1'b1)
  );

  // The sample clock is the faster, so its events keep each toggle level
  // for two of its clocks
  css_cdc_event #(
    .WIDTH   (6),
    .SPACING (2)
  ) u_event_cdc (
    .source_clk        (clk_sample),
    .source_rst_n      (sample_rst_n),
    .source_reset      (sample_crossing_reset),
    .source_pulse      (sample_events),
    .destination_clk   (clk_fabric),
    .destination_rst_n (fabric_rst_n),
    .destination_reset (fabric_crossing_reset),
    .destination_pulse (fabric_events)
  );

  css_cdc_event #(
    .WIDTH   (2),
    .SPACING (1)
  ) u_credit_cdc (
    .source_clk        (clk_fabric),
    .source_rst_n      (fabric_rst_n),
    .source_reset      (fabric_crossing_reset),
    .source_pulse      ({stored, released}),
    .destination_clk   (clk_sample),
    .destination_rst_n (sample_rst_n),
    .destination_reset (sample_crossing_reset),
    .destination_pulse ({row_stored, credit})
  );

  // ===========================================================================
  // Row FIFO and host interface
  // ===========================================================================

  css_row_fifo u_row_fifo (
    .clk            (clk_fabric),
    .rst_n          (fabric_rst_n),
    .test_en        (scan_mode),
    .crossing_reset (fabric_crossing_reset),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .row_valid      (row_valid),
    .row_header     (row_header),
    .data_valid     (data_valid),
    .data_empty     (data_empty),
    .data_word      (data_word),
    .data_take      (data_take),
    .row_pop        (row_pop),
    .released       (released),
    .stored         (stored)
  );

  css_host #(
    .LANES (LANES)
  ) u_host (
    .clk            (clk_fabric),
    .rst_n          (fabric_rst_n),
    .test_en        (scan_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .crossing_reset (fabric_crossing_reset),
    .sample_running (sample_running),
    .request_start  (request_start),
    .request        (request),
    .request_held   (request_held),
    .response_done  (response_done),
    .response_data  (response_data),
    .row_valid      (row_valid),
    .row_header     (row_header),
    .data_valid     (data_valid),
    .data_empty     (data_empty),
    .data_word      (data_word),
    .data_take      (data_take),
    .row_pop        (row_pop),
    .events         (fabric_events)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The lanes take turns on the capture read bus
  always_ff @(posedge clk_sample) begin
    if (|lane_rd_valid) begin
      assert ((lane_rd_valid & (lane_rd_valid - 1'b1)) == '0)
        else $error("two lanes drive the capture read bus");
    end
  end

endmodule
