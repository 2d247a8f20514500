// Engine time, a count of core_clk cycles that software can load
module ipe_top_time
  import ipe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic [TIME_W-1:0] load_value,
  output logic [TIME_W-1:0] engine_time
);

  localparam int HALF_W = TIME_W / 2;

  logic [HALF_W-1:0] time_low;
  logic [HALF_W-1:0] time_high;
  logic              low_full;

  // The high half adds a carry flag that is registered one cycle ahead, to keep the 64-bit carry out of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_low <= '0;
      time_high <= '0;
      low_full <= 1'b0;
    end else if (load) begin
      time_low <= load_value[HALF_W-1:0];
      time_high <= load_value[TIME_W-1:HALF_W];
      low_full <= &load_value[HALF_W-1:0];
    end else begin
      time_low <= time_low + 1'b1;
      time_high <= time_high + {{(HALF_W-1){1'b0}}, low_full};
      low_full <= time_low == {{(HALF_W-1){1'b1}}, 1'b0};
    end
  end

  assign engine_time = {time_high, time_low};

endmodule
