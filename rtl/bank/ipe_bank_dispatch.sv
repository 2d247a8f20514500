// Recompute dispatch and queue
//
// U2 turns the definition word of an update into up to four recomputes, and U3
// puts them into the recompute queue and the updated record with its timestamp
// into the update table, which all recomputes of that update share. The queue
// issues up to LANES recomputes per cycle in order, lane i taking the i-th oldest,
// while the result FIFO has room for them. Every table record is refreshed from
// the copy 0 write register, so a recompute leaves with the current value of its
// updated record.
module ipe_bank_dispatch
  import ipe_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  // admission
  input  logic                           take,
  output logic                           room,

  // U2
  input  logic                           u2_entry,
  input  logic                           u2_update,
  input  logic                           u2_side,
  input  logic [63:0]                    u2_definition,

  // U3
  input  logic [TIME_W-1:0]              u3_time,
  input  logic [INDEX_W-1:0]             copy_index,
  input  logic                           copy_write_bid,
  input  logic                           copy_write_ask,
  input  logic                           copy_set_bid,
  input  logic                           copy_set_ask,
  input  logic                           copy_valid,
  input  logic [63:0]                    copy_record,

  // result slots freed
  input  logic [$clog2(LANES+2)-1:0]     result_release,

  // lanes
  output logic [LANES-1:0]               issue,
  output logic [LANES-1:0][INDEX_W-1:0]  issue_implied_index,
  output logic [LANES-1:0]               issue_implied_side,
  output logic [LANES-1:0][INDEX_W-1:0]  issue_partner_index,
  output logic [LANES-1:0]               issue_partner_side,
  output logic [LANES-1:0]               issue_leg_b,
  output logic [LANES-1:0]               issue_from_spread,
  output logic [LANES-1:0][INDEX_W-1:0]  issue_record_index,
  output logic [LANES-1:0][63:0]         issue_record,
  output logic [LANES-1:0]               issue_record_valid,
  output logic [LANES-1:0][TIME_W-1:0]   issue_time
);

  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int TABLE_DEPTH = 8;
  localparam int TABLE_POINTER_W = $clog2(TABLE_DEPTH);
  localparam int TABLE_COUNT_W = $clog2(TABLE_DEPTH + 1);
  localparam int RESULT_COUNT_W = $clog2(RESULT_FIFO_DEPTH + 1);
  localparam int ISSUE_W = $clog2(LANES + 1);

  // U2 decode
  logic [2:0]                 new_count;
  logic [INDEX_W-1:0]         new_implied_index [SLOTS];
  logic                       new_implied_side [SLOTS];
  logic [INDEX_W-1:0]         new_partner_index [SLOTS];
  logic                       new_partner_side [SLOTS];
  logic                       new_leg_b [SLOTS];
  logic                       new_from_spread [SLOTS];

  // U3 descriptors
  logic [2:0]                 u3_count;
  logic [INDEX_W-1:0]         u3_implied_index [SLOTS];
  logic                       u3_implied_side [SLOTS];
  logic [INDEX_W-1:0]         u3_partner_index [SLOTS];
  logic                       u3_partner_side [SLOTS];
  logic                       u3_leg_b [SLOTS];
  logic                       u3_from_spread [SLOTS];

  // recompute queue
  logic [INDEX_W-1:0]         slot_implied_index [QUEUE_DEPTH];
  logic                       slot_implied_side [QUEUE_DEPTH];
  logic [INDEX_W-1:0]         slot_partner_index [QUEUE_DEPTH];
  logic                       slot_partner_side [QUEUE_DEPTH];
  logic                       slot_leg_b [QUEUE_DEPTH];
  logic                       slot_from_spread [QUEUE_DEPTH];
  logic [TABLE_POINTER_W-1:0] slot_tag [QUEUE_DEPTH];
  logic                       slot_last [QUEUE_DEPTH];
  logic [QUEUE_POINTER_W-1:0] queue_head;
  logic [QUEUE_POINTER_W-1:0] queue_tail;
  logic [QUEUE_COUNT_W-1:0]   queue_count;
  logic [QUEUE_POINTER_W-1:0] enqueue_offset [QUEUE_DEPTH];

  // update table
  logic [TIME_W-1:0]          table_time [TABLE_DEPTH];
  logic [INDEX_W-1:0]         table_index [TABLE_DEPTH];
  logic                       table_side [TABLE_DEPTH];
  logic [63:0]                table_record [TABLE_DEPTH];
  logic                       table_valid [TABLE_DEPTH];
  logic [63:0]                fresh_record [TABLE_DEPTH];
  logic                       fresh_valid [TABLE_DEPTH];
  logic [TABLE_POINTER_W-1:0] table_tail;

  // issue
  logic [ISSUE_W-1:0]         issue_count;
  logic [ISSUE_W-1:0]         issue_last_count;
  logic [QUEUE_POINTER_W-1:0] issue_slot [LANES];
  logic [TABLE_POINTER_W-1:0] issue_tag [LANES];

  // credits
  logic [QUEUE_COUNT_W-1:0]   queue_credit;
  logic [TABLE_COUNT_W-1:0]   table_credit;
  logic [RESULT_COUNT_W-1:0]  result_credit;
  logic [QUEUE_COUNT_W-1:0]   queue_release;
  logic                       table_release;

  // U2 decode, one recompute per outright slot or two per spread
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      new_implied_index[k] = u2_definition[15*k+10 +: INDEX_W];
      new_implied_side[k] = u2_side;
      new_partner_index[k] = u2_definition[15*k+3 +: INDEX_W];
      new_partner_side[k] = u2_definition[15*k+17] ? u2_side : !u2_side;
      new_leg_b[k] = !u2_definition[15*k+17];
      new_from_spread[k] = 1'b0;
    end

    if (u2_definition[2:0] > 3'd4)
      new_count = 3'd4;
    else
      new_count = u2_definition[2:0];

    if (u2_definition[63]) begin
      new_count = 3'd2;
      new_implied_index[0] = u2_definition[6:0];
      new_partner_index[0] = u2_definition[13:7];
      new_partner_side[0] = u2_side;
      new_leg_b[0] = 1'b0;
      new_from_spread[0] = 1'b1;
      new_implied_index[1] = u2_definition[13:7];
      new_implied_side[1] = !u2_side;
      new_partner_index[1] = u2_definition[6:0];
      new_partner_side[1] = !u2_side;
      new_leg_b[1] = 1'b1;
      new_from_spread[1] = 1'b1;
    end

    if (!u2_update)
      new_count = 3'd0;
  end

  // U3 descriptors
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      u3_count <= 3'd0;
    else
      u3_count <= new_count;
  end

  always_ff @(posedge core_clk) begin
    if (u2_update) begin
      for (int k = 0; k < SLOTS; k++) begin
        u3_implied_index[k] <= new_implied_index[k];
        u3_implied_side[k] <= new_implied_side[k];
        u3_partner_index[k] <= new_partner_index[k];
        u3_partner_side[k] <= new_partner_side[k];
        u3_leg_b[k] <= new_leg_b[k];
        u3_from_spread[k] <= new_from_spread[k];
      end
    end
  end

  // enqueue at the U3 write
  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++)
      enqueue_offset[s] = QUEUE_POINTER_W'(s) - queue_tail;
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (enqueue_offset[s] < QUEUE_POINTER_W'(u3_count)) begin
        slot_implied_index[s] <= u3_implied_index[enqueue_offset[s][1:0]];
        slot_implied_side[s] <= u3_implied_side[enqueue_offset[s][1:0]];
        slot_partner_index[s] <= u3_partner_index[enqueue_offset[s][1:0]];
        slot_partner_side[s] <= u3_partner_side[enqueue_offset[s][1:0]];
        slot_leg_b[s] <= u3_leg_b[enqueue_offset[s][1:0]];
        slot_from_spread[s] <= u3_from_spread[enqueue_offset[s][1:0]];
        slot_tag[s] <= table_tail;
        slot_last[s] <= (enqueue_offset[s] == QUEUE_POINTER_W'(u3_count - 3'd1));
      end
    end
  end

  // Refresh every table record from the copy write of this cycle, so the lanes
  // also see the write that lands at the edge of issue.
  always_comb begin
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      fresh_record[t] = table_record[t];
      fresh_valid[t] = table_valid[t];
      if (copy_index == table_index[t]) begin
        if (table_side[t] ? copy_write_ask : copy_write_bid)
          fresh_record[t] = copy_record;
        if (table_side[t] ? copy_set_ask : copy_set_bid)
          fresh_valid[t] = copy_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      if (u3_count != 3'd0 && table_tail == TABLE_POINTER_W'(t)) begin
        table_time[t] <= u3_time;
        table_index[t] <= copy_index;
        table_side[t] <= copy_write_ask;
        table_record[t] <= copy_record;
        table_valid[t] <= copy_valid;
      end else begin
        table_record[t] <= fresh_record[t];
        table_valid[t] <= fresh_valid[t];
      end
    end
  end

  // issue, oldest first
  always_comb begin
    issue_count = ISSUE_W'(LANES);
    if (queue_count < QUEUE_COUNT_W'(issue_count))
      issue_count = ISSUE_W'(queue_count);
    if (result_credit < RESULT_COUNT_W'(issue_count))
      issue_count = ISSUE_W'(result_credit);

    issue_last_count = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_slot[i] = queue_head + QUEUE_POINTER_W'(i);
      issue_tag[i] = slot_tag[issue_slot[i]];
      issue[i] = (ISSUE_W'(i) < issue_count);
      issue_implied_index[i] = slot_implied_index[issue_slot[i]];
      issue_implied_side[i] = slot_implied_side[issue_slot[i]];
      issue_partner_index[i] = slot_partner_index[issue_slot[i]];
      issue_partner_side[i] = slot_partner_side[issue_slot[i]];
      issue_leg_b[i] = slot_leg_b[issue_slot[i]];
      issue_from_spread[i] = slot_from_spread[issue_slot[i]];
      issue_record_index[i] = table_index[issue_tag[i]];
      issue_record[i] = fresh_record[issue_tag[i]];
      issue_record_valid[i] = fresh_valid[issue_tag[i]];
      issue_time[i] = table_time[issue_tag[i]];
      if (issue[i] && slot_last[issue_slot[i]])
        issue_last_count = issue_last_count + 1'b1;
    end
  end

  // queue pointers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      table_tail <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_POINTER_W'(issue_count);
      queue_tail <= queue_tail + QUEUE_POINTER_W'(u3_count);
      queue_count <= queue_count + QUEUE_COUNT_W'(u3_count) - QUEUE_COUNT_W'(issue_count);
      if (u3_count != 3'd0)
        table_tail <= table_tail + 1'b1;
    end
  end

  // Credits. An entry reserves four queue slots and one table slot when U0
  // takes it, and U2 gives back what its definition does not use.
  assign queue_release = u2_entry ? QUEUE_COUNT_W'(3'd4 - new_count) : '0;
  assign table_release = u2_entry & (new_count == 3'd0);
  assign room = (queue_credit >= QUEUE_COUNT_W'(SLOTS)) & (table_credit != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_credit <= QUEUE_COUNT_W'(QUEUE_DEPTH);
      table_credit <= TABLE_COUNT_W'(TABLE_DEPTH);
      result_credit <= RESULT_COUNT_W'(RESULT_FIFO_DEPTH);
    end else begin
      queue_credit <= queue_credit + queue_release + QUEUE_COUNT_W'(issue_count) - (take ? QUEUE_COUNT_W'(SLOTS) : '0);
      table_credit <= table_credit + TABLE_COUNT_W'(table_release) + TABLE_COUNT_W'(issue_last_count) - TABLE_COUNT_W'(take);
      result_credit <= result_credit + RESULT_COUNT_W'(result_release) - RESULT_COUNT_W'(issue_count);
    end
  end

endmodule
