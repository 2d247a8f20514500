// Implied lane
//
// A recompute arrives with its updated record, and the lane reads the partner
// record from its own quote copy at issue. The next stage registers the partner,
// taking the copy's write data instead when that write lands at the edge of the
// read. Two compute stages then form the implied price and quantity, and the
// result is published only when both records are valid and the price fits 40 bits.
module ipe_bank_lane
  import ipe_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  // issue
  input  logic                issue,
  input  logic [INDEX_W-1:0]  issue_implied_index,
  input  logic                issue_implied_side,
  input  logic [INDEX_W-1:0]  issue_partner_index,
  input  logic                issue_partner_side,
  input  logic                issue_leg_b,
  input  logic                issue_from_spread,
  input  logic [INDEX_W-1:0]  issue_record_index,
  input  logic [63:0]         issue_record,
  input  logic                issue_record_valid,
  input  logic [TIME_W-1:0]   issue_time,

  // write register of this lane's copy
  input  logic                write_bid,
  input  logic                write_ask,
  input  logic [INDEX_W-1:0]  write_index,
  input  logic [63:0]         write_record,

  // flop tables
  input  logic [127:0]        valid_bid,
  input  logic [127:0]        valid_ask,
  input  logic [127:0][3:0]   ratio,

  // result
  output logic                result_valid,
  output logic                result_publish,
  output logic                result_overflow,
  output logic [INDEX_W-1:0]  result_index,
  output logic                result_side,
  output logic [PRICE_W-1:0]  result_price,
  output logic [QTY_W-1:0]    result_qty,
  output logic [INDEX_W-1:0]  result_spread_index,
  output logic [TIME_W-1:0]   result_time
);

  localparam int WIDE_W = WIDE_PRICE_W;

  // read stage
  logic                       write_hit;
  logic [63:0]                copy_bid_data;
  logic [63:0]                copy_ask_data;
  logic                       read_valid;
  logic [INDEX_W-1:0]         read_implied_index;
  logic                       read_implied_side;
  logic [INDEX_W-1:0]         read_partner_index;
  logic                       read_partner_side;
  logic                       read_leg_b;
  logic                       read_from_spread;
  logic [INDEX_W-1:0]         read_spread_index;
  logic [63:0]                read_record;
  logic                       read_record_valid;
  logic [TIME_W-1:0]          read_time;
  logic                       read_bypass;
  logic [63:0]                read_bypass_record;
  logic [63:0]                stored_partner;

  // partner stage
  logic                       partner_valid_q;
  logic [INDEX_W-1:0]         partner_implied_index;
  logic                       partner_implied_side;
  logic                       partner_leg_b;
  logic                       partner_from_spread;
  logic [INDEX_W-1:0]         partner_spread_index;
  logic [63:0]                partner_record;
  logic                       partner_record_valid;
  logic [63:0]                partner_updated;
  logic                       partner_updated_valid;
  logic [3:0]                 partner_ratio;
  logic [TIME_W-1:0]          partner_time;

  // first compute stage
  logic [63:0]                spread_record;
  logic [63:0]                leg_record;
  logic [1:0]                 leg_shift;
  logic [1:0]                 out_shift;
  logic signed [WIDE_W-1:0]   leg_price;
  logic signed [WIDE_W-1:0]   spread_price;
  logic [QTY_W-1:0]           leg_qty;
  logic [QTY_W-1:0]           spread_qty;
  logic                       sum_valid;
  logic                       sum_both;
  logic signed [WIDE_W-1:0]   sum_price;
  logic [QTY_W-1:0]           sum_qty;
  logic [1:0]                 sum_shift;
  logic [INDEX_W-1:0]         sum_implied_index;
  logic                       sum_implied_side;
  logic [INDEX_W-1:0]         sum_spread_index;
  logic [TIME_W-1:0]          sum_time;

  // second compute stage
  logic signed [WIDE_W-1:0]   rounding;
  logic signed [WIDE_W-1:0]   rounded;
  logic signed [WIDE_W-1:0]   implied_price;
  logic                       price_fits;
  logic [WIDE_QTY_W-1:0]      implied_qty;

  // partner read from this lane's copy
  assign write_hit = (write_index == issue_partner_index) & (issue_partner_side ? write_ask : write_bid);

  ipe_regfile_128x64 u_copy_bid (
    .clk         (core_clk),
    .read_enable (issue & !issue_partner_side),
    .read_addr   (issue_partner_index),
    .read_data   (copy_bid_data),
    .write_enable(write_bid),
    .write_addr  (write_index),
    .write_data  (write_record)
  );

  ipe_regfile_128x64 u_copy_ask (
    .clk         (core_clk),
    .read_enable (issue & issue_partner_side),
    .read_addr   (issue_partner_index),
    .read_data   (copy_ask_data),
    .write_enable(write_ask),
    .write_addr  (write_index),
    .write_data  (write_record)
  );

  // read stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      read_implied_index <= issue_implied_index;
      read_implied_side <= issue_implied_side;
      read_partner_index <= issue_partner_index;
      read_partner_side <= issue_partner_side;
      read_leg_b <= issue_leg_b;
      read_from_spread <= issue_from_spread;
      read_spread_index <= issue_from_spread ? issue_record_index : issue_partner_index;
      read_record <= issue_record;
      read_record_valid <= issue_record_valid;
      read_time <= issue_time;
      read_bypass <= write_hit;
      read_bypass_record <= write_record;
    end
  end

  // partner stage
  assign stored_partner = read_partner_side ? copy_ask_data : copy_bid_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      partner_valid_q <= 1'b0;
    else
      partner_valid_q <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      partner_record <= read_bypass ? read_bypass_record : stored_partner;
      partner_record_valid <= read_partner_side ? valid_ask[read_partner_index] : valid_bid[read_partner_index];
      partner_ratio <= ratio[read_spread_index];
      partner_implied_index <= read_implied_index;
      partner_implied_side <= read_implied_side;
      partner_leg_b <= read_leg_b;
      partner_from_spread <= read_from_spread;
      partner_spread_index <= read_spread_index;
      partner_updated <= read_record;
      partner_updated_valid <= read_record_valid;
      partner_time <= read_time;
    end
  end

  // weighted sum and quantity minimum
  assign spread_record = partner_from_spread ? partner_updated : partner_record;
  assign leg_record = partner_from_spread ? partner_record : partner_updated;
  assign leg_shift = partner_leg_b ? partner_ratio[1:0] : partner_ratio[3:2];
  assign out_shift = partner_leg_b ? partner_ratio[3:2] : partner_ratio[1:0];
  assign leg_price = WIDE_W'($signed(leg_record[PRICE_W-1:0])) <<< leg_shift;
  assign spread_price = WIDE_W'($signed(spread_record[PRICE_W-1:0]));
  assign leg_qty = leg_record[63:PRICE_W] >> leg_shift;
  assign spread_qty = spread_record[63:PRICE_W];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= partner_valid_q;
  end

  always_ff @(posedge core_clk) begin
    if (partner_valid_q) begin
      if (partner_leg_b)
        sum_price <= leg_price - spread_price;
      else
        sum_price <= leg_price + spread_price;
      sum_qty <= (spread_qty < leg_qty) ? spread_qty : leg_qty;
      sum_both <= partner_updated_valid & partner_record_valid;
      sum_shift <= out_shift;
      sum_implied_index <= partner_implied_index;
      sum_implied_side <= partner_implied_side;
      sum_spread_index <= partner_spread_index;
      sum_time <= partner_time;
    end
  end

  // rounding, bid down and ask up
  assign rounding = sum_implied_side ? ((WIDE_W'(1) <<< sum_shift) - WIDE_W'(1)) : '0;
  assign rounded = sum_price + rounding;
  assign implied_price = rounded >>> sum_shift;
  assign price_fits = (implied_price[WIDE_W-1:PRICE_W-1] == '0) | (implied_price[WIDE_W-1:PRICE_W-1] == '1);
  assign implied_qty = WIDE_QTY_W'(sum_qty) << sum_shift;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      result_publish <= 1'b0;
      result_overflow <= 1'b0;
    end else begin
      result_valid <= sum_valid;
      result_publish <= sum_valid & sum_both & price_fits;
      result_overflow <= sum_valid & sum_both & !price_fits;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sum_valid) begin
      result_index <= sum_implied_index;
      result_side <= sum_implied_side;
      result_price <= implied_price[PRICE_W-1:0];
      if (implied_qty[WIDE_QTY_W-1:QTY_W] != '0)
        result_qty <= '1;
      else
        result_qty <= implied_qty[QTY_W-1:0];
      result_spread_index <= sum_spread_index;
      result_time <= sum_time;
    end
  end

endmodule
