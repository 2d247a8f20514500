// Port drivers, result checker and register port of the engine testbench
package ipe_tb_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ipe_pkg::*;
  import ipe_model_pkg::*;

  // An update can show in a result only when its last beat was accepted at
  // least this many cycles before the result, a few less than the latency.
  localparam int VISIBILITY_MARGIN = 14;
  localparam int CLEAR_CYCLES = 256;

  // Rising edges of core_clk in core reset after which tready and res_valid
  // must be low: one for the synchronizer and one for a registered reset.
  localparam int RESET_GRACE_EDGES = 2;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_HYPOTHESES = 512;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_STRETCHES,
    READY_LOW_UNTIL
  } ready_mode_e;

  typedef enum int {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_HOLD,
    PORT_WAIT_DROP
  } port_state_e;

  typedef struct {
    int position[4];
    int last_entry;
  } hypothesis_t;

  class RegisterAccess;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit started;
    bit done;
    bit abandoned;
    longint request_cycle;
    longint ack_cycle;
    longint done_cycle;
    realtime drop_time;
    int ack_rises;
    int hold;
    bit fixed_hold;

    function new(bit is_write, logic [15:0] register_address, logic [31:0] write_data);
      write = is_write;
      address = register_address;
      data = write_data;
      read_data = '0;
      started = 0;
      done = 0;
      abandoned = 0;
      ack_rises = 0;
      hold = 0;
      fixed_hold = 0;
    endfunction
  endclass

  class ObservedResult;
    result_t value;
    longint valid_cycle;
    longint taken_cycle;
  endclass

  // Expected results of one bank, one ordered list per channel. The results
  // of a bank leave in update order, but the order of entries of different
  // channels is the merge's, so every placing that the observed timestamps
  // allow is kept as a hypothesis.
  class BankChecker;
    int bank;
    Engine model;
    Recompute items[4][$];
    hypothesis_t hypotheses[$];
    longint last_timestamp;
    bit timestamp_seen;
    string reason;

    function new(int bank_number, Engine engine);
      bank = bank_number;
      model = engine;
      clear();
      timestamp_seen = 0;
    endfunction

    function void clear();
      hypothesis_t start;
      for (int c = 0; c < 4; c++) begin
        items[c].delete();
        start.position[c] = 0;
      end
      start.last_entry = -1;
      hypotheses.delete();
      hypotheses.push_back(start);
    endfunction

    function void add(int channel, Recompute item);
      items[channel].push_back(item);
    endfunction

    // Later updates only add book states, so once a recompute may publish
    // nothing it stays that way, and the answer is kept.
    function bit skippable(Recompute item, longint result_cycle);
      outcome_t outcomes[$];
      if (item.known_skippable)
        return 1;
      model.candidates(item, result_cycle - VISIBILITY_MARGIN, outcomes);
      foreach (outcomes[i])
        if (outcomes[i].kind != OUTCOME_PUBLISH) begin
          item.known_skippable = 1;
          return 1;
        end
      return 0;
    endfunction

    function bit value_matches(Recompute item, result_t result, longint result_cycle);
      outcome_t outcomes[$];
      if (result.index != item.implied_index || result.side != item.implied_side ||
          result.spread_index != item.spread_index)
        return 0;
      model.candidates(item, result_cycle - VISIBILITY_MARGIN, outcomes);
      foreach (outcomes[i])
        if (outcomes[i].kind == OUTCOME_PUBLISH && outcomes[i].price == result.price &&
            outcomes[i].qty == result.qty)
          return 1;
      return 0;
    endfunction

    function string expectation(Recompute item, longint result_cycle);
      outcome_t outcomes[$];
      string text;
      model.candidates(item, result_cycle - VISIBILITY_MARGIN, outcomes);
      text = item.describe();
      foreach (outcomes[i]) begin
        if (outcomes[i].kind == OUTCOME_PUBLISH)
          text = {text, $sformatf(" | price %0d qty %0d", outcomes[i].price, outcomes[i].qty)};
        else if (outcomes[i].kind == OUTCOME_OVERFLOW)
          text = {text, " | overflow"};
        else
          text = {text, " | none"};
      end
      return text;
    endfunction

    function bit take(result_t result, longint result_cycle, longint time_base_low);
      hypothesis_t next_set[$];
      string seen[string];
      Recompute matched[$];

      if (timestamp_seen && result.timestamp < last_timestamp) begin
        reason = $sformatf("timestamp %0d older than the previous result %0d of the bank",
                           result.timestamp, last_timestamp);
        return 0;
      end

      foreach (hypotheses[h]) begin
        for (int c = 0; c < 4; c++) begin
          int j;
          j = hypotheses[h].position[c];
          while (j < items[c].size()) begin
            Recompute item;
            bit order_ok;
            item = items[c][j];
            if (!timestamp_seen)
              order_ok = 1;
            else if (result.timestamp == last_timestamp)
              order_ok = (item.entry.id == hypotheses[h].last_entry);
            else
              order_ok = (item.entry.id != hypotheses[h].last_entry);
            if (item.entry.timestamp_known && item.entry.timestamp != result.timestamp)
              order_ok = 0;
            if (result.timestamp < item.entry.timestamp_low || result.timestamp > result_cycle - time_base_low)
              order_ok = 0;
            if (order_ok && value_matches(item, result, result_cycle)) begin
              hypothesis_t next;
              string tag;
              next = hypotheses[h];
              next.position[c] = j + 1;
              next.last_entry = item.entry.id;
              tag = $sformatf("%0d,%0d,%0d,%0d,%0d", next.position[0], next.position[1], next.position[2],
                              next.position[3], next.last_entry);
              if (!seen.exists(tag)) begin
                seen[tag] = 1;
                next_set.push_back(next);
                matched.push_back(item);
              end
            end
            if (!skippable(item, result_cycle))
              break;
            j++;
          end
        end
      end

      if (next_set.size() == 0) begin
        reason = "no expected recompute matches; next expected:";
        for (int c = 0; c < 4; c++)
          if (hypotheses[0].position[c] < items[c].size())
            reason = {reason, "\n      ch", $sformatf("%0d: ", c),
                      expectation(items[c][hypotheses[0].position[c]], result_cycle)};
        return 0;
      end
      if (next_set.size() > MAX_HYPOTHESES) begin
        reason = "too many orderings left open";
        return 0;
      end

      hypotheses = next_set;
      last_timestamp = result.timestamp;
      timestamp_seen = 1;
      if (matched.size() == 1 || next_set.size() == 1) begin
        if (!matched[0].entry.timestamp_known) begin
          matched[0].entry.timestamp_known = 1;
          matched[0].entry.timestamp = result.timestamp;
        end
        if (matched[0].entry.results_seen == 0)
          matched[0].entry.first_result_cycle = result_cycle;
        matched[0].entry.results_seen++;
      end
      prune();
      return 1;
    endfunction

    function void prune();
      for (int c = 0; c < 4; c++) begin
        int lowest;
        lowest = hypotheses[0].position[c];
        foreach (hypotheses[h])
          if (hypotheses[h].position[c] < lowest)
            lowest = hypotheses[h].position[c];
        if (lowest > 0) begin
          for (int k = 0; k < lowest; k++)
            void'(items[c].pop_front());
          foreach (hypotheses[h])
            hypotheses[h].position[c] -= lowest;
        end
      end
    endfunction

    // every recompute still expected may publish nothing
    function bit drained(longint now_cycle);
      foreach (hypotheses[h]) begin
        bit all_done;
        all_done = 1;
        for (int c = 0; c < 4; c++)
          for (int j = hypotheses[h].position[c]; j < items[c].size(); j++)
            if (!skippable(items[c][j], now_cycle))
              all_done = 0;
        if (all_done)
          return 1;
      end
      reason = "results missing:";
      for (int c = 0; c < 4; c++)
        for (int j = hypotheses[0].position[c]; j < items[c].size(); j++)
          if (!skippable(items[c][j], now_cycle))
            reason = {reason, "\n      ", expectation(items[c][j], now_cycle)};
      return 0;
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int c = 0; c < 4; c++)
        count += items[c].size() - hypotheses[0].position[c];
      return count;
    endfunction
  endclass

  class Env;
    virtual ipe_bench_if vif;
    Engine model;
    BankChecker bank_check[4];

    longint cycle;
    int errors;

    // channels
    Packet pending[4][$];
    Packet current[4];
    int beat[4];
    bit offered[4];
    bit ready_seen[4];
    bit drive_off;
    bit verbose;
    longint last_beat_cycle;
    EntryRecord entry_log[$];
    bit log_entries;

    // results
    ready_mode_e ready_mode;
    int ready_percent;
    longint ready_low_until;
    longint last_wait_cycle;
    int stretch_left;
    bit stretch_high;
    bit ready_driven;
    bit result_offered;
    logic [RESULT_W-1:0] result_held;
    longint result_first_cycle;
    int unsigned next_sequence;
    longint results_taken;
    longint last_result_cycle;
    ObservedResult result_log[$];
    bit log_results;

    // measurement window
    bit window_open;
    longint window_start;
    longint window_end;
    longint window_entries;
    longint window_bank_entries[4];
    longint window_results;
    realtime window_start_time;
    realtime window_end_time;

    // resets and engine time
    realtime core_fall_time;
    int core_low_ticks;
    int core_low_edges;
    longint release_cycle;
    longint base_low;
    longint base_high;
    bit core_reset_seen;
    int reg_low_ticks;
    bit reg_reset_seen;
    int core_low_reg_ticks;
    bit last_ack;

    // register port
    RegisterAccess port_queue[$];
    RegisterAccess port_access;
    port_state_e port_state;
    int accesses;
    int port_wait;
    int hold_left;
    bit start_at_once;
    bit port_timing_watched;

    function new(virtual ipe_bench_if bus);
      vif = bus;
      model = new();
      for (int b = 0; b < 4; b++)
        bank_check[b] = new(b, model);
      cycle = 0;
      errors = 0;
      for (int c = 0; c < 4; c++) begin
        current[c] = null;
        beat[c] = 0;
        offered[c] = 0;
        ready_seen[c] = 0;
      end
      log_entries = 0;
      last_beat_cycle = 0;
      drive_off = 0;
      verbose = $test$plusargs("verbose");
      ready_mode = READY_HIGH;
      ready_percent = 50;
      ready_low_until = 0;
      last_wait_cycle = -1;
      stretch_left = 0;
      stretch_high = 1;
      ready_driven = 0;
      result_offered = 0;
      next_sequence = 0;
      results_taken = 0;
      last_result_cycle = 0;
      log_results = 0;
      window_open = 0;
      core_low_ticks = 0;
      core_low_edges = 0;
      release_cycle = 0;
      base_low = 0;
      base_high = 0;
      core_reset_seen = 0;
      reg_low_ticks = 0;
      reg_reset_seen = 0;
      core_low_reg_ticks = 0;
      last_ack = 0;
      port_access = null;
      port_state = PORT_IDLE;
      port_wait = 0;
      hold_left = 0;
      start_at_once = 0;
      port_timing_watched = 0;
      accesses = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction

    // input levels before the first reset
    function void idle_inputs();
      vif.chan_tdata = '0;
      vif.chan_tkeep = '0;
      vif.chan_tlast = '0;
      vif.chan_tvalid = '0;
      vif.res_ready = 1'b0;
      vif.reg_req = 1'b0;
      vif.reg_write = 1'b0;
      vif.reg_addr = '0;
      vif.reg_wdata = '0;
    endfunction

    task run_core();
      forever begin
        @(negedge vif.core_clk);
        core_fall_time = $realtime;
        core_tick();
      end
    endtask

    task count_reset_edges();
      forever begin
        @(posedge vif.core_clk);
        core_low_edges = vif.core_rst_n ? 0 : core_low_edges + 1;
      end
    endtask

    task run_reg();
      forever begin
        @(negedge vif.reg_clk);
        reg_tick();
      end
    endtask

    // One core_clk cycle, evaluated at the falling edge: take the transfers
    // of the rising edge just passed, then drive the next inputs.
    function void core_tick();
      bit in_reset;
      cycle++;
      if (window_open && cycle == window_start)
        window_start_time = $realtime;
      if (window_open && cycle == window_end)
        window_end_time = $realtime;

      // A reset asserted after the rising edge leaves that edge's transfers standing.
      for (int c = 0; c < 4; c++)
        if (offered[c] && ready_seen[c])
          accept_beat(c);
      if (result_offered && !ready_driven)
        last_wait_cycle = cycle;
      if (result_offered && ready_driven)
        take_result(result_held, result_first_cycle);
      else if (result_offered && vif.core_rst_n) begin
        if (!vif.res_valid)
          error("res_valid fell while res_ready was low");
        else if (vif.res_data != result_held)
          error("res_data changed while res_ready was low");
      end

      if (!vif.core_rst_n) begin
        if (core_low_ticks == 0)
          core_reset_asserted();
        core_low_ticks++;
      end else if (core_low_ticks > 0) begin
        core_low_ticks = 0;
        core_reset_released();
      end
      in_reset = (core_low_ticks > 0);

      if (core_reset_seen && (core_low_edges >= RESET_GRACE_EDGES ||
                              (!in_reset && cycle - release_cycle < CLEAR_CYCLES))) begin
        if (vif.chan_tready != '0)
          error($sformatf("chan_tready %b during reset or table clear (%0d ticks in reset, %0d after release)", vif.chan_tready, core_low_ticks, in_reset ? -1 : cycle - release_cycle));
        if (vif.res_valid)
          error($sformatf("res_valid during reset or table clear (%0d edges in reset, %0d after release)", core_low_edges, in_reset ? -1 : cycle - release_cycle));
      end

      if (!drive_off) begin
        for (int c = 0; c < 4; c++)
          drive_channel(c, in_reset);
        drive_ready(in_reset);
      end

      for (int c = 0; c < 4; c++)
        ready_seen[c] = vif.chan_tready[c];
      if (vif.res_valid && core_reset_seen && !in_reset) begin
        if (!result_offered || ready_driven)
          result_first_cycle = cycle;
        result_offered = 1;
        result_held = vif.res_data;
      end else begin
        result_offered = 0;
      end
    endfunction

    function void core_reset_asserted();
      for (int c = 0; c < 4; c++) begin
        pending[c].delete();
        current[c] = null;
        offered[c] = 0;
        vif.chan_tvalid[c] = 1'b0;
      end
      model.reset();
      for (int b = 0; b < 4; b++) begin
        bank_check[b].clear();
        bank_check[b].timestamp_seen = 0;
      end
      result_offered = 0;
    endfunction

    function void core_reset_released();
      core_reset_seen = 1;
      release_cycle = cycle;
      base_low = cycle - 1;
      base_high = cycle + 8;
      next_sequence = 0;
    endfunction

    // channels

    function void send(int channel, Packet packet);
      parse_frame(packet);
      pending[channel].push_back(packet);
    endfunction

    function bit channels_idle();
      for (int c = 0; c < 4; c++)
        if (current[c] != null || pending[c].size() > 0)
          return 0;
      return 1;
    endfunction

    function void drive_channel(int c, bit in_reset);
      Packet packet;
      int first;
      int remaining;
      logic [63:0] data;
      logic [7:0] keep;

      if (in_reset) begin
        vif.chan_tvalid[c] = 1'b0;
        offered[c] = 0;
        return;
      end
      if (current[c] == null && pending[c].size() > 0) begin
        current[c] = pending[c].pop_front();
        beat[c] = 0;
      end
      packet = current[c];
      if (packet == null || (beat[c] < packet.beat_not_before.size() &&
                             longint'(packet.beat_not_before[beat[c]]) > cycle + 1)) begin
        vif.chan_tvalid[c] = 1'b0;
        vif.chan_tdata[c] = {$urandom, $urandom};
        offered[c] = 0;
        return;
      end

      first = beat[c] * 8;
      remaining = packet.bytes.size() - first;
      data = {$urandom, $urandom};
      keep = '0;
      for (int k = 0; k < 8 && k < remaining; k++) begin
        data[8*k +: 8] = packet.bytes[first + k];
        keep[k] = 1'b1;
      end
      vif.chan_tdata[c] = data;
      vif.chan_tkeep[c] = keep;
      vif.chan_tlast[c] = (remaining <= 8);
      vif.chan_tvalid[c] = 1'b1;
      offered[c] = 1;
      last_beat_cycle = cycle;
    endfunction

    function void accept_beat(int c);
      Packet packet;
      int low;
      int high;
      packet = current[c];
      low = beat[c] * 8;
      high = low + 7;
      foreach (packet.events[i])
        if (packet.events[i].offset >= low && packet.events[i].offset <= high)
          frame_event(c, packet, packet.events[i]);
      beat[c]++;
      if (beat[c] >= packet.beats())
        current[c] = null;
    endfunction

    function void frame_event(int c, Packet packet, frame_event_t item);
      Recompute recomputes[$];
      EntryRecord record;
      case (item.kind)
        EVENT_MALFORMED: model.malformed[c]++;
        EVENT_DROP: model.drops[c]++;
        default: begin
          record = model.apply_entry(c, item.entry, cycle, recomputes);
          if (window_open && cycle >= window_start && cycle < window_end)
            window_entries++;
          if (record != null) begin
            record.timestamp_low = cycle - base_high;
            if (packet.beat_not_before.size() > 0) begin
              record.scheduled = 1;
              record.schedule_offset = int'(cycle);
              if (longint'(packet.beat_not_before[item.offset / 8]) != cycle)
                error($sformatf("bench: timed entry on channel %0d accepted at %0d, planned for %0d", c, cycle,
                                packet.beat_not_before[item.offset / 8]));
            end
            if (window_open && cycle >= window_start && cycle < window_end)
              window_bank_entries[record.bank]++;
            if (log_entries)
              entry_log.push_back(record);
            foreach (recomputes[i])
              bank_check[record.bank].add(c, recomputes[i]);
          end
        end
      endcase
    endfunction

    // results

    function void drive_ready(bit in_reset);
      bit ready;
      case (ready_mode)
        READY_HIGH: ready = 1;
        READY_LOW: ready = 0;
        READY_RANDOM: ready = ($urandom_range(0, 99) < ready_percent);
        READY_LOW_UNTIL: ready = (cycle >= ready_low_until);
        default: begin
          if (stretch_left <= 0) begin
            stretch_high = !stretch_high;
            stretch_left = stretch_high ? $urandom_range(1, 40) : $urandom_range(1, 160);
          end
          stretch_left--;
          ready = stretch_high ? ($urandom_range(0, 3) != 0) : 0;
        end
      endcase
      vif.res_ready = ready;
      ready_driven = ready;
    endfunction

    function void take_result(logic [RESULT_W-1:0] word, longint first_cycle);
      result_t result;
      ObservedResult observed;
      result = decode_result(word);
      results_taken++;
      last_result_cycle = cycle;
      if (window_open && cycle >= window_start && cycle < window_end)
        window_results++;

      if (result.sequence_number != next_sequence)
        error($sformatf("result sequence_number %0d, expected %0d", result.sequence_number, next_sequence));
      next_sequence = result.sequence_number + 1;
      if (result.top_bits != 0)
        error($sformatf("result bits 191:179 are %0h", result.top_bits));
      if (result.spread_bank != result.bank)
        error($sformatf("result spread bank %0d differs from bank %0d", result.spread_bank, result.bank));

      if (!bank_check[result.bank].take(result, first_cycle, base_low))
        error($sformatf("unexpected result bank %0d index %0d %s price %0d qty %0d spread %0d ts %0d seq %0d valid at %0d: %s",
                        result.bank, result.index, side_name(result.side), result.price, result.qty,
                        result.spread_index, result.timestamp, result.sequence_number, first_cycle,
                        bank_check[result.bank].reason));
      model.note_result(result);

      if (log_results) begin
        observed = new();
        observed.value = result;
        observed.valid_cycle = first_cycle;
        observed.taken_cycle = cycle;
        result_log.push_back(observed);
      end
    endfunction

    function void open_window(longint start, longint stop);
      window_open = 1;
      window_start = start;
      window_end = stop;
      window_entries = 0;
      window_results = 0;
      for (int b = 0; b < 4; b++)
        window_bank_entries[b] = 0;
    endfunction

    // every expected result seen, nothing left that must still come
    function void check_drained(string phase);
      for (int b = 0; b < 4; b++) begin
        if (!bank_check[b].drained(cycle))
          error($sformatf("%s: bank %0d %s", phase, b, bank_check[b].reason));
        bank_check[b].clear();
      end
    endfunction

    function int pending_recomputes();
      int count;
      count = 0;
      for (int b = 0; b < 4; b++)
        count += bank_check[b].pending();
      return count;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    function bit quiet(int idle);
      return channels_idle() && !result_offered && cycle - last_result_cycle >= idle &&
             cycle - last_beat_cycle >= idle;
    endfunction

    // Channels empty, no result for a while, and, because recomputes that
    // publish nothing can keep a bank busy without a sign at the ports,
    // every bank's UPDATES caught up with the entries sent to it.
    task wait_quiet(int idle = 80, bit count_updates = 1, int limit = 200000);
      longint start;
      string behind;
      start = cycle;
      forever begin
        @(negedge vif.core_clk);
        if (quiet(idle)) begin
          behind = "";
          if (count_updates)
            banks_behind(behind);
          if (behind == "" && quiet(idle))
            break;
          if (behind != "" && cycle - last_result_cycle > 3000 && cycle - last_beat_cycle > 3000) begin
            error({"bank UPDATES stay behind the entries sent:", behind});
            break;
          end
        end
        if (cycle - start > limit) begin
          error("engine did not go quiet");
          break;
        end
      end
    endtask

    task banks_behind(output string behind);
      behind = "";
      for (int b = 0; b < 4; b++) begin
        logic [31:0] updates;
        reg_read(bank_address(b, BANK_UPDATES), updates);
        if (updates != model.bank_updates[b] && updates != model.bank_updates[b] + model.bank_clears[b])
          behind = {behind, $sformatf(" bank %0d %0d of %0d", b, updates, model.bank_updates[b])};
      end
    endtask

    // register port

    function void reg_tick();
      bit ack;
      bit ack_rise;
      bit request_at_edge;
      ack = vif.reg_ack;
      ack_rise = ack && !last_ack;
      last_ack = ack;

      // reg_req as the rising edge just passed sampled it
      request_at_edge = vif.reg_req;
      if (ack_rise && !request_at_edge && reg_reset_seen)
        error("reg_ack rose at a reg_clk edge with reg_req low");

      if (!vif.core_rst_n)
        core_low_reg_ticks++;
      else
        core_low_reg_ticks = 0;
      if (ack_rise && core_low_reg_ticks >= 3 && reg_reset_seen)
        error("reg_ack rose while the core side was in reset");

      if (!vif.reg_rst_n) begin
        reg_reset_seen = 1;
        reg_low_ticks++;
        if (reg_low_ticks >= 2 && ack)
          error("reg_ack high during register reset");
        if (port_access != null) begin
          port_access.abandoned = 1;
          port_access.done = 1;
          port_access.done_cycle = cycle;
          port_access = null;
        end
        port_state = PORT_IDLE;
        start_at_once = 0;
        vif.reg_req = 1'b0;
        return;
      end
      reg_low_ticks = 0;

      case (port_state)
        // After an early drop with reg_ack low, the next request rises at this tick on that sample alone, and
        // this tick's reg_ack is its first sample of the acknowledge, as a requester on reg_clk flops sees it.
        PORT_IDLE: begin
          if (port_queue.size() > 0 && (!ack || start_at_once)) begin
            port_access = port_queue.pop_front();
            port_access.started = 1;
            accesses++;
            port_access.request_cycle = cycle;
            vif.reg_req = 1'b1;
            vif.reg_write = port_access.write;
            vif.reg_addr = port_access.address;
            vif.reg_wdata = port_access.write ? port_access.data : 32'($urandom);
            port_state = PORT_WAIT_ACK;
            port_wait = 0;
            if (start_at_once && ack)
              take_ack(ack_rise);
          end
          start_at_once = 0;
        end
        PORT_WAIT_ACK: begin
          port_wait++;
          if (ack) begin
            take_ack(ack_rise);
          end else if (port_wait > 4000) begin
            error($sformatf("register access to %04h not acknowledged", port_access.address));
            vif.reg_req = 1'b0;
            port_access.done = 1;
            port_access.abandoned = 1;
            port_access = null;
            port_state = PORT_IDLE;
          end
        end
        // An acknowledge that falls while the request is held was withdrawn by a core reset, and the
        // access waits for the acknowledge of its replay. A fixed hold counts on regardless, since the
        // requester already had its acknowledge, and a drop with reg_ack low ends the access there.
        PORT_HOLD: begin
          if (port_access.fixed_hold) begin
            hold_left--;
            if (hold_left == 0) begin
              drop_request();
              if (!ack) begin
                end_access();
                start_at_once = 1;
              end
            end
          end else if (!ack) begin
            port_state = PORT_WAIT_ACK;
            port_wait = 0;
          end else begin
            hold_left--;
            if (hold_left == 0)
              drop_request();
          end
        end
        default: begin
          if (!ack)
            end_access();
        end
      endcase
    endfunction

    // The first reg_clk edge that sees a request cannot answer it yet, so an acknowledge seen in the tick
    // after the request rose, or one already high before, belongs to an earlier access.
    function void take_ack(bit ack_rise);
      if (port_access.ack_rises == 0 && (!ack_rise || port_wait < 2))
        error($sformatf("%s of %04h taken with a reg_ack that rose before its request was seen",
                        access_kind(port_access), port_access.address));
      port_access.read_data = vif.reg_rdata;
      port_access.ack_cycle = cycle;
      port_access.ack_rises++;
      hold_left = port_access.hold;
      if (hold_left > 0)
        port_state = PORT_HOLD;
      else
        drop_request();
    endfunction

    function string access_kind(RegisterAccess access);
      if (access.write)
        return "write";
      return "read";
    endfunction

    function void end_access();
      port_access.done = 1;
      port_access.done_cycle = cycle;
      port_access = null;
      port_state = PORT_IDLE;
    endfunction

    function void drop_request();
      port_access.drop_time = $realtime;
      vif.reg_req = 1'b0;
      port_state = PORT_WAIT_DROP;
    endfunction

    function void post(RegisterAccess access);
      port_queue.push_back(access);
    endfunction

    task finish_access(RegisterAccess access);
      while (!access.done)
        @(negedge vif.reg_clk);
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data);
      RegisterAccess access;
      access = new(1, address, data);
      post(access);
      finish_access(access);
      if (access.abandoned)
        error($sformatf("write of %04h abandoned", address));
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      RegisterAccess access;
      access = new(0, address, '0);
      post(access);
      finish_access(access);
      if (access.abandoned)
        error($sformatf("read of %04h abandoned", address));
      data = access.read_data;
    endtask

    task expect_read(logic [15:0] address, logic [31:0] expected, string name, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        error($sformatf("%s at %04h reads %08h, expected %08h (mask %08h)", name, address, data, expected, mask));
    endtask

    // register helpers that keep the model in step

    task write_hash(int way, int set, logic [63:0] word);
      logic [15:0] address;
      address = ADDR_DECODER_BASE + 16'(way * 512 + set * 2);
      reg_write(address, word[31:0]);
      reg_write(address + 1, word[63:32]);
      model.hash[way][set] = word;
    endtask

    task write_definition(int bank, int index, logic [63:0] word);
      logic [15:0] address;
      address = bank_address(bank, BANK_DEFINITION + index * 2);
      reg_write(address, word[31:0]);
      reg_write(address + 1, word[63:32]);
      model.definition[bank][index] = word;
    endtask

    task clear_index(int bank, int index);
      RegisterAccess access;
      access = new(1, bank_address(bank, BANK_VALID + index), 32'($urandom));
      post(access);
      finish_access(access);
      model.clear_index(bank, index, access.request_cycle);
    endtask

    function logic [15:0] bank_address(int bank, int offset);
      return ADDR_BANK_BASE + 16'(bank * 'h800 + offset);
    endfunction

    function logic [15:0] decoder_address(int offset);
      return ADDR_DECODER_BASE + 16'(offset);
    endfunction

    // counters of the decoder, the top and each bank against the model
    task check_counters(string phase, bit with_overflows = 1);
      for (int c = 0; c < 4; c++) begin
        expect_read(decoder_address(DECODER_ENTRIES + c), model.entries[c], $sformatf("%s ENTRIES[%0d]", phase, c));
        expect_read(decoder_address(DECODER_DROPS + c), model.drops[c], $sformatf("%s DROPS[%0d]", phase, c));
        expect_read(decoder_address(DECODER_MALFORMED + c), model.malformed[c],
                    $sformatf("%s MALFORMED[%0d]", phase, c));
      end
      expect_read(decoder_address(DECODER_MISSES), model.misses, {phase, " MISSES"});
      expect_read(REG_ENTRY_COUNT, model.entry_count, {phase, " ENTRY_COUNT"});
      expect_read(REG_RESULT_COUNT, next_sequence, {phase, " RESULT_COUNT"});
      for (int b = 0; b < 4; b++) begin
        logic [31:0] updates;
        reg_read(bank_address(b, BANK_UPDATES), updates);
        if (updates != model.bank_updates[b] && updates != model.bank_updates[b] + model.bank_clears[b])
          error($sformatf("%s bank %0d UPDATES %0d, expected %0d (%0d clears)", phase, b, updates,
                          model.bank_updates[b], model.bank_clears[b]));
        expect_read(bank_address(b, BANK_RESULTS), model.bank_results[b], $sformatf("%s bank %0d RESULTS", phase, b));
        if (with_overflows)
          expect_read(bank_address(b, BANK_OVERFLOWS), model.bank_overflows[b],
                      $sformatf("%s bank %0d OVERFLOWS", phase, b));
      end
    endtask

    // QUOTE and VALID of one index against the model
    task check_quotes(int bank, int index, string phase);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] expected;
      logic [63:0] mask;
      for (int side = 0; side < 2; side++) begin
        int base;
        base = (side == SIDE_BID) ? BANK_QUOTE_BID : BANK_QUOTE_ASK;
        reg_read(bank_address(bank, base + index * 2), low);
        reg_read(bank_address(bank, base + index * 2 + 1), high);
        expected = model.quote_word(bank, index, side);
        mask = model.quote_mask(bank, index, side);
        if (({high, low} & mask) !== (expected & mask))
          error($sformatf("%s: bank %0d index %0d QUOTE %s %016h, expected %016h (mask %016h)", phase, bank, index,
                          side_name(side), {high, low}, expected, mask));
      end
      expect_read(bank_address(bank, BANK_VALID + index), 32'(model.valid_bits(bank, index)),
                  $sformatf("%s: bank %0d index %0d VALID", phase, bank, index));
    endtask

    task check_implied(int bank, int index, string phase);
      logic [31:0] low;
      logic [31:0] high;
      for (int side = 0; side < 2; side++) begin
        int base;
        if (!model.implied_known[bank][index][side])
          continue;
        base = (side == SIDE_BID) ? BANK_IMPLIED_BID : BANK_IMPLIED_ASK;
        reg_read(bank_address(bank, base + index * 2), low);
        reg_read(bank_address(bank, base + index * 2 + 1), high);
        if ({high, low} !== model.implied_word[bank][index][side])
          error($sformatf("%s: bank %0d index %0d IMPLIED %s %016h, expected %016h", phase, bank, index,
                          side_name(side), {high, low}, model.implied_word[bank][index][side]));
      end
    endtask

    // Time base after a load of the engine time. A load may move the time
    // back, so the order of timestamps starts afresh in every bank.
    function void time_loaded(longint value, longint first_cycle, longint last_cycle);
      base_low = first_cycle - value - 2;
      base_high = last_cycle - value + 2;
      for (int b = 0; b < 4; b++)
        bank_check[b].timestamp_seen = 0;
    endfunction

    // VALID of every index of every bank against the model
    task check_valid_all(string phase);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 128; i++)
          expect_read(bank_address(b, BANK_VALID + i), 32'(model.valid_bits(b, i)),
                      $sformatf("%s: bank %0d index %0d VALID", phase, b, i));
    endtask
  endclass

endpackage
