// Result buffer of one bank: a stage register at the bank's port, then a
// three-entry buffer whose head is a register.
//
// The stage register takes the bank's word on every accepted beat with no
// select in front of it, so the wire from a bank's port to the merge in the
// east strip is broken by a register and the placer can put it midway. A
// word in the stage register always has room in the buffer, because the
// registered ready counts it: ready stays high while the entries held next
// cycle plus the word in flight leave room for one more. With one word taken
// each cycle, one entry held and one in flight, ready stays high and a bank
// keeps the full rate.
//
// The entries form a shift register toward the head, so the head, which
// feeds the merge's select, comes straight from a register.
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

  localparam int DEPTH = 3;

  logic                        stage_valid;
  logic [WIDTH-1:0]            stage_data;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic [1:0]                  count_kept;
  logic                        accept;
  logic                        take;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign accept = in_valid && in_ready;
  assign take = out_take && (count != 2'd0);

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
  end

  // fill: the entries left after a take, then the stage word behind them
  assign count_kept = count - 2'(take);
  assign count_next = count_kept + 2'(stage_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (3'(count_next) + 3'(accept)) < 3'(DEPTH);
    end
  end

  // entries shift one place toward the head on a take; the stage word
  // lands in the first free place
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (stage_valid && count_kept == 2'(i)) begin
        entry[i] <= stage_data;
      end else if (take && i < DEPTH - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[0];

`ifndef SYNTHESIS
  // The registered ready leaves room for every word in flight. The check
  // starts at the first reset, since a gate-level run may start its
  // registers at ones.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && stage_valid && count_kept == 2'(DEPTH)) begin
      $error("result buffer overflow");
    end
  end
`endif

endmodule
