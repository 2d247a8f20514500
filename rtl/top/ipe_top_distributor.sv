// Entry distributor: takes the decoder's entries against one credit counter per bank and sends each to its
// bank through one register, stamped with the engine time. A counter starts at 0 and counts the bank's credit
// pulses, which return its input FIFO slots. The decoder's entry is taken only while its bank has a credit.
module ipe_top_distributor
  import ipe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // from the decoder
  input  logic                           ent_valid,
  output logic                           ent_ready,
  input  logic [BANK_W-1:0]              ent_bank,
  input  logic [INDEX_W-1:0]             ent_index,
  input  logic                           ent_side,
  input  logic [ACTION_W-1:0]            ent_action,
  input  logic [PRICE_W-1:0]             ent_price,
  input  logic [QTY_W-1:0]               ent_qty,
  input  logic [TIME_W-1:0]              engine_time,

  // to the banks
  output logic [BANKS-1:0]               bank_ent_valid,
  output logic [INDEX_W-1:0]             bank_ent_index,
  output logic                           bank_ent_side,
  output logic [ACTION_W-1:0]            bank_ent_action,
  output logic [PRICE_W-1:0]             bank_ent_price,
  output logic [QTY_W-1:0]               bank_ent_qty,
  output logic [TIME_W-1:0]              bank_ent_time,
  input  logic [BANKS-1:0]               bank_ent_credit,

  // status
  output logic                           credit_stall,
  output logic [31:0]                    entry_count
);

  localparam int CREDIT_W = 4;

  logic                           accept;
  logic [BANKS-1:0]               take;
  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0][CREDIT_W-1:0] credit_next;
  logic [BANKS-1:0]               credit_available;

  // credit check
  assign ent_ready = credit_available[ent_bank];
  assign accept = ent_valid && ent_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take[b] = accept && ent_bank == BANK_W'(b);
      credit_next[b] = credit[b] + CREDIT_W'(bank_ent_credit[b]) - CREDIT_W'(take[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_available <= '0;
    end else begin
      credit <= credit_next;
      for (int b = 0; b < BANKS; b++) begin
        credit_available[b] <= credit_next[b] != '0;
      end
    end
  end

  // distribution register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ent_valid <= '0;
    end else begin
      bank_ent_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_ent_index <= ent_index;
      bank_ent_side <= ent_side;
      bank_ent_action <= ent_action;
      bank_ent_price <= ent_price;
      bank_ent_qty <= ent_qty;
      bank_ent_time <= engine_time;
    end
  end

  // stall event and entry count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stall <= 1'b0;
      entry_count <= '0;
    end else begin
      credit_stall <= ent_valid && !ent_ready;
      if (accept) begin
        entry_count <= entry_count + 1'b1;
      end
    end
  end

endmodule
