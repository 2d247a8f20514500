// Entry merge: one FIFO per channel and a round-robin pick
module ipe_decoder_merge
  import ipe_pkg::*;
#(
  parameter int WIDTH = 99
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic [CHANNELS-1:0] load,
  input  logic [CHANNELS-1:0] write,
  input  logic [WIDTH-1:0]    write_data [CHANNELS],
  output logic [CHANNELS-1:0] full,

  output logic                pick_valid,
  output logic [WIDTH-1:0]    pick_data,
  input  logic                pick_accept
);

  localparam int POINTER_W = 2;
  localparam int FILL_W = 3;

  logic [WIDTH-1:0]     slot [CHANNELS][MERGE_FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer [CHANNELS];
  logic [POINTER_W-1:0] read_pointer [CHANNELS];
  logic [FILL_W-1:0]    fill [CHANNELS];
  logic [CHANNELS-1:0]  request;
  logic [CHANNELS-1:0]  grant;
  logic [CHANNELS-1:0]  pop;
  logic [CHANNELS-1:0]  last_grant;

  // channel FIFOs
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_fifo
    assign request[channel] = (fill[channel] != '0);
    assign full[channel] = (fill[channel] == FILL_W'(MERGE_FIFO_DEPTH));
    assign pop[channel] = grant[channel] & pick_accept;

    // The free slot takes the data whenever a write may come, so only the
    // pointer and fill wait for the late write strobe.
    always_ff @(posedge core_clk) begin
      if (load[channel] && !full[channel])
        slot[channel][write_pointer[channel]] <= write_data[channel];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        write_pointer[channel] <= '0;
        read_pointer[channel] <= '0;
        fill[channel] <= '0;
      end else begin
        write_pointer[channel] <= write_pointer[channel] + POINTER_W'(write[channel]);
        read_pointer[channel] <= read_pointer[channel] + POINTER_W'(pop[channel]);
        fill[channel] <= fill[channel] + FILL_W'(write[channel]) - FILL_W'(pop[channel]);
      end
    end
  end

  // round-robin pick, the channel after the last winner first
  always_comb begin
    logic [CHANNELS-1:0] rotated;
    logic [CHANNELS-1:0] first;

    grant = '0;
    for (int last = 0; last < CHANNELS; last++) begin
      rotated = CHANNELS'({request, request} >> (last + 1));
      first = rotated & ~(rotated - 1'b1);
      if (last_grant[last])
        grant = grant | CHANNELS'({first, first} >> (CHANNELS - last - 1));
    end
  end

  always_comb begin
    pick_data = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (grant[channel])
        pick_data = pick_data | slot[channel][read_pointer[channel]];
    end
  end

  assign pick_valid = (request != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      last_grant <= CHANNELS'(1) << (CHANNELS - 1);
    else if (pick_valid && pick_accept)
      last_grant <= grant;
  end

endmodule
