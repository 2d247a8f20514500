// Hurunui-IPE engine: decoder, four banks, entry distribution, result merge and register port
module ipe_top
  import ipe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic [63:0]                chan0_tdata,
  input  logic [7:0]                 chan0_tkeep,
  input  logic                       chan0_tlast,
  input  logic                       chan0_tvalid,
  output logic                       chan0_tready,

  input  logic [63:0]                chan1_tdata,
  input  logic [7:0]                 chan1_tkeep,
  input  logic                       chan1_tlast,
  input  logic                       chan1_tvalid,
  output logic                       chan1_tready,

  input  logic [63:0]                chan2_tdata,
  input  logic [7:0]                 chan2_tkeep,
  input  logic                       chan2_tlast,
  input  logic                       chan2_tvalid,
  output logic                       chan2_tready,

  input  logic [63:0]                chan3_tdata,
  input  logic [7:0]                 chan3_tkeep,
  input  logic                       chan3_tlast,
  input  logic                       chan3_tvalid,
  output logic                       chan3_tready,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [RESULT_W-1:0]        res_data,

  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int DECODER_SCAN_LSB = TOP_OWN_SCAN_CHAINS;
  localparam int BANK_SCAN_LSB = TOP_OWN_SCAN_CHAINS + DECODER_SCAN_CHAINS;

  // resets
  logic                          top_rst_n;
  logic                          decoder_rst_n;
  logic [BANKS-1:0]              bank_rst_n;
  logic                          reg_side_rst_n;
  logic                          reg_ack_enable;

  // decoder entries
  logic                          ent_valid;
  logic                          ent_ready;
  logic [BANK_W-1:0]             ent_bank;
  logic [INDEX_W-1:0]            ent_index;
  logic                          ent_side;
  logic [ACTION_W-1:0]           ent_action;
  logic [PRICE_W-1:0]            ent_price;
  logic [QTY_W-1:0]              ent_qty;

  // bank entries
  logic [BANKS-1:0]              bank_ent_valid;
  logic [INDEX_W-1:0]            bank_ent_index;
  logic                          bank_ent_side;
  logic [ACTION_W-1:0]           bank_ent_action;
  logic [PRICE_W-1:0]            bank_ent_price;
  logic [QTY_W-1:0]              bank_ent_qty;
  logic [TIME_W-1:0]             bank_ent_time;
  logic [BANKS-1:0]              bank_ent_credit;

  // bank results
  logic [BANKS-1:0]              bank_res_valid;
  logic [BANKS-1:0]              bank_res_ready;
  logic [BANKS-1:0][INDEX_W-1:0] bank_res_index;
  logic [BANKS-1:0]              bank_res_side;
  logic [BANKS-1:0][PRICE_W-1:0] bank_res_price;
  logic [BANKS-1:0][QTY_W-1:0]   bank_res_qty;
  logic [BANKS-1:0][INDEX_W-1:0] bank_res_spread_index;
  logic [BANKS-1:0][TIME_W-1:0]  bank_res_time;

  // configuration bus, partition 0 is the decoder and partition 1 + b is bank b
  logic                          access_write;
  logic [15:0]                   access_addr;
  logic [31:0]                   access_wdata;
  logic                          top_access;
  logic [31:0]                   top_rdata;
  logic [BANKS:0]                cfg_req;
  logic [BANKS:0]                cfg_ack;
  logic [BANKS:0][31:0]          cfg_rdata;
  logic [BANKS:0]                cfg_ready;

  // engine state
  logic [TIME_W-1:0]             engine_time;
  logic                          time_load;
  logic [TIME_W-1:0]             time_load_value;
  logic                          credit_stall;
  logic [31:0]                   entry_count;
  logic [SEQ_W-1:0]              result_count;

  // top chains are stitched by the flow
  logic [TOP_OWN_SCAN_CHAINS-1:0] scan_unused;

  assign scan_unused = scan_in[TOP_OWN_SCAN_CHAINS-1:0];
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

  ipe_top_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .top_rst_n       (top_rst_n),
    .decoder_rst_n   (decoder_rst_n),
    .bank_rst_n      (bank_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_side_rst_n  (reg_side_rst_n),
    .reg_ack_enable  (reg_ack_enable)
  );

  ipe_decoder u_decoder (
    .core_clk    (core_clk),
    .core_rst_n  (decoder_rst_n),

    .chan0_tdata (chan0_tdata),
    .chan0_tkeep (chan0_tkeep),
    .chan0_tlast (chan0_tlast),
    .chan0_tvalid(chan0_tvalid),
    .chan0_tready(chan0_tready),

    .chan1_tdata (chan1_tdata),
    .chan1_tkeep (chan1_tkeep),
    .chan1_tlast (chan1_tlast),
    .chan1_tvalid(chan1_tvalid),
    .chan1_tready(chan1_tready),

    .chan2_tdata (chan2_tdata),
    .chan2_tkeep (chan2_tkeep),
    .chan2_tlast (chan2_tlast),
    .chan2_tvalid(chan2_tvalid),
    .chan2_tready(chan2_tready),

    .chan3_tdata (chan3_tdata),
    .chan3_tkeep (chan3_tkeep),
    .chan3_tlast (chan3_tlast),
    .chan3_tvalid(chan3_tvalid),
    .chan3_tready(chan3_tready),

    .ent_valid   (ent_valid),
    .ent_ready   (ent_ready),
    .ent_bank    (ent_bank),
    .ent_index   (ent_index),
    .ent_side    (ent_side),
    .ent_action  (ent_action),
    .ent_price   (ent_price),
    .ent_qty     (ent_qty),

    .cfg_req     (cfg_req[0]),
    .cfg_write   (access_write),
    .cfg_addr    (access_addr[11:0]),
    .cfg_wdata   (access_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_ready   (cfg_ready[0]),

    .scan_en     (scan_en),
    .scan_in     (scan_in[DECODER_SCAN_LSB +: DECODER_SCAN_CHAINS]),
    .scan_out    (scan_out[DECODER_SCAN_LSB +: DECODER_SCAN_CHAINS])
  );

  ipe_top_distributor u_distributor (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .ent_bank       (ent_bank),
    .ent_index      (ent_index),
    .ent_side       (ent_side),
    .ent_action     (ent_action),
    .ent_price      (ent_price),
    .ent_qty        (ent_qty),
    .engine_time    (engine_time),
    .bank_ent_valid (bank_ent_valid),
    .bank_ent_index (bank_ent_index),
    .bank_ent_side  (bank_ent_side),
    .bank_ent_action(bank_ent_action),
    .bank_ent_price (bank_ent_price),
    .bank_ent_qty   (bank_ent_qty),
    .bank_ent_time  (bank_ent_time),
    .bank_ent_credit(bank_ent_credit),
    .credit_stall   (credit_stall),
    .entry_count    (entry_count)
  );

  ipe_bank u_bank0 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[0]),

    .ent_valid       (bank_ent_valid[0]),
    .ent_index       (bank_ent_index),
    .ent_side        (bank_ent_side),
    .ent_action      (bank_ent_action),
    .ent_price       (bank_ent_price),
    .ent_qty         (bank_ent_qty),
    .ent_time        (bank_ent_time),
    .ent_credit      (bank_ent_credit[0]),

    .res_valid       (bank_res_valid[0]),
    .res_ready       (bank_res_ready[0]),
    .res_index       (bank_res_index[0]),
    .res_side        (bank_res_side[0]),
    .res_price       (bank_res_price[0]),
    .res_qty         (bank_res_qty[0]),
    .res_spread_index(bank_res_spread_index[0]),
    .res_time        (bank_res_time[0]),

    .cfg_req         (cfg_req[1]),
    .cfg_write       (access_write),
    .cfg_addr        (access_addr[BANK_ADDR_SPAN_LOG2-1:0]),
    .cfg_wdata       (access_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_ready       (cfg_ready[1]),

    .scan_en         (scan_en),
    .scan_in         (scan_in[BANK_SCAN_LSB + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[BANK_SCAN_LSB + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  ipe_bank u_bank1 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[1]),

    .ent_valid       (bank_ent_valid[1]),
    .ent_index       (bank_ent_index),
    .ent_side        (bank_ent_side),
    .ent_action      (bank_ent_action),
    .ent_price       (bank_ent_price),
    .ent_qty         (bank_ent_qty),
    .ent_time        (bank_ent_time),
    .ent_credit      (bank_ent_credit[1]),

    .res_valid       (bank_res_valid[1]),
    .res_ready       (bank_res_ready[1]),
    .res_index       (bank_res_index[1]),
    .res_side        (bank_res_side[1]),
    .res_price       (bank_res_price[1]),
    .res_qty         (bank_res_qty[1]),
    .res_spread_index(bank_res_spread_index[1]),
    .res_time        (bank_res_time[1]),

    .cfg_req         (cfg_req[2]),
    .cfg_write       (access_write),
    .cfg_addr        (access_addr[BANK_ADDR_SPAN_LOG2-1:0]),
    .cfg_wdata       (access_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_ready       (cfg_ready[2]),

    .scan_en         (scan_en),
    .scan_in         (scan_in[BANK_SCAN_LSB + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[BANK_SCAN_LSB + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  ipe_bank u_bank2 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[2]),

    .ent_valid       (bank_ent_valid[2]),
    .ent_index       (bank_ent_index),
    .ent_side        (bank_ent_side),
    .ent_action      (bank_ent_action),
    .ent_price       (bank_ent_price),
    .ent_qty         (bank_ent_qty),
    .ent_time        (bank_ent_time),
    .ent_credit      (bank_ent_credit[2]),

    .res_valid       (bank_res_valid[2]),
    .res_ready       (bank_res_ready[2]),
    .res_index       (bank_res_index[2]),
    .res_side        (bank_res_side[2]),
    .res_price       (bank_res_price[2]),
    .res_qty         (bank_res_qty[2]),
    .res_spread_index(bank_res_spread_index[2]),
    .res_time        (bank_res_time[2]),

    .cfg_req         (cfg_req[3]),
    .cfg_write       (access_write),
    .cfg_addr        (access_addr[BANK_ADDR_SPAN_LOG2-1:0]),
    .cfg_wdata       (access_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_ready       (cfg_ready[3]),

    .scan_en         (scan_en),
    .scan_in         (scan_in[BANK_SCAN_LSB + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[BANK_SCAN_LSB + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  ipe_bank u_bank3 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n[3]),

    .ent_valid       (bank_ent_valid[3]),
    .ent_index       (bank_ent_index),
    .ent_side        (bank_ent_side),
    .ent_action      (bank_ent_action),
    .ent_price       (bank_ent_price),
    .ent_qty         (bank_ent_qty),
    .ent_time        (bank_ent_time),
    .ent_credit      (bank_ent_credit[3]),

    .res_valid       (bank_res_valid[3]),
    .res_ready       (bank_res_ready[3]),
    .res_index       (bank_res_index[3]),
    .res_side        (bank_res_side[3]),
    .res_price       (bank_res_price[3]),
    .res_qty         (bank_res_qty[3]),
    .res_spread_index(bank_res_spread_index[3]),
    .res_time        (bank_res_time[3]),

    .cfg_req         (cfg_req[4]),
    .cfg_write       (access_write),
    .cfg_addr        (access_addr[BANK_ADDR_SPAN_LOG2-1:0]),
    .cfg_wdata       (access_wdata),
    .cfg_ack         (cfg_ack[4]),
    .cfg_rdata       (cfg_rdata[4]),
    .cfg_ready       (cfg_ready[4]),

    .scan_en         (scan_en),
    .scan_in         (scan_in[BANK_SCAN_LSB + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (scan_out[BANK_SCAN_LSB + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  ipe_top_result_merge u_result_merge (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .bank_res_valid       (bank_res_valid),
    .bank_res_ready       (bank_res_ready),
    .bank_res_index       (bank_res_index),
    .bank_res_side        (bank_res_side),
    .bank_res_price       (bank_res_price),
    .bank_res_qty         (bank_res_qty),
    .bank_res_spread_index(bank_res_spread_index),
    .bank_res_time        (bank_res_time),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .result_count         (result_count)
  );

  ipe_top_time u_time (
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .load       (time_load),
    .load_value (time_load_value),
    .engine_time(engine_time)
  );

  ipe_top_register_port u_register_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_side_rst_n),
    .ack_enable  (reg_ack_enable),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_clk    (core_clk),
    .core_rst_n  (top_rst_n),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .top_access  (top_access),
    .top_rdata   (top_rdata),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_ready   (cfg_ready)
  );

  ipe_top_registers u_registers (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .access         (top_access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (top_rdata),
    .engine_time    (engine_time),
    .time_load      (time_load),
    .time_load_value(time_load_value),
    .credit_stall   (credit_stall),
    .tables_ready   (&cfg_ready),
    .result_count   (result_count),
    .entry_count    (entry_count)
  );

endmodule
