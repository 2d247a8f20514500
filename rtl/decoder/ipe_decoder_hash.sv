// CRC-8 set index of a security ID, bytes least significant first
module ipe_decoder_hash #(
  parameter logic [7:0] POLYNOMIAL = 8'h07
) (
  input  logic [31:0] security,
  output logic [7:0]  set
);

  // Each set bit is the XOR of a fixed group of ID bits. Working out the groups
  // at elaboration gives a balanced XOR tree instead of a 32-step chain.
  function automatic logic [7:0][31:0] bit_groups(input logic [7:0] polynomial);
    logic [7:0][31:0] remainder;
    logic [31:0]      feedback;

    remainder = '0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = remainder[7];
        feedback[8 * byte_index + bit_index] = ~feedback[8 * byte_index + bit_index];
        for (int position = 7; position > 0; position--)
          remainder[position] = remainder[position - 1] ^ (polynomial[position] ? feedback : 32'd0);
        remainder[0] = polynomial[0] ? feedback : 32'd0;
      end
    end
    return remainder;
  endfunction

  localparam logic [7:0][31:0] GROUPS = bit_groups(POLYNOMIAL);

  for (genvar position = 0; position < 8; position++) begin : g_bit
    assign set[position] = ^(security & GROUPS[position]);
  end

endmodule
