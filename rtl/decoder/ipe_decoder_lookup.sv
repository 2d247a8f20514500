// Security-ID lookup: four hashed ways and the output queue
//
// A picked entry gets the set index of every way in the pick cycle, the four
// SRAMs are read in the next cycle, and their registered words are compared
// in the one after. The pick holds a credit for every entry in flight or
// queued, so the pipeline never stalls and ent_ready only moves the output
// queue. After reset the ways are cleared one set per cycle, and a register
// access to the table takes the place of one pick.
module ipe_decoder_lookup
  import ipe_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  output logic                ready,

  input  logic                pick_valid,
  input  logic [SECID_W-1:0]  pick_security,
  input  logic [PRICE_W-1:0]  pick_price,
  input  logic [QTY_W-1:0]    pick_qty,
  input  logic                pick_side,
  input  logic [ACTION_W-1:0] pick_action,
  output logic                pick_accept,

  input  logic                table_request,
  input  logic                table_write,
  input  logic [1:0]          table_way,
  input  logic [7:0]          table_set,
  input  logic                table_half,
  input  logic [63:0]         table_word,
  output logic                table_grant,
  output logic                table_done,
  output logic [31:0]         table_read_data,

  output logic                miss,

  output logic                ent_valid,
  input  logic                ent_ready,
  output logic [BANK_W-1:0]   ent_bank,
  output logic [INDEX_W-1:0]  ent_index,
  output logic                ent_side,
  output logic [ACTION_W-1:0] ent_action,
  output logic [PRICE_W-1:0]  ent_price,
  output logic [QTY_W-1:0]    ent_qty
);

  localparam int WAYS = 4;
  localparam logic [7:0] POLYNOMIAL [WAYS] = '{8'h07, 8'h1D, 8'h2F, 8'h9B};
  localparam int PAYLOAD_W = PRICE_W + QTY_W + 1 + ACTION_W;
  localparam int QUEUE_W = BANK_W + INDEX_W + PAYLOAD_W;
  localparam int QUEUE_DEPTH = 4;

  // An entry holds its credit from the pick to the cycle after it leaves the
  // port, five cycles in all, so five credits keep one entry per cycle going.
  localparam logic [2:0] CREDITS = 3'd5;

  // table clear after reset
  logic [7:0] clear_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      clear_set <= 8'd0;
    end else if (!ready) begin
      ready <= (clear_set == 8'hFF);
      clear_set <= clear_set + 8'd1;
    end
  end

  // pick or table access
  logic [2:0] credit;
  logic       take;

  assign table_grant = ready & table_request;
  assign pick_accept = ready & ~table_request & (credit != 3'd0);
  assign take = pick_accept & pick_valid;

  // set index of each way
  logic [7:0] pick_set [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_hash
    ipe_decoder_hash #(
      .POLYNOMIAL(POLYNOMIAL[way])
    ) u_hash (
      .security(pick_security),
      .set     (pick_set[way])
    );
  end

  // address stage
  logic [WAYS-1:0]      ram_enable;
  logic                 ram_write;
  logic                 ram_clear;
  logic [7:0]           ram_address [WAYS];
  logic                 stage1_valid;
  logic                 stage1_read;
  logic [SECID_W-1:0]   stage1_security;
  logic [PAYLOAD_W-1:0] stage1_payload;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
      ram_clear <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
    end else begin
      if (!ready)
        ram_enable <= '1;
      else if (table_request)
        ram_enable <= WAYS'(1) << table_way;
      else
        ram_enable <= {WAYS{take}};
      ram_write <= !ready || (table_request && table_write);
      ram_clear <= !ready;
      stage1_valid <= take;
      stage1_read <= table_grant && !table_write;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_address
    always_ff @(posedge core_clk) begin
      if (!ready)
        ram_address[way] <= clear_set;
      else if (table_request)
        ram_address[way] <= table_set;
      else if (take)
        ram_address[way] <= pick_set[way];
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      stage1_security <= pick_security;
      stage1_payload <= {pick_price, pick_qty, pick_side, pick_action};
    end
  end

  // hash ways
  logic [63:0] ram_write_data;
  logic [63:0] read_data [WAYS];

  assign ram_write_data = ram_clear ? 64'd0 : table_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    ipe_ram_256x64 u_ram (
      .clk       (core_clk),
      .enable    (ram_enable[way]),
      .write     (ram_write),
      .addr      (ram_address[way]),
      .write_data(ram_write_data),
      .read_data (read_data[way])
    );
  end

  // read stage
  logic                 stage2_valid;
  logic                 stage2_read;
  logic [SECID_W-1:0]   stage2_security;
  logic [PAYLOAD_W-1:0] stage2_payload;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_read <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_read <= stage1_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage1_valid) begin
      stage2_security <= stage1_security;
      stage2_payload <= stage1_payload;
    end
  end

  // compare stage
  logic                 stage3_valid;
  logic                 stage3_read;
  logic [SECID_W-1:0]   stage3_security;
  logic [PAYLOAD_W-1:0] stage3_payload;
  logic [63:0]          way_word [WAYS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_read <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_read <= stage2_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage2_valid) begin
      stage3_security <= stage2_security;
      stage3_payload <= stage2_payload;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_word
    always_ff @(posedge core_clk) begin
      if (stage2_valid || stage2_read)
        way_word[way] <= read_data[way];
    end
  end

  // way compare, lowest way wins
  logic [WAYS-1:0]    way_hit;
  logic [BANK_W-1:0]  hit_bank;
  logic [INDEX_W-1:0] hit_index;
  logic               push;
  logic [QUEUE_W-1:0] push_data;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_hit[way] = way_word[way][0] && (way_word[way][32:1] == stage3_security);
  end

  always_comb begin
    hit_bank = '0;
    hit_index = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_bank = way_word[way][34:33];
        hit_index = way_word[way][41:35];
      end
    end
  end

  assign push = stage3_valid && (way_hit != '0);
  assign push_data = {hit_bank, hit_index, stage3_payload};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      miss <= 1'b0;
    else
      miss <= stage3_valid && (way_hit == '0);
  end

  // register read data
  logic [63:0] table_read_word;

  assign table_read_word = way_word[table_way];
  assign table_read_data = table_half ? table_read_word[63:32] : table_read_word[31:0];
  assign table_done = stage3_read;

  // output queue behind the port register
  logic [QUEUE_W-1:0]  queue [QUEUE_DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_fill;
  logic                queue_empty;
  logic                head_free;
  logic                head_valid;
  logic                head_from_queue;
  logic                store;
  logic                leave;
  logic [QUEUE_W-1:0]  head;

  assign queue_empty = (queue_fill == 3'd0);
  assign head_free = !head_valid || ent_ready;
  assign head_from_queue = head_free && !queue_empty;
  assign store = push && !(queue_empty && head_free);
  assign leave = head_valid && ent_ready;

  // A push always writes the free slot, so the slot enables do not wait for ent_ready.
  always_ff @(posedge core_clk) begin
    if (push)
      queue[queue_write] <= push_data;
  end

  always_ff @(posedge core_clk) begin
    if (head_free)
      head <= queue_empty ? push_data : queue[queue_read];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_fill <= 3'd0;
      head_valid <= 1'b0;
      credit <= CREDITS;
    end else begin
      queue_write <= queue_write + 2'(store);
      queue_read <= queue_read + 2'(head_from_queue);
      queue_fill <= queue_fill + 3'(store) - 3'(head_from_queue);
      head_valid <= !head_free || !queue_empty || push;
      credit <= credit - 3'(take) + 3'(leave) + 3'(stage3_valid && !push);
    end
  end

  // Drop the valid in the first reset cycle too, before the synchronous reset has cleared the head.
  assign ent_valid = head_valid & core_rst_n;
  assign {ent_bank, ent_index, ent_price, ent_qty, ent_side, ent_action} = head;

endmodule
