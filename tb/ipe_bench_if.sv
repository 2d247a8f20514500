// Port signals of ipe_top as the testbench drives and samples them
interface ipe_bench_if;

  logic core_clk;
  logic core_rst_n;
  logic core_reset_request = 1'b1;
  real core_reset_phase = 0.0;

  logic [3:0][63:0] chan_tdata;
  logic [3:0][7:0] chan_tkeep;
  logic [3:0] chan_tlast;
  logic [3:0] chan_tvalid;
  logic [3:0] chan_tready;

  logic res_valid;
  logic res_ready;
  logic [191:0] res_data;

  logic reg_clk;
  logic reg_rst_n;
  logic reg_reset_request = 1'b1;
  real reg_reset_phase = 0.0;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [ipe_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

endinterface
