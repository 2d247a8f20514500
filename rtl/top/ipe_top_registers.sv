// Top registers: identity, status, engine time, counts and scratch
module ipe_top_registers
  import ipe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // access from the register port
  input  logic              access,
  input  logic              access_write,
  input  logic [15:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic [31:0]       read_data,

  // engine state
  input  logic [TIME_W-1:0] engine_time,
  output logic              time_load,
  output logic [TIME_W-1:0] time_load_value,
  input  logic              credit_stall,
  input  logic              tables_ready,
  input  logic [SEQ_W-1:0]  result_count,
  input  logic [31:0]       entry_count
);

  localparam logic [31:0] ID_VALUE = 32'h4950_4501;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_STATUS = 3'd1;
  localparam logic [2:0] ADDR_TIME_LO = 3'd2;
  localparam logic [2:0] ADDR_TIME_HI = 3'd3;
  localparam logic [2:0] ADDR_RESULT_COUNT = 3'd4;
  localparam logic [2:0] ADDR_ENTRY_COUNT = 3'd5;
  localparam logic [2:0] ADDR_SCRATCH = 3'd6;

  logic        register_hit;
  logic        write_access;
  logic        time_low_read;
  logic        status_write;
  logic        time_low_write;
  logic        time_high_write;
  logic        scratch_write;
  logic        stall_seen;
  logic [31:0] time_low_staged;
  logic [31:0] time_high_saved;
  logic [31:0] scratch;

  assign register_hit = access_addr[15:3] == '0;
  assign write_access = access && access_write && register_hit;
  assign time_low_read = access && !access_write && register_hit && access_addr[2:0] == ADDR_TIME_LO;

  // Write strobes are registered, so the status strobe stays a flop that a metal-only change can tap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_write <= 1'b0;
      time_low_write <= 1'b0;
      time_high_write <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      status_write <= write_access && access_addr[2:0] == ADDR_STATUS;
      time_low_write <= write_access && access_addr[2:0] == ADDR_TIME_LO;
      time_high_write <= write_access && access_addr[2:0] == ADDR_TIME_HI;
      scratch_write <= write_access && access_addr[2:0] == ADDR_SCRATCH;
    end
  end

  // CREDIT_STALL, a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= credit_stall || (stall_seen && !(status_write && access_wdata[0]));
    end
  end

  // engine time halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_high_saved <= '0;
    end else if (time_low_read) begin
      time_high_saved <= engine_time[TIME_W-1:32];
    end
  end

  // The staged low half keeps no reset, so a TIME_HI write that a core reset interrupts loads the same value again.
  always_ff @(posedge clk) begin
    if (time_low_write) begin
      time_low_staged <= access_wdata;
    end
  end

  assign time_load = time_high_write;
  assign time_load_value = {access_wdata, time_low_staged};

  // scratch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= access_wdata;
    end
  end

  // read
  always_comb begin
    read_data = '0;
    if (register_hit) begin
      case (access_addr[2:0])
        ADDR_ID: read_data = ID_VALUE;
        ADDR_STATUS: read_data = {29'd0, tables_ready, 1'b0, stall_seen};
        ADDR_TIME_LO: read_data = engine_time[31:0];
        ADDR_TIME_HI: read_data = time_high_saved;
        ADDR_RESULT_COUNT: read_data = result_count;
        ADDR_ENTRY_COUNT: read_data = entry_count;
        ADDR_SCRATCH: read_data = scratch;
        default: read_data = '0;
      endcase
    end
  end

endmodule
