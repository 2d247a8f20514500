// Result merge: each bank's results pass a stage register into a three-entry buffer, and a round-robin
// pick among the buffer heads loads the result register on the result port. The stage register breaks the
// wire from the bank's port to the east strip, and the buffer is the merge stage, so a result leaves three
// cycles after its bank offers it. res_ready is the load enable of the result register and of a spare
// register beside it, and of nothing else: the pick runs while the spare is empty, which is a register, and
// a word picked in a cycle in which res_ready is low waits in the spare and goes out next. So the port
// carries one word per cycle, loses none, and res_ready, whose budget is half a cycle, meets no select.
module ipe_top_result_merge
  import ipe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // from the banks
  input  logic [BANKS-1:0]               bank_res_valid,
  output logic [BANKS-1:0]               bank_res_ready,
  input  logic [BANKS-1:0][INDEX_W-1:0]  bank_res_index,
  input  logic [BANKS-1:0]               bank_res_side,
  input  logic [BANKS-1:0][PRICE_W-1:0]  bank_res_price,
  input  logic [BANKS-1:0][QTY_W-1:0]    bank_res_qty,
  input  logic [BANKS-1:0][INDEX_W-1:0]  bank_res_spread_index,
  input  logic [BANKS-1:0][TIME_W-1:0]   bank_res_time,

  // result port
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RESULT_W-1:0]            res_data,

  output logic [SEQ_W-1:0]               result_count
);

  localparam int PAYLOAD_W = TIME_W + INDEX_W + 1 + PRICE_W + QTY_W + INDEX_W;

  logic [BANKS-1:0]                head_valid;
  logic [BANKS-1:0][PAYLOAD_W-1:0] head_data;
  logic [BANKS-1:0]                grant;
  logic [BANK_W-1:0]               grant_bank;
  logic [BANK_W-1:0]               last_bank;
  logic                            any_valid;
  logic                            pick;
  logic                            result_valid;
  logic                            load;
  logic [PAYLOAD_W-1:0]            picked;
  logic [SEQ_W-1:0]                sequence_next;

  logic                            spare_valid;
  logic [PAYLOAD_W-1:0]            spare_data;
  logic [BANK_W-1:0]               spare_bank;

  logic [TIME_W-1:0]               result_time;
  logic [BANK_W-1:0]               result_bank;
  logic [INDEX_W-1:0]              result_index;
  logic                            result_side;
  logic [PRICE_W-1:0]              result_price;
  logic [QTY_W-1:0]                result_qty;
  logic [INDEX_W-1:0]              result_spread_index;
  logic [SEQ_W-1:0]                result_sequence;

  // stage registers and buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_skid
    ipe_top_result_skid #(
      .WIDTH(PAYLOAD_W)
    ) u_skid (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (bank_res_valid[b]),
      .in_ready (bank_res_ready[b]),
      .in_data  ({bank_res_time[b], bank_res_index[b], bank_res_side[b], bank_res_price[b], bank_res_qty[b],
                  bank_res_spread_index[b]}),
      .out_valid(head_valid[b]),
      .out_take (grant[b] && pick),
      .out_data (head_data[b])
    );
  end

  // round-robin pick, starting after the last bank served
  always_comb begin
    grant = '0;
    grant_bank = last_bank;
    for (int offset = BANKS; offset >= 1; offset--) begin
      if (head_valid[last_bank + BANK_W'(offset)]) begin
        grant = '0;
        grant[last_bank + BANK_W'(offset)] = 1'b1;
        grant_bank = last_bank + BANK_W'(offset);
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        picked = picked | head_data[b];
      end
    end
  end

  assign any_valid = |head_valid;
  // the pick waits while the spare holds a word
  assign pick = any_valid && !spare_valid;
  assign load = res_ready || !result_valid;
  assign sequence_next = result_count + SEQ_W'(result_valid);

  // result register and its spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
      last_bank <= BANK_W'(BANKS - 1);
    end else begin
      if (load) begin
        result_valid <= spare_valid || pick;
        spare_valid <= 1'b0;
      end else if (pick) begin
        spare_valid <= 1'b1;
      end
      if (pick) begin
        last_bank <= grant_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && spare_valid) begin
      {result_time, result_index, result_side, result_price, result_qty, result_spread_index} <= spare_data;
      result_bank <= spare_bank;
      result_sequence <= sequence_next;
    end else if (load && pick) begin
      {result_time, result_index, result_side, result_price, result_qty, result_spread_index} <= picked;
      result_bank <= grant_bank;
      result_sequence <= sequence_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!load && pick) begin
      spare_data <= picked;
      spare_bank <= grant_bank;
    end
  end

  // The reset reaches this register one edge after the partitions' port
  // gating, so the valid is gated here too to drop it in the same cycle.
  assign res_valid = result_valid && rst_n;

  // words sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (res_valid && res_ready) begin
      result_count <= result_count + 1'b1;
    end
  end

  always_comb begin
    res_data = '0;
    res_data[RES_TIME_LSB +: TIME_W] = result_time;
    res_data[RES_BANK_LSB +: BANK_W] = result_bank;
    res_data[RES_INDEX_LSB +: INDEX_W] = result_index;
    res_data[RES_SIDE_BIT] = result_side;
    res_data[RES_PRICE_LSB +: PRICE_W] = result_price;
    res_data[RES_QTY_LSB +: QTY_W] = result_qty;
    res_data[RES_SPREAD_BANK_LSB +: BANK_W] = result_bank;
    res_data[RES_SPREAD_INDEX_LSB +: INDEX_W] = result_spread_index;
    res_data[RES_SEQ_LSB +: SEQ_W] = result_sequence;
  end

endmodule
