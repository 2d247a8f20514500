// Result FIFO, bank output register and implied store
//
// Each lane writes its published result into the FIFO, in lane order, so results
// keep recompute order. The FIFO drains one result per cycle into the output
// register, and a result goes straight there when the FIFO is empty. The cycle
// after a load, the output register writes the result into the implied store.
module ipe_bank_result_fifo
  import ipe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          clearing,
  input  logic [INDEX_W-1:0]            clear_index,

  // lane results
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_publish,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_index,
  input  logic [LANES-1:0]              lane_side,
  input  logic [LANES-1:0][PRICE_W-1:0] lane_price,
  input  logic [LANES-1:0][QTY_W-1:0]   lane_qty,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_spread_index,
  input  logic [LANES-1:0][TIME_W-1:0]  lane_time,
  output logic [$clog2(LANES+2)-1:0]    release_count,
  output logic                          published,

  // bank output
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [INDEX_W-1:0]            res_index,
  output logic                          res_side,
  output logic [PRICE_W-1:0]            res_price,
  output logic [QTY_W-1:0]              res_qty,
  output logic [INDEX_W-1:0]            res_spread_index,
  output logic [TIME_W-1:0]             res_time,

  // IMPLIED register reads
  input  logic                          implied_read,
  input  logic [INDEX_W-1:0]            implied_index,
  input  logic                          implied_side,
  input  logic                          implied_half,
  output logic                          implied_done,
  output logic [31:0]                   implied_read_data
);

  localparam int DEPTH = RESULT_FIFO_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RANK_W = $clog2(LANES + 1);
  localparam int RELEASE_W = $clog2(LANES + 2);
  localparam int ENTRY_W = TIME_W + INDEX_W + 1 + PRICE_W + QTY_W + INDEX_W;

  logic [ENTRY_W-1:0]   slots [DEPTH];
  logic [ENTRY_W-1:0]   lane_entry [LANES];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic [RANK_W-1:0]    rank [LANES];
  logic [RANK_W-1:0]    publish_count;
  logic [RELEASE_W-1:0] drop_count;
  logic [ENTRY_W-1:0]   first_entry;
  logic                 output_free;
  logic                 pop;
  logic                 bypass;
  logic                 load;
  logic [ENTRY_W-1:0]   load_entry;
  logic [RANK_W-1:0]    write_count;

  // implied store
  logic                 implied_write;
  logic                 store_write_bid;
  logic                 store_write_ask;
  logic [INDEX_W-1:0]   store_index;
  logic [63:0]          store_record;
  logic [63:0]          store_bid_data;
  logic [63:0]          store_ask_data;
  logic                 read_hit;
  logic                 read_hit_q;
  logic                 read_side_q;
  logic                 read_half_q;
  logic [31:0]          read_hit_data;
  logic [63:0]          read_word;

  // lanes in order
  always_comb begin
    publish_count = '0;
    drop_count = '0;
    first_entry = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      lane_entry[i] = {lane_time[i], lane_index[i], lane_side[i], lane_price[i], lane_qty[i], lane_spread_index[i]};
      if (lane_publish[i])
        first_entry = lane_entry[i];
    end
    for (int i = 0; i < LANES; i++) begin
      rank[i] = publish_count;
      if (lane_publish[i])
        publish_count = publish_count + 1'b1;
      if (lane_valid[i] && !lane_publish[i])
        drop_count = drop_count + 1'b1;
    end
  end

  // drain, or bypass when empty
  assign output_free = !res_valid | res_ready;
  assign pop = output_free & (count != '0);
  assign bypass = output_free & (count == '0) & (publish_count != '0);
  assign load = pop | bypass;
  assign load_entry = pop ? slots[read_pointer] : first_entry;
  assign write_count = publish_count - RANK_W'(bypass);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_publish[i] && !(bypass && rank[i] == '0))
        slots[write_pointer + POINTER_W'(rank[i]) - POINTER_W'(bypass)] <= lane_entry[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(write_count);
      count <= count + COUNT_W'(write_count) - COUNT_W'(pop);
    end
  end

  assign release_count = drop_count + RELEASE_W'(load);
  assign published = load;

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      implied_write <= 1'b0;
    end else begin
      if (output_free)
        res_valid <= load;
      implied_write <= load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load)
      {res_time, res_index, res_side, res_price, res_qty, res_spread_index} <= load_entry;
  end

  // implied store, zeroed while clearing
  assign store_write_bid = clearing | (implied_write & !res_side);
  assign store_write_ask = clearing | (implied_write & res_side);
  assign store_index = clearing ? clear_index : res_index;
  assign store_record = clearing ? 64'd0 : {res_qty, res_price};

  ipe_regfile_128x64 u_implied_bid (
    .clk         (core_clk),
    .read_enable (implied_read & !implied_side),
    .read_addr   (implied_index),
    .read_data   (store_bid_data),
    .write_enable(store_write_bid),
    .write_addr  (store_index),
    .write_data  (store_record)
  );

  ipe_regfile_128x64 u_implied_ask (
    .clk         (core_clk),
    .read_enable (implied_read & implied_side),
    .read_addr   (implied_index),
    .read_data   (store_ask_data),
    .write_enable(store_write_ask),
    .write_addr  (store_index),
    .write_data  (store_record)
  );

  // A read of the word written at the same edge is undefined in the macro, so
  // take the write data instead.
  assign read_hit = (store_index == implied_index) & (implied_side ? store_write_ask : store_write_bid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      implied_done <= 1'b0;
    else
      implied_done <= implied_read;
  end

  always_ff @(posedge core_clk) begin
    if (implied_read) begin
      read_hit_q <= read_hit;
      read_side_q <= implied_side;
      read_half_q <= implied_half;
      read_hit_data <= implied_half ? store_record[63:32] : store_record[31:0];
    end
  end

  assign read_word = read_side_q ? store_ask_data : store_bid_data;
  assign implied_read_data = read_hit_q ? read_hit_data : (read_half_q ? read_word[63:32] : read_word[31:0]);

endmodule
