// Bank input FIFO, bypassed when empty, with credit return
module ipe_bank_input_fifo
  import ipe_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                accept,
  input  logic                credit_start,

  input  logic                ent_valid,
  input  logic [INDEX_W-1:0]  ent_index,
  input  logic                ent_side,
  input  logic [ACTION_W-1:0] ent_action,
  input  logic [PRICE_W-1:0]  ent_price,
  input  logic [QTY_W-1:0]    ent_qty,
  input  logic [TIME_W-1:0]   ent_time,
  output logic                ent_credit,

  output logic                head_valid,
  output logic [INDEX_W-1:0]  head_index,
  output logic                head_side,
  output logic [ACTION_W-1:0] head_action,
  output logic [PRICE_W-1:0]  head_price,
  output logic [QTY_W-1:0]    head_qty,
  output logic [TIME_W-1:0]   head_time,
  input  logic                take
);

  localparam int DEPTH = BANK_FIFO_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = INDEX_W + 1 + ACTION_W + PRICE_W + QTY_W + TIME_W;

  logic                 input_valid;
  logic [ENTRY_W-1:0]   input_entry;
  logic [ENTRY_W-1:0]   slots [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 empty;
  logic                 push;
  logic                 pop;
  logic [ENTRY_W-1:0]   head_entry;
  logic [COUNT_W-1:0]   credit_pending;
  logic [COUNT_W-1:0]   credit_due;
  logic                 credit_send;

  // port register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= ent_valid & accept;
  end

  always_ff @(posedge core_clk) begin
    if (ent_valid)
      input_entry <= {ent_index, ent_side, ent_action, ent_price, ent_qty, ent_time};
  end

  // queue
  assign empty = (count == '0);
  assign pop = take & !empty;
  assign push = input_valid & !(take & empty);

  always_ff @(posedge core_clk) begin
    if (push)
      slots[write_pointer] <= input_entry;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // head, the port register when empty
  assign head_valid = input_valid | !empty;
  assign head_entry = empty ? input_entry : slots[read_pointer];
  assign {head_index, head_side, head_action, head_price, head_qty, head_time} = head_entry;

  // credits
  assign credit_due = credit_pending + COUNT_W'(take);
  assign credit_send = (credit_due != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_pending <= '0;
      ent_credit <= 1'b0;
    end else begin
      if (credit_start)
        credit_pending <= COUNT_W'(DEPTH);
      else
        credit_pending <= credit_due - COUNT_W'(credit_send);
      ent_credit <= credit_send;
    end
  end

endmodule
