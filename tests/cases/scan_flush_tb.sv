// Scan shift through every chain of a placed netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int PERIOD = 10;
  localparam int MARGIN = 16;

  logic                   clock;
  logic [`SCAN_WIDTH-1:0] scan_in;
  wire  [`SCAN_WIDTH-1:0] scan_out;
  int                     length [`SCAN_WIDTH];
  bit                     invert [`SCAN_WIDTH];
  bit                     used [`SCAN_WIDTH];
  int                     mismatches [`SCAN_WIDTH];

  `DUT dut (
    .core_clk  (clock),
    .core_rst_n(1'b1),
`ifdef REG_CLOCK
    .reg_clk   (clock),
    .reg_rst_n (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Four segments a chain: a walking 1, an alternating pattern, a walking 0 and
  // a pseudo-random run. The walking bits and the run differ between chains, so
  // that a short between two chains of one length shows.
  function automatic bit pattern(input int chain, input int cycle, input int segment);
    int          position;
    logic [31:0] mixed;

    position = cycle % segment;
    mixed = (cycle + 7919 * chain) * 32'd1103515245 + 32'd12345;
    case (cycle / segment)
      0: return position == 8 + 5 * chain;
      1: return position[0];
      2: return position != 8 + 5 * chain;
      3: return mixed[16];
      default: return 1'b0;
    endcase
  endfunction

  int  longest;
  int  segment;
  int  cycles;
  int  chains;
  int  failures;
  bit  expected;

  initial begin
    clock = 1'b0;
    for (int k = 0; k < `SCAN_WIDTH; k++) begin
      used[k] = 1'b0;
      length[k] = 0;
      invert[k] = 1'b0;
      mismatches[k] = 0;
    end
`include "chains.svh"

    longest = 0;
    chains = 0;
    for (int k = 0; k < `SCAN_WIDTH; k++) begin
      if (used[k]) begin
        chains++;
        if (length[k] > longest)
          longest = length[k];
      end
    end
    segment = longest + MARGIN;
    cycles = 4 * segment + longest;

    // shift
    for (int k = 0; k < `SCAN_WIDTH; k++)
      scan_in[k] = pattern(k, 0, segment);
    for (int edges = 1; edges <= cycles; edges++) begin
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int k = 0; k < `SCAN_WIDTH; k++) begin
        if (used[k] && edges >= length[k]) begin
          expected = pattern(k, edges - length[k], segment) ^ invert[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3)
              $display("chain %0d after %0d shifts: scan_out %b, expected %b", k, edges, scan_out[k], expected);
            mismatches[k]++;
          end
        end
        scan_in[k] = pattern(k, edges, segment);
      end
    end

    // result
    failures = 0;
    for (int k = 0; k < `SCAN_WIDTH; k++) begin
      if (used[k]) begin
        if (mismatches[k] > 0) begin
          failures++;
          $display("FAIL  chain %0d, %0d flops: %0d of %0d shifts wrong", k, length[k], mismatches[k],
                   cycles - length[k] + 1);
        end else if (invert[k]) begin
          $display("pass  chain %0d, %0d flops, inverting", k, length[k]);
        end else begin
          $display("pass  chain %0d, %0d flops, not inverting", k, length[k]);
        end
      end
    end
    if (chains == 0) begin
      $display("FAIL  no chain to flush");
      failures++;
    end
    $display("%0d chains, %0d shifts at %0d ns", chains, cycles, PERIOD);
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
