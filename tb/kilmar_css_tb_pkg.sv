// ============================================================================
// kilmar_css_tb_pkg.sv
// Register map and constants of the scanner testbench
// ============================================================================

package kilmar_css_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] REG_RATIO_SEARCH     = 12'h020;
  localparam logic [11:0] REG_RATIO_TRACK      = 12'h024;
  localparam logic [11:0] REG_DET_SHIFT        = 12'h028;
  localparam logic [11:0] REG_THRESH_FACTOR    = 12'h02C;
  localparam logic [11:0] REG_TRACK_WINDOW     = 12'h030;
  localparam logic [11:0] REG_LOCK_LOSS_FRAMES = 12'h034;
  localparam logic [11:0] REG_ROW_FRAMES       = 12'h038;
  localparam logic [11:0] REG_OFFSET_COUNT     = 12'h03C;
  localparam logic [11:0] REG_OFFSET_BASE_LO   = 12'h040;
  localparam logic [11:0] REG_OFFSET_BASE_HI   = 12'h044;
  localparam logic [11:0] REG_OFFSET_STEP_LO   = 12'h048;
  localparam logic [11:0] REG_OFFSET_STEP_HI   = 12'h04C;
  localparam logic [11:0] REG_RATE_BASE        = 12'h080;
  localparam logic [11:0] REG_TIME_SEC         = 12'h100;
  localparam logic [11:0] REG_TIME_SMP         = 12'h104;
  localparam logic [11:0] REG_OVERRUN_COUNT    = 12'h108;
  localparam logic [11:0] REG_FRAME_DROP_COUNT = 12'h10C;
  localparam logic [11:0] REG_NO_LINK_COUNT    = 12'h110;
  localparam logic [11:0] REG_ROW_SKIP_COUNT   = 12'h114;
  localparam logic [11:0] REG_FRAMES_DONE      = 12'h118;
  localparam logic [11:0] REG_CTX_BASE         = 12'h400;
  localparam logic [11:0] REG_ROW_HEADER       = 12'h800;
  localparam logic [11:0] REG_ROW_DATA         = 12'h804;
  localparam logic [11:0] REG_ROW_POP          = 12'h808;

  localparam int CTX_STATE = 0;
  localparam int CTX_PEAK0 = 1;
  localparam int CTX_FLOOR = 5;
  localparam int CTX_TRACK = 6;
  localparam int CTX_CORR  = 7;

  localparam logic [31:0] ID_VALUE = 32'h4B43_5301;

  // STATUS and IRQ_STATUS bits
  localparam int ST_SAMPLE_RESET = 0;
  localparam int ST_RELOAD_BUSY  = 1;
  localparam int ST_SAMPLE_READY = 2;

  localparam int IRQ_ROW        = 0;
  localparam int IRQ_DETECT     = 1;
  localparam int IRQ_LOST       = 2;
  localparam int IRQ_NO_LINK    = 3;
  localparam int IRQ_OVERRUN    = 4;
  localparam int IRQ_FRAME_DROP = 5;
  localparam int IRQ_ROW_SKIP   = 6;

  function automatic logic [11:0] rate_lo(int r);
    return REG_RATE_BASE + 12'(8 * r);
  endfunction

  function automatic logic [11:0] rate_hi(int r);
    return REG_RATE_BASE + 12'(8 * r + 4);
  endfunction

  function automatic logic [11:0] ctx_reg(int k, int word);
    return REG_CTX_BASE + 12'(32 * k + 4 * word);
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORT} resp_t;

  // --------------------------------------------------------------------------
  // Register classes
  // --------------------------------------------------------------------------

  // F answers in the fabric domain, C is configuration, S crosses
  typedef enum int {DOM_NONE, DOM_F, DOM_C, DOM_S} domain_t;

  function automatic domain_t reg_domain(logic [11:0] addr, int contexts);
    if (addr[1:0] != 2'b00)
      return DOM_NONE;
    if (addr == REG_CTRL)
      return DOM_C;
    if (addr <= REG_IRQ_ENABLE)
      return DOM_F;
    if (addr >= REG_RATIO_SEARCH && addr <= REG_OFFSET_STEP_HI)
      return DOM_C;
    if (addr >= REG_RATE_BASE && addr <= rate_hi(7))
      return DOM_C;
    if (addr >= REG_TIME_SEC && addr <= REG_FRAMES_DONE)
      return DOM_S;
    if (addr >= REG_CTX_BASE && int'(addr) < int'(REG_CTX_BASE) + 32 * contexts)
      return DOM_S;
    if (addr >= REG_ROW_HEADER && addr <= REG_ROW_POP)
      return DOM_F;
    return DOM_NONE;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  localparam int CONFIG_COUNT = 29;

  function automatic logic [11:0] config_addr(int index);
    case (index)
      0:       return REG_CTRL;
      1:       return REG_RATIO_SEARCH;
      2:       return REG_RATIO_TRACK;
      3:       return REG_DET_SHIFT;
      4:       return REG_THRESH_FACTOR;
      5:       return REG_TRACK_WINDOW;
      6:       return REG_LOCK_LOSS_FRAMES;
      7:       return REG_ROW_FRAMES;
      8:       return REG_OFFSET_COUNT;
      9:       return REG_OFFSET_BASE_LO;
      10:      return REG_OFFSET_BASE_HI;
      11:      return REG_OFFSET_STEP_LO;
      12:      return REG_OFFSET_STEP_HI;
      default: return REG_RATE_BASE + 12'(4 * (index - 13));
    endcase
  endfunction

  function automatic logic [31:0] config_reset(logic [11:0] addr);
    case (addr)
      REG_RATIO_SEARCH:     return 32'd2000;
      REG_RATIO_TRACK:      return 32'd16000;
      REG_DET_SHIFT:        return 32'd12;
      REG_THRESH_FACTOR:    return 32'd8;
      REG_TRACK_WINDOW:     return 32'd8;
      REG_LOCK_LOSS_FRAMES: return 32'd4;
      REG_ROW_FRAMES:       return 32'd16;
      REG_OFFSET_COUNT:     return 32'd32;
      default:              return 32'd0;
    endcase
  endfunction

  // Value that a write leaves in the register
  function automatic logic [31:0] config_written(logic [11:0] addr, logic [31:0] data);
    logic [31:0] field;
    case (addr)
      REG_CTRL:             return {31'd0, data[0]};
      REG_RATIO_SEARCH,
      REG_RATIO_TRACK: begin
        field = {18'd0, data[13:0]};
        if (field < 32'd64)
          return 32'd64;
        if (field > 32'd16000)
          return 32'd16000;
        return field;
      end
      REG_DET_SHIFT:        return {27'd0, data[4:0]};
      REG_THRESH_FACTOR:    return {24'd0, data[7:0]};
      REG_TRACK_WINDOW: begin
        field = {27'd0, data[4:0]};
        if (field < 32'd1)
          return 32'd1;
        if (field > 32'd16)
          return 32'd16;
        return field;
      end
      REG_LOCK_LOSS_FRAMES,
      REG_ROW_FRAMES:       return (data[7:0] == 8'd0) ? 32'd1 : {24'd0, data[7:0]};
      REG_OFFSET_COUNT:     return (data[15:0] < 16'd32) ? 32'd32 : {16'd0, data[15:0]};
      REG_OFFSET_BASE_HI,
      REG_OFFSET_STEP_HI:   return {16'd0, data[15:0]};
      default: begin
        if (addr >= REG_RATE_BASE && addr <= rate_hi(7) && addr[2])
          return {16'd0, data[15:0]};
        return data;
      end
    endcase
  endfunction

endpackage
