package ppe_model;

  // first beat fields
  localparam int LENGTH_LSB  = 128;
  localparam int PROFILE_LSB = 144;
  localparam int COLOR_LSB   = 148;
  localparam int PACKETS_LSB = 150;
  localparam int BYTES_LSB   = 174;

  localparam int LATENCY  = 12;
  localparam int FLOWS    = 1024;
  localparam int PROFILES = 16;

  localparam logic [1:0] GREEN     = 2'd0;
  localparam logic [1:0] YELLOW    = 2'd1;
  localparam logic [1:0] RED       = 2'd2;
  localparam logic [1:0] UNMETERED = 2'd3;

  localparam logic [255:0] MERGED_BITS = {42'b0, {66{1'b1}}, 148'b0};

  localparam longint LEVEL_FULL = 64'h7ff_ffff;

  // release rules, from the bench defines of the design file
`ifdef PPE_RULES
  localparam int RULES = `PPE_RULES;
`else
  localparam int RULES = 0;
`endif

  // Release 2.3 holds a rate of zero to no refill and reads the revision word at statistic 3. Releases
  // 1.1 and 2.2 fill the bucket at any rate after 2^31 ticks and read zero there.
  localparam bit RATE_ZERO_REFILLS = RULES != 23;
  localparam logic [63:0] REVISION_WORD = RULES == 23 ? 64'h0000_0203 : 64'h0;

  function automatic bit rules_known();
    return RULES inside {11, 23};
  endfunction

  // ring operations and status codes
  localparam logic [3:0] OP_NOP           = 4'd0;
  localparam logic [3:0] OP_PROFILE_WRITE = 4'd1;
  localparam logic [3:0] OP_PROFILE_READ  = 4'd2;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd3;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd4;
  localparam logic [3:0] OP_STATS_READ    = 4'd5;
  localparam logic [3:0] OP_STATUS        = 4'd8;
  localparam logic [3:0] OP_RESULT        = 4'd9;

  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_BUSY    = 4'd1;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd2;

  // profile fields as written over the ring
  localparam logic [63:0] PROFILE_MASK = {1'b1, 9'b0, 54'h3f_ffff_ffff_ffff};

  function automatic bit is_command(logic [3:0] op);
    return op inside {OP_PROFILE_WRITE, OP_PROFILE_READ, OP_COUNTER_READ, OP_COUNTER_CLEAR, OP_STATS_READ};
  endfunction

  function automatic bit is_known(logic [3:0] op);
    return is_command(op) || op inside {OP_NOP, OP_STATUS, OP_RESULT};
  endfunction

  function automatic logic [31:0] ring_header(bit reply, logic [2:0] hop, logic [3:0] op, logic [3:0] status, logic [9:0] index);
    return {reply, hop, op, status, 10'b0, index};
  endfunction

  function automatic logic [9:0] flow_index(logic [127:0] key);
    logic [9:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 127; i >= 0; i--) begin
      feedback = crc[9] ^ key[i];
      crc = {crc[8:0], 1'b0} ^ (feedback ? 10'h233 : 10'h000);
    end
    return crc;
  endfunction

  function automatic logic [63:0] profile_word(bit meter, int unsigned rate, int unsigned committed, int unsigned excess);
    logic [63:0] word;
    word = '0;
    word[15:0] = rate[15:0];
    word[34:16] = committed[18:0];
    word[53:35] = excess[18:0];
    word[63] = meter;
    return word;
  endfunction

  // one policer step in 1/256-byte units
  function automatic void police(input logic [63:0] profile, input longint level, input logic [31:0] last_time,
                                 input logic [31:0] now, input int unsigned length,
                                 output longint new_level, output logic [1:0] color);
    longint committed;
    longint excess;
    longint charge;
    longint avail;
    longint refill;
    logic [31:0] elapsed;
    committed = longint'(profile[34:16]) <<< 8;
    excess = longint'(profile[53:35]) <<< 8;
    charge = longint'(length) <<< 8;
    elapsed = now - last_time;
    if (elapsed[31] && (profile[15:0] != 0 || RATE_ZERO_REFILLS)) begin
      avail = committed;
    end else begin
      refill = longint'(elapsed) * longint'(profile[15:0]);
      avail = level + refill;
      if (avail > committed) avail = committed;
    end
    if (avail - charge >= 0) begin
      color = GREEN;
      new_level = avail - charge;
    end else if (avail - charge >= -excess) begin
      color = YELLOW;
      new_level = avail - charge;
    end else begin
      color = RED;
      new_level = avail;
    end
  endfunction

  function automatic logic [255:0] merge(logic [255:0] beat, logic [1:0] color, logic [23:0] packets, logic [39:0] bytes);
    logic [255:0] merged;
    merged = beat;
    merged[COLOR_LSB +: 2] = color;
    merged[PACKETS_LSB +: 24] = packets;
    merged[BYTES_LSB +: 40] = bytes;
    return merged;
  endfunction

  function automatic string describe(logic [255:0] beat);
    return $sformatf("color %0d packets %0d bytes %0d", beat[COLOR_LSB +: 2], beat[PACKETS_LSB +: 24], beat[BYTES_LSB +: 40]);
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus
  class ppe_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  typedef enum int {
    INIT_DONE,
    PROFILE_WRITE,
    COUNTER_CLEAR,
    COUNTER_READ,
    PROFILE_READ,
    STATS_READ
  } event_kind_t;

  // a ring command or the end of initialization, which takes effect at one free point in context order
  class model_event;
    int id;
    event_kind_t kind;
    logic [9:0] index;
    logic [63:0] data;
    string name;
    bit optional;
    bit closed;
    logic [63:0] allowed [$];

    function new(event_kind_t kind, logic [9:0] index, logic [63:0] data, string name);
      this.kind = kind;
      this.index = index;
      this.data = data;
      this.name = name;
      optional = 0;
      closed = 0;
    endfunction

    function bit changes_state();
      return kind inside {INIT_DONE, PROFILE_WRITE, COUNTER_CLEAR};
    endfunction

    function bit is_read();
      return kind inside {COUNTER_READ, PROFILE_READ, STATS_READ};
    endfunction

    function void allow(logic [63:0] value);
      foreach (allowed[i]) begin
        if (allowed[i] == value) return;
      end
      allowed.push_back(value);
    endfunction

    function bit allows(logic [63:0] value);
      foreach (allowed[i]) begin
        if (allowed[i] === value) return 1;
      end
      return 0;
    endfunction

    function string allowed_text();
      string text;
      text = "";
      foreach (allowed[i]) begin
        if (i == 8) begin
          text = {text, " ..."};
          break;
        end
        text = {text, $sformatf(" %h", allowed[i])};
      end
      return text;
    endfunction
  endclass

  // one consistent history of the block's state
  class model_state;
    logic [63:0] counter [FLOWS];
    longint level [FLOWS];
    logic [31:0] last_time [FLOWS];
    logic [63:0] profile [PROFILES];
    bit metered;
    int unsigned accepted;
    int unsigned malformed;
    int unsigned unmetered;
    bit applied [int];
    logic [63:0] signature;
    logic [63:0] applied_signature;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < FLOWS; i++) begin
        counter[i] = '0;
        level[i] = LEVEL_FULL;
        last_time[i] = '0;
      end
      for (int i = 0; i < PROFILES; i++) begin
        profile[i] = '0;
      end
      metered = 0;
      accepted = 0;
      malformed = 0;
      unmetered = 0;
      applied.delete();
      signature = '0;
      applied_signature = '0;
    endfunction

    // Equal states have equal signatures, which are kept up to date on every write, so that
    // histories that have come together again can be merged.
    function logic [63:0] mix(logic [63:0] value);
      value ^= value >> 33;
      value *= 64'hff51_afd7_ed55_8ccd;
      value ^= value >> 33;
      value *= 64'hc4ce_b9fe_1a85_ec53;
      value ^= value >> 33;
      return value;
    endfunction

    function void touch(int table_number, int index, logic [63:0] old_value, logic [63:0] new_value);
      logic [63:0] place;
      place = mix({32'(table_number), 32'(index)});
      signature ^= mix(place ^ old_value) ^ mix(place ^ new_value);
    endfunction

    function logic [63:0] key();
      return signature ^ applied_signature ^ mix({accepted, malformed}) ^ mix({unmetered, 31'b0, metered});
    endfunction

    function void forget(int id);
      if (applied.exists(id)) begin
        applied.delete(id);
        applied_signature ^= mix(64'(id) + 64'h5555);
      end
    endfunction

    function model_state copy();
      model_state other;
      other = new();
      other.counter = counter;
      other.level = level;
      other.last_time = last_time;
      other.profile = profile;
      other.metered = metered;
      other.accepted = accepted;
      other.malformed = malformed;
      other.unmetered = unmetered;
      other.applied = applied;
      other.signature = signature;
      other.applied_signature = applied_signature;
      return other;
    endfunction

    function logic [63:0] statistic(logic [9:0] index);
      case (index)
        10'd0: return {32'b0, accepted};
        10'd1: return {32'b0, malformed};
        10'd2: return {32'b0, unmetered};
        10'd3: return REVISION_WORD;
        default: return '0;
      endcase
    endfunction

    function logic [63:0] read_value(model_event read);
      case (read.kind)
        COUNTER_READ: return counter[read.index];
        PROFILE_READ: return profile[read.index[3:0]];
        default: return statistic(read.index);
      endcase
    endfunction

    function void apply(model_event change);
      case (change.kind)
        INIT_DONE: metered = 1;
        PROFILE_WRITE: begin
          touch(3, change.index[3:0], profile[change.index[3:0]], change.data & PROFILE_MASK);
          profile[change.index[3:0]] = change.data & PROFILE_MASK;
        end
        COUNTER_CLEAR: begin
          touch(0, change.index, counter[change.index], '0);
          counter[change.index] = '0;
        end
        default: ;
      endcase
      applied[change.id] = 1;
      applied_signature ^= mix(64'(change.id) + 64'h5555);
    endfunction

    // an entry placed in a bank before any traffic
    function void preload(bit policer, int index, logic [63:0] word);
      longint preloaded_level;
      if (!policer) begin
        touch(0, index, counter[index], word);
        counter[index] = word;
      end else begin
        preloaded_level = longint'(signed'(word[27:0]));
        touch(1, index, level[index], preloaded_level);
        touch(2, index, last_time[index], word[59:28]);
        level[index] = preloaded_level;
        last_time[index] = word[59:28];
      end
    endfunction

    // returns the first beat that the block must send for this context
    function logic [255:0] step(logic [255:0] beat, logic [31:0] now);
      logic [9:0] index;
      logic [23:0] packets;
      logic [39:0] bytes;
      logic [63:0] selected;
      logic [1:0] color;
      longint new_level;
      int unsigned length;
      accepted++;
      if (!metered) begin
        unmetered++;
        return merge(beat, UNMETERED, '0, '0);
      end
      index = flow_index(beat[127:0]);
      length = beat[LENGTH_LSB +: 16];
      packets = counter[index][23:0] + 24'd1;
      bytes = counter[index][63:24] + 40'(length);
      touch(0, index, counter[index], {bytes, packets});
      counter[index] = {bytes, packets};
      selected = profile[beat[PROFILE_LSB +: 4]];
      color = UNMETERED;
      if (selected[63]) begin
        police(selected, level[index], last_time[index], now, length, new_level, color);
        touch(1, index, level[index], new_level);
        touch(2, index, last_time[index], now);
        level[index] = new_level;
        last_time[index] = now;
      end
      return merge(beat, color, packets, bytes);
    endfunction
  endclass

  // Every open event forks a history at each context that it could change, and the observed output
  // prunes the histories. A history where an event is applied at a point that no context can see is
  // equal to one where it is applied later, so forks are made only at such contexts.
  class ppe_reference;
    model_state histories [$];
    model_event open_events [$];
    int next_id;
    int most_histories;

    function new();
      model_state first;
      first = new();
      histories.push_back(first);
      next_id = 0;
      most_histories = 1;
    endfunction

    function bit affects(model_event change, logic [255:0] beat);
      case (change.kind)
        INIT_DONE: return 1;
        PROFILE_WRITE: return beat[PROFILE_LSB +: 4] == change.index[3:0];
        COUNTER_CLEAR: return flow_index(beat[127:0]) == change.index;
        default: return 0;
      endcase
    endfunction

    function void merge_equal();
      model_state unique_states [logic [63:0]];
      model_state kept [$];
      foreach (histories[h]) begin
        if (!unique_states.exists(histories[h].key())) begin
          unique_states[histories[h].key()] = histories[h];
          kept.push_back(histories[h]);
        end
      end
      histories = kept;
    endfunction

    function void observe();
      foreach (open_events[e]) begin
        if (open_events[e].is_read()) begin
          foreach (histories[h]) open_events[e].allow(histories[h].read_value(open_events[e]));
        end
      end
    endfunction

    function void open(model_event change);
      change.id = next_id;
      next_id++;
      open_events.push_back(change);
      observe();
    endfunction

    // a closed event has taken effect before every later context, unless it is optional
    function void close(model_event change);
      int position;
      if (change.closed) return;
      if (change.changes_state() && !change.optional) begin
        foreach (histories[h]) begin
          if (!histories[h].applied.exists(change.id)) histories[h].apply(change);
        end
      end
      observe();
      position = -1;
      foreach (open_events[e]) begin
        if (open_events[e] == change) position = e;
      end
      if (position >= 0) open_events.delete(position);
      foreach (histories[h]) histories[h].forget(change.id);
      merge_equal();
      change.closed = 1;
    endfunction

    function void preload(bit policer, int index, logic [63:0] word);
      foreach (histories[h]) histories[h].preload(policer, index, word);
      observe();
    endfunction

    function void malformed();
      foreach (histories[h]) histories[h].malformed++;
      observe();
    endfunction

    // After a core reset every history holds the same state, so one is kept. Commands still open
    // are executed again after initialization, and the end of the previous initialization is void.
    function void core_reset();
      model_state kept;
      model_event remaining [$];
      kept = histories[0];
      kept.clear();
      histories.delete();
      histories.push_back(kept);
      foreach (open_events[e]) begin
        if (open_events[e].kind == INIT_DONE) begin
          open_events[e].closed = 1;
        end else begin
          remaining.push_back(open_events[e]);
        end
      end
      open_events = remaining;
      observe();
    endfunction

    // checks one context against every history and keeps those that agree with the block
    function bit check_context(input logic [255:0] beat, input logic [31:0] now, input logic [255:0] observed,
                               output string report);
      model_state candidates [$];
      model_state expanded [$];
      model_state survivors [$];
      model_state forked;
      logic [255:0] expected [$];
      logic [255:0] predicted;
      candidates = histories;
      foreach (open_events[e]) begin
        if (open_events[e].changes_state() && affects(open_events[e], beat)) begin
          expanded.delete();
          foreach (candidates[h]) begin
            if (!candidates[h].applied.exists(open_events[e].id)) begin
              forked = candidates[h].copy();
              forked.apply(open_events[e]);
              expanded.push_back(forked);
            end
            expanded.push_back(candidates[h]);
          end
          candidates = expanded;
        end
      end
      foreach (candidates[h]) begin
        predicted = candidates[h].step(beat, now);
        expected.push_back(predicted);
        if (predicted === observed) survivors.push_back(candidates[h]);
      end
      if (candidates.size() > most_histories) most_histories = candidates.size();
      if (survivors.size() == 0) begin
        report = $sformatf("expected %s, got %s", describe(expected[expected.size() - 1]), describe(observed));
        for (int h = 0; h < expected.size() - 1 && h < 3; h++) begin
          report = {report, $sformatf(" (or %s)", describe(expected[h]))};
        end
        if (((expected[0] ^ observed) & ~MERGED_BITS) != 0) report = {report, ", passed-through bits differ"};
        histories = candidates;
        observe();
        return 0;
      end
      histories = survivors;
      merge_equal();
      observe();
      report = describe(observed);
      return 1;
    endfunction
  endclass

  // input stream in arrival order, as the output side resolves it
  typedef enum int {
    ITEM_CONTEXT,
    ITEM_OPEN,
    ITEM_CLOSE,
    ITEM_RESET,
    ITEM_MALFORMED
  } item_kind_t;

  // a context in flight when the core reset acts must not leave
  typedef enum int {
    FATE_KEEP,
    FATE_DROP
  } fate_t;

  class context_item;
    item_kind_t kind;
    logic [255:0] first;
    logic [255:0] second;
    logic [31:0] time_stamp;
    longint cycle;
    int number;
    fate_t fate;
    model_event change;

    function new(item_kind_t kind);
      this.kind = kind;
      fate = FATE_KEEP;
      change = null;
    endfunction
  endclass

  // known answers, worked by polynomial division and by hand
  function automatic int self_test();
    int failures;
    longint level;
    logic [1:0] color;
    logic [63:0] profile;
    failures = 0;

    // hash
    if (flow_index(128'h0) != 10'h000) failures++;
    if (flow_index(128'h1) != 10'h233) failures++;
    if (flow_index(128'h8000_0000_0000_0000_0000_0000_0000_0000) != 10'h391) failures++;
    if (flow_index(128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210) != 10'h38e) failures++;
    if (flow_index({128{1'b1}}) != 10'h30f) failures++;
    if (flow_index(128'hdead_beef) != 10'h027) failures++;

    // 600-byte frames at one byte a tick
    profile = profile_word(1, 256, 1000, 500);
    police(profile, LEVEL_FULL, 32'd0, 32'd50, 600, level, color);
    if (color != GREEN || level != 400 * 256) failures++;
    police(profile, level, 32'd50, 32'd150, 600, level, color);
    if (color != YELLOW || level != -100 * 256) failures++;
    police(profile, level, 32'd150, 32'd150, 600, level, color);
    if (color != RED || level != -100 * 256) failures++;

    // rate 4 bytes a tick, committed 1000, excess 500
    profile = profile_word(1, 1024, 1000, 500);
    police(profile, LEVEL_FULL, 32'd0, 32'd5, 600, level, color);
    if (color != GREEN || level != 400 * 256) failures++;
    police(profile, 400 * 256, 32'd5, 32'd105, 900, level, color);
    if (color != YELLOW || level != -100 * 256) failures++;
    police(profile, -200 * 256, 32'd0, 32'd0, 400, level, color);
    if (color != RED || level != -200 * 256) failures++;
    police(profile, -200 * 256, 32'd0, 32'h8000_0000, 1000, level, color);
    if (color != GREEN || level != 0) failures++;
    police(profile, 0, 32'hffff_fff0, 32'h0000_0054, 200, level, color);
    if (color != GREEN || level != 200 * 256) failures++;
    police(profile_word(1, 0, 64, 0), 0, 32'd1, 32'h8000_0001, 64, level, color);
    if (color != (RATE_ZERO_REFILLS ? GREEN : RED) || level != 0) failures++;
    police(profile_word(1, 0, 64, 0), 0, 32'd1, 32'h7fff_ffff, 1, level, color);
    if (color != RED || level != 0) failures++;

    // rate 1 from minus the excess burst, elapsed exactly 2^28
    police(profile_word(1, 1, 1000, 500), -500 * 256, 32'd7, 32'h1000_0007, 1000, level, color);
    if (color != GREEN || level != 0) failures++;
    return failures;
  endfunction

endpackage
