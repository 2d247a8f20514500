// Test cases of the engine testbench, one task per run
package ipe_tb_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ipe_pkg::*;
  import ipe_model_pkg::*;
  import ipe_tb_env_pkg::*;

  typedef struct {
    int bank;
    int leg_a;
    int leg_b;
    int spread;
  } family_t;

  typedef struct {
    int offset;
    int channel;
    book_entry_t entry;
  } timed_entry_t;

  class Tests;
    // HASH word of the case with a register reset while an access waits
    localparam int WAITING_WAY = 3;
    localparam int WAITING_SET = 77;

    Env env;
    real core_period;
    real reg_period;
    int unsigned security_id[4][128];
    bit placed[4][128];
    bit id_taken[int unsigned];
    logic [63:0] plan[4][128];
    longint level[4][128][2];
    realtime core_reset_time;
    bit traffic_on;
    bit traffic_pause;
    int traffic_batch;

    function new(Env environment, real core_clock_period, real reg_clock_period);
      env = environment;
      core_period = core_clock_period;
      reg_period = reg_clock_period;
      forget_layout();
      traffic_on = 0;
      traffic_pause = 0;
      traffic_batch = 8;
    endfunction

    function void forget_layout();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 128; i++) begin
          placed[b][i] = 0;
          plan[b][i] = '0;
          security_id[b][i] = 0;
        end
      id_taken.delete();
    endfunction

    task run(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "lanes": test_lanes();
        "backpressure": test_backpressure();
        "mixed": test_mixed();
        "messages": test_messages();
        "registers": test_registers();
        "resets": test_resets();
        "updates": test_updates();
        "indexes": test_indexes();
        "zero_quantity": test_zero_quantity();
        "result_wait": test_result_wait();
        default: env.error({"unknown test ", name});
      endcase
    endtask

    // resets and start-up

    task power_up();
      env.vif.core_reset_request = 1'b0;
      env.vif.reg_reset_request = 1'b0;
      env.wait_cycles(40);
      fork
        set_reg_reset(1);
        set_core_reset(1, core_reset_time);
      join
      wait_ready();
    endtask

    // The level goes to the engine at a random point of a cycle, which the
    // task waits for. It returns the time at which the engine saw it.
    task set_core_reset(bit level, output realtime applied);
      real phase;
      @(negedge env.vif.core_clk);
      phase = $urandom_range(0, 90) * (core_period - 0.3) / 90.0;
      env.vif.core_reset_phase = phase;
      env.vif.core_reset_request = level;
      applied = $realtime + 0.1 + phase;
      #(0.15 + phase);
    endtask

    task set_reg_reset(bit level);
      real phase;
      @(negedge env.vif.reg_clk);
      phase = $urandom_range(0, 90) * (reg_period - 0.3) / 90.0;
      env.vif.reg_reset_phase = phase;
      env.vif.reg_reset_request = level;
      #(0.15 + phase);
    endtask

    // core reset of the minimum length
    task pulse_core_reset(int cycles = 8);
      set_core_reset(0, core_reset_time);
      env.wait_cycles(cycles - 1);
      @(negedge env.vif.core_clk);
      env.vif.core_reset_request = 1'b1;
      #(0.15 + env.vif.core_reset_phase);
    endtask

    task pulse_reg_reset(int cycles = 4);
      set_reg_reset(0);
      repeat (cycles - 1)
        @(negedge env.vif.reg_clk);
      @(negedge env.vif.reg_clk);
      env.vif.reg_reset_request = 1'b1;
      #(0.15 + env.vif.reg_reset_phase);
    endtask

    task wait_ready(int limit = 2000);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        env.reg_read(REG_STATUS, status);
        if (status[STATUS_READY]) begin
          env.port_timing_watched = 1;
          return;
        end
      end
      env.error("STATUS.READY never rose");
    endtask

    // placement of instruments

    function int unsigned fresh_id();
      int unsigned id;
      id = $urandom;
      while (id == 0 || id_taken.exists(id) || env.model.free_way(id) < 0)
        id = $urandom;
      id_taken[id] = 1;
      return id;
    endfunction

    task place(int bank, int index);
      int unsigned placed_id;
      int way;
      placed_id = fresh_id();
      way = env.model.free_way(placed_id);
      env.write_hash(way, hash_set(placed_id, way), hash_word(placed_id, bank, index));
      security_id[bank][index] = placed_id;
      placed[bank][index] = 1;
    endtask

    // take an ID out of the table
    task unplace(int bank, int index);
      int unsigned id;
      id = security_id[bank][index];
      for (int way = 0; way < 4; way++) begin
        logic [63:0] word;
        word = env.model.hash[way][hash_set(id, way)];
        if (word[0] && word[32:1] == id)
          env.write_hash(way, hash_set(id, way), '0);
      end
      placed[bank][index] = 0;
    endtask

    function family_t plan_spread(int bank, int spread, int leg_a, int leg_b, int ratio_a, int ratio_b);
      family_t family;
      plan[bank][spread] = spread_definition(leg_a, leg_b, ratio_a, ratio_b);
      plan[bank][leg_a] = outright_add_slot(plan[bank][leg_a], spread, leg_b, 0);
      plan[bank][leg_b] = outright_add_slot(plan[bank][leg_b], spread, leg_a, 1);
      family.bank = bank;
      family.leg_a = leg_a;
      family.leg_b = leg_b;
      family.spread = spread;
      return family;
    endfunction

    // place every planned or listed index and write the definitions that differ
    task commit(int extra_bank[$] = {}, int extra_index[$] = {});
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 128; i++)
          if (plan[b][i] != '0 && !placed[b][i])
            place(b, i);
      foreach (extra_bank[k])
        if (!placed[extra_bank[k]][extra_index[k]])
          place(extra_bank[k], extra_index[k]);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 128; i++)
          if (plan[b][i] != env.model.definition[b][i])
            env.write_definition(b, i, plan[b][i]);
    endtask

    // entries

    function logic [63:0] random_outright();
      logic [63:0] word;
      int count;
      word = '0;
      count = $urandom_range(0, 4);
      for (int k = 0; k < count; k++)
        word = outright_add_slot(word, $urandom_range(0, 127), $urandom_range(0, 127), 1'($urandom));
      return word;
    endfunction

    function book_entry_t quote(int bank, int index, int side, int action, longint price, longint qty);
      return make_entry(security_id[bank][index], side, action, price, qty);
    endfunction

    function bit is_spread(int bank, int index);
      return plan[bank][index][63];
    endfunction

    function void set_level(int bank, int index);
      longint middle;
      if (is_spread(bank, index))
        middle = longint'($urandom_range(0, 20000)) - 10000;
      else
        middle = 1000000 + longint'($urandom_range(0, 200000));
      level[bank][index][SIDE_BID] = middle - longint'($urandom_range(1, 20));
      level[bank][index][SIDE_ASK] = middle + longint'($urandom_range(1, 20));
    endfunction

    function book_entry_t random_update(int bank, int index, int action = 1);
      int side;
      longint price;
      side = $urandom_range(0, 1);
      price = level[bank][index][side] + longint'($urandom_range(0, 100)) - 50;
      return quote(bank, index, side, action, price, longint'($urandom_range(1, 60000)));
    endfunction

    function Packet entry_packet(book_entry_t entries[$], int per_message = 20, int block_length = 0);
      Packet packet;
      book_entry_t group[$];
      packet = new();
      packet.header();
      foreach (entries[i]) begin
        group.push_back(entries[i]);
        if (group.size() == per_message || i == entries.size() - 1) begin
          packet.book_refresh(group, block_length);
          group.delete();
        end
      end
      return packet;
    endfunction

    // entries of one channel in packets of a few messages
    function void send_entries(int channel, book_entry_t entries[$], int per_packet = 40, int per_message = 20);
      book_entry_t group[$];
      foreach (entries[i]) begin
        group.push_back(entries[i]);
        if (group.size() == per_packet || i == entries.size() - 1) begin
          env.send(channel, entry_packet(group, per_message));
          group.delete();
        end
      end
    endfunction

    // New quotes on both sides of each index, from the given channel.
    function void seed_quotes(int channel, int bank, int indexes[$]);
      book_entry_t entries[$];
      foreach (indexes[i]) begin
        set_level(bank, indexes[i]);
        for (int side = 0; side < 2; side++)
          entries.push_back(quote(bank, indexes[i], side, 0, level[bank][indexes[i]][side],
                                  longint'($urandom_range(100, 60000))));
      end
      send_entries(channel, entries);
    endfunction

    // Pick a channel for each entry that has none, keeping one channel's
    // entries at least three cycles apart. Offsets must be in order.
    function void assign_channels(ref timed_entry_t items[$]);
      int last[4];
      for (int c = 0; c < 4; c++)
        last[c] = -100;
      foreach (items[i]) begin
        if (items[i].channel < 0) begin
          for (int k = 0; k < 4; k++) begin
            int c;
            c = (items[i].offset + k) % 4;
            if (items[i].offset - last[c] >= 3) begin
              items[i].channel = c;
              break;
            end
          end
          if (items[i].channel < 0)
            env.error("bench: no channel free for a timed entry");
        end
        if (items[i].offset - last[items[i].channel] < 3)
          env.error("bench: timed entries of one channel closer than three cycles");
        last[items[i].channel] = items[i].offset;
      end
    endfunction

    // Each entry's last beat is accepted exactly at start + offset while the
    // channels are not held off. Every channel gets one packet whose entries
    // all end at the same byte of a beat, so they take the same path.
    function void send_timed(timed_entry_t items[$], longint start);
      assign_channels(items);
      for (int c = 0; c < 4; c++) begin
        Packet packet;
        book_entry_t entries[$];
        int offsets[$];
        int previous_end;
        foreach (items[i])
          if (items[i].channel == c) begin
            entries.push_back(items[i].entry);
            offsets.push_back(items[i].offset);
          end
        if (entries.size() == 0)
          continue;
        packet = new();
        packet.header();
        packet.book_refresh(entries);
        previous_end = -1;
        foreach (entries[k]) begin
          int end_beat;
          end_beat = (PACKET_HEADER_BYTES + MESSAGE_HEADER_BYTES + GROUP_HEADER_BYTES + ENTRY_BYTES * (k + 1) - 1) / 8;
          for (int j = previous_end + 1; j <= end_beat; j++)
            packet.beat_not_before.push_back(int'(start) + offsets[k] - (end_beat - j));
          previous_end = end_beat;
        end
        env.send(c, packet);
      end
    endfunction

    function timed_entry_t timed(int offset, book_entry_t entry, int channel = -1);
      timed_entry_t item;
      item.offset = offset;
      item.entry = entry;
      item.channel = channel;
      return item;
    endfunction

    task settle(string phase);
      env.wait_quiet();
      env.check_drained(phase);
      if (env.verbose) begin
        logic [31:0] values[8];
        env.reg_read(REG_ENTRY_COUNT, values[0]);
        env.reg_read(REG_RESULT_COUNT, values[1]);
        env.reg_read(env.decoder_address(DECODER_MISSES), values[2]);
        for (int b = 0; b < 4; b++)
          env.reg_read(env.bank_address(b, BANK_UPDATES), values[3 + b]);
        env.reg_read(REG_STATUS, values[7]);
        for (int c = 0; c < 4; c++) begin
          logic [31:0] counts[3];
          env.reg_read(env.decoder_address(DECODER_ENTRIES + c), counts[0]);
          env.reg_read(env.decoder_address(DECODER_DROPS + c), counts[1]);
          env.reg_read(env.decoder_address(DECODER_MALFORMED + c), counts[2]);
          env.note($sformatf("channel %0d: entries %0d drops %0d malformed %0d, model %0d %0d %0d", c, counts[0],
                             counts[1], counts[2], env.model.entries[c], env.model.drops[c], env.model.malformed[c]));
        end
        env.note($sformatf("%s settled: entries %0d results %0d misses %0d updates %0d %0d %0d %0d status %0h",
                           phase, values[0], values[1], values[2], values[3], values[4], values[5], values[6],
                           values[7]));
      end
    endtask

    // The bench keeps times as signed numbers, so a high half of 0x7FFFFFFF
    // is moved by one to keep the count clear of the largest value. Loads
    // are made while the engine is quiet.
    task load_time(logic [31:0] high, logic [31:0] low, string phase);
      RegisterAccess load;
      if (high == 32'h7FFF_FFFF)
        high = 32'h7FFF_FFFE;
      env.reg_write(REG_TIME_LO, low);
      load = new(1, REG_TIME_HI, high);
      env.post(load);
      env.finish_access(load);
      env.time_loaded({high, low}, load.request_cycle, load.done_cycle);
      check_time(phase);
    endtask

    task check_time(string phase);
      logic [31:0] low;
      logic [31:0] high;
      longint read_value;
      longint read_first;
      longint read_last;
      read_first = env.cycle;
      env.reg_read(REG_TIME_LO, low);
      env.reg_read(REG_TIME_HI, high);
      read_last = env.cycle;
      read_value = {high, low};
      if (read_value < read_first - env.base_high || read_value > read_last - env.base_low)
        env.error($sformatf("%s: TIME reads %016h, expected %016h to %016h", phase, read_value,
                            read_first - env.base_high, read_last - env.base_low));
    endtask

    // results published for one index, side and price while logging
    function int count_logged(int bank, int index, int side, longint price);
      int count;
      count = 0;
      foreach (env.result_log[i])
        if (env.result_log[i].value.bank == bank && env.result_log[i].value.index == index &&
            env.result_log[i].value.side == side && env.result_log[i].value.price == price)
          count++;
      return count;
    endfunction

    // Scheduled entries that published must show the scheduled spacing in
    // their timestamps, or the case did not test what it meant to.
    function void check_spacing(string phase);
      longint difference;
      bit first;
      first = 1;
      foreach (env.entry_log[i]) begin
        EntryRecord record;
        record = env.entry_log[i];
        if (!record.scheduled || !record.timestamp_known)
          continue;
        if (first) begin
          difference = record.timestamp - record.schedule_offset;
          first = 0;
        end else if (record.timestamp - record.schedule_offset != difference) begin
          env.error($sformatf("%s: entry %0d reached its bank %0d cycles off its schedule", phase, record.id,
                              record.timestamp - record.schedule_offset - difference));
        end
      end
      env.entry_log.delete();
    endfunction

    // workload families: one group per channel and bank

    function void plan_groups();
      int ratios[4][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}};
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 4; b++) begin
          int base;
          family_t family;
          base = c * 8;
          family = plan_spread(b, base + 2, base, base + 1, ratios[(c + b) % 4][0], ratios[(c + b) % 4][1]);
        end
    endfunction

    task setup_groups();
      int extra_bank[$];
      int extra_index[$];
      plan_groups();
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 4; b++) begin
          extra_bank.push_back(b);
          extra_index.push_back(c * 8 + 3);
        end
      commit(extra_bank, extra_index);
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 4; b++)
          seed_quotes(c, b, '{c * 8, c * 8 + 1, c * 8 + 2, c * 8 + 3});
      settle("seed");
    endtask

    // Blocks of four entries of one group, one for each member, so every
    // block publishes four results: one for each leg, two for the spread,
    // none for the lone outright.
    function void group_traffic(int c, int blocks, ref book_entry_t entries[$]);
      for (int k = 0; k < blocks; k++) begin
        int b;
        int order[4];
        b = $urandom_range(0, 3);
        order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(0, i);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        for (int i = 0; i < 4; i++)
          entries.push_back(random_update(b, c * 8 + order[i], ($urandom_range(0, 19) == 0) ? 0 : 1));
      end
    endfunction

    // run: workload

    task test_workload();
      book_entry_t entries[$];
      longint start;
      longint window;
      env.note("CASE workload: four channels, one result per entry, res_ready high");
      power_up();
      setup_groups();

      window = 2400;
      start = env.cycle;
      env.open_window(start + 400, start + 400 + window);
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        group_traffic(c, 200, entries);
        send_entries(c, entries);
      end
      settle("workload");

      $display("FIGURE entry_rate %0.4f", real'(env.window_entries) / real'(window));
      $display("FIGURE result_rate %0.4f", real'(env.window_results) / real'(window));
      $display("FIGURE window_start_ns %0.1f", env.window_start_time);
      $display("FIGURE window_end_ns %0.1f", env.window_end_time);
      env.check_counters("workload");
    endtask

    // run: latency

    task test_latency();
      longint worst;
      env.note("CASE R10 latency: one entry at a time to each bank");
      power_up();
      for (int b = 0; b < 4; b++)
        void'(plan_spread(b, 2, 0, 1, 0, 0));
      commit();
      for (int b = 0; b < 4; b++)
        seed_quotes(b, b, '{0, 1, 2});
      settle("seed");

      worst = 0;
      env.log_entries = 1;
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int side = 0; side < 2; side++)
            for (int shift = 0; shift < 8; shift += 3) begin
              book_entry_t entries[$];
              EntryRecord record;
              longint latency;
              entries.push_back(quote(b, 0, side, 1, level[b][0][side] + longint'($urandom_range(0, 9)),
                                      longint'($urandom_range(1, 999))));
              env.entry_log.delete();
              env.send(c, entry_packet(entries, 20, shift));
              env.wait_quiet(30, 0);
              if (env.entry_log.size() != 1) begin
                env.error("latency entry not seen");
                continue;
              end
              record = env.entry_log[0];
              if (record.results_seen == 0) begin
                env.error($sformatf("no result for latency entry to bank %0d (results %0d, pending %0d)", b, env.results_taken, env.pending_recomputes()));
                continue;
              end
              // The beat's handshake cycle is the one before the edge that takes it.
              latency = record.first_result_cycle - record.accept_cycle + 1;
              if (latency > worst)
                worst = latency;
              if (latency > 22)
                env.error($sformatf("latency %0d cycles to bank %0d from channel %0d", latency, b, c));
            end

      // Entries that stream at the full beat rate from one channel meet no
      // contention either, with the group header at every byte of a beat.
      env.note("CASE R10 latency streamed: packets of 24-byte entries at the full beat rate");
      for (int c = 0; c < 4; c++)
        for (int shift = 0; shift < 8; shift++) begin
          Packet packet;
          book_entry_t entries[$];
          packet = new();
          packet.header();
          packet.other_message(60 + shift, MESSAGE_HEADER_BYTES + shift);
          for (int k = 0; k < 6; k++)
            entries.push_back(quote(c, 0, k % 2, 1, level[c][0][k % 2] + longint'($urandom_range(0, 9)),
                                    longint'($urandom_range(1, 999))));
          packet.book_refresh(entries, 8 * (shift % 2));
          env.entry_log.delete();
          env.send(c, packet);
          env.wait_quiet(30, 0);
          foreach (env.entry_log[i]) begin
            longint latency;
            latency = env.entry_log[i].first_result_cycle - env.entry_log[i].accept_cycle + 1;
            if (env.entry_log[i].results_seen == 0 || latency != 20)
              env.error($sformatf("streamed entry %0d of channel %0d, header shift %0d: latency %0d cycles", i, c,
                                  shift, latency));
          end
        end
      env.log_entries = 0;
      env.check_drained("latency");
      $display("FIGURE latency_cycles %0d", worst);
      env.check_counters("latency");
    endtask

    // run: lanes

    task test_lanes();
      book_entry_t entries[$];
      int spread;
      longint start;
      longint window;
      int results_before;
      timed_entry_t burst[$];

      env.note("CASE R3 lanes: outrights of four spreads with idle partners");
      power_up();

      // every pair of five outrights is a spread, so each outright has four
      spread = 10;
      for (int i = 0; i < 5; i++)
        for (int j = i + 1; j < 5; j++) begin
          void'(plan_spread(0, spread, i, j, (i + j) % 3, (i * j) % 3));
          spread++;
        end
      for (int k = 0; k < 4; k++)
        void'(plan_spread(1, 10 + k, k, k + 1, k % 3, (k + 1) % 3));
      commit();
      seed_quotes(0, 0, '{0, 1, 2, 3, 4, 10});
      seed_quotes(1, 1, '{0, 1, 2, 3, 4});
      settle("seed");

      window = 2000;
      start = env.cycle;
      env.open_window(start + 300, start + 300 + window);
      // Only channel 0 updates the two outrights whose spread is quoted,
      // because the order of different channels' entries is the merge's.
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        for (int k = 0; k < 320; k++) begin
          int index;
          index = (c == 0) ? $urandom_range(0, 4) : $urandom_range(2, 4);
          entries.push_back(random_update(0, index));
        end
        send_entries(c, entries);
      end
      settle("lanes");
      $display("FIGURE lane_rate %0.4f", 4.0 * real'(env.window_bank_entries[0]) / real'(LANES * window));

      env.note("CASE R3 burst: four spread updates in one bank with res_ready low");
      env.ready_mode = READY_LOW;
      results_before = int'(env.results_taken);
      for (int k = 0; k < 4; k++) begin
        set_level(1, 10 + k);
        burst.push_back(timed(k, random_update(1, 10 + k, 0)));
      end
      send_timed(burst, env.cycle + 20);
      env.wait_cycles(200);
      if (env.results_taken != results_before)
        env.error("results taken while res_ready was low");
      env.ready_mode = READY_HIGH;
      settle("burst");
      if (env.results_taken - results_before != 8)
        env.error($sformatf("burst gave %0d results, expected 8", env.results_taken - results_before));
      env.check_counters("lanes");
    endtask

    // run: backpressure

    task test_backpressure();
      book_entry_t entries[$];
      env.note("CASE R6 backpressure: random res_ready and long low stretches");
      power_up();
      setup_groups();

      env.ready_mode = READY_RANDOM;
      env.ready_percent = 50;
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        group_traffic(c, 60, entries);
        send_entries(c, entries);
      end
      settle("random ready");

      env.ready_mode = READY_STRETCHES;
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        group_traffic(c, 30, entries);
        send_entries(c, entries);
      end
      settle("ready stretches");

      env.ready_mode = READY_RANDOM;
      env.ready_percent = 90;
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        group_traffic(c, 40, entries);
        send_entries(c, entries);
      end
      settle("mostly ready");
      env.ready_mode = READY_HIGH;
      env.check_counters("backpressure");
    endtask

    // run: mixed

    // any action on a member of a channel's own group, deletes mostly of the standing price
    function book_entry_t mixed_update(int c);
      int bank;
      int index;
      int side;
      int action;
      longint price;
      bank = $urandom_range(0, 3);
      index = c * 8 + $urandom_range(0, 3);
      side = $urandom_range(0, 1);
      action = $urandom_range(0, 9) < 2 ? 2 : ($urandom_range(0, 3) == 0 ? 0 : 1);
      price = level[bank][index][side] + longint'($urandom_range(0, 20)) - 10;
      if (action == 2 && $urandom_range(0, 9) < 7)
        price = env.model.book[bank][index][side].price;
      return quote(bank, index, side, action, price, longint'($urandom_range(0, 70000)));
    endfunction

    task test_mixed();
      env.note("CASE mixed: every action, any layout, random res_ready, reads in traffic");
      power_up();
      setup_groups();
      env.ready_mode = READY_STRETCHES;
      for (int round = 0; round < 6; round++) begin
        for (int c = 0; c < 4; c++)
          for (int p = 0; p < 3; p++) begin
            Packet packet;
            book_entry_t entries[$];
            int messages;
            packet = new();
            packet.header();
            messages = $urandom_range(1, 3);
            for (int m = 0; m < messages; m++) begin
              int count;
              entries.delete();
              count = $urandom_range(0, 12);
              for (int k = 0; k < count; k++)
                entries.push_back(mixed_update(c));
              if ($urandom_range(0, 3) == 0)
                packet.other_message(TEMPLATE_BOOK_REFRESH + $urandom_range(1, 50), $urandom_range(10, 40));
              packet.book_refresh(entries, $urandom_range(0, 7), ENTRY_BYTES + 8 * $urandom_range(0, 1));
            end
            env.send(c, packet);
          end
        for (int k = 0; k < 6; k++) begin
          logic [31:0] data;
          env.reg_read(env.bank_address(k % 4, BANK_QUOTE_BID + $urandom_range(0, 255)), data);
          env.reg_read(REG_TIME_LO, data);
        end
        env.ready_mode = (round % 2) ? READY_STRETCHES : READY_RANDOM;
        env.ready_percent = 30 + 20 * round;
        settle($sformatf("mixed round %0d", round));
      end
      env.ready_mode = READY_HIGH;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 32; i++)
          if (placed[b][i] && i % 8 < 4 && $urandom_range(0, 3) == 0)
            env.check_quotes(b, i, "mixed");
      env.check_counters("mixed");
    endtask

    // run: messages

    // echo group of a channel in a bank: the spread sits at zero with the
    // largest quantity, so an update of leg B publishes its own price and
    // quantity as leg A's implied price
    function int echo_index(int channel);
      return channel * 4 + 1;
    endfunction

    function book_entry_t echo(int channel, int bank, int side, int action, longint price, longint qty);
      return quote(bank, echo_index(channel), side, action, price, qty);
    endfunction

    function book_entry_t echo_random(int channel);
      int bank;
      bank = (channel + $urandom_range(0, 1)) % 4;
      return echo(channel, bank, $urandom_range(0, 1), $urandom_range(0, 1),
                  longint'($urandom_range(0, 1 << 30)) - (1 << 29), longint'($urandom_range(0, 1 << 20)));
    endfunction

    function void echo_entries(int channel, int count, ref book_entry_t entries[$]);
      entries.delete();
      for (int i = 0; i < count; i++)
        entries.push_back(echo_random(channel));
    endfunction

    // A frame that ends after all used bytes of an entry but before its
    // last byte is left out, because whether such an entry is given is
    // not settled.
    function bit cut_in_entry_tail(Packet packet, int length);
      parse_frame(packet);
      foreach (packet.events[i])
        if (packet.events[i].kind != EVENT_MALFORMED && packet.events[i].offset == length)
          return 1;
      return 0;
    endfunction

    task test_messages();
      Packet packet;
      book_entry_t entries[$];
      book_entry_t more[$];
      longint prices[$];
      longint quantities[$];
      int short_sizes[3] = '{0, 9, 5};

      env.note("CASE messages: malformed and boundary messages");
      power_up();
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 2; k++)
          void'(plan_spread((c + k) % 4, c * 4 + 2, c * 4, c * 4 + 1, 0, 0));
      commit();
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 2; k++) begin
          int bank;
          bank = (c + k) % 4;
          entries.delete();
          for (int side = 0; side < 2; side++) begin
            entries.push_back(quote(bank, c * 4 + 2, side, 0, 0, QTY_MAX));
            entries.push_back(quote(bank, c * 4, side, 0, 1000 + side, 100));
          end
          send_entries(c, entries);
        end
      settle("seed");

      // every byte offset of a beat, behind another template
      for (int c = 0; c < 4; c++)
        for (int shift = 0; shift < 8; shift++) begin
          packet = new();
          packet.header();
          packet.other_message(60 + shift, MESSAGE_HEADER_BYTES + shift);
          echo_entries(c, 1 + shift % 3, entries);
          packet.book_refresh(entries, (shift * 3) % 8);
          echo_entries(c, 2, entries);
          packet.book_refresh(entries, shift);
          env.send(c, packet);
        end
      settle("offsets");

      // other templates and long entries
      for (int c = 0; c < 4; c++) begin
        int templates[5] = '{0, 1, 45, 47, 16'hFFFF};
        packet = new();
        packet.header();
        foreach (templates[t]) begin
          packet.other_message(templates[t], $urandom_range(10, 60));
          echo_entries(c, 1, entries);
          packet.book_refresh(entries, $urandom_range(0, 9), 24 + t * 7 + c);
        end
        env.send(c, packet);
      end
      settle("templates");

      // filtered entries are ignored without a count
      for (int c = 0; c < 4; c++) begin
        book_entry_t entry;
        entries.delete();
        entry = echo_random(c);
        entry.level = 0;
        entries.push_back(entry);
        entry = echo_random(c);
        entry.level = 2;
        entry.price = PRICE_MAX + 1;
        entries.push_back(entry);
        entry = echo_random(c);
        entry.level = 8'hFF;
        entries.push_back(entry);
        entry = echo_random(c);
        entry.entry_type = 8'h32;
        entries.push_back(entry);
        entry = echo_random(c);
        entry.entry_type = 8'h2F;
        entry.action = 7;
        entries.push_back(entry);
        entry = echo_random(c);
        entry.entry_type = 8'h00;
        entries.push_back(entry);
        entries.push_back(echo_random(c));
        entries.shuffle();
        env.send(c, entry_packet(entries, 7, c));
      end
      settle("filters");

      // prices and quantities at the ends of their ranges
      prices = '{PRICE_MIN, PRICE_MIN + 1, -1, 0, 1, PRICE_MAX - 1, PRICE_MAX, PRICE_MIN - 1, PRICE_MAX + 1,
                 64'sh4000_0000_0000_0000, 64'sh8000_0000_0000_0000, 64'sh7FFF_FFFF_FFFF_FFFF};
      quantities = '{0, 1, QTY_MAX - 1, QTY_MAX, QTY_MAX + 1, 64'hFFFF_FFFF, 64'h8000_0000};
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        foreach (prices[p])
          entries.push_back(echo(c, c, p % 2, 1, prices[p], longint'($urandom_range(1, 1000))));
        foreach (quantities[q])
          entries.push_back(echo(c, (c + 1) % 4, q % 2, 0, longint'($urandom_range(0, 5000)), quantities[q]));
        for (int action = 0; action < 6; action++) begin
          book_entry_t entry;
          entry = echo(c, c, SIDE_ASK, 0, 777, 55);
          entries.push_back(entry);
          entry.action = (action < 3) ? 8'(action) : 8'(action == 3 ? 3 : (action == 4 ? 4 : 255));
          entries.push_back(entry);
        end
        env.send(c, entry_packet(entries, 9, c + 1));
      end
      settle("ranges");

      // deletes that match and that do not
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        entries.push_back(echo(c, c, SIDE_BID, 1, 5000, 10));
        entries.push_back(echo(c, c, SIDE_BID, 2, 5001, 10));
        entries.push_back(echo(c, c, SIDE_BID, 2, 5000, 11));
        entries.push_back(echo(c, c, SIDE_BID, 2, 5000, 10));
        entries.push_back(echo(c, c, SIDE_BID, 0, 6000, 12));
        env.send(c, entry_packet(entries));
      end
      settle("deletes");

      // message sizes below ten end the frame
      for (int c = 0; c < 4; c++)
        foreach (short_sizes[k]) begin
          packet = new();
          packet.header();
          echo_entries(c, 1, entries);
          packet.book_refresh(entries);
          packet.put(short_sizes[k], 2);
          packet.put(0, 2);
          packet.put(TEMPLATE_BOOK_REFRESH, 2);
          packet.put(0, 4);
          echo_entries(c, 2, entries);
          packet.book_refresh(entries);
          env.send(c, packet);
        end
      settle("short size");

      // frames that end with a short message of another template, at every byte of a beat
      for (int c = 0; c < 4; c++)
        for (int size = MESSAGE_HEADER_BYTES; size < MESSAGE_HEADER_BYTES + 4; size++)
          for (int shift = 0; shift < 8; shift++) begin
            packet = new();
            packet.header();
            echo_entries(c, 1, entries);
            packet.book_refresh(entries, shift);
            packet.other_message(60 + shift, size);
            env.send(c, packet);
          end
      settle("short last message");

      // entries that do not fit, short and long entry lengths, tails, empty groups
      for (int c = 0; c < 4; c++)
        for (int variant = 0; variant < 4; variant++) begin
          packet = new();
          packet.header();
          echo_entries(c, 2, entries);
          packet.book_refresh(entries, variant, ENTRY_BYTES, 0, -1, 3);
          echo_entries(c, 1, more);
          packet.book_refresh(more, 0, 23);
          more.delete();
          packet.book_refresh(more, 1, 0, 0, -1, 1);
          echo_entries(c, 2, entries);
          packet.book_refresh(entries, 2, ENTRY_BYTES, 3 + variant);
          entries.delete();
          packet.book_refresh(entries, 3);

          // book refreshes too short for their group header or root block
          packet.put(MESSAGE_HEADER_BYTES + 1 + 2, 2);
          packet.put(1, 2);
          packet.put(TEMPLATE_BOOK_REFRESH, 2);
          packet.put($urandom, 4);
          packet.put($urandom, 1);
          packet.put(ENTRY_BYTES, 2);
          packet.put(MESSAGE_HEADER_BYTES + 2, 2);
          packet.put(5 + variant, 2);
          packet.put(TEMPLATE_BOOK_REFRESH, 2);
          packet.put($urandom, 4);
          packet.put($urandom, 2);
          echo_entries(c, 1, entries);
          packet.book_refresh(entries, 0, 31);
          env.send(c, packet);
        end
      settle("sizes");

      // frames cut everywhere, the packet header included
      for (int length = 1; length <= 100; length++)
        for (int c = 0; c < 4; c++) begin
          packet = new();
          packet.header();
          echo_entries(c, 2, entries);
          packet.book_refresh(entries, (length + c) % 3);
          echo_entries(c, 1, entries);
          packet.book_refresh(entries);
          if (cut_in_entry_tail(packet, length))
            continue;
          if (length < packet.bytes.size())
            packet.truncate(length);
          env.send(c, packet);
          if ((length + c) % 10 == 0) begin
            packet = new();
            packet.header();
            echo_entries(c, 1, entries);
            packet.book_refresh(entries);
            env.send(c, packet);
          end
        end
      settle("cut frames");

      // frames cut at the end of a beat, each followed at once by the next
      for (int c = 0; c < 4; c++)
        for (int block_length = 0; block_length < 8; block_length++)
          for (int length = 16; length <= 88; length += 8) begin
            packet = new();
            packet.header();
            echo_entries(c, 3, entries);
            packet.book_refresh(entries, block_length);
            if (cut_in_entry_tail(packet, length))
              continue;
            packet.truncate(length);
            env.send(c, packet);
            packet = new();
            packet.header();
            echo_entries(c, 1, entries);
            packet.book_refresh(entries, (block_length + length / 8) % 8);
            env.send(c, packet);
          end
      settle("cuts at beat ends");

      // messages of more than 2,048 bytes: another template, many entries,
      // and a long root block with a long tail
      for (int c = 0; c < 4; c++) begin
        packet = new();
        packet.header();
        packet.other_message(70 + c, 2100 + 150 * c);
        echo_entries(c, 2, entries);
        packet.book_refresh(entries, c);
        echo_entries(c, 90, entries);
        packet.book_refresh(entries, 3 - c % 2);
        echo_entries(c, 3, entries);
        packet.book_refresh(entries, 2060 + c, ENTRY_BYTES, 2100 - 5 * c);
        echo_entries(c, 1, entries);
        packet.book_refresh(entries);
        env.send(c, packet);
      end
      settle("long messages");

      // IDs that are not placed
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        for (int k = 0; k < 3; k++)
          entries.push_back(make_entry(fresh_id(), k % 2, 1, 100, 100));
        entries.push_back(echo_random(c));
        env.send(c, entry_packet(entries));
      end
      settle("misses");

      env.check_counters("messages");
    endtask

    // run: registers

    task test_registers();
      int unused[$];
      family_t families[4];
      family_t reuse;
      family_t filler;
      book_entry_t entries[$];
      int touched_way[$];
      int touched_set[$];

      env.note("CASE registers: top, table and bank registers");
      power_up();
      env.expect_read(REG_ID, ID_VALUE, "ID");
      env.expect_read(REG_STATUS, 32'h4, "STATUS after start");
      env.expect_read(REG_RESULT_COUNT, 0, "RESULT_COUNT after start");
      env.expect_read(REG_ENTRY_COUNT, 0, "ENTRY_COUNT after start");

      // unused addresses read 0 and ignore writes
      unused = '{'h0007, 'h0008, 'h00FF, 'h0800, 'h0FFF, 'h180D, 'h1810, 'h1FFF, 'h2583, 'h2600, 'h27FF,
                 'h2D83, 'h3583, 'h3FFF, 'h4000, 'h8001, 'hFFFF};
      foreach (unused[i])
        env.reg_write(16'(unused[i]), 32'($urandom));
      env.reg_write(REG_ID, 32'($urandom));
      env.reg_write(REG_RESULT_COUNT, 32'($urandom));
      env.reg_write(REG_ENTRY_COUNT, 32'($urandom));
      foreach (unused[i])
        env.expect_read(16'(unused[i]), 0, "unused address");
      env.expect_read(REG_ID, ID_VALUE, "ID after write");
      env.expect_read(REG_RESULT_COUNT, 0, "RESULT_COUNT after write");
      env.expect_read(REG_ENTRY_COUNT, 0, "ENTRY_COUNT after write");

      // scratch
      begin
        logic [31:0] patterns[6];
        patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom, $urandom};
        foreach (patterns[i]) begin
          env.reg_write(REG_SCRATCH, patterns[i]);
          env.expect_read(REG_SCRATCH, patterns[i], "SCRATCH");
        end
      end

      // hash words, every way, first and last sets
      for (int k = 0; k < 12; k++) begin
        int way;
        int set;
        logic [63:0] word;
        way = k % 4;
        set = (k < 4) ? 0 : ((k < 8) ? 255 : $urandom_range(1, 254));
        word = {22'd0, 42'({$urandom, $urandom})};
        env.write_hash(way, set, word);
        touched_way.push_back(way);
        touched_set.push_back(set);
      end
      foreach (touched_way[k]) begin
        logic [63:0] word;
        logic [15:0] address;
        word = env.model.hash[touched_way[k]][touched_set[k]];
        address = env.decoder_address(touched_way[k] * 512 + touched_set[k] * 2);
        env.expect_read(address, word[31:0], "HASH half 0");
        env.expect_read(address + 1, word[63:32], "HASH half 1");
      end
      foreach (touched_way[k])
        env.write_hash(touched_way[k], touched_set[k], '0);
      env.expect_read(env.decoder_address(0), 0, "HASH cleared");

      // definition words
      for (int b = 0; b < 4; b++) begin
        int indexes[3];
        indexes = '{0, 127, $urandom_range(1, 126)};
        foreach (indexes[i]) begin
          logic [63:0] word;
          if (i == 1)
            word = spread_definition($urandom_range(0, 127), $urandom_range(0, 127), $urandom_range(0, 2),
                                     $urandom_range(0, 2));
          else
            word = random_outright();
          env.write_definition(b, indexes[i], word);
          env.expect_read(env.bank_address(b, indexes[i] * 2), word[31:0], "DEFINITION half 0");
          env.expect_read(env.bank_address(b, indexes[i] * 2 + 1), word[63:32], "DEFINITION half 1");
          env.write_definition(b, indexes[i], '0);
        end
      end

      // families and traffic
      for (int b = 0; b < 4; b++)
        families[b] = plan_spread(b, 12, 10, 11, b % 3, (b + 1) % 3);
      reuse = plan_spread(2, 22, 20, 21, 0, 0);
      filler = plan_spread(2, 32, 30, 31, 0, 0);
      commit();
      for (int b = 0; b < 4; b++)
        seed_quotes(b, b, '{10, 11, 12});
      seed_quotes(2, 2, '{20, 21, 22, 30, 31, 32});
      settle("seed");
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        for (int k = 0; k < 30; k++)
          entries.push_back(random_update(c, 10 + $urandom_range(0, 2)));
        send_entries(c, entries, 10, 5);
      end
      settle("traffic");
      for (int b = 0; b < 4; b++) begin
        for (int i = 10; i <= 12; i++) begin
          env.check_quotes(b, i, "quotes");
          env.check_implied(b, i, "implied");
        end
        env.check_quotes(b, 100, "quotes never written");
        env.check_implied(b, 100, "implied never published");
      end
      env.check_counters("registers");

      // engine time loads of random values, the first with the low half about to wrap
      begin
        logic [31:0] time_high;
        for (int k = 0; k < 4; k++) begin
          time_high = (k % 2) ? ~time_high : $urandom;
          load_time(time_high, (k == 0) ? 32'hFFFF_FF00 : $urandom, $sformatf("time load %0d", k));
          env.wait_cycles(300);
          check_time($sformatf("time load %0d, 300 cycles on", k));
          for (int c = 0; c < 4; c++) begin
            entries.delete();
            entries.push_back(random_update(c, 10));
            send_entries(c, entries);
          end
          settle($sformatf("time load %0d", k));
        end
      end

      // credit stall, sticky and cleared by writing one
      env.note("CASE credit stall: STATUS write-one-to-clear");
      env.reg_write(REG_STATUS, 32'h1);
      env.expect_read(REG_STATUS, 32'h4, "STATUS before stall");
      env.ready_mode = READY_LOW;
      entries.delete();
      for (int k = 0; k < 60; k++)
        entries.push_back(random_update(2, 32));
      send_entries(0, entries);
      env.wait_cycles(400);
      env.expect_read(REG_STATUS, 32'h5 | result_wait(1), "STATUS in stall");
      env.reg_write(REG_STATUS, 32'h1);
      env.expect_read(REG_STATUS, 32'h5 | result_wait(1), "STATUS cleared in stall");
      env.ready_mode = READY_HIGH;
      settle("stall");
      env.expect_read(REG_STATUS, 32'h5 | result_wait(1), "STATUS after stall");
      env.reg_write(REG_STATUS, 32'h0);
      env.expect_read(REG_STATUS, 32'h5 | result_wait(1), "STATUS after writing zero");
      env.reg_write(REG_STATUS, 32'hFFFF_FFFE);
      env.expect_read(REG_STATUS, 32'h5, "STATUS after writing other bits");
      env.reg_write(REG_STATUS, 32'h1);
      env.expect_read(REG_STATUS, 32'h4, "STATUS after clear");

      test_valid_clear(reuse, filler);
      test_register_races();
      for (int b = 0; b < 4; b++)
        env.check_quotes(b, 11, "final quotes");
      env.check_counters("registers end");
    endtask

    // An index given to a new instrument publishes nothing until it has a quote.
    task test_valid_clear(family_t reuse, family_t filler);
      book_entry_t entries[$];
      int unsigned old_id;
      int results_before;

      env.note("CASE S3 index reuse: VALID clear of an index before it is given to a new instrument");
      env.check_quotes(2, reuse.leg_b, "before clear");
      env.clear_index(2, reuse.leg_b);
      env.check_quotes(2, reuse.leg_b, "after clear");
      old_id = security_id[2][reuse.leg_b];
      unplace(2, reuse.leg_b);
      place(2, reuse.leg_b);

      // spread update: leg A needs the cleared record, leg B does not
      env.log_results = 1;
      env.result_log.delete();
      entries.push_back(random_update(2, reuse.spread));
      entries.push_back(random_update(2, reuse.leg_a));
      send_entries(1, entries);
      settle("after reuse");
      foreach (env.result_log[i])
        if (env.result_log[i].value.index == reuse.leg_a && env.result_log[i].value.spread_index == reuse.spread)
          env.error("result published from a cleared record");

      // the old ID misses, a quote of the new one publishes again
      entries.delete();
      entries.push_back(make_entry(old_id, SIDE_BID, 1, 5, 5));
      set_level(2, reuse.leg_b);
      entries.push_back(quote(2, reuse.leg_b, SIDE_BID, 0, level[2][reuse.leg_b][SIDE_BID], 300));
      send_entries(1, entries);
      settle("new quote");
      env.check_quotes(2, reuse.leg_b, "new quote");

      // A clear of an index that queued recomputes read. No entry of the
      // cleared index is on the way, because entries still waiting ahead
      // of the bank may enter its pipeline after the clear.
      env.note("CASE S3 index reuse queued: clear while recomputes that read the index wait");
      env.ready_mode = READY_LOW;
      entries.delete();
      for (int k = 0; k < 24; k++)
        entries.push_back(random_update(2, filler.spread));
      entries.push_back(random_update(2, reuse.spread));
      send_entries(1, entries);
      env.wait_cycles(300);
      fork
        env.clear_index(2, reuse.leg_b);
        begin
          env.wait_cycles(100);
          env.ready_mode = READY_HIGH;
        end
      join
      settle("queued clear");
      env.check_quotes(2, reuse.leg_b, "queued clear");
      env.log_results = 0;
    endtask

    // register accesses while entries stream
    task test_register_races();
      book_entry_t entries[$];
      int free_way[$];
      int free_set[$];
      logic [31:0] low;
      logic [31:0] high;

      env.note("CASE register races: table writes and reads racing lookups and updates");
      for (int c = 0; c < 4; c++) begin
        entries.delete();
        for (int k = 0; k < 200; k++)
          entries.push_back(random_update(c, 10 + $urandom_range(0, 2)));
        send_entries(c, entries);
      end

      // hash writes to sets no placed ID uses
      while (free_way.size() < 6) begin
        int way;
        int set;
        way = $urandom_range(0, 3);
        set = $urandom_range(0, 255);
        if (!env.model.hash[way][set][0]) begin
          free_way.push_back(way);
          free_set.push_back(set);
        end
      end
      foreach (free_way[k]) begin
        logic [63:0] word;
        logic [15:0] address;
        word = hash_word(32'($urandom) | 32'h1, 3, 127);
        word[0] = 1'b0;
        env.write_hash(free_way[k], free_set[k], word);
        address = env.decoder_address(free_way[k] * 512 + free_set[k] * 2);
        env.expect_read(address, word[31:0], "HASH in traffic");
        env.expect_read(address + 1, word[63:32], "HASH in traffic");
      end

      // definitions read back while their instruments update
      for (int b = 0; b < 4; b++)
        for (int i = 10; i <= 12; i++) begin
          env.expect_read(env.bank_address(b, i * 2), env.model.definition[b][i][31:0], "DEFINITION in traffic");
          env.expect_read(env.bank_address(b, i * 2 + 1), env.model.definition[b][i][63:32], "DEFINITION in traffic");
        end

      // a quote read returns the record before or after each update
      for (int k = 0; k < 8; k++) begin
        RegisterAccess first_half;
        RegisterAccess second_half;
        int bank;
        int index;
        int side;
        bit found;
        RecordHistory history;
        bank = k % 4;
        index = 10 + k % 3;
        side = k % 2;
        first_half = new(0, env.bank_address(bank, (side ? BANK_QUOTE_ASK : BANK_QUOTE_BID) + index * 2), '0);
        env.post(first_half);
        env.finish_access(first_half);
        history = env.model.history_of(Engine::key(bank, index, side));
        found = 0;
        foreach (history.value[h])
          if (history.value[h].valid && history.cycle[h] <= first_half.ack_cycle &&
              (h == history.value.size() - 1 || history.cycle[h + 1] >= first_half.request_cycle - 40) &&
              history.value[h].price[31:0] == first_half.read_data)
            found = 1;
        if (!found)
          env.error($sformatf("QUOTE read in traffic returned %08h, not a recent price of bank %0d index %0d",
                              first_half.read_data, bank, index));
      end

      // an instrument placed while others stream
      place(3, 40);
      settle("races");
      entries.delete();
      entries.push_back(quote(3, 40, SIDE_ASK, 0, 4242, 42));
      send_entries(3, entries);
      settle("placed in traffic");
      env.check_quotes(3, 40, "placed in traffic");
    endtask

    // run: resets

    // random updates of a channel's own groups while traffic_on
    task traffic();
      while (traffic_on) begin
        for (int c = 0; c < 4; c++)
          if (env.pending[c].size() < 2 && env.vif.core_rst_n && !traffic_pause) begin
            book_entry_t entries[$];
            for (int k = 0; k < traffic_batch; k++)
              entries.push_back(random_update(c, 10 + $urandom_range(0, 2)));
            send_entries(c, entries, traffic_batch, traffic_batch);
          end
        env.wait_cycles(20);
      end
    endtask

    // Traffic stops while definitions are written, because a definition
    // may change only while no entry of its instruments is on the way.
    task setup_reset_groups();
      traffic_pause = 1;
      env.wait_quiet(40);
      forget_layout();
      for (int b = 0; b < 4; b++)
        void'(plan_spread(b, 12, 10, 11, 0, b % 3));
      commit();
      for (int b = 0; b < 4; b++)
        seed_quotes(b, b, '{10, 11, 12});
      settle("seed");
      traffic_pause = 0;
    endtask

    task expect_ready_low(RegisterAccess access, string phase);
      if (access.abandoned)
        env.error({phase, ": first access abandoned"});
      else if (access.read_data[STATUS_READY] && access.ack_cycle - env.release_cycle < CLEAR_CYCLES)
        env.error({phase, ": STATUS.READY set while tables clear"});
    endtask

    task test_resets();
      RegisterAccess first;
      logic [31:0] data;
      longint plain_length;
      logic [31:0] scratch;

      env.note("CASE resets: both resets from a random state at their minimum lengths");
      env.drive_off = 1;
      for (int k = 0; k < 40; k++) begin
        env.vif.chan_tvalid = 4'($urandom);
        env.vif.chan_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        env.vif.chan_tkeep = $urandom;
        env.vif.chan_tlast = 4'($urandom);
        env.vif.res_ready = 1'($urandom);
        @(negedge env.vif.core_clk);
      end
      env.vif.chan_tvalid = '0;
      env.drive_off = 0;
      first = new(0, REG_STATUS, '0);
      fork
        pulse_core_reset();
        pulse_reg_reset();
      join
      env.post(first);
      env.finish_access(first);
      expect_ready_low(first, "first access after both resets");
      wait_ready();
      env.expect_read(REG_ID, ID_VALUE, "ID after start");

      env.note("CASE reg_ack across a core reset: core reset between reg_clk edges while a read is held acknowledged");
      ack_across_core_reset();

      setup_reset_groups();
      traffic_on = 1;
      fork
        traffic();
      join_none

      // core reset alone in traffic, with a word held at the result port, then an access at once
      env.note("CASE core reset in traffic");
      env.wait_cycles(400);
      env.ready_mode = READY_LOW;
      env.wait_cycles(40);
      first = new(0, REG_RESULT_COUNT, '0);
      pulse_core_reset();
      env.ready_mode = READY_HIGH;
      env.post(first);
      env.finish_access(first);
      if (first.read_data != 0)
        env.error($sformatf("RESULT_COUNT %0d after core reset", first.read_data));
      env.expect_read(REG_ENTRY_COUNT, 0, "ENTRY_COUNT after core reset");
      wait_ready();
      for (int b = 0; b < 4; b++) begin
        env.check_implied(b, 10, "implied store after core reset");
        env.check_quotes(b, 11, "quotes after core reset");
      end
      setup_reset_groups();
      env.wait_cycles(400);

      // register reset alone in traffic, during an access
      env.note("CASE register reset in traffic");
      begin
        RegisterAccess hit;
        hit = new(0, REG_SCRATCH, '0);
        env.post(hit);
        env.wait_cycles(20);
        first = new(0, REG_ID, '0);
        pulse_reg_reset();
        env.post(first);
        env.finish_access(first);
        if (first.abandoned || first.read_data != ID_VALUE)
          env.error($sformatf("first access after register reset read %08h", first.read_data));
      end
      env.wait_cycles(300);

      // both in traffic
      env.note("CASE both resets in traffic");
      first = new(0, REG_STATUS, '0);
      env.ready_mode = READY_RANDOM;
      fork
        pulse_core_reset();
        pulse_reg_reset();
      join
      env.ready_mode = READY_HIGH;
      env.post(first);
      env.finish_access(first);
      expect_ready_low(first, "first access after both resets in traffic");
      wait_ready();
      setup_reset_groups();
      env.wait_cycles(300);
      traffic_on = 0;
      settle("traffic");
      env.check_counters("resets traffic");

      // length of an undisturbed access, in core cycles
      begin
        RegisterAccess probe;
        probe = new(0, REG_ID, '0);
        env.post(probe);
        env.finish_access(probe);
        plain_length = probe.done_cycle - probe.request_cycle + 8;
      end

      // core reset in each cycle of a read and of a write
      env.note("CASE R7 core reset sweep: core reset in each cycle of a register access");
      for (int k = 0; k <= plain_length; k++)
        for (int write = 0; write < 2; write++) begin
          RegisterAccess hit;
          logic [31:0] value;
          bit complete;
          value = $urandom;
          hit = new(write, write ? REG_SCRATCH : REG_ID, value);
          env.post(hit);
          while (!hit.started)
            @(negedge env.vif.core_clk);
          env.wait_cycles(k);
          pulse_core_reset();
          env.finish_access(hit);

          // A write acknowledged before the reset ended is complete and is
          // not repeated, so a register that the reset clears may read 0.
          complete = hit.ack_rises > 0 && hit.drop_time < core_reset_time + 8 * core_period;
          if (hit.abandoned)
            env.error($sformatf("access abandoned by a core reset %0d cycles in", k));
          if (!write && hit.read_data != ID_VALUE)
            env.error($sformatf("ID read hit by a core reset %0d cycles in returned %08h", k, hit.read_data));
          if (write) begin
            env.reg_read(REG_SCRATCH, data);
            if (data != value && !(complete && data == 0))
              env.error($sformatf("SCRATCH write hit by a core reset %0d cycles in reads %08h, wrote %08h",
                                  k, data, value));
          end
        end

      env.note("CASE R7 HASH core reset sweep: core reset in each cycle of a HASH half-1 write");
      sweep_hash_write();

      // register reset in each cycle of an access, then at once an access of its own
      env.note("CASE R7 reg reset sweep: register reset in each cycle of a register access");
      scratch = 32'h1357_9BDF;
      env.reg_write(REG_SCRATCH, scratch);
      for (int k = 0; k <= plain_length; k++)
        for (int write = 0; write < 2; write++) begin
          RegisterAccess hit;
          RegisterAccess next;
          logic [31:0] value;
          value = write ? $urandom : scratch;
          hit = new(write, write ? REG_SCRATCH : REG_ID, value);
          next = new(0, REG_SCRATCH, '0);
          env.post(hit);
          while (!hit.started)
            @(negedge env.vif.core_clk);
          env.wait_cycles(k);
          pulse_reg_reset();
          env.post(next);
          env.finish_access(hit);
          env.finish_access(next);
          if (next.abandoned || (next.read_data != value && next.read_data != scratch))
            env.error($sformatf("access after a register reset %0d cycles in read %08h, expected %08h",
                                k, next.read_data, value));
          if (!hit.abandoned && !write && hit.read_data != ID_VALUE)
            env.error($sformatf("ID read finished across a register reset returned %08h", hit.read_data));
          scratch = next.read_data;
        end

      // register reset while an access waits for a clearing table
      env.note("CASE S2 reg reset while waiting: register reset while an access waits for a clearing table");
      for (int write = 0; write < 2; write++) begin
        RegisterAccess waiting;
        RegisterAccess next;
        logic [63:0] word;
        logic [15:0] address;
        address = env.decoder_address(WAITING_WAY * 512 + WAITING_SET * 2);
        word = {32'h0000_0155, 32'($urandom)};
        if (write)
          env.reg_write(address, word[31:0]);
        pulse_core_reset();
        env.reg_write(REG_SCRATCH, scratch);
        waiting = new(write, write ? address + 1 : address, word[63:32]);
        next = new(0, REG_SCRATCH, '0);
        env.post(waiting);
        while (!waiting.started)
          @(negedge env.vif.core_clk);
        repeat (5)
          @(negedge env.vif.reg_clk);
        if (waiting.done)
          env.error("table access did not wait for the clear");
        pulse_reg_reset();
        if (!waiting.abandoned)
          env.error("access in flight not abandoned by the register reset");
        env.post(next);
        env.finish_access(next);
        if (next.abandoned || next.read_data != scratch)
          env.error($sformatf("access after an abandoned table access read %08h, expected %08h",
                              next.read_data, scratch));
        wait_ready();

        // The write lands in full after the clear, with the half 0 staged before the core reset.
        if (write) begin
          env.expect_read(address, word[31:0], "abandoned HASH write, half 0");
          env.expect_read(address + 1, word[63:32], "abandoned HASH write, half 1");
        end
      end

      env.note("CASE ack after a dropped replay: reg_req dropped on the requester's count across a core reset, the next access at once");
      dropped_replay();
    endtask

    // A read acknowledged before a core reset, whose requester drops reg_req a fixed count of reg_clk cycles
    // after that acknowledge. Each count from inside the reset to well past the replay's acknowledge is taken,
    // so that some drop meets the replay's acknowledge as it crosses. The next access follows at once.
    task dropped_replay();
      logic [31:0] scratch;
      logic [15:0] address;
      logic [63:0] word;
      int replay;
      int bank;
      int index;
      int count;
      real after;
      real earliest;
      real latest;

      // SCRATCH
      wait_ready();
      scratch = $urandom;
      env.reg_write(REG_SCRATCH, scratch);
      replay_delay(REG_SCRATCH, replay);
      scratch = $urandom;
      env.reg_write(REG_SCRATCH, scratch);
      count = 0;
      for (int delay = 1; delay <= replay + 24; delay++)
        for (int write_first = 0; write_first < 2; write_first++) begin
          drop_and_follow(REG_SCRATCH, scratch, delay, write_first, scratch, after);
          if (count == 0)
            earliest = after;
          latest = after;
          count++;
        end
      env.note($sformatf("SCRATCH: replay acknowledged %0d cycles after the first, %0d drops from %0.1f to %0.1f ns after core_rst_n rose",
                         replay, count, earliest, latest));

      // DEFINITION, whose replay waits for the bank's clearing
      bank = $urandom_range(0, 3);
      index = $urandom_range(0, 127);
      address = env.bank_address(bank, BANK_DEFINITION + index * 2);
      wait_ready();
      env.write_definition(bank, index, random_outright());
      replay_delay(address, replay);
      count = 0;
      for (int delay = (replay > 6) ? replay - 6 : 1; delay <= replay + 6; delay++)
        for (int write_first = 0; write_first < 2; write_first++) begin
          do
            word = random_outright();
          while (word[31:0] == 0);
          env.write_definition(bank, index, word);
          drop_and_follow(address, word[31:0], delay, write_first, scratch, after);
          if (count == 0)
            earliest = after;
          latest = after;
          count++;
        end
      env.note($sformatf("DEFINITION bank %0d index %0d: replay acknowledged %0d cycles after the first, %0d drops from %0.1f to %0.1f ns after core_rst_n rose",
                         bank, index, replay, count, earliest, latest));
      wait_ready();
      env.expect_read(REG_SCRATCH, scratch, "SCRATCH after the dropped replays");
    endtask

    // reg_clk cycles from the first acknowledge of a held read to that of its replay after a core reset
    task replay_delay(logic [15:0] address, output int cycles);
      RegisterAccess probe;
      longint first;

      probe = new(0, address, '0);
      probe.hold = 8;
      env.post(probe);
      while (probe.ack_rises == 0 && !probe.done)
        @(negedge env.vif.core_clk);
      first = probe.ack_cycle;
      pulse_core_reset();
      env.finish_access(probe);
      cycles = int'((probe.ack_cycle - first) * core_period / reg_period);
      if (probe.abandoned || probe.ack_rises != 2 || cycles < 2)
        env.error($sformatf("held read of %04h across a core reset: %0d acknowledges, %0d cycles apart",
                            address, probe.ack_rises, cycles));
    endtask

    // The held read takes its data from its first acknowledge. An ID read and a SCRATCH write follow in
    // either order, and each must run and have its own acknowledge.
    task drop_and_follow(logic [15:0] address, logic [31:0] expected, int delay, bit write_first,
                         inout logic [31:0] scratch, output real after);
      RegisterAccess held;
      RegisterAccess id_read;
      RegisterAccess write;
      logic [31:0] value;
      logic [31:0] data;

      value = $urandom;
      held = new(0, address, '0);
      held.hold = delay;
      held.fixed_hold = 1;
      id_read = new(0, REG_ID, '0);
      write = new(1, REG_SCRATCH, value);
      env.post(held);
      if (write_first) begin
        env.post(write);
        env.post(id_read);
      end else begin
        env.post(id_read);
        env.post(write);
      end

      while (held.ack_rises == 0 && !held.done)
        @(negedge env.vif.core_clk);
      pulse_core_reset();
      env.finish_access(held);
      env.finish_access(id_read);
      env.finish_access(write);
      after = held.drop_time - core_reset_time - 8 * core_period;

      if (held.abandoned || held.read_data != expected)
        env.error($sformatf("read of %04h dropped %0d cycles after its acknowledge returned %08h, expected %08h",
                            address, delay, held.read_data, expected));
      if (id_read.abandoned)
        env.error($sformatf("ID read after a drop %0d cycles after the acknowledge of %04h abandoned", delay,
                            address));
      else if (id_read.read_data != ID_VALUE)
        env.error($sformatf("ID read after a drop %0d cycles after the acknowledge of %04h returned %08h", delay,
                            address, id_read.read_data));
      if (write.abandoned)
        env.error($sformatf("SCRATCH write after a drop %0d cycles after the acknowledge of %04h abandoned",
                            delay, address));
      env.reg_read(REG_SCRATCH, data);
      if (data != value)
        env.error($sformatf("SCRATCH write after a drop %0d cycles after the acknowledge of %04h reads %08h, wrote %08h",
                            delay, address, data, value));
      scratch = data;
    endtask

    // Half 0 has bit 0, the valid bit, clear, so the word is an invalid entry that no lookup hits.
    function logic [63:0] invalid_hash_word();
      logic [63:0] word;
      word = {32'($urandom), 32'($urandom)};
      word[0] = 1'b0;
      if (word[31:0] == 0)
        word[1] = 1'b1;
      return word;
    endfunction

    // The half-1 write that a core reset interrupts is executed again after the reset and writes the whole
    // word, its half 0 from the staging register. Only a write acknowledged and released before the reset
    // ended is not repeated, and the table clear leaves that word 0.
    task sweep_hash_write();
      int way;
      int set;
      logic [15:0] address;
      logic [63:0] word;
      longint write_length;
      int completed;

      // a set that no instrument and no other case uses
      do begin
        way = $urandom_range(0, 3);
        set = $urandom_range(0, 255);
      end while (env.model.hash[way][set] != '0 || (way == WAITING_WAY && set == WAITING_SET));
      address = env.decoder_address(way * 512 + set * 2);

      // length of an undisturbed half-1 write, in core cycles
      begin
        RegisterAccess probe;
        word = invalid_hash_word();
        env.reg_write(address, word[31:0]);
        probe = new(1, address + 1, word[63:32]);
        env.post(probe);
        env.finish_access(probe);
        env.model.hash[way][set] = word;
        write_length = probe.done_cycle - probe.request_cycle + 8;
      end

      completed = 0;
      for (int k = 0; k <= write_length; k++) begin
        RegisterAccess hit;
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected;
        bit complete;

        word = invalid_hash_word();
        env.reg_write(address, word[31:0]);
        hit = new(1, address + 1, word[63:32]);
        env.post(hit);
        while (!hit.started)
          @(negedge env.vif.core_clk);
        env.wait_cycles(k);
        pulse_core_reset();
        env.finish_access(hit);
        wait_ready();
        env.reg_read(address, low);
        env.reg_read(address + 1, high);

        complete = hit.ack_rises > 0 && hit.drop_time < core_reset_time + 8 * core_period;
        expected = complete ? '0 : word;
        completed += complete;
        if (hit.abandoned)
          env.error($sformatf("HASH half-1 write abandoned by a core reset %0d cycles in", k));
        if ({high, low} !== expected && complete)
          env.error($sformatf("HASH half-1 write done before a core reset %0d cycles in: way %0d set %0d reads %016h, not cleared",
                              k, way, set, {high, low}));
        else if ({high, low} !== expected)
          env.error($sformatf("HASH half-1 write hit by a core reset %0d cycles in: way %0d set %0d reads %016h, expected %016h",
                              k, way, set, {high, low}, expected));
        env.model.hash[way][set] = expected;
      end
      env.note($sformatf("HASH way %0d set %0d: %0d writes, %0d of them done before the reset ended", way, set,
                         write_length + 1, completed));
    endtask

    // A read whose requester holds reg_req for 8 reg_clk cycles after reg_ack rises, hit by a core reset at
    // k/8 of the reg_clk period after the edge at which reg_ack rose. The port must take reg_ack down at a
    // reg_clk edge, not at the reset, and raise it again for the replay.
    task ack_across_core_reset();
      int apart;
      apart = 0;
      for (int eighth = 1; eighth < 8; eighth++) begin
        bit counted;
        held_read_reset(eighth, counted);
        if (counted)
          apart++;
      end
      if (apart < 5)
        env.error($sformatf("only %0d of 7 core resets fell at least 0.5 ns from a reg_clk edge with reg_ack high",
                            apart));
      wait_ready();
    endtask

    // Counted is set when the reset fell while reg_ack was high, at least 0.5 ns from a reg_clk rising edge.
    task held_read_reset(int eighth, output bit counted);
      RegisterAccess hit;
      realtime rise;
      realtime target;
      realtime next_fall;
      realtime fall;
      real phase;
      real offset;
      real distance;
      bit ack_before;

      counted = 0;
      hit = new(0, REG_ID, '0);
      hit.hold = 8;
      env.post(hit);

      // reg_ack seen just after the edge
      do begin
        @(posedge env.vif.reg_clk);
        rise = $realtime;
        #0.01;
      end while (!env.vif.reg_ack && !hit.done);
      if (hit.done) begin
        env.error("ID read with a held request never acknowledged");
        return;
      end

      // The engine sees the reset 0.1 ns plus its phase after a core_clk falling edge, and the phase is set just
      // before that edge. A target beyond the phase range of one edge falls at the next, with no phase.
      target = rise + eighth * reg_period / 8.0;
      next_fall = env.core_fall_time + core_period;
      while (next_fall - 0.05 <= $realtime || target - next_fall - 0.1 > core_period - 0.25)
        next_fall += core_period;
      phase = target - next_fall - 0.1;
      if (phase < 0.0)
        phase = 0.0;
      #(next_fall - 0.05 - $realtime);
      ack_before = env.vif.reg_ack;
      env.vif.core_reset_phase = phase;
      env.vif.core_reset_request = 1'b0;
      @(negedge env.vif.core_rst_n);
      fall = $realtime;
      core_reset_time = fall;

      // release after 8 core_clk cycles
      env.wait_cycles(7);
      @(negedge env.vif.core_clk);
      env.vif.core_reset_request = 1'b1;
      #(0.15 + phase);

      offset = fall - rise;
      offset -= reg_period * $floor(offset / reg_period);
      distance = (offset < reg_period - offset) ? offset : reg_period - offset;
      counted = ack_before && fall - rise < reg_period && distance >= 0.5;
      env.note($sformatf("core_rst_n fell %0.3f ns after the reg_clk edge at which reg_ack rose (aimed at %0.3f), reg_ack %0b",
                         fall - rise, target - rise, ack_before));

      env.finish_access(hit);
      if (hit.abandoned || hit.read_data != ID_VALUE)
        env.error($sformatf("ID read held across a core reset %0.3f ns after the edge returned %08h", fall - rise,
                            hit.read_data));
      else if (hit.ack_cycle <= env.release_cycle)
        env.error($sformatf("reg_ack stayed high across a core reset %0.3f ns after the edge", fall - rise));
    endtask

    // run: updates

    task test_updates();
      family_t target;
      family_t legs[4];
      family_t adjacent;
      family_t adjacent_other;
      family_t extremes[9];
      family_t queued;
      family_t filler;
      int ratios[4][2] = '{'{0, 1}, '{2, 0}, '{1, 2}, '{1, 1}};

      env.note("CASE updates: ordering, four dependent spreads, adjacent updates, ranges");
      power_up();
      target = plan_spread(3, 2, 0, 1, 0, 0);
      for (int k = 0; k < 4; k++) begin
        if (k % 2 == 0)
          legs[k] = plan_spread(1, 20 + k, 10, 11 + k, ratios[k][0], ratios[k][1]);
        else
          legs[k] = plan_spread(1, 20 + k, 11 + k, 10, ratios[k][0], ratios[k][1]);
      end
      adjacent = plan_spread(2, 32, 30, 31, 1, 0);
      adjacent_other = plan_spread(2, 33, 30, 34, 0, 2);
      for (int k = 0; k < 9; k++)
        extremes[k] = plan_spread(k % 4, 40 + 3 * k + 2, 40 + 3 * k, 40 + 3 * k + 1, k / 3, k % 3);
      queued = plan_spread(0, 62, 60, 61, 0, 0);
      filler = plan_spread(0, 72, 70, 71, 0, 0);
      commit('{3, 3, 3}, '{3, 4, 5});
      seed_quotes(0, 3, '{0, 1, 2, 3, 4, 5});
      seed_quotes(1, 1, '{10, 11, 12, 13, 14, 20, 21, 22, 23});
      seed_quotes(2, 2, '{30, 31, 32, 33, 34});
      seed_quotes(3, 0, '{60, 61, 70, 71, 72});
      settle("seed");

      test_near_updates(target);
      test_four_spreads(legs);
      test_queued_near_updates();
      test_adjacent(adjacent, adjacent_other);
      test_extremes(extremes);
      test_queued(queued, filler);
      test_queued_invalid(queued, filler);
      env.check_counters("updates", 0);
    endtask

    // R1: one instrument updated at spacings of one to five cycles
    task test_near_updates(family_t family);
      int x;
      int fillers[3];
      env.note("CASE R1 spacing: updates to one instrument at spacings of 1 to 5 cycles, both sides");
      x = family.leg_a;
      fillers = '{family.leg_b, 3, 4};
      env.log_entries = 1;
      for (int spacing = 1; spacing <= 5; spacing++)
        for (int pattern = 0; pattern < 6; pattern++)
          for (int filled = 0; filled < 2; filled++) begin
            timed_entry_t items[$];
            longint p1;
            longint p2;
            int side_a;
            int side_b;
            p1 = level[3][x][SIDE_BID] + longint'($urandom_range(0, 40));
            p2 = p1 + longint'($urandom_range(1, 40));
            side_a = pattern % 2;
            side_b = (pattern == 2 || pattern == 5) ? 1 - side_a : side_a;
            case (pattern)
              0, 1: begin
                items.push_back(timed(0, quote(3, x, side_a, 1, p1, 10)));
                items.push_back(timed(spacing, quote(3, x, side_b, 2, p1, 10)));
              end
              2: begin
                items.push_back(timed(0, quote(3, x, side_a, 1, p1, 11)));
                items.push_back(timed(spacing, quote(3, x, side_b, 1, p2, 12)));
              end
              3: begin
                items.push_back(timed(0, quote(3, x, side_a, 0, p1, 13)));
                items.push_back(timed(spacing, quote(3, x, side_b, 1, p2, 14)));
                items.push_back(timed(2 * spacing, quote(3, x, side_b, 2, p2, 15)));
              end
              4: begin
                items.push_back(timed(0, quote(3, x, side_a, 2, env.model.book[3][x][side_a].price, 1)));
                items.push_back(timed(spacing, quote(3, x, side_b, 0, p1, 16)));
              end
              default: begin
                items.push_back(timed(0, quote(3, x, side_a, 1, p1, 17)));
                items.push_back(timed(spacing, quote(3, x, side_b, 1, p2, 18)));
                items.push_back(timed(spacing + 1, quote(3, x, side_a, 2, p1, 19)));
              end
            endcase
            if (filled)
              for (int t = 1; t < 2 * spacing; t++) begin
                bit taken;
                taken = 0;
                foreach (items[i])
                  if (items[i].offset == t)
                    taken = 1;
                if (!taken)
                  items.push_back(timed(t, random_update(3, fillers[t % 3])));
              end
            items.sort() with (item.offset);
            if (spacing == 3 && pattern == 2)
              foreach (items[i])
                if (items[i].entry.security_id == security_id[3][x])
                  items[i].channel = 0;
            send_timed(items, env.cycle + 20);
            settle($sformatf("R1 spacing %0d pattern %0d", spacing, pattern));
            check_spacing($sformatf("R1 spacing %0d pattern %0d", spacing, pattern));
            env.check_quotes(3, x, $sformatf("R1 spacing %0d pattern %0d", spacing, pattern));
          end
      env.log_entries = 0;
    endtask

    // R2: an outright that is a leg of four spreads with mixed ratios
    task test_four_spreads(family_t legs[4]);
      book_entry_t entries[$];
      env.note("CASE R2 four spreads: an outright with four dependent spreads of mixed ratios");
      for (int k = 0; k < 12; k++) begin
        entries.delete();
        entries.push_back(random_update(1, 10, k % 2));
        env.send(k % 4, entry_packet(entries));
        env.wait_cycles(8);
      end
      for (int k = 0; k < 8; k++) begin
        entries.delete();
        entries.push_back(random_update(1, 20 + k % 4));
        entries.push_back(random_update(1, 10));
        env.send(0, entry_packet(entries));
      end
      settle("R2");
      env.check_quotes(1, 10, "R2");
    endtask

    // R1 with a queue: the outright of four spreads keeps the lane busy, so
    // each update's recomputes wait while the next update of the same record
    // is written.
    task test_queued_near_updates();
      env.note("CASE R1 queued: the same spacings behind queued recomputes");
      env.log_entries = 1;
      for (int spacing = 1; spacing <= 5; spacing++)
        for (int pattern = 0; pattern < 4; pattern++) begin
          timed_entry_t items[$];
          for (int k = 0; k < 4; k++) begin
            int side;
            int action;
            longint price;
            side = (pattern == 1) ? k % 2 : pattern % 2;
            action = (pattern == 3 && k == 2) ? 2 : 1;
            price = level[1][10][side] + longint'($urandom_range(0, 40));
            if (action == 2)
              price = items[1].entry.price;
            items.push_back(timed(k * spacing, quote(1, 10, side, action, price, longint'($urandom_range(1, 9000)))));
          end
          send_timed(items, env.cycle + 20);
          settle($sformatf("R1 queued spacing %0d pattern %0d", spacing, pattern));
          check_spacing($sformatf("R1 queued spacing %0d pattern %0d", spacing, pattern));
          env.check_quotes(1, 10, $sformatf("R1 queued spacing %0d pattern %0d", spacing, pattern));
        end
      env.log_entries = 0;
    endtask

    // R4: a spread and its leg in adjacent cycles
    task test_adjacent(family_t family, family_t other);
      env.note("CASE R4 adjacent: a spread and its leg updated in adjacent cycles");
      env.log_entries = 1;
      for (int distance = -3; distance <= 3; distance++)
        for (int sides = 0; sides < 4; sides++) begin
          timed_entry_t items[$];
          int leg_side;
          int spread_side;
          if (distance == 0)
            continue;
          leg_side = sides % 2;
          spread_side = sides / 2;
          items.push_back(timed(3, random_update(2, family.leg_a)));
          items[0].entry.entry_type = leg_side ? TYPE_OFFER : TYPE_BID;
          items.push_back(timed(3 + distance, random_update(2, family.spread)));
          items[1].entry.entry_type = spread_side ? TYPE_OFFER : TYPE_BID;
          if (distance != 1 && distance != -1)
            items.push_back(timed(3 + (distance > 0 ? 1 : -1), random_update(2, other.spread)));
          items.sort() with (item.offset);
          send_timed(items, env.cycle + 20);
          settle($sformatf("R4 distance %0d sides %0d", distance, sides));
          check_spacing($sformatf("R4 distance %0d sides %0d", distance, sides));
        end
      env.log_entries = 0;
    endtask

    // R5: prices at both ends of the range, largest quantities, each ratio
    task test_extremes(family_t families[9]);
      longint prices[7];
      longint quantities[6];
      env.note("CASE R5 range: both ends of the price range and the largest quantity, each ratio");
      prices = '{PRICE_MIN, PRICE_MIN + 1, -1, 0, 1, PRICE_MAX - 1, PRICE_MAX};
      quantities = '{0, 1, QTY_MAX, QTY_MAX - 1, 1 << 23, (1 << 22) + 1};
      for (int step = 0; step < 10; step++)
        for (int k = 0; k < 9; k++) begin
          book_entry_t entries[$];
          int members[3];
          members = '{families[k].leg_a, families[k].leg_b, families[k].spread};
          entries.push_back(quote(families[k].bank, members[(step + k) % 3], (step / 3) % 2, step == 0 ? 0 : 1,
                                  prices[$urandom_range(0, 6)], quantities[$urandom_range(0, 5)]));
          env.send(k % 4, entry_packet(entries));
          if (k % 4 == 3)
            env.wait_cycles(10);
        end
      settle("R5");
      for (int b = 0; b < 4; b++)
        env.expect_read(env.bank_address(b, BANK_OVERFLOWS), env.model.bank_overflows[b],
                        $sformatf("R5 bank %0d OVERFLOWS", b));
    endtask

    // With the queue full, a queued recompute must never mix old and new values.
    task test_queued(family_t family, family_t filler);
      book_entry_t entries[$];
      int x;
      int y;
      int s;
      env.note("CASE S1 queued recompute: Y=100, Y=90, S=15 behind a full queue never publish 115");
      x = family.leg_a;
      y = family.leg_b;
      s = family.spread;
      env.ready_mode = READY_LOW;
      env.log_results = 1;
      env.result_log.delete();
      for (int k = 0; k < 40; k++)
        entries.push_back(random_update(0, filler.spread));
      entries.push_back(quote(0, y, SIDE_BID, 1, 100, 1000));
      entries.push_back(quote(0, y, SIDE_BID, 1, 90, 1000));
      entries.push_back(quote(0, s, SIDE_BID, 0, 15, 1000));
      send_entries(2, entries);
      env.wait_cycles(300);
      env.expect_read(REG_STATUS, 32'h5 | result_wait(1), "STATUS with the queue full");
      env.ready_mode = READY_HIGH;
      settle("queued recompute");
      if (count_logged(0, x, SIDE_BID, 115) != 0)
        env.error("queued recompute published 115");
      if (count_logged(0, x, SIDE_BID, 105) == 0)
        env.error("queued recompute case published no 105");
      env.log_results = 0;
      env.reg_write(REG_STATUS, 32'h1);
    endtask

    // A write that makes a record invalid reaches the recomputes of that
    // record still waiting in the queue, so after a delete at the standing
    // price or a VALID clear of its index none of them publishes. Every
    // round takes nine update table slots, so over eight rounds the spread
    // update lands in each slot.
    task test_queued_invalid(family_t family, family_t filler);
      env.note("CASE S1 queued invalid: a spread record deleted or cleared while its recomputes wait");
      env.log_results = 1;
      for (int round = 0; round < 16; round++) begin
        book_entry_t entries[$];
        string phase;
        bit clear;
        int side;
        longint price;

        clear = (round >= 8);
        side = round % 2;
        phase = $sformatf("queued invalid round %0d", round);
        price = level[0][family.spread][side] + longint'($urandom_range(0, 40)) - 20;
        env.result_log.delete();
        env.ready_mode = READY_LOW;
        for (int k = 0; k < (clear ? 8 : 7); k++)
          entries.push_back(random_update(0, filler.spread));
        entries.push_back(quote(0, family.spread, side, 0, price, longint'($urandom_range(1, 9000))));
        if (!clear)
          entries.push_back(quote(0, family.spread, side, 2, price, 1));
        send_entries(2, entries);
        env.wait_cycles(150);
        if (clear)
          env.clear_index(0, family.spread);
        env.ready_mode = READY_HIGH;
        settle(phase);

        foreach (env.result_log[i])
          if (env.result_log[i].value.bank == 0 && env.result_log[i].value.spread_index == family.spread)
            env.error($sformatf("%s: result for index %0d %s from spread %0d published", phase,
                                env.result_log[i].value.index, side_name(env.result_log[i].value.side),
                                family.spread));
      end
      env.log_results = 0;
    endtask

    // run: indexes

    // Five outrights, each a leg of the spreads to the other four, fill
    // fifteen indexes. The roles turn with the rotation, so over rotations 0
    // and 1 every index of a group is a spread at least once. The order
    // scatters each group over the whole index range.
    function void plan_layout(int bank, int rotation);
      int pairs[10][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{0, 4}, '{1, 2}, '{1, 3}, '{1, 4}, '{2, 3}, '{2, 4}, '{3, 4}};
      int order[128];

      for (int p = 0; p < 128; p++) begin
        order[p] = (45 * p + 17 * bank) % 128;
        plan[bank][p] = '0;
      end

      for (int g = 0; g < 8; g++) begin
        int legs[5];
        int spreads[10];
        for (int j = 0; j < 15; j++) begin
          int role;
          role = (j + 5 * rotation) % 15;
          if (role < 5)
            legs[role] = order[15 * g + j];
          else
            spreads[role - 5] = order[15 * g + j];
        end
        for (int m = 0; m < 10; m++) begin
          int flip;
          flip = (g + m + rotation) % 2;
          void'(plan_spread(bank, spreads[m], legs[pairs[m][flip]], legs[pairs[m][1 - flip]],
                            layout_ratio_a(spreads[m], rotation), layout_ratio_b(bank, spreads[m], rotation)));
        end
      end

      // the last eight: two spreads with their legs, and two lone outrights
      for (int t = 0; t < 2; t++) begin
        int members[3];
        for (int j = 0; j < 3; j++)
          members[(j + rotation) % 3] = order[120 + 3 * t + j];
        void'(plan_spread(bank, members[0], members[1], members[2], layout_ratio_a(members[0], rotation),
                          layout_ratio_b(bank, members[0], rotation)));
      end
    endfunction

    // every ratio pair over the spreads of a bank
    function int layout_ratio_a(int spread, int rotation);
      return (spread + rotation) % 3;
    endfunction

    function int layout_ratio_b(int bank, int spread, int rotation);
      return (spread / 3 + rotation + bank) % 3;
    endfunction

    // any action, deletes mostly at the standing price
    function book_entry_t layout_update(int bank, int index);
      int side;
      int action;
      longint price;
      side = $urandom_range(0, 1);
      action = ($urandom_range(0, 9) < 2) ? 2 : (($urandom_range(0, 4) == 0) ? 0 : 1);
      price = level[bank][index][side] + longint'($urandom_range(0, 40)) - 20;
      if (action == 2 && $urandom_range(0, 3) != 0)
        price = env.model.book[bank][index][side].price;
      return quote(bank, index, side, action, price, longint'($urandom_range(0, 70000)));
    endfunction

    task test_indexes();
      book_entry_t entries[$];
      logic [31:0] time_high;

      env.note("CASE indexes: every index of every bank, every ratio pair, random engine times");
      power_up();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 128; i++)
          place(b, i);
      time_high = $urandom;
      load_time(time_high, $urandom, "time load before the race");
      test_implied_race();

      for (int rotation = 0; rotation < 2; rotation++) begin
        string phase;
        phase = $sformatf("layout %0d", rotation);
        env.note({"CASE ", phase, ": groups of five outrights and ten spreads over the whole index range"});
        for (int b = 0; b < 4; b++)
          plan_layout(b, rotation);
        commit();
        if (rotation == 0)
          load_time(~time_high, $urandom, {phase, " time load"});
        else
          load_time($urandom, 32'hFFFF_F000 | 32'($urandom_range(0, 'hFFF)), {phase, " time load"});

        // new quotes on both sides of every index
        for (int b = 0; b < 4; b++) begin
          int indexes[$];
          for (int i = 0; i < 128; i++)
            indexes.push_back(i);
          seed_quotes(b, b, indexes);
        end
        settle({phase, " seed"});

        for (int c = 0; c < 4; c++) begin
          entries.delete();
          for (int k = 0; k < 250; k++)
            entries.push_back(layout_update($urandom_range(0, 3), $urandom_range(0, 127)));
          send_entries(c, entries);
        end
        settle({phase, " traffic"});

        // One half of the records is deleted at its standing price and the
        // other half changed, and the halves swap in the next layout, so
        // every valid bit reads back both ways.
        for (int b = 0; b < 4; b++) begin
          entries.delete();
          for (int i = 0; i < 128; i++)
            for (int side = 0; side < 2; side++)
              if ((b + i + side + rotation) % 2)
                entries.push_back(quote(b, i, side, 2, env.model.book[b][i][side].price, 1));
              else
                entries.push_back(quote(b, i, side, 1, level[b][i][side] + longint'($urandom_range(0, 40)) - 20,
                                        longint'($urandom_range(1, 70000))));
          entries.shuffle();
          send_entries(b, entries);
        end
        settle({phase, " deletes"});
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 2; k++)
            env.clear_index(b, $urandom_range(0, 127));
        env.check_valid_all(phase);

        // a sample of records and implied words from every part of each bank
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 8; k++) begin
            int index;
            index = 16 * k + $urandom_range(0, 15);
            env.check_quotes(b, index, phase);
            env.check_implied(b, index, phase);
          end
      end
      env.check_counters("indexes");
    endtask

    // The four spreads of the race family all lie between the source and the
    // target, so every recompute that a source update dispatches implies one
    // record of the target, and the bank writes that implied word in nearly
    // every cycle. Each IMPLIED read of the target then meets a write, and
    // must return the word from before or after one of the writes.
    task test_implied_race();
      int target;
      int source;
      int spreads[4];
      book_entry_t entries[$];

      env.note("CASE implied race: IMPLIED reads of a word that the bank writes in every cycle");
      target = 100;
      source = 37;
      spreads = '{12, 64, 77, 126};
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++)
          void'(plan_spread(b, spreads[k], source, target, k % 3, (k + b) % 3));
      commit();
      for (int b = 0; b < 4; b++)
        seed_quotes(b, b, '{target, source, spreads[0], spreads[1], spreads[2], spreads[3]});
      settle("race seed");

      env.log_results = 1;
      for (int b = 0; b < 4; b++)
        for (int side = 0; side < 2; side++) begin
          RegisterAccess reads[$];
          logic [63:0] words[$];
          logic [15:0] address;
          string phase;

          phase = $sformatf("race bank %0d %s", b, side_name(side));
          env.result_log.delete();
          words.push_back(env.model.implied_word[b][target][side]);
          entries.delete();
          for (int k = 0; k < 200; k++)
            entries.push_back(quote(b, source, side, 1,
                                    level[b][source][side] + longint'($urandom_range(0, 40)) - 20,
                                    longint'($urandom_range(1, 60000))));
          send_entries(b, entries);
          env.wait_cycles(120);

          address = env.bank_address(b, (side == SIDE_BID ? BANK_IMPLIED_BID : BANK_IMPLIED_ASK) + target * 2);
          for (int k = 0; k < 6; k++) begin
            RegisterAccess access;
            access = new(0, address + 16'(k % 2), '0);
            env.post(access);
            env.finish_access(access);
            reads.push_back(access);
          end
          settle(phase);

          foreach (env.result_log[i])
            if (env.result_log[i].value.bank == b && env.result_log[i].value.index == target &&
                env.result_log[i].value.side == side)
              words.push_back(record_word(env.result_log[i].value.price, env.result_log[i].value.qty));
          foreach (reads[k]) begin
            bit found;
            found = 0;
            foreach (words[w])
              if (reads[k].read_data == ((k % 2) ? words[w][63:32] : words[w][31:0]))
                found = 1;
            if (!found)
              env.error($sformatf("%s: IMPLIED half %0d of index %0d reads %08h, no word written around the read",
                                  phase, k % 2, target, reads[k].read_data));
          end
        end
      env.log_results = 0;
    endtask

    // run: zero_quantity

    function book_entry_t at_level(int bank, int index, int side, longint qty);
      return quote(bank, index, side, 1, level[bank][index][side], qty);
    endfunction

    // results of one spread in the result log, of quantity 0 or not
    function int spread_results(int bank, int spread, bit zero);
      int count;
      count = 0;
      foreach (env.result_log[i])
        if (env.result_log[i].value.bank == bank && env.result_log[i].value.spread_index == spread &&
            (env.result_log[i].value.qty == 0) == zero)
          count++;
      return count;
    endfunction

    // Revision A publishes the zero quantities of a case and revision B none,
    // while the other results are the same in both. With held set the entries
    // meet a full result FIFO, because res_ready stays low for a while.
    task zero_case(string phase, family_t family, book_entry_t entries[$], int zero_count, int other_count,
                   bit held = 0);
      int zero_seen;
      int other_seen;
      env.result_log.delete();
      if (held)
        env.ready_mode = READY_LOW;
      send_entries(0, entries);
      if (held) begin
        env.wait_cycles(300);
        env.ready_mode = READY_HIGH;
      end
      settle(phase);
      zero_seen = spread_results(family.bank, family.spread, 1);
      other_seen = spread_results(family.bank, family.spread, 0);
      if (zero_count >= 0 && zero_seen != (env.model.revision_b ? 0 : zero_count))
        env.error($sformatf("%s: %0d results of quantity 0, expected %0d", phase, zero_seen,
                            env.model.revision_b ? 0 : zero_count));
      if (other_count >= 0 && other_seen != other_count)
        env.error($sformatf("%s: %0d results of other quantities, expected %0d", phase, other_seen, other_count));
      env.check_implied(family.bank, family.leg_a, phase);
      env.check_implied(family.bank, family.leg_b, phase);
    endtask

    task test_zero_quantity();
      family_t plain;
      family_t quartered;
      family_t queued;
      family_t filler;
      family_t long_run;
      book_entry_t entries[$];
      int overflows;
      int zero_seen;
      int other_seen;

      env.note("CASE zero quantity: implied prices whose spread or leg quantity is zero");
      power_up();
      plain = plan_spread(1, 2, 0, 1, 0, 0);
      quartered = plan_spread(1, 12, 10, 11, 0, 2);
      queued = plan_spread(2, 22, 20, 21, 0, 0);
      filler = plan_spread(2, 32, 30, 31, 0, 0);
      long_run = plan_spread(3, 42, 40, 41, 1, 0);
      commit();
      seed_quotes(1, 1, '{0, 1, 2, 10, 11, 12});
      seed_quotes(2, 2, '{20, 21, 22, 30, 31, 32});
      seed_quotes(3, 3, '{40, 41, 42});
      settle("seed");
      env.log_results = 1;

      env.note("CASE zero spread quantity");
      zero_case("zero spread", plain, '{at_level(1, plain.spread, SIDE_BID, 0)}, 2, 0);
      zero_case("spread restored", plain, '{at_level(1, plain.spread, SIDE_BID, 500)}, 0, 2);

      env.note("CASE zero leg quantity");
      zero_case("zero leg B", plain, '{at_level(1, plain.leg_b, SIDE_BID, 0)}, 1, 0);
      zero_case("zero leg A", plain, '{at_level(1, plain.leg_a, SIDE_ASK, 0)}, 1, 0);

      env.note("CASE zero spread and leg quantities");
      zero_case("zero spread and legs", plain, '{at_level(1, plain.spread, SIDE_BID, 0)}, 2, 0);
      zero_case("spread restored, legs at 0", plain, '{at_level(1, plain.spread, SIDE_BID, 500)}, 2, 0);
      zero_case("leg B restored", plain, '{at_level(1, plain.leg_b, SIDE_BID, 300)}, 0, 1);
      zero_case("leg A restored", plain, '{at_level(1, plain.leg_a, SIDE_ASK, 400)}, 0, 1);

      // Leg B has the ratio 4, so its quantity is shifted right by two before the minimum.
      env.note("CASE leg below its ratio: leg B of ratio 4 at quantities 3 and 4");
      zero_case("leg B of 3", quartered, '{at_level(1, quartered.leg_b, SIDE_BID, 3)}, 1, 0);
      zero_case("spread over leg B of 3", quartered, '{at_level(1, quartered.spread, SIDE_BID, 900)}, 1, 1);
      zero_case("leg B of 4", quartered, '{at_level(1, quartered.leg_b, SIDE_BID, 4)}, 0, 1);

      // Leg A's implied bid is out of range and not published in either revision, leg B's ask is in range.
      env.note("CASE zero quantity and a price out of range");
      overflows = int'(env.model.bank_overflows[1]);
      zero_case("zero spread out of range", plain, '{quote(1, plain.spread, SIDE_BID, 1, PRICE_MAX, 0)}, 1, 0);
      if (int'(env.model.bank_overflows[1]) != overflows + 1)
        env.error("bench: the out-of-range case gave no overflow");
      env.expect_read(env.bank_address(1, BANK_OVERFLOWS), env.model.bank_overflows[1],
                      "OVERFLOWS after a zero quantity out of range");
      zero_case("spread back in range", plain, '{at_level(1, plain.spread, SIDE_BID, 500)}, 0, 2);

      env.note("CASE zero quantity queued behind a full result FIFO");
      entries.delete();
      for (int k = 0; k < 12; k++)
        entries.push_back(random_update(2, filler.spread));
      entries.push_back(at_level(2, queued.spread, SIDE_BID, 0));
      zero_case("zero queued", queued, entries, 2, 0, 1);
      other_seen = spread_results(2, filler.spread, 0);
      if (other_seen != 24)
        env.error($sformatf("zero queued: %0d results ahead of it, expected 24", other_seen));

      // The first update's recomputes wait while the second writes quantity 0 into the record they carry.
      env.note("CASE zero quantity refreshed into queued recomputes");
      entries.delete();
      for (int k = 0; k < 12; k++)
        entries.push_back(random_update(2, filler.spread));
      entries.push_back(at_level(2, queued.spread, SIDE_ASK, 900));
      entries.push_back(at_level(2, queued.spread, SIDE_ASK, 0));
      zero_case("zero refreshed", queued, entries, -1, -1, 1);
      zero_seen = spread_results(2, queued.spread, 1);
      other_seen = spread_results(2, queued.spread, 0);
      env.note($sformatf("zero refreshed: %0d results of quantity 0, %0d of others", zero_seen, other_seen));
      if (env.model.revision_b ? (zero_seen != 0 || other_seen > 2) : (zero_seen < 2 || zero_seen + other_seen != 4))
        env.error("zero refreshed: results do not fit the revision");

      // Each suppressed recompute must return its result credit, or the bank stops after eight of them.
      env.note("CASE zero run: 48 zero-quantity recomputes in one bank, then 12 updates that must all publish");
      entries.delete();
      for (int k = 0; k < 24; k++)
        entries.push_back(at_level(3, long_run.spread, k % 2, 0));
      for (int k = 0; k < 12; k++)
        entries.push_back(quote(3, long_run.spread, k % 2, 1, level[3][long_run.spread][k % 2] + k, 100 + k));
      zero_case("zero run", long_run, entries, 48, 24);

      env.log_results = 0;
      env.check_counters("zero quantity");
    endtask

    // run: result_wait

    // STATUS bit 1 as the revision reads it, for a RESULT_WAIT that the case has set or not
    function logic [31:0] result_wait(bit set);
      return (set && env.model.revision_b) ? 32'h2 : 32'h0;
    endfunction

    // two results of the spread held at the port by res_ready low
    task hold_results(family_t family);
      book_entry_t entries[$];
      env.ready_mode = READY_LOW;
      entries.push_back(random_update(family.bank, family.spread));
      send_entries(0, entries);
      env.wait_cycles(80);
    endtask

    task setup_wait_family(output family_t family);
      forget_layout();
      family = plan_spread(0, 2, 0, 1, 0, 0);
      commit();
      seed_quotes(0, 0, '{0, 1, 2});
      settle("seed");
    endtask

    task test_result_wait();
      family_t family;

      env.note("CASE result wait: STATUS bit 1 set by results held at the port, cleared by a write of one");
      power_up();
      setup_wait_family(family);
      env.expect_read(REG_STATUS, 32'h4, "STATUS after start");

      hold_results(family);
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS while results wait");
      env.ready_mode = READY_HIGH;
      settle("results taken");
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS after the results left");
      env.reg_write(REG_STATUS, 32'h1);
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS after writing bit 0");
      env.reg_write(REG_STATUS, 32'hFFFF_FFFD);
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS after writing every bit but bit 1");
      env.reg_write(REG_STATUS, 32'h2);
      env.expect_read(REG_STATUS, 32'h4, "STATUS after writing bit 1");
      env.reg_write(REG_STATUS, 32'h2);
      env.expect_read(REG_STATUS, 32'h4, "STATUS after a second clear");

      // Results wait in every cycle of the write, so the clear lands in a cycle that also sets the bit.
      env.note("CASE result wait set and cleared in one cycle: a clear while results wait");
      hold_results(family);
      env.reg_write(REG_STATUS, 32'h2);
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS after a clear while results wait");
      env.ready_mode = READY_HIGH;
      settle("clear while results wait");
      env.expect_read(REG_STATUS, 32'h4 | result_wait(1), "STATUS after that wait");
      env.reg_write(REG_STATUS, 32'h2);
      env.expect_read(REG_STATUS, 32'h4, "STATUS cleared after that wait");

      sweep_result_wait(family);
      result_wait_resets(family);
      env.check_counters("result wait");
    endtask

    // The last cycle of a wait moves across a clear, one cycle a round, from
    // the clear's request to well after it lands. The bit reads clear up to
    // some offset and set from there on, and the step lies inside the access.
    // The clocks drift against each other, so the rounds may place the step
    // one cycle apart.
    task sweep_result_wait(family_t family);
      int latest_clear;
      int earliest_set;
      int earliest_ack;
      int rounds;

      env.note("CASE result wait sweep: the last wait moved across a clear across the register crossing");
      latest_clear = -1;
      earliest_set = 1000;
      earliest_ack = 1000;
      rounds = 0;
      for (int offset = 0; offset <= 32; offset++) begin
        RegisterAccess clear;
        logic [31:0] status;
        int last_wait;

        hold_results(family);
        clear = new(1, REG_STATUS, 32'h2);
        env.post(clear);
        while (!clear.started)
          @(negedge env.vif.core_clk);
        env.ready_low_until = clear.request_cycle + offset;
        env.ready_mode = READY_LOW_UNTIL;
        env.finish_access(clear);
        while (env.cycle <= env.ready_low_until + 4)
          @(negedge env.vif.core_clk);
        env.reg_read(REG_STATUS, status);
        env.ready_mode = READY_HIGH;
        last_wait = int'(env.last_wait_cycle - clear.request_cycle);

        if (env.last_wait_cycle < env.ready_low_until - 1)
          env.error($sformatf("sweep offset %0d: no result waited up to the planned cycle", offset));
        if (!env.model.revision_b && status[STATUS_RESULT_WAIT])
          env.error($sformatf("sweep offset %0d: STATUS bit 1 set in revision A", offset));
        if (int'(clear.ack_cycle - clear.request_cycle) < earliest_ack)
          earliest_ack = int'(clear.ack_cycle - clear.request_cycle);
        if (status[STATUS_RESULT_WAIT] && last_wait < earliest_set)
          earliest_set = last_wait;
        if (!status[STATUS_RESULT_WAIT] && last_wait > latest_clear)
          latest_clear = last_wait;
        rounds++;

        settle($sformatf("sweep offset %0d", offset));
        env.reg_write(REG_STATUS, 32'h2);
      end

      env.note($sformatf("sweep: %0d rounds, latest wait cleared at %0d cycles, earliest kept at %0d",
                         rounds, latest_clear, earliest_set));
      env.note($sformatf("sweep: earliest acknowledge at %0d cycles", earliest_ack));
      if (env.model.revision_b && (latest_clear < 0 || earliest_set >= earliest_ack || latest_clear > earliest_set))
        env.error("sweep: no single step from clear to set inside the access");
      env.expect_read(REG_STATUS, 32'h4, "STATUS after the sweep");
    endtask

    // A core reset clears RESULT_WAIT and a register reset leaves it.
    task result_wait_resets(family_t family);
      RegisterAccess first;

      env.note("CASE result wait core reset: results wait, then a core reset alone");
      hold_results(family);
      first = new(0, REG_STATUS, '0);
      pulse_core_reset();
      env.ready_mode = READY_HIGH;
      env.post(first);
      env.finish_access(first);
      if (first.abandoned || first.read_data[STATUS_RESULT_WAIT])
        env.error($sformatf("first access after a core reset reads STATUS %08h", first.read_data));
      wait_ready();
      env.expect_read(REG_STATUS, 32'h4, "STATUS after a core reset");
      setup_wait_family(family);

      env.note("CASE result wait register reset: results wait, then a register reset alone");
      hold_results(family);
      env.ready_mode = READY_HIGH;
      settle("before the register reset");
      first = new(0, REG_STATUS, '0);
      pulse_reg_reset();
      env.post(first);
      env.finish_access(first);
      if (first.abandoned || first.read_data != (32'h4 | result_wait(1)))
        env.error($sformatf("first access after a register reset reads STATUS %08h", first.read_data));

      env.note("CASE result wait both resets");
      first = new(0, REG_STATUS, '0);
      fork
        pulse_core_reset();
        pulse_reg_reset();
      join
      env.post(first);
      env.finish_access(first);
      if (first.abandoned || first.read_data[STATUS_RESULT_WAIT])
        env.error($sformatf("first access after both resets reads STATUS %08h", first.read_data));
      wait_ready();
      env.expect_read(REG_STATUS, 32'h4, "STATUS after both resets");
    endtask
  endclass

endpackage
