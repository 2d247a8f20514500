// Update pipeline of the bank
//
// Every entry, and every register access that needs a table, takes one U0 slot.
// U0 reads both records of the index from quote copy 0 and its definition word,
// U1 registers the read data, U2 merges the entry into the record, and U3 writes
// the merged record to every quote copy and to the valid flops. A read is taken at
// the edge that writes the update three ahead, so U1 takes the newest record of the
// updates two and three ahead from the merge and hold registers, and U2 muxes in
// only the record merged in the cycle before.
module ipe_bank_update
  import ipe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          clearing,
  input  logic [INDEX_W-1:0]            clear_index,

  // input FIFO head
  input  logic                          head_valid,
  input  logic [INDEX_W-1:0]            head_index,
  input  logic                          head_side,
  input  logic [ACTION_W-1:0]           head_action,
  input  logic [PRICE_W-1:0]            head_price,
  input  logic [QTY_W-1:0]              head_qty,
  input  logic [TIME_W-1:0]             head_time,
  input  logic                          room,
  output logic                          take,

  // register access
  input  logic                          access_valid,
  input  logic                          access_quote_read,
  input  logic                          access_definition_read,
  input  logic                          access_definition_write,
  input  logic                          access_clear,
  input  logic [INDEX_W-1:0]            access_index,
  input  logic                          access_side,
  input  logic                          access_half,
  input  logic [63:0]                   access_word,
  output logic                          access_done,
  output logic [31:0]                   access_read_data,

  // dispatch
  output logic                          u2_entry,
  output logic                          u2_update,
  output logic                          u2_side,
  output logic [63:0]                   u2_definition,
  output logic                          u3_update,
  output logic [TIME_W-1:0]             u3_time,

  // copy 0 write register
  output logic [INDEX_W-1:0]            copy_index,
  output logic                          copy_write_bid,
  output logic                          copy_write_ask,
  output logic                          copy_set_bid,
  output logic                          copy_set_ask,
  output logic                          copy_valid,
  output logic [63:0]                   copy_record,

  // lane copy write registers
  output logic [LANES-1:0]              lane_write_bid,
  output logic [LANES-1:0]              lane_write_ask,
  output logic [LANES-1:0][INDEX_W-1:0] lane_write_index,
  output logic [LANES-1:0][63:0]        lane_write_record,

  // flop tables
  output logic [127:0]                  valid_bid,
  output logic [127:0]                  valid_ask,
  output logic [127:0][3:0]             ratio
);

  localparam int INDEXES = 1 << INDEX_W;

  // U0
  logic                 copy_read;
  logic [INDEX_W-1:0]   u0_index;
  logic                 u0_side;
  logic                 u0_any;
  logic                 definition_enable;
  logic                 definition_write;
  logic [INDEX_W-1:0]   definition_address;
  logic [63:0]          definition_data;
  logic [63:0]          definition_read_data;

  // U1
  logic                 u1_entry;
  logic                 u1_update;
  logic                 u1_clear;
  logic                 u1_access_clear;
  logic                 u1_quote_read;
  logic                 u1_definition_read;
  logic                 u1_definition_write;
  logic [INDEX_W-1:0]   u1_index;
  logic                 u1_side;
  logic                 u1_half;
  logic [ACTION_W-1:0]  u1_action;
  logic [PRICE_W-1:0]   u1_price;
  logic [QTY_W-1:0]     u1_qty;
  logic [TIME_W-1:0]    u1_time;
  logic [63:0]          copy_bid_data;
  logic [63:0]          copy_ask_data;
  logic [63:0]          stored_record;
  logic                 stored_valid;
  logic                 merge_match;
  logic                 hold_match;
  logic                 merge_record_hit;
  logic                 merge_valid_hit;
  logic                 hold_record_hit;
  logic [63:0]          u1_record;
  logic                 u1_record_valid;
  logic                 u1_any;

  // U2
  logic [INDEX_W-1:0]   u2_index;
  logic                 u2_clear;
  logic                 u2_access_clear;
  logic                 u2_quote_read;
  logic                 u2_definition_read;
  logic                 u2_definition_write;
  logic                 u2_half;
  logic [ACTION_W-1:0]  u2_action;
  logic [PRICE_W-1:0]   u2_price;
  logic [QTY_W-1:0]     u2_qty;
  logic [TIME_W-1:0]    u2_time;
  logic [63:0]          u2_record;
  logic                 u2_record_valid;
  logic                 u2_take_merge;
  logic                 u2_cleared;
  logic [63:0]          base_record;
  logic                 base_valid;
  logic                 delete_hit;
  logic                 merged_valid;
  logic [63:0]          merged_record;
  logic [63:0]          read_word;

  // U3 write, next values
  logic [INDEX_W-1:0]   next_index;
  logic                 next_write_bid;
  logic                 next_write_ask;
  logic                 next_set_bid;
  logic                 next_set_ask;
  logic                 next_valid;
  logic [63:0]          next_record;

  // U3 merge register, feeds U2 and U1
  logic [INDEX_W-1:0]   merge_index;
  logic                 merge_write_bid;
  logic                 merge_write_ask;
  logic                 merge_set_bid;
  logic                 merge_set_ask;
  logic                 merge_valid;
  logic [63:0]          merge_record;
  logic                 u3_access_clear;

  // U4 hold register
  logic [INDEX_W-1:0]   hold_index;
  logic                 hold_write_bid;
  logic                 hold_write_ask;
  logic [63:0]          hold_record;

  // U0 slot, register accesses first
  assign take = head_valid & room & !access_valid & !clearing;
  assign u0_index = access_valid ? access_index : head_index;
  assign u0_side = access_valid ? access_side : head_side;
  assign u0_any = take | access_valid;
  assign copy_read = take | (access_valid & access_quote_read);

  // definitions, zeroed while clearing
  assign definition_enable = take | clearing | (access_valid & (access_definition_read | access_definition_write));
  assign definition_write = clearing | (access_valid & access_definition_write);
  assign definition_address = clearing ? clear_index : u0_index;
  assign definition_data = clearing ? 64'd0 : access_word;

  ipe_ram_128x64 u_definitions (
    .clk       (core_clk),
    .enable    (definition_enable),
    .write     (definition_write),
    .addr      (definition_address),
    .write_data(definition_data),
    .read_data (definition_read_data)
  );

  // ratio codes of every spread
  always_ff @(posedge core_clk) begin
    if (clearing)
      ratio[clear_index] <= 4'd0;
    else if (access_valid && access_definition_write && access_word[63])
      ratio[access_index] <= access_word[17:14];
  end

  // quote copy 0
  ipe_regfile_128x64 u_copy_bid (
    .clk         (core_clk),
    .read_enable (copy_read),
    .read_addr   (u0_index),
    .read_data   (copy_bid_data),
    .write_enable(copy_write_bid),
    .write_addr  (copy_index),
    .write_data  (copy_record)
  );

  ipe_regfile_128x64 u_copy_ask (
    .clk         (core_clk),
    .read_enable (copy_read),
    .read_addr   (u0_index),
    .read_data   (copy_ask_data),
    .write_enable(copy_write_ask),
    .write_addr  (copy_index),
    .write_data  (copy_record)
  );

  // U1 control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      u1_entry <= 1'b0;
      u1_update <= 1'b0;
      u1_clear <= 1'b0;
      u1_access_clear <= 1'b0;
      u1_quote_read <= 1'b0;
      u1_definition_read <= 1'b0;
      u1_definition_write <= 1'b0;
    end else begin
      u1_entry <= take;
      u1_update <= take & (head_action != ACTION_CLEAR);
      u1_clear <= (take & (head_action == ACTION_CLEAR)) | (access_valid & access_clear);
      u1_access_clear <= access_valid & access_clear;
      u1_quote_read <= access_valid & access_quote_read;
      u1_definition_read <= access_valid & access_definition_read;
      u1_definition_write <= access_valid & access_definition_write;
    end
  end

  // U1 data
  always_ff @(posedge core_clk) begin
    if (u0_any) begin
      u1_index <= u0_index;
      u1_side <= u0_side;
      u1_half <= access_half;
    end
    if (take) begin
      u1_action <= head_action;
      u1_price <= head_price;
      u1_qty <= head_qty;
      u1_time <= head_time;
    end
  end

  // U1 record, newest of update two ahead, three ahead, then the copy. The valid
  // flops are read a cycle after the copy, so they already hold the update three
  // ahead and need only the merge register.
  assign stored_record = u1_side ? copy_ask_data : copy_bid_data;
  assign stored_valid = u1_side ? valid_ask[u1_index] : valid_bid[u1_index];
  assign merge_match = (merge_index == u1_index);
  assign hold_match = (hold_index == u1_index);
  assign merge_record_hit = merge_match & (u1_side ? merge_write_ask : merge_write_bid);
  assign merge_valid_hit = merge_match & (u1_side ? merge_set_ask : merge_set_bid);
  assign hold_record_hit = hold_match & (u1_side ? hold_write_ask : hold_write_bid);

  always_comb begin
    if (merge_record_hit)
      u1_record = merge_record;
    else if (hold_record_hit)
      u1_record = hold_record;
    else
      u1_record = stored_record;

    if (merge_valid_hit)
      u1_record_valid = merge_valid;
    else
      u1_record_valid = stored_valid;
  end

  assign u1_any = u1_entry | u1_clear | u1_quote_read | u1_definition_read | u1_definition_write;

  // U2 control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      u2_entry <= 1'b0;
      u2_update <= 1'b0;
      u2_clear <= 1'b0;
      u2_access_clear <= 1'b0;
      u2_quote_read <= 1'b0;
      u2_definition_read <= 1'b0;
      u2_definition_write <= 1'b0;
    end else begin
      u2_entry <= u1_entry;
      u2_update <= u1_update;
      u2_clear <= u1_clear;
      u2_access_clear <= u1_access_clear;
      u2_quote_read <= u1_quote_read;
      u2_definition_read <= u1_definition_read;
      u2_definition_write <= u1_definition_write;
    end
  end

  // Compare with the update one ahead here, so U2 has a registered select and
  // only one mux in front of the price compare.
  always_ff @(posedge core_clk) begin
    u2_take_merge <= u2_update & (u2_index == u1_index) & (u2_side == u1_side);
    u2_cleared <= u2_clear & (u2_index == u1_index);
  end

  // U2 data
  always_ff @(posedge core_clk) begin
    if (u1_any) begin
      u2_index <= u1_index;
      u2_side <= u1_side;
      u2_half <= u1_half;
      u2_record <= u1_record;
      u2_record_valid <= u1_record_valid;
    end
    if (u1_entry) begin
      u2_action <= u1_action;
      u2_price <= u1_price;
      u2_qty <= u1_qty;
      u2_time <= u1_time;
    end
    if (u1_entry || u1_definition_read)
      u2_definition <= definition_read_data;
  end

  // U2 merge
  assign base_record = u2_take_merge ? merge_record : u2_record;
  assign base_valid = u2_take_merge ? merge_valid : (u2_record_valid & !u2_cleared);
  assign delete_hit = base_valid & (base_record[PRICE_W-1:0] == u2_price);

  always_comb begin
    if (u2_action == ACTION_DELETE) begin
      merged_valid = base_valid & !delete_hit;
      merged_record = base_record;
    end else begin
      merged_valid = 1'b1;
      merged_record = {u2_qty, u2_price};
    end
  end

  // U3 write, zeros to both sides while clearing
  always_comb begin
    if (clearing) begin
      next_index = clear_index;
      next_write_bid = 1'b1;
      next_write_ask = 1'b1;
      next_set_bid = 1'b1;
      next_set_ask = 1'b1;
      next_valid = 1'b0;
      next_record = 64'd0;
    end else begin
      next_index = u2_index;
      next_write_bid = u2_update & !u2_side;
      next_write_ask = u2_update & u2_side;
      next_set_bid = (u2_update & !u2_side) | u2_clear;
      next_set_ask = (u2_update & u2_side) | u2_clear;
      next_valid = u2_update & merged_valid;
      next_record = merged_record;
    end
  end

  // U3 merge register
  (* keep *) always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      merge_write_bid <= 1'b0;
      merge_write_ask <= 1'b0;
      merge_set_bid <= 1'b0;
      merge_set_ask <= 1'b0;
    end else begin
      merge_write_bid <= next_write_bid;
      merge_write_ask <= next_write_ask;
      merge_set_bid <= next_set_bid;
      merge_set_ask <= next_set_ask;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    merge_index <= next_index;
    merge_valid <= next_valid;
    merge_record <= next_record;
  end

  // U3 stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      u3_update <= 1'b0;
      u3_access_clear <= 1'b0;
    end else begin
      u3_update <= u2_update;
      u3_access_clear <= u2_access_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (u2_update)
      u3_time <= u2_time;
  end

  // U4 hold, the record written at the edge of the U0 read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_write_bid <= 1'b0;
      hold_write_ask <= 1'b0;
    end else begin
      hold_write_bid <= merge_write_bid;
      hold_write_ask <= merge_write_ask;
    end
  end

  always_ff @(posedge core_clk) begin
    hold_index <= merge_index;
    hold_record <= merge_record;
  end

  // Write registers, one for each quote copy, so a net reaches only the two
  // macros of its copy. They load together with the merge register, so keep
  // synthesis from merging them.
  logic [INDEX_W-1:0] copy_index_q;
  logic               copy_write_bid_q;
  logic               copy_write_ask_q;
  logic [63:0]        copy_record_q;

  (* keep *) always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_write_bid_q <= 1'b0;
      copy_write_ask_q <= 1'b0;
      copy_set_bid <= 1'b0;
      copy_set_ask <= 1'b0;
    end else begin
      copy_write_bid_q <= next_write_bid;
      copy_write_ask_q <= next_write_ask;
      copy_set_bid <= next_set_bid;
      copy_set_ask <= next_set_ask;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    copy_index_q <= next_index;
    copy_valid <= next_valid;
    copy_record_q <= next_record;
  end

  assign copy_index = copy_index_q;
  assign copy_write_bid = copy_write_bid_q;
  assign copy_write_ask = copy_write_ask_q;
  assign copy_record = copy_record_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_write
    logic [INDEX_W-1:0] index_q;
    logic               write_bid_q;
    logic               write_ask_q;
    logic [63:0]        record_q;

    (* keep *) always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_bid_q <= 1'b0;
        write_ask_q <= 1'b0;
      end else begin
        write_bid_q <= next_write_bid;
        write_ask_q <= next_write_ask;
      end
    end

    (* keep *) always_ff @(posedge core_clk) begin
      index_q <= next_index;
      record_q <= next_record;
    end

    assign lane_write_bid[lane] = write_bid_q;
    assign lane_write_ask[lane] = write_ask_q;
    assign lane_write_index[lane] = index_q;
    assign lane_write_record[lane] = record_q;
  end

  // valid flops, written with the copies
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < INDEXES; i++) begin
      if (copy_set_bid && copy_index == INDEX_W'(i))
        valid_bid[i] <= copy_valid;
      if (copy_set_ask && copy_index == INDEX_W'(i))
        valid_ask[i] <= copy_valid;
    end
  end

  // register access results
  assign read_word = u2_quote_read ? u2_record : u2_definition;
  assign access_read_data = u2_half ? read_word[63:32] : read_word[31:0];
  assign access_done = u2_quote_read | u2_definition_read | u2_definition_write | u3_access_clear;

endmodule
