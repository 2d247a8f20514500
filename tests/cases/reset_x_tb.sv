// Reset from an all-X start, control outputs sampled for X and Z
`timescale 1ns / 1fs

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0667;
  localparam real REG_PERIOD = 6.4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 300;
  localparam int OUTPUTS = 6;

  logic          core_clk;
  logic          core_rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic [3:0]    tready;
  logic          res_valid;
  logic [191:0]  res_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [35:0]   scan_out;

  ipe_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .chan0_tdata (64'd0),
    .chan0_tkeep (8'd0),
    .chan0_tlast (1'b0),
    .chan0_tvalid(1'b0),
    .chan0_tready(tready[0]),
    .chan1_tdata (64'd0),
    .chan1_tkeep (8'd0),
    .chan1_tlast (1'b0),
    .chan1_tvalid(1'b0),
    .chan1_tready(tready[1]),
    .chan2_tdata (64'd0),
    .chan2_tkeep (8'd0),
    .chan2_tlast (1'b0),
    .chan2_tvalid(1'b0),
    .chan2_tready(tready[2]),
    .chan3_tdata (64'd0),
    .chan3_tkeep (8'd0),
    .chan3_tlast (1'b0),
    .chan3_tvalid(1'b0),
    .chan3_tready(tready[3]),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // clocks, first rising edges half a period in
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Both resets assert at time 0 and release on a falling edge of their own
  // clock, after their minimum number of rising edges.
  initial begin
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
  end

  // samples
  logic [OUTPUTS-1:0] controls;
  string              names [OUTPUTS] = '{"chan0_tready", "chan1_tready", "chan2_tready", "chan3_tready",
                                          "res_valid", "reg_ack"};
  int                 unknown_samples [OUTPUTS];
  real                last_unknown [OUTPUTS];
  int                 samples;
  real                ready_time;
  bit                 checking;

  assign controls = {reg_ack, res_valid, tready[3], tready[2], tready[1], tready[0]};

  // Samples before the window only record when each output was last unknown.
  task automatic sample();
    if (checking)
      samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        last_unknown[i] = $realtime;
        if (checking) begin
          if (unknown_samples[i] < 3)
            $display("%10.3f ns  %s is %b", $realtime, names[i], controls[i]);
          unknown_samples[i]++;
        end
      end
    end
    if (ready_time < 0.0 && tready === 4'b1111)
      ready_time = $realtime;
  endtask

  // Sample between edges, so that no sample races a clock edge.
  always @(negedge core_clk) begin
    sample();
  end

  always @(negedge reg_clk) begin
    sample();
  end

  // window and result
  real release_time;
  int  failures;

  initial begin
    checking = 1'b0;
    ready_time = -1.0;
    for (int i = 0; i < OUTPUTS; i++)
      last_unknown[i] = -1.0;
    release_time = CORE_RESET_CYCLES * CORE_PERIOD;
    #(release_time) checking = 1'b1;
    #(REG_RESET_CYCLES * REG_PERIOD - release_time + CLEAR_CYCLES * CORE_PERIOD) checking = 1'b0;

    failures = 0;
    $display("samples %0d from %.3f ns to %.3f ns", samples, release_time, $realtime);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("FAIL  %s unknown in %0d samples, last at %.3f ns", names[i], unknown_samples[i], last_unknown[i]);
        failures++;
      end else if (last_unknown[i] < 0.0) begin
        $display("pass  %s known in every sample from time 0", names[i]);
      end else begin
        $display("pass  %s known in every sample after %.3f ns", names[i], last_unknown[i]);
      end
    end

    // The window must reach past the table clear, or it proves too little.
    if (ready_time < 0.0) begin
      $display("FAIL  tready never rose on every channel within the window");
      failures++;
    end else begin
      $display("pass  tready high on every channel from %.3f ns, %0d core cycles after core reset release",
               ready_time, $rtoi((ready_time - release_time) / CORE_PERIOD + 0.5));
    end

    $display("res_data unknown bits at the end: %0d, reg_rdata: %0d", count_unknown(res_data), count_unknown(reg_rdata));
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

  function automatic int count_unknown(input logic [191:0] value);
    int count = 0;
    for (int i = 0; i < 192; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    end
    return count;
  endfunction

endmodule
