// Two-entry skid buffer with a registered ready
module ipe_top_result_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             head_load;
  logic             head_from_tail;
  logic             tail_load;
  logic             head_valid_next;
  logic             tail_valid_next;

  assign push = in_valid && in_ready;

  // next fill
  always_comb begin
    head_load = 1'b0;
    head_from_tail = 1'b0;
    tail_load = 1'b0;
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;

    if (out_take) begin
      if (tail_valid) begin
        head_from_tail = 1'b1;
        tail_valid_next = 1'b0;
      end else begin
        head_load = push;
        head_valid_next = push;
      end
    end else if (push) begin
      if (head_valid) begin
        tail_load = 1'b1;
        tail_valid_next = 1'b1;
      end else begin
        head_load = 1'b1;
        head_valid_next = 1'b1;
      end
    end
  end

  // ready is low only while both entries are full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready <= !tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_load) begin
      head_data <= in_data;
    end
    if (tail_load) begin
      tail_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
