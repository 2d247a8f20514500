// Reset release for the engine and the register port
module ipe_top_reset
  import ipe_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             top_rst_n,
  output logic             decoder_rst_n,
  output logic [BANKS-1:0] bank_rst_n,

  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             reg_side_rst_n,
  output logic             reg_ack_enable
);

  logic core_sync_rst_n;
  logic core_stage_rst_n;
  logic reg_sync_rst_n;
  logic engine_sync_rst_n;
  logic [1:0] engine_settled;

  // core reset
  ipe_reset_sync u_core_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_stage_rst_n <= 1'b0;
    end else begin
      core_stage_rst_n <= 1'b1;
    end
  end

  // Every destination gets its own last stage, and all of them leave reset in one cycle. The stages are kept
  // apart in synthesis, so that each partition's reset pin is driven by its own flop.
  (* keep *) always_ff @(posedge core_clk) begin
    if (!core_stage_rst_n) begin
      top_rst_n <= 1'b0;
      decoder_rst_n <= 1'b0;
      bank_rst_n <= '0;
    end else begin
      top_rst_n <= 1'b1;
      decoder_rst_n <= 1'b1;
      bank_rst_n <= '1;
    end
  end

  // register port reset
  ipe_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n (reg_sync_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_sync_rst_n) begin
      reg_side_rst_n <= 1'b0;
    end else begin
      reg_side_rst_n <= 1'b1;
    end
  end

  // reg_ack gate
  ipe_reset_sync u_engine_sync (
    .clk        (reg_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (engine_sync_rst_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!engine_sync_rst_n || !reg_sync_rst_n) begin
      engine_settled <= '0;
    end else begin
      engine_settled <= {engine_settled[0], 1'b1};
    end
  end

  // The gate is a reg_clk flop, so reg_ack changes only at a reg_clk edge: either reset closes it at the first
  // edge after the reset asserts. After a core reset the gate opens two cycles late, when the withdrawn
  // acknowledge has crossed and cleared reg_ack.
  assign reg_ack_enable = engine_settled[1];

endmodule
