// Register slave: hash table access with half-0 staging, and the counters
module ipe_decoder_config
  import ipe_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ready,

  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  output logic                table_request,
  output logic                table_write,
  output logic [1:0]          table_way,
  output logic [7:0]          table_set,
  output logic                table_half,
  output logic [63:0]         table_word,
  input  logic                table_grant,
  input  logic                table_done,
  input  logic [31:0]         table_read_data,

  input  logic [CHANNELS-1:0] count_entry,
  input  logic [CHANNELS-1:0] count_drop,
  input  logic [CHANNELS-1:0] count_malformed,
  input  logic                count_miss
);

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_DECODE,
    CONFIG_TABLE,
    CONFIG_READ
  } config_state_t;

  config_state_t state;
  logic          ack_flop;

  // no acknowledge during reset
  assign cfg_ack = ack_flop & core_rst_n;

  // request capture
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] staging;

  always_ff @(posedge core_clk) begin
    if (cfg_req && state == CONFIG_IDLE) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // table fields
  logic hash_access;
  logic needs_table;

  assign hash_access = !request_address[11];
  assign needs_table = hash_access && (!request_write || table_half);

  assign table_request = (state == CONFIG_TABLE);
  assign table_write = request_write;
  assign table_way = request_address[10:9];
  assign table_set = request_address[8:1];
  assign table_half = request_address[0];
  assign table_word = {request_data, staging};

  // counters
  logic [31:0] entries [CHANNELS];
  logic [31:0] drops [CHANNELS];
  logic [31:0] malformed [CHANNELS];
  logic [31:0] misses;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_counter
    ipe_decoder_counter u_entries (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .count     (count_entry[channel]),
      .value     (entries[channel])
    );

    ipe_decoder_counter u_drops (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .count     (count_drop[channel]),
      .value     (drops[channel])
    );

    ipe_decoder_counter u_malformed (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .count     (count_malformed[channel]),
      .value     (malformed[channel])
    );
  end

  ipe_decoder_counter u_misses (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .count     (count_miss),
    .value     (misses)
  );

  // counter read
  logic [31:0] counter_data;

  always_comb begin
    counter_data = '0;
    if (request_address[11:4] == 8'h80) begin
      case (request_address[3:2])
        2'd0: counter_data = entries[request_address[1:0]];
        2'd1: counter_data = drops[request_address[1:0]];
        2'd2: counter_data = malformed[request_address[1:0]];
        2'd3: counter_data = (request_address[1:0] == 2'd0) ? misses : '0;
      endcase
    end
  end

  // access sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= CONFIG_IDLE;
      ack_flop <= 1'b0;
    end else begin
      ack_flop <= 1'b0;
      case (state)
        CONFIG_IDLE: begin
          if (cfg_req)
            state <= CONFIG_DECODE;
        end

        CONFIG_DECODE: begin
          if (ready) begin
            if (needs_table) begin
              state <= CONFIG_TABLE;
            end else begin
              ack_flop <= 1'b1;
              state <= CONFIG_IDLE;
            end
          end
        end

        CONFIG_TABLE: begin
          if (table_grant) begin
            ack_flop <= request_write;
            state <= request_write ? CONFIG_IDLE : CONFIG_READ;
          end
        end

        CONFIG_READ: begin
          if (table_done) begin
            ack_flop <= 1'b1;
            state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

  // Staging and read data. The staging register keeps no reset, so a half-1 write that a core reset interrupts
  // writes the same word again.
  always_ff @(posedge core_clk) begin
    if (state == CONFIG_DECODE && ready && hash_access && request_write && !table_half)
      staging <= request_data;
  end

  always_ff @(posedge core_clk) begin
    if (state == CONFIG_DECODE && ready && !needs_table)
      cfg_rdata <= counter_data;
    else if (state == CONFIG_READ && table_done)
      cfg_rdata <= table_read_data;
  end

endmodule
