// Shared sizes, field layouts and op codes of the risk gate.
package zuera_rg_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam int LINKS = 8;
  localparam int ENTRIES = 64;
  localparam int SLOTS = 4;
  localparam int LINK_CREDITS = 4;
  localparam int SCAN_CHAINS = 8;
  localparam int CLASS_COUNT = 16;            // sizing parameter, 8 to 24
  localparam int MIN_BUCKET_PERIOD = 4096;

  // BANK WORD
  localparam int CLASS_WIDTH = 5;
  localparam int FILLS_WIDTH = 11;
  localparam int CONTRACTS_WIDTH = 20;
  localparam int DELTA_WIDTH = 28;
  localparam int PRODUCT_WIDTH = 32;

  localparam int CLASS_MSB = 63;
  localparam int CLASS_LSB = 59;
  localparam int FILLS_MSB = 58;
  localparam int FILLS_LSB = 48;
  localparam int CONTRACTS_MSB = 47;
  localparam int CONTRACTS_LSB = 28;
  localparam int DELTA_MSB = 27;
  localparam int DELTA_LSB = 0;

  // FIRM TOTALS
  localparam int FIRM_FILLS_WIDTH = 19;
  localparam int FIRM_CONTRACTS_WIDTH = 28;
  localparam int FIRM_DELTA_WIDTH = 36;

  // LIMIT WIDTHS
  localparam int LONG_LIMIT_WIDTH = 27;
  localparam int SHORT_LIMIT_WIDTH = 27;

  // QUEUE ENTRY, LANE TO CROSSBAR
  typedef struct packed {
    logic [1:0] bank;
    logic [5:0] entry;
    logic side;                               // 1 sell
    logic [15:0] contracts;
    logic [15:0] delta;
  } fill_t;

  // FILL, CROSSBAR TO BANK
  typedef struct packed {
    logic [5:0] entry;
    logic side;
    logic [15:0] contracts;
    logic [15:0] delta;
  } bank_fill_t;

  // REGISTER OPS TO A BANK
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_CLASS = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_CLEAR_ALL = 2'd3;

  // RESULT KINDS
  localparam logic [2:0] RES_FILL = 3'd0;
  localparam logic [2:0] RES_RETIRE = 3'd1;
  localparam logic [2:0] RES_CLASS = 3'd2;
  localparam logic [2:0] RES_CLEAR = 3'd3;
  localparam logic [2:0] RES_READ = 3'd4;
  localparam logic [2:0] RES_CLEAR_ALL = 3'd5;

  // READ WORD SELECT
  localparam logic [2:0] WORD_WINDOW = 3'd0;
  localparam logic [2:0] WORD_OPEN = 3'd1;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_TRIP_CLEAR = 12'h003;
  localparam logic [11:0] ADDR_TRIP_NUMBER = 12'h004;
  localparam logic [11:0] ADDR_TRIP_CAUSE = 12'h005;
  localparam logic [11:0] ADDR_GAP_ENABLE = 12'h006;
  localparam logic [11:0] ADDR_GAP_STATUS = 12'h007;
  localparam logic [11:0] ADDR_BUCKET_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_VENUE_ENABLE = 12'h009;
  localparam logic [11:0] ADDR_PRIORITY = 12'h00A;
  localparam logic [11:0] ADDR_LANE_COUNTS = 12'h010;
  localparam logic [11:0] ADDR_BANK_ADDR = 12'h020;
  localparam logic [11:0] ADDR_BANK_CMD = 12'h021;
  localparam logic [11:0] ADDR_BANK_DATA_LO = 12'h022;
  localparam logic [11:0] ADDR_BANK_DATA_HI = 12'h023;
  localparam logic [11:0] ADDR_FIRM_FILLS = 12'h030;
  localparam logic [11:0] ADDR_FIRM_CONTRACTS = 12'h031;
  localparam logic [11:0] ADDR_FIRM_DELTA = 12'h032;
  localparam logic [11:0] ADDR_FIRM_LIMIT = 12'h038;
  localparam logic [11:0] ADDR_CLASS_LIMIT = 12'h100;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h5A52_4701;
  localparam logic [23:0] PRIORITY_RESET = 24'hFAC688;

endpackage
