// Register port: the four-phase handshake on reg_clk and the access engine on core_clk. Only the request and
// the acknowledge cross through synchronizers. Address, data and read data cross as held values, each loaded
// while the other side is known not to sample it. The engine side copies the request at its start, waits for
// the addressed partition, and runs one configuration bus access or serves a top register.
module ipe_top_register_port
  import ipe_pkg::*;
(
  // register port
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        ack_enable,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // engine side, partition 0 is the decoder and partition 1 + b is bank b
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  output logic                        access_write,
  output logic [15:0]                 access_addr,
  output logic [31:0]                 access_wdata,
  output logic                        top_access,
  input  logic [31:0]                 top_rdata,
  output logic [BANKS:0]              cfg_req,
  input  logic [BANKS:0]              cfg_ack,
  input  logic [BANKS:0][31:0]        cfg_rdata,
  input  logic [BANKS:0]              cfg_ready
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_ACKED,
    REG_RELEASE
  } reg_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SELECT,
    CORE_WAIT_ACK,
    CORE_DONE,
    CORE_ACK
  } core_state_t;

  reg_state_t  reg_state;
  logic        acked;
  logic        request_in;
  logic        start;
  logic        request_cross;
  logic        ack_sync;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  core_state_t         core_state;
  logic                request_sync;
  logic                ack_cross;
  logic                take;
  logic                dropped;
  logic [3:0]          settle_count;
  logic                settled;
  logic [BANKS:0]      target;
  logic                partition_done;
  logic [31:0]         partition_rdata;
  logic [31:0]         read_data;

  // reg_clk side

  assign start = reg_state == REG_IDLE && request_in && !ack_sync;

  // An acknowledge that falls while the request is high was withdrawn by a core reset, and the access waits
  // for the acknowledge of its replay. The acknowledge rises, and read data is taken, only while reg_req is
  // still high at the edge: a requester that had its acknowledge before the reset may drop reg_req at any
  // time, and its request_in copy is one cycle late. The release cycle delays the next start, so that an
  // acknowledge which the engine raises for a replay just before it sees the request fall is seen in idle and
  // waited out.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
      request_cross <= 1'b0;
      acked <= 1'b0;
      reg_state <= REG_IDLE;
    end else begin
      request_in <= reg_req;

      case (reg_state)
        REG_IDLE: begin
          if (start) begin
            request_cross <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end

        REG_REQUEST: begin
          if (!request_in) begin
            request_cross <= 1'b0;
            reg_state <= REG_RELEASE;
          end else if (ack_sync && reg_req) begin
            acked <= 1'b1;
            reg_state <= REG_ACKED;
          end
        end

        REG_ACKED: begin
          if (!request_in) begin
            request_cross <= 1'b0;
            acked <= 1'b0;
            reg_state <= REG_RELEASE;
          end else if (!ack_sync) begin
            acked <= 1'b0;
            reg_state <= REG_REQUEST;
          end
        end

        REG_RELEASE: begin
          reg_state <= REG_IDLE;
        end

        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // The request is copied in every idle cycle in which reg_req is high, so that it is sampled at the same
  // edge as request_in, and holds from the start of the access on.
  always_ff @(posedge reg_clk) begin
    if (reg_req && reg_state == REG_IDLE) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // read data, qualified by the acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_REQUEST && request_in && reg_req && ack_sync && !held_write) begin
      reg_rdata <= read_data;
    end
  end

  assign reg_ack = acked && ack_enable;

  ipe_sync u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .async_in(ack_cross),
    .sync_out(ack_sync)
  );

  // core_clk side

  ipe_sync u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(request_cross),
    .sync_out(request_sync)
  );

  // After core reset the engine waits 16 cycles before it takes a request. An acknowledge that crossed just
  // before the reset is then sampled with its read data before a replay of the access can overwrite them.
  assign settled = &settle_count;
  assign take = core_state == CORE_IDLE && settled && request_sync;

  // held request copy
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // partition decode
  always_comb begin
    target = '0;
    if (access_addr[15:12] == ADDR_DECODER_BASE[15:12]) begin
      target[0] = 1'b1;
    end else if (access_addr[15:13] == ADDR_BANK_BASE[15:13]) begin
      target[1 + access_addr[12:BANK_ADDR_SPAN_LOG2]] = 1'b1;
    end
  end

  assign top_access = core_state == CORE_SELECT && target == '0;
  assign partition_done = core_state == CORE_WAIT_ACK && (target & cfg_ack) != '0;

  always_comb begin
    partition_rdata = '0;
    for (int p = 0; p <= BANKS; p++) begin
      if (target[p]) begin
        partition_rdata = partition_rdata | cfg_rdata[p];
      end
    end
  end

  // An access whose request falls before it completes is finished without an acknowledge. The engine then
  // takes a request only after it has seen the request low, so a replayed or abandoned access never lends its
  // acknowledge to the next one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_cross <= 1'b0;
      dropped <= 1'b0;
      settle_count <= '0;
      cfg_req <= '0;
    end else begin
      cfg_req <= '0;

      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end

      if (take) begin
        dropped <= 1'b0;
      end else if (!request_sync) begin
        dropped <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_SELECT;
          end
        end

        CORE_SELECT: begin
          if (target == '0) begin
            core_state <= CORE_DONE;
          end else if ((target & cfg_ready) != '0) begin
            cfg_req <= target;
            core_state <= CORE_WAIT_ACK;
          end
        end

        CORE_WAIT_ACK: begin
          if (partition_done) begin
            core_state <= CORE_DONE;
          end
        end

        CORE_DONE: begin
          if (request_sync && !dropped) begin
            ack_cross <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_ACK: begin
          if (!request_sync) begin
            ack_cross <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The read data register keeps no reset, so an acknowledge that crosses before a core reset keeps its data.
  always_ff @(posedge core_clk) begin
    if (top_access) begin
      read_data <= top_rdata;
    end else if (partition_done) begin
      read_data <= partition_rdata;
    end
  end

endmodule
