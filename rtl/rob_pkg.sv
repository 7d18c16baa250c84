package rob_pkg;

  // cell types
  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_CFG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_CFG_READ = 4'd3;
  localparam logic [3:0] TYPE_CFG_RESPONSE = 4'd4;

  // header fields of beat 0
  localparam int HDR_TYPE_LSB = 0;
  localparam int HDR_PATH = 4;
  localparam int HDR_FIRST = 5;
  localparam int HDR_LAST = 6;
  localparam int HDR_SOURCE_LSB = 8;
  localparam int HDR_FLOW_LSB = 16;
  localparam int HDR_SEQ_LSB = 32;

  // configuration request and response fields of beat 0
  localparam int CFG_ERROR = 4;
  localparam int CFG_TAG_LSB = 8;
  localparam int CFG_ADDR_LSB = 16;
  localparam int CFG_DATA_LSB = 32;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_MARGIN = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CELLS_IN = 16'h0010;
  localparam logic [15:0] REG_CELLS_OUT = 16'h0011;
  localparam logic [15:0] REG_DROP_DUPLICATE = 16'h0012;
  localparam logic [15:0] REG_DROP_WINDOW = 16'h0013;
  localparam logic [15:0] REG_DROP_MALFORMED = 16'h0014;
  localparam logic [15:0] REG_DROP_INVALID = 16'h0015;
  localparam logic [15:0] REG_CELLS_LOST = 16'h0016;
  localparam logic [15:0] REG_RECORDS = 16'h0017;
  localparam logic [15:0] REG_CONFIG_CELLS = 16'h0018;
  localparam logic [15:0] REG_RELAY_CELLS = 16'h0019;
  localparam logic [15:0] SCHEDULE_BASE = 16'h0100;
  localparam logic [15:0] FLOW_BASE = 16'h0400;
  localparam logic [15:0] TRACKER_BASE = 16'h1000;

  localparam logic [23:0] ID_CODE = 24'h524F42;
  localparam logic [7:0] MARGIN_RESET = 8'd8;

  localparam int WINDOW = 16;
  localparam int SEQ_BITS = 16;
  localparam int FLOW_BITS = 9;
  localparam int SOURCE_BITS = 6;

endpackage
