// Channel unit: byte aligner, message walker and entry extraction
//
// Accepted beats go into a ring of four beat registers, and the walker sees the
// bytes from its read pointer to the end of the third beat or of the frame.
// Each cycle it takes one step through the frame (a header, a skip, or one
// 8-byte chunk of a book entry), so an entry takes at least three cycles.
// Fields are captured chunk by chunk, and a listed entry is checked and written
// to the merge FIFO in the cycle in which its last byte is consumed.
module ipe_decoder_channel
  import ipe_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                enable,

  input  logic [63:0]         tdata,
  input  logic [7:0]          tkeep,
  input  logic                tlast,
  input  logic                tvalid,
  output logic                tready,

  output logic                entry_load,
  output logic                entry_valid,
  output logic [SECID_W-1:0]  entry_security,
  output logic [PRICE_W-1:0]  entry_price,
  output logic [QTY_W-1:0]    entry_qty,
  output logic                entry_side,
  output logic [ACTION_W-1:0] entry_action,
  input  logic                entry_full,

  output logic                count_entry,
  output logic                count_drop,
  output logic                count_malformed
);

  localparam int SLOTS = 4;
  localparam logic [15:0] BOOK_REFRESH = 16'd46;
  localparam logic [15:0] PACKET_HEADER_BYTES = 16'd12;
  localparam logic [15:0] MESSAGE_HEADER_BYTES = 16'd10;
  localparam logic [15:0] GROUP_HEADER_BYTES = 16'd5;
  localparam logic [15:0] GROUP_AND_CHUNK_BYTES = 16'd13;
  localparam logic [15:0] ENTRY_MIN_BYTES = 16'd24;
  localparam logic [15:0] CHUNK_BYTES = 16'd8;

  typedef enum logic [2:0] {
    STATE_PACKET,
    STATE_MESSAGE,
    STATE_ROOT,
    STATE_GROUP,
    STATE_ENTRY,
    STATE_PAD,
    STATE_BODY,
    STATE_DRAIN
  } state_t;

  function automatic logic [3:0] last_beat_bytes(input logic [7:1] keep);
    logic [3:0] bytes;
    bytes = 4'd1;
    for (int lane = 1; lane < 8; lane++) begin
      if (keep[lane])
        bytes = 4'(lane + 1);
    end
    return bytes;
  endfunction

  // The upper bits are decremented ahead from the register, so only a 5-bit
  // subtraction follows the late step decision.
  function automatic logic [15:0] subtract_step(input logic [15:0] count, input logic [4:0] amount);
    logic [5:0]  low;
    logic [10:0] high;
    low = {1'b0, count[4:0]} - {1'b0, amount};
    high = count[15:5] - 11'd1;
    return {low[5] ? high : count[15:5], low[4:0]};
  endfunction

  // The offset is added to the registered side of every comparison, so the
  // bytes in view need no subtraction on the way to the step decision.
  function automatic logic [4:0] step_end(input logic [2:0] start, input logic [4:0] length);
    return {2'b00, start} + length;
  endfunction

  // beat ring
  logic [63:0]      beat_data [SLOTS];
  logic [7:1]       beat_keep [SLOTS];
  logic [SLOTS-1:0] beat_last;
  logic [1:0]       write_slot;
  logic [2:0]       beat_count;
  logic [4:0]       read_pointer;
  logic             ready_flop;
  logic             accept;

  // Hold tready low in the first reset cycle too, before the synchronous reset has cleared the flop.
  assign tready = ready_flop & core_rst_n;
  assign accept = tvalid & tready;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      beat_data[write_slot] <= tdata;
      beat_keep[write_slot] <= tkeep[7:1];
      beat_last[write_slot] <= tlast;
    end
  end

  // window at the read pointer
  logic [1:0]   first_slot;
  logic [1:0]   second_slot;
  logic [1:0]   third_slot;
  logic [2:0]   offset;
  logic [159:0] view;
  logic [103:0] window;

  assign first_slot = read_pointer[4:3];
  assign second_slot = first_slot + 2'd1;
  assign third_slot = first_slot + 2'd2;
  assign offset = read_pointer[2:0];
  assign view = {beat_data[third_slot][31:0], beat_data[second_slot], beat_data[first_slot]};
  assign window = 104'(view >> {offset, 3'b000});

  // view end, counted from the start of the first beat
  logic [3:0] slot_bytes [SLOTS];
  logic [4:0] view_end;
  logic [1:0] end_beat;
  logic       end_seen;
  logic [4:0] available;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_bytes
    assign slot_bytes[slot] = beat_last[slot] ? last_beat_bytes(beat_keep[slot]) : 4'd8;
  end

  always_comb begin
    end_seen = 1'b0;
    end_beat = 2'd2;
    if (beat_count == 3'd0) begin
      view_end = 5'd0;
    end else if (beat_last[first_slot]) begin
      view_end = {1'b0, slot_bytes[first_slot]};
      end_seen = 1'b1;
      end_beat = 2'd0;
    end else if (beat_count == 3'd1) begin
      view_end = 5'd8;
    end else if (beat_last[second_slot]) begin
      view_end = 5'd8 + {1'b0, slot_bytes[second_slot]};
      end_seen = 1'b1;
      end_beat = 2'd1;
    end else if (beat_count == 3'd2) begin
      view_end = 5'd16;
    end else begin
      view_end = 5'd16 + {1'b0, slot_bytes[third_slot]};
      end_seen = beat_last[third_slot];
    end
  end

  assign available = view_end - {2'b00, offset};

  // header fields
  logic [15:0] message_size;
  logic [15:0] root_length;
  logic [15:0] template_id;
  logic [15:0] group_entry_length;
  logic [7:0]  group_entry_count;

  assign message_size = window[15:0];
  assign root_length = window[31:16];
  assign template_id = window[47:32];
  assign group_entry_length = window[15:0];
  assign group_entry_count = window[23:16];

  // entry fields by chunk
  logic [63:0] price_field;
  logic [31:0] quantity_field;
  logic [31:0] security_field;
  logic [7:0]  level_field;
  logic [7:0]  action_field;
  logic [7:0]  type_field;
  logic        listed_now;
  logic        action_bad_now;

  assign quantity_field = window[31:0];
  assign security_field = window[63:32];
  assign level_field = window[39:32];
  assign action_field = window[47:40];
  assign type_field = window[55:48];
  assign listed_now = (level_field == 8'd1) && (type_field[7:1] == 7'h18);
  assign action_bad_now = (action_field > 8'd2);

  // walker state
  state_t      state;
  logic [1:0]  chunk;
  logic [15:0] skip_count;
  logic [15:0] message_left;
  logic [15:0] entry_length;
  logic [15:0] entry_bytes_left;
  logic [7:0]  group_entries_left;
  logic        counted;

  // skip length of the current state
  logic [15:0] skip_amount;
  logic [5:0]  skip_end;
  logic        skip_fits;
  logic [5:0]  entry_end;
  logic        entry_fits;

  always_comb begin
    case (state)
      STATE_BODY: skip_amount = message_left;
      STATE_PAD:  skip_amount = entry_bytes_left;
      default:    skip_amount = skip_count;
    endcase
  end

  assign skip_end = {3'b000, offset} + {1'b0, skip_amount[4:0]};
  assign skip_fits = (skip_amount[15:5] == 11'd0) && (skip_end <= {1'b0, view_end});
  assign entry_end = {3'b000, offset} + {1'b0, entry_bytes_left[4:0]};
  assign entry_fits = (entry_bytes_left[15:5] == 11'd0) && (entry_end <= {1'b0, view_end});

  // one walker step
  typedef enum logic [2:0] {
    STEP_NONE,
    STEP_GROUP,
    STEP_CHUNK,
    STEP_MESSAGE,
    STEP_GROUP_AND_CHUNK,
    STEP_SKIP,
    STEP_REST,
    STEP_ALL
  } step_t;

  step_t      step;
  logic       fault;
  logic       group_read;
  logic       group_combined;
  logic       take_price;
  logic       take_fields;
  logic       take_flags;
  logic       emit;
  logic       emit_now;
  logic       finish;
  logic       tail_empty;
  state_t     state_step;
  logic [1:0] chunk_next;

  always_comb begin
    step = STEP_NONE;
    fault = 1'b0;
    group_read = 1'b0;
    group_combined = 1'b0;
    take_price = 1'b0;
    take_fields = 1'b0;
    take_flags = 1'b0;
    emit = 1'b0;
    emit_now = 1'b0;
    finish = 1'b0;
    tail_empty = 1'b0;
    state_step = state;
    chunk_next = chunk;

    case (state)
      STATE_PACKET,
      STATE_BODY: begin
        if (skip_fits) begin
          step = STEP_SKIP;
          state_step = STATE_MESSAGE;
        end else begin
          step = STEP_ALL;
        end
      end

      STATE_MESSAGE: begin
        if (view_end >= step_end(offset, 5'(MESSAGE_HEADER_BYTES))) begin
          step = STEP_MESSAGE;
          if (message_size < MESSAGE_HEADER_BYTES) begin
            fault = 1'b1;
            state_step = STATE_DRAIN;
          end else if (template_id == BOOK_REFRESH) begin
            state_step = (root_length == 16'd0) ? STATE_GROUP : STATE_ROOT;
          end else if (message_size == MESSAGE_HEADER_BYTES) begin
            state_step = STATE_MESSAGE;
          end else begin
            state_step = STATE_BODY;
          end
        end else if (end_seen) begin
          step = STEP_ALL;
          state_step = STATE_DRAIN;
        end
      end

      STATE_ROOT: begin
        if (skip_count > message_left) begin
          fault = 1'b1;
          state_step = STATE_BODY;
        end else if (skip_fits) begin
          step = STEP_SKIP;
          state_step = STATE_GROUP;
        end else begin
          step = STEP_ALL;
        end
      end

      STATE_GROUP: begin
        if (message_left < GROUP_HEADER_BYTES) begin
          fault = 1'b1;
          state_step = STATE_BODY;
        end else if (view_end >= step_end(offset, 5'(GROUP_AND_CHUNK_BYTES)) && message_left >= GROUP_AND_CHUNK_BYTES) begin
          step = STEP_GROUP_AND_CHUNK;
          group_read = 1'b1;
          group_combined = 1'b1;
          take_price = 1'b1;
        end else if (view_end >= step_end(offset, 5'(GROUP_HEADER_BYTES))) begin
          step = STEP_GROUP;
          group_read = 1'b1;
        end else if (end_seen) begin
          step = STEP_ALL;
        end

        if (group_read) begin
          chunk_next = group_combined ? 2'd1 : 2'd0;
          if (group_entry_length < ENTRY_MIN_BYTES) begin
            fault = 1'b1;
            state_step = STATE_BODY;
          end else if (group_entry_count == 8'd0) begin
            tail_empty = group_combined ? (message_left == GROUP_AND_CHUNK_BYTES) : (message_left == GROUP_HEADER_BYTES);
            state_step = tail_empty ? STATE_MESSAGE : STATE_BODY;
          end else begin
            state_step = STATE_ENTRY;
          end
        end
      end

      STATE_ENTRY: begin
        if (message_left < entry_bytes_left) begin
          fault = 1'b1;
          state_step = STATE_BODY;
        end else if (chunk == 2'd2 && entry_full) begin
          step = STEP_NONE;
        end else if (chunk == 2'd2 && entry_fits) begin
          step = STEP_REST;
          emit = 1'b1;
          emit_now = 1'b1;
          finish = 1'b1;
          tail_empty = (message_left == entry_bytes_left);
        end else if (view_end >= step_end(offset, 5'(CHUNK_BYTES))) begin
          step = STEP_CHUNK;
          chunk_next = chunk + 2'd1;
          take_price = (chunk == 2'd0);
          take_fields = (chunk == 2'd1);
          take_flags = (chunk == 2'd2);
          if (chunk == 2'd2)
            state_step = STATE_PAD;
        end else if (end_seen) begin
          step = STEP_ALL;
        end
      end

      STATE_PAD: begin
        if (entry_full) begin
          step = STEP_NONE;
        end else if (skip_fits) begin
          step = STEP_SKIP;
          emit = 1'b1;
          finish = 1'b1;
          tail_empty = (message_left == entry_bytes_left);
        end else begin
          step = STEP_ALL;
        end
      end

      STATE_DRAIN: begin
        step = STEP_ALL;
      end
    endcase

    if (finish) begin
      if (group_entries_left == 8'd1) begin
        state_step = tail_empty ? STATE_MESSAGE : STATE_BODY;
      end else begin
        state_step = STATE_ENTRY;
        chunk_next = 2'd0;
      end
    end
  end

  // Each result is picked from values formed in parallel with the step
  // decision, to keep arithmetic off the walker loop.
  logic [4:0]  advance;
  logic        reaches_end;
  logic [15:0] message_after;
  logic [15:0] entry_after;

  always_comb begin
    entry_after = entry_bytes_left;
    case (step)
      STEP_NONE: begin
        advance = {2'b00, offset};
        reaches_end = 1'b0;
        message_after = message_left;
      end
      STEP_GROUP: begin
        advance = step_end(offset, 5'(GROUP_HEADER_BYTES));
        reaches_end = (advance == view_end);
        message_after = message_left - GROUP_HEADER_BYTES;
      end
      STEP_CHUNK: begin
        advance = step_end(offset, 5'(CHUNK_BYTES));
        reaches_end = (advance == view_end);
        message_after = message_left - CHUNK_BYTES;
        entry_after = entry_bytes_left - CHUNK_BYTES;
      end
      STEP_MESSAGE: begin
        advance = step_end(offset, 5'(MESSAGE_HEADER_BYTES));
        reaches_end = (advance == view_end);
        message_after = message_left;
      end
      STEP_GROUP_AND_CHUNK: begin
        advance = step_end(offset, 5'(GROUP_AND_CHUNK_BYTES));
        reaches_end = (advance == view_end);
        message_after = message_left - GROUP_AND_CHUNK_BYTES;
      end
      STEP_SKIP: begin
        advance = skip_end[4:0];
        reaches_end = ({1'b0, view_end} == skip_end);
        message_after = message_left - skip_amount;
      end
      STEP_REST: begin
        advance = entry_end[4:0];
        reaches_end = ({1'b0, view_end} == entry_end);
        message_after = message_left - entry_bytes_left;
      end
      STEP_ALL: begin
        advance = view_end;
        reaches_end = 1'b1;
        message_after = subtract_step(message_left, available);
        entry_after = subtract_step(entry_bytes_left, available);
      end
    endcase
  end

  // frame end
  logic frame_done;
  logic malformed;

  assign frame_done = end_seen && reaches_end;
  assign malformed = fault || (frame_done && state_step != STATE_MESSAGE && !counted);

  // walker registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_PACKET;
      chunk <= 2'd0;
      skip_count <= PACKET_HEADER_BYTES;
      counted <= 1'b0;
    end else begin
      state <= frame_done ? STATE_PACKET : state_step;
      chunk <= chunk_next;

      if (frame_done)
        skip_count <= PACKET_HEADER_BYTES;
      else if (state == STATE_MESSAGE)
        skip_count <= root_length;
      else if (state == STATE_PACKET || state == STATE_ROOT)
        skip_count <= subtract_step(skip_count, available);

      if (frame_done || state_step == STATE_MESSAGE)
        counted <= 1'b0;
      else if (fault)
        counted <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_MESSAGE)
      message_left <= message_size - MESSAGE_HEADER_BYTES;
    else
      message_left <= message_after;

    if (group_read) begin
      entry_length <= group_entry_length;
      group_entries_left <= group_entry_count;
    end else if (finish) begin
      group_entries_left <= group_entries_left - 8'd1;
    end

    if (group_read)
      entry_bytes_left <= group_combined ? group_entry_length - CHUNK_BYTES : group_entry_length;
    else if (finish)
      entry_bytes_left <= entry_length;
    else if (state == STATE_ENTRY || state == STATE_PAD)
      entry_bytes_left <= entry_after;
  end

  // field capture
  logic [PRICE_W-1:0]  price;
  logic                price_bad;
  logic [QTY_W-1:0]    quantity;
  logic                quantity_bad;
  logic [SECID_W-1:0]  security;
  logic                held_side;
  logic [ACTION_W-1:0] held_action;
  logic                held_action_bad;
  logic                held_listed;

  assign price_field = (state == STATE_GROUP) ? window[103:40] : window[63:0];

  always_ff @(posedge core_clk) begin
    if (take_price) begin
      price <= price_field[PRICE_W-1:0];
      price_bad <= (price_field[63:PRICE_W-1] != {(65 - PRICE_W){price_field[63]}});
    end

    if (take_fields) begin
      quantity <= quantity_field[QTY_W-1:0];
      quantity_bad <= (quantity_field[31:QTY_W] != '0);
      security <= security_field;
    end

    if (take_flags) begin
      held_side <= type_field[0];
      held_action <= action_field[ACTION_W-1:0];
      held_action_bad <= action_bad_now;
      held_listed <= listed_now;
    end
  end

  // checks and output
  logic listed;
  logic dropped;

  assign listed = emit_now ? listed_now : held_listed;
  assign dropped = price_bad || quantity_bad || (emit_now ? action_bad_now : held_action_bad);

  assign entry_load = (state == STATE_ENTRY && chunk == 2'd2) || state == STATE_PAD;
  assign entry_valid = emit && listed && !dropped;
  assign entry_security = security;
  assign entry_price = price;
  assign entry_qty = quantity;
  assign entry_side = emit_now ? type_field[0] : held_side;
  assign entry_action = emit_now ? action_field[ACTION_W-1:0] : held_action;

  // ring pointers and ready
  logic [1:0] released;
  logic [2:0] count_after [4];
  logic [2:0] beat_count_next;

  assign released = frame_done ? end_beat + 2'd1 : advance[4:3];

  for (genvar beats = 0; beats < 4; beats++) begin : g_count_after
    assign count_after[beats] = beat_count + 3'(accept) - 3'(beats);
  end

  assign beat_count_next = count_after[released];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_slot <= 2'd0;
      read_pointer <= 5'd0;
      beat_count <= 3'd0;
      ready_flop <= 1'b0;
    end else begin
      write_slot <= write_slot + 2'(accept);
      read_pointer <= {first_slot + released, frame_done ? 3'b000 : advance[2:0]};
      beat_count <= beat_count_next;
      ready_flop <= enable && !beat_count_next[2];
    end
  end

  // counter pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_entry <= 1'b0;
      count_drop <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      count_entry <= entry_valid;
      count_drop <= emit && listed && dropped;
      count_malformed <= malformed;
    end
  end

endmodule
