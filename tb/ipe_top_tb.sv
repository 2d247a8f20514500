// Self-checking testbench of ipe_top
module ipe_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ipe_pkg::*;
  import ipe_tb_env_pkg::*;
  import ipe_tb_tests_pkg::*;

  localparam real REG_PERIOD = 6.4;
  localparam longint WATCHDOG_CYCLES = 600000;

  ipe_bench_if bus ();

  real core_period = 1.0667;
  Env env;
  Tests tests;

  logic core_rst_n;
  logic [3:0][63:0] chan_tdata;
  logic [3:0][7:0] chan_tkeep;
  logic [3:0] chan_tlast;
  logic [3:0] chan_tvalid;
  logic res_ready;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  // Inputs are applied a moment after the falling edge, in a time step of
  // their own, because Verilator can miss combinational logic fed by
  // signals that the bench classes write at the edge.
  always @(negedge bus.core_clk) begin
    #0.1;
    chan_tdata = bus.chan_tdata;
    chan_tkeep = bus.chan_tkeep;
    chan_tlast = bus.chan_tlast;
    chan_tvalid = bus.chan_tvalid;
    res_ready = bus.res_ready;
  end

  always @(negedge bus.reg_clk) begin
    #0.1;
    reg_req = bus.reg_req;
    reg_write = bus.reg_write;
    reg_addr = bus.reg_addr;
    reg_wdata = bus.reg_wdata;
  end

  // Every run starts with both resets released and asserts them itself, so
  // the resets run can start from whatever state the engine wakes up in.
  initial begin
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    bus.core_rst_n = 1'b1;
    bus.reg_rst_n = 1'b1;
    chan_tvalid = '0;
    res_ready = 1'b0;
    reg_req = 1'b0;
  end

  // Resets change where the tests ask, at a point of the cycle of their
  // choosing, and the level that the engine sees goes back to the bench.
  always @(negedge bus.core_clk) begin
    #(0.1 + phase_within(bus.core_reset_phase, core_period));
    core_rst_n = bus.core_reset_request;
    bus.core_rst_n = core_rst_n;
  end

  always @(negedge bus.reg_clk) begin
    #(0.1 + phase_within(bus.reg_reset_phase, REG_PERIOD));
    reg_rst_n = bus.reg_reset_request;
    bus.reg_rst_n = reg_rst_n;
  end

  ipe_top dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (core_rst_n),
    .chan0_tdata (chan_tdata[0]),
    .chan0_tkeep (chan_tkeep[0]),
    .chan0_tlast (chan_tlast[0]),
    .chan0_tvalid(chan_tvalid[0]),
    .chan0_tready(bus.chan_tready[0]),
    .chan1_tdata (chan_tdata[1]),
    .chan1_tkeep (chan_tkeep[1]),
    .chan1_tlast (chan_tlast[1]),
    .chan1_tvalid(chan_tvalid[1]),
    .chan1_tready(bus.chan_tready[1]),
    .chan2_tdata (chan_tdata[2]),
    .chan2_tkeep (chan_tkeep[2]),
    .chan2_tlast (chan_tlast[2]),
    .chan2_tvalid(chan_tvalid[2]),
    .chan2_tready(bus.chan_tready[2]),
    .chan3_tdata (chan_tdata[3]),
    .chan3_tkeep (chan_tkeep[3]),
    .chan3_tlast (chan_tlast[3]),
    .chan3_tvalid(chan_tvalid[3]),
    .chan3_tready(bus.chan_tready[3]),
    .res_valid   (bus.res_valid),
    .res_ready   (res_ready),
    .res_data    (bus.res_data),
    .reg_clk     (bus.reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (bus.reg_ack),
    .reg_rdata   (bus.reg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (bus.scan_out)
  );

  // The register port's outputs are reg_clk flops, and from the first READY on they may change only at a
  // reg_clk rising edge. Changes are gathered until the falling edge, so that one at the rising edge counts
  // whichever way the edge's events are ordered.
  realtime reg_rise_time;
  realtime port_change_time[$];
  string port_change_name[$];

  always @(posedge bus.reg_clk)
    reg_rise_time = $realtime;

  always @(bus.reg_ack)
    if (env != null && env.port_timing_watched) begin
      port_change_time.push_back($realtime);
      port_change_name.push_back("reg_ack");
    end

  always @(bus.reg_rdata)
    if (env != null && env.port_timing_watched) begin
      port_change_time.push_back($realtime);
      port_change_name.push_back("reg_rdata");
    end

  always @(negedge bus.reg_clk) begin
    foreach (port_change_time[i])
      if (port_change_time[i] != reg_rise_time) begin
        realtime after;
        after = port_change_time[i] - reg_rise_time;
        if (after < 0.0)
          after += REG_PERIOD;
        env.error($sformatf("%s changed at %0.3f ns, %0.3f ns after a reg_clk rising edge", port_change_name[i],
                            port_change_time[i], after));
      end
    port_change_time.delete();
    port_change_name.delete();
  end

  function automatic real phase_within(real phase, real period);
    return (phase >= 0.0 && phase < period - 0.2) ? phase : 0.0;
  endfunction

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0667;
    return period;
  endfunction

  // clocks
  initial begin
    core_period = period_from_plusargs();
    bus.core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      bus.core_clk = ~bus.core_clk;
    end
  end

  // reg_clk starts at an odd phase to core_clk
  initial begin
    bus.reg_clk = 1'b0;
    #(1.37);
    forever begin
      #(REG_PERIOD / 2.0);
      bus.reg_clk = ~bus.reg_clk;
    end
  end

  initial begin
    string name;
    string revision;
    int seed;
    real period;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("revision=%s", revision))
      revision = "a";

    env = new(bus);
    if (revision == "b")
      env.model.revision_b = 1;
    else if (revision != "a")
      env.error({"unknown revision ", revision});
    env.idle_inputs();
    period = period_from_plusargs();
    tests = new(env, period, REG_PERIOD);
    fork
      env.run_core();
      env.count_reset_edges();
      env.run_reg();
    join_none

    $display("test %s, core_clk period %0.4f ns, %0d lanes", name, period, LANES);
    if (env.model.revision_b)
      $display("revision B: zero-quantity prices dropped, STATUS bit 1 is RESULT_WAIT");
    @(negedge bus.core_clk);
    tests.run(name);
    env.wait_cycles(20);

    $display("%0d results checked, %0d entries, %0d register accesses", env.results_taken, env.model.entry_ids,
             env.accesses);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", env.errors);
    $finish;
  end

  // watchdog
  initial begin
    wait (env != null);
    while (env.cycle < WATCHDOG_CYCLES)
      @(negedge bus.core_clk);
    $display("BENCH FAIL watchdog at cycle %0d", env.cycle);
    $finish;
  end

endmodule
