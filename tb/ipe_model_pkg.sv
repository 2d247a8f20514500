// Reference model of the implied-price engine
package ipe_model_pkg;

  import ipe_pkg::*;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_TIME_LO = 16'h0002;
  localparam logic [15:0] REG_TIME_HI = 16'h0003;
  localparam logic [15:0] REG_RESULT_COUNT = 16'h0004;
  localparam logic [15:0] REG_ENTRY_COUNT = 16'h0005;
  localparam logic [15:0] REG_SCRATCH = 16'h0006;
  localparam logic [31:0] ID_VALUE = 32'h4950_4501;
  localparam int STATUS_CREDIT_STALL = 0;
  localparam int STATUS_RESULT_WAIT = 1;
  localparam int STATUS_READY = 2;

  // decoder offsets
  localparam int DECODER_ENTRIES = 'h800;
  localparam int DECODER_DROPS = 'h804;
  localparam int DECODER_MALFORMED = 'h808;
  localparam int DECODER_MISSES = 'h80C;

  // bank offsets
  localparam int BANK_DEFINITION = 'h000;
  localparam int BANK_QUOTE_BID = 'h100;
  localparam int BANK_QUOTE_ASK = 'h200;
  localparam int BANK_IMPLIED_BID = 'h300;
  localparam int BANK_IMPLIED_ASK = 'h400;
  localparam int BANK_VALID = 'h500;
  localparam int BANK_UPDATES = 'h580;
  localparam int BANK_RESULTS = 'h581;
  localparam int BANK_OVERFLOWS = 'h582;

  // message format
  localparam int PACKET_HEADER_BYTES = 12;
  localparam int MESSAGE_HEADER_BYTES = 10;
  localparam int GROUP_HEADER_BYTES = 5;
  localparam int TEMPLATE_BOOK_REFRESH = 46;
  localparam int ENTRY_BYTES = 24;
  localparam byte unsigned TYPE_BID = 8'h30;
  localparam byte unsigned TYPE_OFFER = 8'h31;

  // ranges
  localparam longint PRICE_MIN = -(64'sd1 <<< 39);
  localparam longint PRICE_MAX = (64'sd1 <<< 39) - 1;
  localparam longint QTY_MAX = (64'sd1 <<< 24) - 1;

  localparam int SIDE_BID = 0;
  localparam int SIDE_ASK = 1;
  localparam int HISTORY_DEPTH = 64;

  typedef struct {
    bit valid;
    longint price;
    longint qty;
  } record_t;

  typedef struct {
    longint price;
    longint unsigned quantity;
    int unsigned security_id;
    int unsigned report_sequence;
    byte unsigned level;
    byte unsigned action;
    byte unsigned entry_type;
  } book_entry_t;

  typedef enum int {
    EVENT_ENTRY,
    EVENT_DROP,
    EVENT_MALFORMED
  } event_kind_e;

  // something the decoder does once a given byte of the frame has arrived
  typedef struct {
    int offset;
    event_kind_e kind;
    book_entry_t entry;
  } frame_event_t;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_OVERFLOW,
    OUTCOME_PUBLISH
  } outcome_kind_e;

  typedef struct {
    outcome_kind_e kind;
    longint price;
    longint qty;
  } outcome_t;

  typedef struct {
    longint timestamp;
    int bank;
    int index;
    int side;
    longint price;
    longint qty;
    int spread_bank;
    int spread_index;
    int unsigned sequence_number;
    int unsigned top_bits;
  } result_t;

  // hashing

  function automatic byte unsigned way_polynomial(int way);
    case (way)
      0: return 8'h07;
      1: return 8'h1D;
      2: return 8'h2F;
      default: return 8'h9B;
    endcase
  endfunction

  function automatic byte unsigned crc8(int unsigned id, byte unsigned polynomial);
    byte unsigned crc;
    crc = 0;
    for (int i = 0; i < 4; i++) begin
      crc = crc ^ byte'(id >> (8 * i));
      for (int b = 0; b < 8; b++) begin
        if (crc[7])
          crc = byte'(crc << 1) ^ polynomial;
        else
          crc = byte'(crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic int hash_set(int unsigned id, int way);
    return int'(crc8(id, way_polynomial(way)));
  endfunction

  function automatic logic [63:0] hash_word(int unsigned id, int bank, int index);
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[32:1] = id;
    word[34:33] = bank[1:0];
    word[41:35] = index[6:0];
    return word;
  endfunction

  // definitions

  function automatic logic [63:0] spread_definition(int leg_a, int leg_b, int ratio_a, int ratio_b);
    logic [63:0] word;
    word = '0;
    word[63] = 1'b1;
    word[6:0] = leg_a[6:0];
    word[13:7] = leg_b[6:0];
    word[15:14] = ratio_a[1:0];
    word[17:16] = ratio_b[1:0];
    return word;
  endfunction

  // adds one dependent spread to an outright's word
  function automatic logic [63:0] outright_add_slot(logic [63:0] word, int spread, int other_leg, bit is_leg_b);
    int slot;
    slot = int'(word[2:0]);
    word[15*slot+3 +: 7] = spread[6:0];
    word[15*slot+10 +: 7] = other_leg[6:0];
    word[15*slot+17] = is_leg_b;
    word[2:0] = 3'(slot + 1);
    return word;
  endfunction

  function automatic logic [63:0] record_word(longint price, longint qty);
    logic [63:0] word;
    word[39:0] = price[39:0];
    word[63:40] = qty[23:0];
    return word;
  endfunction

  function automatic longint sign_extend_price(logic [39:0] price);
    return longint'(signed'(price));
  endfunction

  // implied arithmetic

  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint ceil_shift(longint value, int shift);
    return (value + ((64'sd1 <<< shift) - 1)) >>> shift;
  endfunction

  // Implied price of leg A (target_leg_b = 0) or leg B on one side, from the
  // spread record and the other leg's record the row uses.
  function automatic outcome_t implied_outcome(bit target_leg_b, int side, int ratio_a, int ratio_b,
                                               record_t spread, record_t leg);
    outcome_t outcome;
    longint sum;
    longint qty;

    outcome.kind = OUTCOME_NONE;
    outcome.price = 0;
    outcome.qty = 0;
    if (!spread.valid || !leg.valid)
      return outcome;

    if (!target_leg_b) begin
      sum = spread.price + (leg.price <<< ratio_b);
      outcome.price = (side == SIDE_BID) ? floor_shift(sum, ratio_a) : ceil_shift(sum, ratio_a);
      qty = leg.qty >> ratio_b;
      if (spread.qty < qty)
        qty = spread.qty;
      qty = qty << ratio_a;
    end else begin
      sum = (leg.price <<< ratio_a) - spread.price;
      outcome.price = (side == SIDE_BID) ? floor_shift(sum, ratio_b) : ceil_shift(sum, ratio_b);
      qty = leg.qty >> ratio_a;
      if (spread.qty < qty)
        qty = spread.qty;
      qty = qty << ratio_b;
    end

    if (qty > QTY_MAX)
      qty = QTY_MAX;
    outcome.qty = qty;
    if (outcome.price < PRICE_MIN || outcome.price > PRICE_MAX)
      outcome.kind = OUTCOME_OVERFLOW;
    else
      outcome.kind = OUTCOME_PUBLISH;
    return outcome;
  endfunction

  function automatic result_t decode_result(logic [RESULT_W-1:0] word);
    result_t result;
    result.timestamp = longint'(word[RES_TIME_LSB +: TIME_W]);
    result.bank = int'(word[RES_BANK_LSB +: BANK_W]);
    result.index = int'(word[RES_INDEX_LSB +: INDEX_W]);
    result.side = int'(word[RES_SIDE_BIT]);
    result.price = sign_extend_price(word[RES_PRICE_LSB +: PRICE_W]);
    result.qty = longint'(word[RES_QTY_LSB +: QTY_W]);
    result.spread_bank = int'(word[RES_SPREAD_BANK_LSB +: BANK_W]);
    result.spread_index = int'(word[RES_SPREAD_INDEX_LSB +: INDEX_W]);
    result.sequence_number = word[RES_SEQ_LSB +: SEQ_W];
    result.top_bits = int'(word[RESULT_W-1:RES_SEQ_LSB+SEQ_W]);
    return result;
  endfunction

  function automatic string side_name(int side);
    return (side == SIDE_BID) ? "bid" : "ask";
  endfunction

  function automatic book_entry_t make_entry(int unsigned id, int side, int action, longint price, longint qty);
    book_entry_t entry;
    entry.price = price;
    entry.quantity = longint'(qty);
    entry.security_id = id;
    entry.report_sequence = $urandom;
    entry.level = 1;
    entry.action = byte'(action);
    entry.entry_type = (side == SIDE_BID) ? TYPE_BID : TYPE_OFFER;
    return entry;
  endfunction

  // One frame of a channel, built byte by byte.
  class Packet;
    byte unsigned bytes[$];
    frame_event_t events[$];
    int unsigned beat_not_before[$];

    function void put(longint unsigned value, int size);
      for (int i = 0; i < size; i++)
        bytes.push_back(byte'(value >> (8 * i)));
    endfunction

    function void header();
      put($urandom, 4);
      put({$urandom, $urandom}, 8);
    endfunction

    function void put_entry(book_entry_t entry, int entry_length);
      put(longint'(entry.price), 8);
      put(entry.quantity, 4);
      put(entry.security_id, 4);
      put(entry.report_sequence, 4);
      put(entry.level, 1);
      put(entry.action, 1);
      put(entry.entry_type, 1);
      for (int i = 23; i < entry_length; i++)
        put($urandom, 1);
    endfunction

    // Book refresh. A size or count of -1 takes the value the entries give.
    function void book_refresh(book_entry_t entries[$], int block_length = 0, int entry_length = ENTRY_BYTES,
                               int tail = 0, int size = -1, int count = -1);
      int natural_size;
      natural_size = MESSAGE_HEADER_BYTES + block_length + GROUP_HEADER_BYTES + entries.size() * entry_length + tail;
      put((size < 0) ? natural_size : size, 2);
      put(block_length, 2);
      put(TEMPLATE_BOOK_REFRESH, 2);
      put($urandom, 2);
      put($urandom, 2);
      for (int i = 0; i < block_length; i++)
        put($urandom, 1);
      put(entry_length, 2);
      put((count < 0) ? entries.size() : count, 1);
      put($urandom, 2);
      foreach (entries[i])
        put_entry(entries[i], entry_length);
      for (int i = 0; i < tail; i++)
        put($urandom, 1);
    endfunction

    // Message of another template, filled with noise that may look like entries.
    function void other_message(int template_id, int size);
      put(size, 2);
      put($urandom_range(0, 40), 2);
      put(template_id, 2);
      put($urandom, 2);
      put($urandom, 2);
      for (int i = MESSAGE_HEADER_BYTES; i < size; i++)
        put($urandom, 1);
    endfunction

    function int beats();
      return (bytes.size() + 7) / 8;
    endfunction

    function void truncate(int length);
      while (bytes.size() > length)
        void'(bytes.pop_back());
    endfunction
  endclass

  function automatic int unsigned read_field(ref byte unsigned bytes[$], input int offset, input int size);
    int unsigned value;
    value = 0;
    for (int i = 0; i < size; i++)
      value = value | (int'(bytes[offset + i]) << (8 * i));
    return value;
  endfunction

  function automatic book_entry_t read_entry(ref byte unsigned bytes[$], input int offset);
    book_entry_t entry;
    longint unsigned price;
    price = 0;
    for (int i = 0; i < 8; i++)
      price = price | (longint'(bytes[offset + i]) << (8 * i));
    entry.price = longint'(price);
    entry.quantity = longint'(read_field(bytes, offset + 8, 4));
    entry.security_id = read_field(bytes, offset + 12, 4);
    entry.report_sequence = read_field(bytes, offset + 16, 4);
    entry.level = bytes[offset + 20];
    entry.action = bytes[offset + 21];
    entry.entry_type = bytes[offset + 22];
    return entry;
  endfunction

  // Walk a frame as the decoder must and list what it yields, each at the
  // byte whose arrival completes it.
  function automatic void parse_frame(Packet packet);
    int length;
    int position;
    int size;
    int block_length;
    int entry_length;
    int count;
    int first;
    int template_id;
    frame_event_t event_item;
    bit fault;

    packet.events.delete();
    length = packet.bytes.size();
    if (length < PACKET_HEADER_BYTES) begin
      event_item.offset = length - 1;
      event_item.kind = EVENT_MALFORMED;
      packet.events.push_back(event_item);
      return;
    end

    position = PACKET_HEADER_BYTES;
    while (position < length) begin
      event_item.kind = EVENT_MALFORMED;
      event_item.offset = length - 1;
      if (position + 2 > length) begin
        packet.events.push_back(event_item);
        return;
      end
      size = read_field(packet.bytes, position, 2);
      if (size < MESSAGE_HEADER_BYTES) begin
        packet.events.push_back(event_item);
        return;
      end
      if (position + MESSAGE_HEADER_BYTES > length) begin
        packet.events.push_back(event_item);
        return;
      end

      fault = (position + size > length);
      template_id = read_field(packet.bytes, position + 4, 2);
      if (template_id == TEMPLATE_BOOK_REFRESH) begin
        block_length = read_field(packet.bytes, position + 2, 2);
        first = position + MESSAGE_HEADER_BYTES + block_length + GROUP_HEADER_BYTES;
        if (first > length || first > position + size) begin
          fault = 1;
        end else begin
          entry_length = read_field(packet.bytes, position + MESSAGE_HEADER_BYTES + block_length, 2);
          count = read_field(packet.bytes, position + MESSAGE_HEADER_BYTES + block_length + 2, 1);
          if (entry_length < ENTRY_BYTES) begin
            fault = 1;
          end else begin
            for (int k = 0; k < count; k++) begin
              int start;
              start = first + k * entry_length;
              if (start + entry_length > position + size || start + entry_length > length) begin
                fault = 1;
                break;
              end
              event_item.entry = read_entry(packet.bytes, start);
              event_item.offset = start + entry_length - 1;
              if (event_item.entry.level != 1)
                continue;
              if (event_item.entry.entry_type != TYPE_BID && event_item.entry.entry_type != TYPE_OFFER)
                continue;
              if (event_item.entry.price < PRICE_MIN || event_item.entry.price > PRICE_MAX ||
                  event_item.entry.quantity > longint'(QTY_MAX) || event_item.entry.action > 2)
                event_item.kind = EVENT_DROP;
              else
                event_item.kind = EVENT_ENTRY;
              packet.events.push_back(event_item);
            end
          end
        end
      end

      if (fault) begin
        event_item.kind = EVENT_MALFORMED;
        event_item.offset = (position + size > length) ? length - 1 : position + size - 1;
        packet.events.push_back(event_item);
      end
      if (position + size > length)
        return;
      position = position + size;
    end
  endfunction

  // Successive values of one book record, each with the update that made it.
  class RecordHistory;
    longint serial[$];
    longint cycle[$];
    record_t value[$];

    function new();
      record_t empty;
      empty.valid = 0;
      empty.price = 0;
      empty.qty = 0;
      push(0, 0, empty);
    endfunction

    function void push(longint update_serial, longint update_cycle, record_t record);
      serial.push_back(update_serial);
      cycle.push_back(update_cycle);
      value.push_back(record);
      if (value.size() > HISTORY_DEPTH) begin
        void'(serial.pop_front());
        void'(cycle.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function record_t at(longint update_serial);
      record_t record;
      record = value[0];
      foreach (value[i])
        if (serial[i] <= update_serial)
          record = value[i];
      return record;
    endfunction

    function record_t current();
      return value[value.size() - 1];
    endfunction
  endclass

  // One entry that reached a bank.
  class EntryRecord;
    int id;
    int channel;
    int bank;
    int index;
    int side;
    int action;
    longint price;
    longint qty;
    longint serial;
    longint accept_cycle;
    longint timestamp_low;
    longint timestamp;
    bit timestamp_known;
    int schedule_offset;
    bit scheduled;
    int recomputes;
    int results_seen;
    longint first_result_cycle;
  endclass

  // One recompute dispatched by an update, in dispatch order.
  class Recompute;
    EntryRecord entry;
    int bank;
    int implied_index;
    int implied_side;
    int spread_index;
    bit target_leg_b;
    int ratio_a;
    int ratio_b;
    int spread_key;
    int leg_key;
    bit known_skippable;

    function string describe();
      string text;
      text = $sformatf("bank %0d implied %0d %s from spread %0d", bank, implied_index, side_name(implied_side),
                       spread_index);
      return {text, $sformatf(" (entry %0d on channel %0d: index %0d %s action %0d price %0d qty %0d)", entry.id,
                              entry.channel, entry.index, side_name(entry.side), entry.action, entry.price,
                              entry.qty)};
    endfunction
  endclass

  // Book, tables and counters of the whole engine.
  class Engine;
    logic [63:0] hash[4][256];
    logic [63:0] definition[4][128];
    record_t book[4][128][2];
    bit quote_price_known[4][128][2];
    bit quote_qty_known[4][128][2];
    RecordHistory history[int];
    logic [63:0] implied_word[4][128][2];
    bit implied_known[4][128][2];

    int unsigned entries[4];
    int unsigned drops[4];
    int unsigned malformed[4];
    int unsigned misses;
    int unsigned entry_count;
    int unsigned bank_updates[4];
    int unsigned bank_clears[4];
    int unsigned bank_overflows[4];
    int unsigned bank_results[4];
    longint serial;
    int entry_ids;

    // revision B drops implied prices of quantity 0 and has RESULT_WAIT
    bit revision_b;

    function new();
      reset();
    endfunction

    function void reset();
      record_t empty;
      empty.valid = 0;
      empty.price = 0;
      empty.qty = 0;
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 256; s++)
          hash[b][s] = '0;
        for (int i = 0; i < 128; i++) begin
          definition[b][i] = '0;
          for (int side = 0; side < 2; side++) begin
            book[b][i][side] = empty;
            quote_price_known[b][i][side] = 1;
            quote_qty_known[b][i][side] = 1;
            implied_word[b][i][side] = '0;
            implied_known[b][i][side] = 1;
          end
        end
        entries[b] = 0;
        drops[b] = 0;
        malformed[b] = 0;
        bank_updates[b] = 0;
        bank_clears[b] = 0;
        bank_overflows[b] = 0;
        bank_results[b] = 0;
      end
      history.delete();
      misses = 0;
      entry_count = 0;
      serial = 0;
    endfunction

    static function int key(int bank, int index, int side);
      return bank * 256 + index * 2 + side;
    endfunction

    function RecordHistory history_of(int record_key);
      if (!history.exists(record_key))
        history[record_key] = new();
      return history[record_key];
    endfunction

    function bit lookup(int unsigned id, output int bank, output int index);
      for (int way = 0; way < 4; way++) begin
        logic [63:0] word;
        word = hash[way][hash_set(id, way)];
        if (word[0] && word[32:1] == id) begin
          bank = int'(word[34:33]);
          index = int'(word[41:35]);
          return 1;
        end
      end
      bank = 0;
      index = 0;
      return 0;
    endfunction

    // first way with a free set for this ID, or -1
    function int free_way(int unsigned id);
      for (int way = 0; way < 4; way++)
        if (!hash[way][hash_set(id, way)][0])
          return way;
      return -1;
    endfunction

    function void set_record(int bank, int index, int side, record_t record, longint cycle);
      book[bank][index][side] = record;
      history_of(key(bank, index, side)).push(serial, cycle, record);
    endfunction

    // Apply one entry that passed the filters; recomputes are appended to the queue.
    function EntryRecord apply_entry(int channel, book_entry_t entry, longint cycle, ref Recompute recomputes[$]);
      EntryRecord record;
      int bank;
      int index;
      int side;
      record_t old_value;
      record_t new_value;
      logic [63:0] word;

      entries[channel]++;
      if (!lookup(entry.security_id, bank, index)) begin
        misses++;
        return null;
      end

      entry_count++;
      serial++;
      side = (entry.entry_type == TYPE_OFFER) ? SIDE_ASK : SIDE_BID;
      bank_updates[bank]++;

      record = new();
      record.id = entry_ids++;
      record.channel = channel;
      record.bank = bank;
      record.index = index;
      record.side = side;
      record.action = entry.action;
      record.price = entry.price;
      record.qty = longint'(entry.quantity);
      record.serial = serial;
      record.accept_cycle = cycle;
      record.timestamp_known = 0;
      record.scheduled = 0;
      record.results_seen = 0;

      old_value = book[bank][index][side];
      new_value = old_value;
      if (entry.action == 2) begin
        if (old_value.valid && old_value.price == entry.price) begin
          new_value.valid = 0;
          quote_qty_known[bank][index][side] = 0;
        end
      end else begin
        new_value.valid = 1;
        new_value.price = entry.price;
        new_value.qty = longint'(entry.quantity);
        quote_price_known[bank][index][side] = 1;
        quote_qty_known[bank][index][side] = 1;
      end
      set_record(bank, index, side, new_value, cycle);

      word = definition[bank][index];
      if (word[63]) begin
        Recompute first;
        Recompute second;
        int leg_a;
        int leg_b;
        leg_a = int'(word[6:0]);
        leg_b = int'(word[13:7]);

        first = new();
        first.entry = record;
        first.bank = bank;
        first.implied_index = leg_a;
        first.implied_side = side;
        first.spread_index = index;
        first.target_leg_b = 0;
        first.ratio_a = int'(word[15:14]);
        first.ratio_b = int'(word[17:16]);
        first.spread_key = key(bank, index, side);
        first.leg_key = key(bank, leg_b, side);
        recomputes.push_back(first);

        second = new();
        second.entry = record;
        second.bank = bank;
        second.implied_index = leg_b;
        second.implied_side = 1 - side;
        second.spread_index = index;
        second.target_leg_b = 1;
        second.ratio_a = first.ratio_a;
        second.ratio_b = first.ratio_b;
        second.spread_key = first.spread_key;
        second.leg_key = key(bank, leg_a, 1 - side);
        recomputes.push_back(second);
      end else begin
        int count;
        count = int'(word[2:0]);
        for (int k = 0; k < count && k < 4; k++) begin
          Recompute item;
          logic [63:0] spread_word;
          int spread;
          int other;
          bit is_leg_b;
          spread = int'(word[15*k+3 +: 7]);
          other = int'(word[15*k+10 +: 7]);
          is_leg_b = word[15*k+17];
          spread_word = definition[bank][spread];

          item = new();
          item.entry = record;
          item.bank = bank;
          item.implied_index = other;
          item.implied_side = side;
          item.spread_index = spread;
          item.target_leg_b = !is_leg_b;
          item.ratio_a = int'(spread_word[15:14]);
          item.ratio_b = int'(spread_word[17:16]);
          item.spread_key = is_leg_b ? key(bank, spread, side) : key(bank, spread, 1 - side);
          item.leg_key = key(bank, index, side);
          recomputes.push_back(item);
        end
      end

      foreach (recomputes[i])
        if (recomputes[i].entry == record && outcome_at(recomputes[i], serial).kind == OUTCOME_OVERFLOW)
          bank_overflows[bank]++;
      record.recomputes = recomputes.size();
      return record;
    endfunction

    function void clear_index(int bank, int index, longint cycle);
      record_t record;
      serial++;
      bank_clears[bank]++;
      for (int side = 0; side < 2; side++) begin
        record = book[bank][index][side];
        record.valid = 0;
        set_record(bank, index, side, record, cycle);
      end
    endfunction

    // A price out of range still counts as an overflow in revision B, whatever its quantity.
    function outcome_t outcome_of(Recompute item, record_t spread, record_t leg);
      outcome_t outcome;
      outcome = implied_outcome(item.target_leg_b, item.implied_side, item.ratio_a, item.ratio_b, spread, leg);
      if (revision_b && outcome.kind == OUTCOME_PUBLISH && outcome.qty == 0)
        outcome.kind = OUTCOME_NONE;
      return outcome;
    endfunction

    function outcome_t outcome_at(Recompute item, longint at_serial);
      return outcome_of(item, history_of(item.spread_key).at(at_serial), history_of(item.leg_key).at(at_serial));
    endfunction

    // Outcomes of a recompute for every book state from its dispatch up to
    // the last update that could have reached the bank by the given cycle.
    function void candidates(Recompute item, longint latest_cycle, ref outcome_t outcomes[$]);
      RecordHistory spread_history;
      RecordHistory leg_history;
      longint points[$];

      outcomes.delete();
      spread_history = history_of(item.spread_key);
      leg_history = history_of(item.leg_key);
      points.push_back(item.entry.serial);
      foreach (spread_history.serial[i])
        if (spread_history.serial[i] > item.entry.serial && spread_history.cycle[i] <= latest_cycle)
          points.push_back(spread_history.serial[i]);
      foreach (leg_history.serial[i])
        if (leg_history.serial[i] > item.entry.serial && leg_history.cycle[i] <= latest_cycle)
          points.push_back(leg_history.serial[i]);
      foreach (points[i])
        outcomes.push_back(outcome_of(item, spread_history.at(points[i]), leg_history.at(points[i])));
    endfunction

    function logic [63:0] quote_word(int bank, int index, int side);
      return record_word(book[bank][index][side].price, book[bank][index][side].qty);
    endfunction

    function logic [63:0] quote_mask(int bank, int index, int side);
      logic [63:0] mask;
      mask = '0;
      if (quote_price_known[bank][index][side])
        mask[39:0] = '1;
      if (quote_qty_known[bank][index][side])
        mask[63:40] = '1;
      return mask;
    endfunction

    function logic [1:0] valid_bits(int bank, int index);
      return {book[bank][index][SIDE_ASK].valid, book[bank][index][SIDE_BID].valid};
    endfunction

    function void note_result(result_t result);
      implied_word[result.bank][result.index][result.side] = record_word(result.price, result.qty);
      implied_known[result.bank][result.index][result.side] = 1;
      bank_results[result.bank]++;
    endfunction
  endclass

endpackage
