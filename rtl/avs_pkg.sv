package avs_pkg;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0001;
  localparam logic [15:0] ADDR_CAL_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_THR_UP1      = 16'h0010;
  localparam logic [15:0] ADDR_THR_UP2      = 16'h0011;
  localparam logic [15:0] ADDR_THR_UP3      = 16'h0012;
  localparam logic [15:0] ADDR_THR_DOWN1    = 16'h0013;
  localparam logic [15:0] ADDR_THR_DOWN2    = 16'h0014;
  localparam logic [15:0] ADDR_THR_DOWN3    = 16'h0015;
  localparam logic [15:0] ADDR_THR_DWELL    = 16'h0016;
  localparam logic [15:0] ADDR_DROOP_DEPTH  = 16'h0020;
  localparam logic [15:0] ADDR_HIST_BASE    = 16'h0030;
  localparam logic [15:0] ADDR_HIST_SHIFT   = 16'h0031;
  localparam logic [15:0] ADDR_HIST_RUN     = 16'h0032;
  localparam logic [15:0] ADDR_HIST_CLEAR   = 16'h0033;
  localparam logic [15:0] ADDR_TRACE_CMD    = 16'h0040;
  localparam logic [15:0] ADDR_TRACE_RATE   = 16'h0041;
  localparam logic [15:0] ADDR_TRACE_MASK   = 16'h0042;
  localparam logic [15:0] ADDR_TRACE_LEVEL  = 16'h0043;
  localparam logic [15:0] ADDR_TRACE_POST   = 16'h0044;
  localparam logic [15:0] ADDR_TRACE_STATUS = 16'h0045;
  localparam logic [15:0] ADDR_CAL_BAND     = 16'h0050;
  localparam logic [15:0] ADDR_CAL_GUARD    = 16'h0051;
  localparam logic [15:0] ADDR_LOOP_CTRL    = 16'h0070;
  localparam logic [15:0] ADDR_LOOP_TARGET  = 16'h0071;
  localparam logic [15:0] ADDR_LOOP_GAIN    = 16'h0072;
  localparam logic [15:0] ADDR_LOOP_VBASE   = 16'h0073;
  localparam logic [15:0] ADDR_LOOP_VMIN    = 16'h0074;
  localparam logic [15:0] ADDR_LOOP_VMAX    = 16'h0075;
  localparam logic [15:0] ADDR_LOOP_STATUS  = 16'h0076;

  // per band b at 0x0060 + 4b: low, high, reciprocal
  localparam logic [11:0] PAGE_CAL_BANDS    = 12'h006;
  localparam logic [1:0]  BAND_VLOW         = 2'd0;
  localparam logic [1:0]  BAND_VHIGH        = 2'd1;
  localparam logic [1:0]  BAND_RECIP        = 2'd2;

  // arrays, by their upper address bits
  localparam logic [7:0]  PAGE_CAL_SRAM     = 8'h10;
  localparam logic [6:0]  PAGE_HIST_BIN     = 7'h10;
  localparam logic [5:0]  PAGE_TRACE_RECORD = 6'h0c;
  localparam logic [8:0]  PAGE_THRESHOLD    = 9'h080;

  localparam logic [31:0] BLOCK_ID          = 32'h41565331;

  localparam logic [1:0]  STATUS_OK         = 2'd0;
  localparam logic [1:0]  STATUS_REFUSED    = 2'd1;
  localparam logic [1:0]  STATUS_BAD        = 2'd3;

  // region request bits towards the clock hub
  localparam int REGION_REDUCE = 0;
  localparam int REGION_DROOP  = 1;
  localparam int REGION_HIST   = 2;
  localparam int REGION_TRACE  = 3;
  localparam int REGION_CAL    = 4;

endpackage
