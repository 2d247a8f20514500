package ipe_pkg;

  // engine sizes
  localparam int LANES = 1;
  localparam int BANKS = 4;
  localparam int CHANNELS = 4;

  // field widths
  localparam int PRICE_W = 40;
  localparam int QTY_W = 24;
  localparam int INDEX_W = 7;
  localparam int BANK_W = 2;
  localparam int TIME_W = 64;
  localparam int SECID_W = 32;
  localparam int ACTION_W = 2;
  localparam int SEQ_W = 32;
  localparam int RESULT_W = 192;

  // lane arithmetic
  localparam int WIDE_PRICE_W = 43;
  localparam int WIDE_QTY_W = 26;

  // update actions
  localparam logic [ACTION_W-1:0] ACTION_NEW = 2'd0;
  localparam logic [ACTION_W-1:0] ACTION_CHANGE = 2'd1;
  localparam logic [ACTION_W-1:0] ACTION_DELETE = 2'd2;
  localparam logic [ACTION_W-1:0] ACTION_CLEAR = 2'd3;

  // queue and FIFO depths
  localparam int BANK_FIFO_DEPTH = 8;
  localparam int RESULT_FIFO_DEPTH = 8;
  localparam int MERGE_FIFO_DEPTH = 4;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 7;
  localparam int DECODER_SCAN_CHAINS = 5;
  localparam int TOP_OWN_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + DECODER_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // result word fields
  localparam int RES_TIME_LSB = 0;
  localparam int RES_BANK_LSB = 64;
  localparam int RES_INDEX_LSB = 66;
  localparam int RES_SIDE_BIT = 73;
  localparam int RES_PRICE_LSB = 74;
  localparam int RES_QTY_LSB = 114;
  localparam int RES_SPREAD_BANK_LSB = 138;
  localparam int RES_SPREAD_INDEX_LSB = 140;
  localparam int RES_SEQ_LSB = 147;

  // register map, word addresses
  localparam logic [15:0] ADDR_DECODER_BASE = 16'h1000;
  localparam logic [15:0] ADDR_BANK_BASE = 16'h2000;
  localparam int BANK_ADDR_SPAN_LOG2 = 11;

endpackage
