// Bank registers and store clearing
//
// After reset we write zeros to every store for 128 cycles, then raise cfg_ready
// and start the credits. A register access is held until then. Accesses to the
// definitions, the quote store and the valid bits go through the update pipeline
// in a U0 slot of their own, IMPLIED reads use the free read port of the implied
// store, and the rest are answered here in one cycle.
module ipe_bank_config
  import ipe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // bus
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [BANK_ADDR_SPAN_LOG2-1:0] cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_ready,

  // clearing
  output logic                          clearing,
  output logic [INDEX_W-1:0]            clear_index,
  output logic                          credit_start,

  // update pipeline accesses
  output logic                          access_valid,
  output logic                          access_quote_read,
  output logic                          access_definition_read,
  output logic                          access_definition_write,
  output logic                          access_clear,
  output logic [INDEX_W-1:0]            access_index,
  output logic                          access_side,
  output logic                          access_half,
  output logic [63:0]                   access_word,
  input  logic                          access_done,
  input  logic [31:0]                   access_read_data,

  // implied store reads
  output logic                          implied_read,
  output logic [INDEX_W-1:0]            implied_index,
  output logic                          implied_side,
  output logic                          implied_half,
  input  logic                          implied_done,
  input  logic [31:0]                   implied_read_data,

  // status
  input  logic [127:0]                  valid_bid,
  input  logic [127:0]                  valid_ask,
  input  logic                          update_applied,
  input  logic                          result_published,
  input  logic [$clog2(LANES+1)-1:0]    overflow_count
);

  // region of the offset, bits 10:8
  localparam logic [2:0] REGION_DEFINITION = 3'd0;
  localparam logic [2:0] REGION_QUOTE_BID = 3'd1;
  localparam logic [2:0] REGION_QUOTE_ASK = 3'd2;
  localparam logic [2:0] REGION_IMPLIED_BID = 3'd3;
  localparam logic [2:0] REGION_IMPLIED_ASK = 3'd4;
  localparam logic [2:0] REGION_STATUS = 3'd5;

  // status offsets, bits 7:0
  localparam logic [7:0] OFFSET_UPDATES = 8'h80;
  localparam logic [7:0] OFFSET_RESULTS = 8'h81;
  localparam logic [7:0] OFFSET_OVERFLOWS = 8'h82;

  logic                           clear_settle;
  logic                           pending;
  logic                           request_write;
  logic [BANK_ADDR_SPAN_LOG2-1:0] request_address;
  logic [31:0]                    request_data;
  logic [31:0]                    staging;
  logic                           start;
  logic [2:0]                     region;
  logic [7:0]                     offset;
  logic [INDEX_W-1:0]             pair_index;
  logic                           half;
  logic                           is_definition;
  logic                           is_quote;
  logic                           is_implied;
  logic                           is_valid;
  logic                           go_pipeline;
  logic                           go_implied;
  logic                           go_direct;
  logic [31:0]                    direct_data;
  logic [31:0]                    updates;
  logic [31:0]                    results;
  logic [31:0]                    overflows;

  // clear sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clear_settle <= 1'b1;
      cfg_ready <= 1'b0;
    end else begin
      if (clearing)
        clear_index <= clear_index + 1'b1;
      if (clearing && clear_index == '1)
        clearing <= 1'b0;
      clear_settle <= clearing;
      cfg_ready <= !clearing & !clear_settle;
    end
  end

  // the copy writes land one cycle after the sequence, so wait one more
  assign credit_start = !clearing & !clear_settle & !cfg_ready;

  // request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      pending <= 1'b0;
    else if (cfg_req)
      pending <= 1'b1;
    else if (start)
      pending <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  assign start = pending & cfg_ready;

  // decode
  assign region = request_address[10:8];
  assign offset = request_address[7:0];
  assign pair_index = request_address[7:1];
  assign half = request_address[0];
  assign is_definition = (region == REGION_DEFINITION);
  assign is_quote = (region == REGION_QUOTE_BID) | (region == REGION_QUOTE_ASK);
  assign is_implied = (region == REGION_IMPLIED_BID) | (region == REGION_IMPLIED_ASK);
  assign is_valid = (region == REGION_STATUS) & !offset[7];

  assign go_pipeline = (is_definition & !(request_write & !half)) | (is_quote & !request_write) | (is_valid & request_write);
  assign go_implied = is_implied & !request_write;
  assign go_direct = !go_pipeline & !go_implied;

  // staging of definition half 0
  always_ff @(posedge core_clk) begin
    if (start && is_definition && request_write && !half)
      staging <= request_data;
  end

  // pipeline access, one cycle in U0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= start & go_pipeline;
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_quote_read <= is_quote;
      access_definition_read <= is_definition & !request_write;
      access_definition_write <= is_definition & request_write;
      access_clear <= is_valid;
      access_index <= is_valid ? offset[INDEX_W-1:0] : pair_index;
      access_side <= (region == REGION_QUOTE_ASK);
      access_half <= half;
      access_word <= {request_data, staging};
    end
  end

  // implied store read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      implied_read <= 1'b0;
    else
      implied_read <= start & go_implied;
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      implied_index <= pair_index;
      implied_side <= (region == REGION_IMPLIED_ASK);
      implied_half <= half;
    end
  end

  // direct reads
  always_comb begin
    direct_data = 32'd0;
    if (!request_write) begin
      if (is_valid)
        direct_data = {30'd0, valid_ask[offset[INDEX_W-1:0]], valid_bid[offset[INDEX_W-1:0]]};
      else if (region == REGION_STATUS && offset == OFFSET_UPDATES)
        direct_data = updates;
      else if (region == REGION_STATUS && offset == OFFSET_RESULTS)
        direct_data = results;
      else if (region == REGION_STATUS && offset == OFFSET_OVERFLOWS)
        direct_data = overflows;
    end
  end

  // acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= (start & go_direct) | access_done | implied_done;
  end

  always_ff @(posedge core_clk) begin
    if (access_done)
      cfg_rdata <= access_read_data;
    else if (implied_done)
      cfg_rdata <= implied_read_data;
    else if (start)
      cfg_rdata <= direct_data;
  end

  // counters. The increments are kept as nets of their own, or synthesis
  // merges the event into the carry chain (r17: res_ready through 17 gates).
  (* keep *) logic [31:0] updates_next;
  (* keep *) logic [31:0] results_next;
  assign updates_next = updates + 32'd1;
  assign results_next = results + 32'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      updates <= '0;
      results <= '0;
      overflows <= '0;
    end else begin
      // The one-bit events select an increment that is computed from the
      // count alone, so that res_ready, an input port, passes no carry
      // chain on its way to the result count.
      if (update_applied)
        updates <= updates_next;
      if (result_published)
        results <= results_next;
      overflows <= overflows + 32'(overflow_count);
    end
  end

endmodule
