// Decoder partition: channel units, entry merge, security-ID lookup and register slave
module ipe_decoder
  import ipe_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  input  logic [63:0]                    chan0_tdata,
  input  logic [7:0]                     chan0_tkeep,
  input  logic                           chan0_tlast,
  input  logic                           chan0_tvalid,
  output logic                           chan0_tready,

  input  logic [63:0]                    chan1_tdata,
  input  logic [7:0]                     chan1_tkeep,
  input  logic                           chan1_tlast,
  input  logic                           chan1_tvalid,
  output logic                           chan1_tready,

  input  logic [63:0]                    chan2_tdata,
  input  logic [7:0]                     chan2_tkeep,
  input  logic                           chan2_tlast,
  input  logic                           chan2_tvalid,
  output logic                           chan2_tready,

  input  logic [63:0]                    chan3_tdata,
  input  logic [7:0]                     chan3_tkeep,
  input  logic                           chan3_tlast,
  input  logic                           chan3_tvalid,
  output logic                           chan3_tready,

  output logic                           ent_valid,
  input  logic                           ent_ready,
  output logic [BANK_W-1:0]              ent_bank,
  output logic [INDEX_W-1:0]             ent_index,
  output logic                           ent_side,
  output logic [ACTION_W-1:0]            ent_action,
  output logic [PRICE_W-1:0]             ent_price,
  output logic [QTY_W-1:0]               ent_qty,

  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [11:0]                    cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  output logic                           cfg_ready,

  input  logic                           scan_en,
  input  logic [DECODER_SCAN_CHAINS-1:0] scan_in,
  output logic [DECODER_SCAN_CHAINS-1:0] scan_out
);

  localparam int ENTRY_W = SECID_W + PRICE_W + QTY_W + 1 + ACTION_W;

  // channel ports as arrays
  logic [63:0]         tdata [CHANNELS];
  logic [7:0]          tkeep [CHANNELS];
  logic [CHANNELS-1:0] tlast;
  logic [CHANNELS-1:0] tvalid;
  logic [CHANNELS-1:0] tready;

  assign tdata = '{chan0_tdata, chan1_tdata, chan2_tdata, chan3_tdata};
  assign tkeep = '{chan0_tkeep, chan1_tkeep, chan2_tkeep, chan3_tkeep};
  assign tlast = {chan3_tlast, chan2_tlast, chan1_tlast, chan0_tlast};
  assign tvalid = {chan3_tvalid, chan2_tvalid, chan1_tvalid, chan0_tvalid};
  assign {chan3_tready, chan2_tready, chan1_tready, chan0_tready} = tready;

  // channel units
  logic                ready;
  logic [CHANNELS-1:0] entry_load;
  logic [CHANNELS-1:0] entry_valid;
  logic [ENTRY_W-1:0]  entry_data [CHANNELS];
  logic [CHANNELS-1:0] entry_full;
  logic [CHANNELS-1:0] count_entry;
  logic [CHANNELS-1:0] count_drop;
  logic [CHANNELS-1:0] count_malformed;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [SECID_W-1:0]  security;
    logic [PRICE_W-1:0]  price;
    logic [QTY_W-1:0]    qty;
    logic                side;
    logic [ACTION_W-1:0] action;

    ipe_decoder_channel u_channel (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .enable         (ready),
      .tdata          (tdata[channel]),
      .tkeep          (tkeep[channel]),
      .tlast          (tlast[channel]),
      .tvalid         (tvalid[channel]),
      .tready         (tready[channel]),
      .entry_load     (entry_load[channel]),
      .entry_valid    (entry_valid[channel]),
      .entry_security (security),
      .entry_price    (price),
      .entry_qty      (qty),
      .entry_side     (side),
      .entry_action   (action),
      .entry_full     (entry_full[channel]),
      .count_entry    (count_entry[channel]),
      .count_drop     (count_drop[channel]),
      .count_malformed(count_malformed[channel])
    );

    assign entry_data[channel] = {security, price, qty, side, action};
  end

  // merge
  logic                pick_valid;
  logic [ENTRY_W-1:0]  pick_data;
  logic                pick_accept;
  logic [SECID_W-1:0]  pick_security;
  logic [PRICE_W-1:0]  pick_price;
  logic [QTY_W-1:0]    pick_qty;
  logic                pick_side;
  logic [ACTION_W-1:0] pick_action;

  ipe_decoder_merge #(
    .WIDTH(ENTRY_W)
  ) u_merge (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (entry_load),
    .write      (entry_valid),
    .write_data (entry_data),
    .full       (entry_full),
    .pick_valid (pick_valid),
    .pick_data  (pick_data),
    .pick_accept(pick_accept)
  );

  assign {pick_security, pick_price, pick_qty, pick_side, pick_action} = pick_data;

  // lookup
  logic        table_request;
  logic        table_write;
  logic [1:0]  table_way;
  logic [7:0]  table_set;
  logic        table_half;
  logic [63:0] table_word;
  logic        table_grant;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        miss;

  ipe_decoder_lookup u_lookup (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ready          (ready),
    .pick_valid     (pick_valid),
    .pick_security  (pick_security),
    .pick_price     (pick_price),
    .pick_qty       (pick_qty),
    .pick_side      (pick_side),
    .pick_action    (pick_action),
    .pick_accept    (pick_accept),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_way      (table_way),
    .table_set      (table_set),
    .table_half     (table_half),
    .table_word     (table_word),
    .table_grant    (table_grant),
    .table_done     (table_done),
    .table_read_data(table_read_data),
    .miss           (miss),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .ent_bank       (ent_bank),
    .ent_index      (ent_index),
    .ent_side       (ent_side),
    .ent_action     (ent_action),
    .ent_price      (ent_price),
    .ent_qty        (ent_qty)
  );

  // registers
  ipe_decoder_config u_config (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ready          (ready),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_way      (table_way),
    .table_set      (table_set),
    .table_half     (table_half),
    .table_word     (table_word),
    .table_grant    (table_grant),
    .table_done     (table_done),
    .table_read_data(table_read_data),
    .count_entry    (count_entry),
    .count_drop     (count_drop),
    .count_malformed(count_malformed),
    .count_miss     (miss)
  );

  assign cfg_ready = ready;

  // Scan chains are stitched by the flow, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
