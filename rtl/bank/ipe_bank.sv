// Bank partition: quote store, update pipeline, implied lanes and results
module ipe_bank
  import ipe_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // entries
  input  logic                           ent_valid,
  input  logic [INDEX_W-1:0]             ent_index,
  input  logic                           ent_side,
  input  logic [ACTION_W-1:0]            ent_action,
  input  logic [PRICE_W-1:0]             ent_price,
  input  logic [QTY_W-1:0]               ent_qty,
  input  logic [TIME_W-1:0]              ent_time,
  output logic                           ent_credit,

  // results
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [INDEX_W-1:0]             res_index,
  output logic                           res_side,
  output logic [PRICE_W-1:0]             res_price,
  output logic [QTY_W-1:0]               res_qty,
  output logic [INDEX_W-1:0]             res_spread_index,
  output logic [TIME_W-1:0]              res_time,

  // configuration
  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [BANK_ADDR_SPAN_LOG2-1:0] cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  output logic                           cfg_ready,

  // scan
  input  logic                           scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]    scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]    scan_out
);

  localparam int ISSUE_W = $clog2(LANES + 1);
  localparam int RELEASE_W = $clog2(LANES + 2);

  // clearing
  logic                           clearing;
  logic [INDEX_W-1:0]             clear_index;
  logic                           credit_start;

  // input FIFO head
  logic                           head_valid;
  logic [INDEX_W-1:0]             head_index;
  logic                           head_side;
  logic [ACTION_W-1:0]            head_action;
  logic [PRICE_W-1:0]             head_price;
  logic [QTY_W-1:0]               head_qty;
  logic [TIME_W-1:0]              head_time;
  logic                           take;
  logic                           room;

  // register accesses
  logic                           access_valid;
  logic                           access_quote_read;
  logic                           access_definition_read;
  logic                           access_definition_write;
  logic                           access_clear;
  logic [INDEX_W-1:0]             access_index;
  logic                           access_side;
  logic                           access_half;
  logic [63:0]                    access_word;
  logic                           access_done;
  logic [31:0]                    access_read_data;
  logic                           implied_read;
  logic [INDEX_W-1:0]             implied_index;
  logic                           implied_side;
  logic                           implied_half;
  logic                           implied_done;
  logic [31:0]                    implied_read_data;

  // update pipeline to dispatch
  logic                           u2_entry;
  logic                           u2_update;
  logic                           u2_side;
  logic [63:0]                    u2_definition;
  logic                           u3_update;
  logic [TIME_W-1:0]              u3_time;
  logic [INDEX_W-1:0]             copy_index;
  logic                           copy_write_bid;
  logic                           copy_write_ask;
  logic                           copy_set_bid;
  logic                           copy_set_ask;
  logic                           copy_valid;
  logic [63:0]                    copy_record;
  logic [LANES-1:0]               lane_write_bid;
  logic [LANES-1:0]               lane_write_ask;
  logic [LANES-1:0][INDEX_W-1:0]  lane_write_index;
  logic [LANES-1:0][63:0]         lane_write_record;
  logic [127:0]                   valid_bid;
  logic [127:0]                   valid_ask;
  logic [127:0][3:0]              ratio;

  // issue
  logic [LANES-1:0]               issue;
  logic [LANES-1:0][INDEX_W-1:0]  issue_implied_index;
  logic [LANES-1:0]               issue_implied_side;
  logic [LANES-1:0][INDEX_W-1:0]  issue_partner_index;
  logic [LANES-1:0]               issue_partner_side;
  logic [LANES-1:0]               issue_leg_b;
  logic [LANES-1:0]               issue_from_spread;
  logic [LANES-1:0][INDEX_W-1:0]  issue_record_index;
  logic [LANES-1:0][63:0]         issue_record;
  logic [LANES-1:0]               issue_record_valid;
  logic [LANES-1:0][TIME_W-1:0]   issue_time;

  // lane results
  logic [LANES-1:0]               result_valid;
  logic [LANES-1:0]               result_publish;
  logic [LANES-1:0]               result_overflow;
  logic [LANES-1:0][INDEX_W-1:0]  result_index;
  logic [LANES-1:0]               result_side;
  logic [LANES-1:0][PRICE_W-1:0]  result_price;
  logic [LANES-1:0][QTY_W-1:0]    result_qty;
  logic [LANES-1:0][INDEX_W-1:0]  result_spread_index;
  logic [LANES-1:0][TIME_W-1:0]   result_time;
  logic [RELEASE_W-1:0]           result_release;
  logic                           result_published;
  logic [ISSUE_W-1:0]             overflow_count;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  ipe_bank_config u_config (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .cfg_ready              (cfg_ready),
    .clearing               (clearing),
    .clear_index            (clear_index),
    .credit_start           (credit_start),
    .access_valid           (access_valid),
    .access_quote_read      (access_quote_read),
    .access_definition_read (access_definition_read),
    .access_definition_write(access_definition_write),
    .access_clear           (access_clear),
    .access_index           (access_index),
    .access_side            (access_side),
    .access_half            (access_half),
    .access_word            (access_word),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .implied_read           (implied_read),
    .implied_index          (implied_index),
    .implied_side           (implied_side),
    .implied_half           (implied_half),
    .implied_done           (implied_done),
    .implied_read_data      (implied_read_data),
    .valid_bid              (valid_bid),
    .valid_ask              (valid_ask),
    .update_applied         (u3_update),
    .result_published       (result_published),
    .overflow_count         (overflow_count)
  );

  ipe_bank_input_fifo u_input_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .accept      (cfg_ready),
    .credit_start(credit_start),
    .ent_valid   (ent_valid),
    .ent_index   (ent_index),
    .ent_side    (ent_side),
    .ent_action  (ent_action),
    .ent_price   (ent_price),
    .ent_qty     (ent_qty),
    .ent_time    (ent_time),
    .ent_credit  (ent_credit),
    .head_valid  (head_valid),
    .head_index  (head_index),
    .head_side   (head_side),
    .head_action (head_action),
    .head_price  (head_price),
    .head_qty    (head_qty),
    .head_time   (head_time),
    .take        (take)
  );

  ipe_bank_update u_update (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .clearing               (clearing),
    .clear_index            (clear_index),
    .head_valid             (head_valid),
    .head_index             (head_index),
    .head_side              (head_side),
    .head_action            (head_action),
    .head_price             (head_price),
    .head_qty               (head_qty),
    .head_time              (head_time),
    .room                   (room),
    .take                   (take),
    .access_valid           (access_valid),
    .access_quote_read      (access_quote_read),
    .access_definition_read (access_definition_read),
    .access_definition_write(access_definition_write),
    .access_clear           (access_clear),
    .access_index           (access_index),
    .access_side            (access_side),
    .access_half            (access_half),
    .access_word            (access_word),
    .access_done            (access_done),
    .access_read_data       (access_read_data),
    .u2_entry               (u2_entry),
    .u2_update              (u2_update),
    .u2_side                (u2_side),
    .u2_definition          (u2_definition),
    .u3_update              (u3_update),
    .u3_time                (u3_time),
    .copy_index             (copy_index),
    .copy_write_bid         (copy_write_bid),
    .copy_write_ask         (copy_write_ask),
    .copy_set_bid           (copy_set_bid),
    .copy_set_ask           (copy_set_ask),
    .copy_valid             (copy_valid),
    .copy_record            (copy_record),
    .lane_write_bid         (lane_write_bid),
    .lane_write_ask         (lane_write_ask),
    .lane_write_index       (lane_write_index),
    .lane_write_record      (lane_write_record),
    .valid_bid              (valid_bid),
    .valid_ask              (valid_ask),
    .ratio                  (ratio)
  );

  ipe_bank_dispatch u_dispatch (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .take               (take),
    .room               (room),
    .u2_entry           (u2_entry),
    .u2_update          (u2_update),
    .u2_side            (u2_side),
    .u2_definition      (u2_definition),
    .u3_time            (u3_time),
    .copy_index         (copy_index),
    .copy_write_bid     (copy_write_bid),
    .copy_write_ask     (copy_write_ask),
    .copy_set_bid       (copy_set_bid),
    .copy_set_ask       (copy_set_ask),
    .copy_valid         (copy_valid),
    .copy_record        (copy_record),
    .result_release     (result_release),
    .issue              (issue),
    .issue_implied_index(issue_implied_index),
    .issue_implied_side (issue_implied_side),
    .issue_partner_index(issue_partner_index),
    .issue_partner_side (issue_partner_side),
    .issue_leg_b        (issue_leg_b),
    .issue_from_spread  (issue_from_spread),
    .issue_record_index (issue_record_index),
    .issue_record       (issue_record),
    .issue_record_valid (issue_record_valid),
    .issue_time         (issue_time)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipe_bank_lane u_lane (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .issue              (issue[lane]),
      .issue_implied_index(issue_implied_index[lane]),
      .issue_implied_side (issue_implied_side[lane]),
      .issue_partner_index(issue_partner_index[lane]),
      .issue_partner_side (issue_partner_side[lane]),
      .issue_leg_b        (issue_leg_b[lane]),
      .issue_from_spread  (issue_from_spread[lane]),
      .issue_record_index (issue_record_index[lane]),
      .issue_record       (issue_record[lane]),
      .issue_record_valid (issue_record_valid[lane]),
      .issue_time         (issue_time[lane]),
      .write_bid          (lane_write_bid[lane]),
      .write_ask          (lane_write_ask[lane]),
      .write_index        (lane_write_index[lane]),
      .write_record       (lane_write_record[lane]),
      .valid_bid          (valid_bid),
      .valid_ask          (valid_ask),
      .ratio              (ratio),
      .result_valid       (result_valid[lane]),
      .result_publish     (result_publish[lane]),
      .result_overflow    (result_overflow[lane]),
      .result_index       (result_index[lane]),
      .result_side        (result_side[lane]),
      .result_price       (result_price[lane]),
      .result_qty         (result_qty[lane]),
      .result_spread_index(result_spread_index[lane]),
      .result_time        (result_time[lane])
    );
  end

  // overflows of all lanes in a cycle
  always_comb begin
    overflow_count = '0;
    for (int i = 0; i < LANES; i++)
      overflow_count = overflow_count + ISSUE_W'(result_overflow[i]);
  end

  ipe_bank_result_fifo u_result_fifo (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .clearing         (clearing),
    .clear_index      (clear_index),
    .lane_valid       (result_valid),
    .lane_publish     (result_publish),
    .lane_index       (result_index),
    .lane_side        (result_side),
    .lane_price       (result_price),
    .lane_qty         (result_qty),
    .lane_spread_index(result_spread_index),
    .lane_time        (result_time),
    .release_count    (result_release),
    .published        (result_published),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_index        (res_index),
    .res_side         (res_side),
    .res_price        (res_price),
    .res_qty          (res_qty),
    .res_spread_index (res_spread_index),
    .res_time         (res_time),
    .implied_read     (implied_read),
    .implied_index    (implied_index),
    .implied_side     (implied_side),
    .implied_half     (implied_half),
    .implied_done     (implied_done),
    .implied_read_data(implied_read_data)
  );

endmodule
