// Wrapping 32-bit event counter in two halves
module ipe_decoder_counter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half is prepared a cycle ahead, so neither half
  // needs a 32-bit carry chain and a read never sees a half-done update.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 16'd1;
      high <= high + 16'(low_full);
      low_full <= (low == 16'hFFFE);
    end
  end

  assign value = {high, low};

endmodule
