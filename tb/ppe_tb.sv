`timescale 1ps/1ps

module ppe_tb;

  import ppe_model::*;

  // A port that falls in cycle a resets the logic from the edge ending cycle a+2, and one that
  // rises in cycle r lets it take the transfer of cycle r+4. Contexts from cycle r+131 on are metered.
  localparam int ASSERT_CYCLES  = 2;
  localparam int RELEASE_CYCLES = 4;
  localparam int METERED_CYCLES = 131;
  localparam int DONE_CYCLES    = 10;
  localparam int ENGINES        = 10;

  localparam int LATENCY_SLACK = 4;
  localparam int MOST_ERRORS   = 20;
  localparam int RING_HALF_PS  = 5000;
  localparam int RING_START_PS = 3217;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  logic         in_start;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_start;
  logic [255:0] out_data;
  logic [31:0]  ts_value;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  redondo_ppe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_data       (out_data),
    .ts_value       (ts_value),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    core_clk = 1'b0;
    forever begin
      #(core_low_ps);
      core_clk = 1'b1;
      #(core_high_ps);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at an offset that no core edge shares. A delay set in ring_delay_ps
  // lengthens the low phase under way once, and ring_rise_ps follows the rising edges.
  time ring_rise_ps;
  int  ring_delay_ps;

  initial begin
    ring_clk = 1'b0;
    ring_rise_ps = RING_START_PS + RING_HALF_PS;
    ring_delay_ps = 0;
    #(RING_START_PS);
    forever begin
      #(RING_HALF_PS);
      if (ring_delay_ps != 0) begin
        #(ring_delay_ps);
        ring_rise_ps += ring_delay_ps;
        ring_delay_ps = 0;
      end
      ring_clk = 1'b1;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
    end
  end

  // bench state
  typedef struct {
    logic         valid;
    logic         start;
    logic [255:0] data;
    bit           set_time;
    logic [31:0]  time_value;
  } beat_t;

  ppe_reference model;
  ppe_random    stimulus;
  ppe_random    filler;
  string        test_name;
  longint       seed;
  bit           judging;
  // +trace prints every context that leaves and every ring read, for comparing two runs; it changes no check
  bit           trace = $test$plusargs("trace");
  int           errors;

  longint core_cycle;
  longint ring_cycle;
  time    core_edge_time;
  time    ring_edge_time;
  time    out_change_time;
  time    out_check_time;
  time    ring_change_time;
  time    ring_check_time;

  beat_t        beats [$];
  logic [31:0]  time_base;
  context_item  items [$];
  logic [255:0] outputs [$];
  int           accepted_number;
  longint       last_context_cycle;

  bit           pair_pending;
  logic [255:0] pair_first;
  logic [31:0]  pair_time;
  longint       pair_cycle;

  bit           core_reset_held;
  longint       core_assert_cycle;
  longint       core_release_cycle;
  int           reset_number;
  model_event   init_event;
  longint       init_cycle;
  longint       first_accepted_offset;

  bit           second_due;
  logic [255:0] second_expected;
  int           second_number;
  int           latency_longest;
  int           latency_shortest;
  longint       contexts_out;
  longint       window_start;
  longint       window_end;
  longint       window_count;

  logic [9:0]   crc_inverse [1024];
  longint       command_cycle;
  bit           done_deadline;

  typedef struct {
    logic [9:0]  index;
    logic [1:0]  color;
    logic [23:0] packets;
    logic [39:0] bytes;
  } limit_step_t;

  limit_step_t  limit_steps [$];
  logic [63:0]  preloaded_counters [int];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= MOST_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void report_group(string name, int errors_before, string detail);
    if (errors == errors_before) begin
      $display("PASS %s: %s", name, detail);
    end else begin
      $display("FAIL %s: %0d errors, %s", name, errors - errors_before, detail);
    end
  endfunction

  // scoreboard input side
  function automatic void push_event(item_kind_t kind, model_event change);
    context_item item;
    item = new(kind);
    item.change = change;
    items.push_back(item);
  endfunction

  function automatic bit core_logic_in_reset(longint cycle);
    if (core_reset_held) return cycle >= core_assert_cycle + ASSERT_CYCLES;
    return cycle < core_release_cycle + RELEASE_CYCLES;
  endfunction

  function automatic void push_context(logic [255:0] first, logic [255:0] second, logic [31:0] stamp, longint cycle);
    context_item item;
    item = new(ITEM_CONTEXT);
    item.first = first;
    item.second = second;
    item.time_stamp = stamp;
    item.cycle = cycle;
    item.number = accepted_number;
    accepted_number++;
    last_context_cycle = cycle;
    if (core_reset_held) item.fate = FATE_DROP;
    items.push_back(item);
  endfunction

  function automatic void push_malformed(longint cycle);
    context_item item;
    item = new(ITEM_MALFORMED);
    item.cycle = cycle;
    items.push_back(item);
  endfunction

  function automatic void sample_inputs();
    if (core_logic_in_reset(core_cycle)) begin
      pair_pending = 0;
    end else if (pair_pending) begin
      pair_pending = 0;
      if (in_valid && !in_start) begin
        push_context(pair_first, in_data, pair_time, pair_cycle);
      end else begin
        push_malformed(pair_cycle);
        if (in_valid) begin
          pair_pending = 1;
          pair_first = in_data;
          pair_time = ts_value;
          pair_cycle = core_cycle;
        end
      end
    end else if (in_valid && in_start) begin
      pair_pending = 1;
      pair_first = in_data;
      pair_time = ts_value;
      pair_cycle = core_cycle;
    end else if (in_valid) begin
      push_malformed(core_cycle);
    end
    if (init_event != null && core_cycle == init_cycle) begin
      push_event(ITEM_OPEN, init_event);
      push_event(ITEM_CLOSE, init_event);
      init_event = null;
    end
  endfunction

  always @(posedge core_clk) begin
    if (judging) sample_inputs();
    core_cycle++;
    core_edge_time = $time;
  end

  // core reset at the port
  always @(negedge core_rst_n) begin
    if (judging) begin
      core_assert_cycle = core_cycle;
      core_reset_held = 1;
      reset_number++;
      foreach (items[i]) begin
        if (items[i].kind == ITEM_CONTEXT && items[i].cycle + LATENCY > core_assert_cycle + ASSERT_CYCLES) items[i].fate = FATE_DROP;
      end
      init_event = null;
      push_event(ITEM_RESET, null);
    end
  end

  always @(posedge core_rst_n) begin
    if (judging) begin
      core_release_cycle = core_cycle;
      core_reset_held = 0;
      first_accepted_offset = -1;
      init_event = new(INIT_DONE, '0, '0, "end of initialization");
      init_cycle = core_release_cycle + METERED_CYCLES;
    end
  end

  // scoreboard output side
  function automatic void apply_item(context_item item);
    case (item.kind)
      ITEM_OPEN: model.open(item.change);
      ITEM_CLOSE: model.close(item.change);
      ITEM_RESET: model.core_reset();
      ITEM_MALFORMED: model.malformed();
      default: ;
    endcase
  endfunction

  function automatic void match(context_item item, longint cycle);
    string report;
    int latency;
    latency = int'(cycle - item.cycle);
    if (latency > latency_longest) latency_longest = latency;
    if (latency < latency_shortest) latency_shortest = latency;
    if (latency != LATENCY) fail($sformatf("context %0d from cycle %0d left after %0d cycles, expected %0d", item.number, item.cycle, latency, LATENCY));
    if (reset_number > 0 && first_accepted_offset < 0 && item.cycle >= core_release_cycle)
      first_accepted_offset = item.cycle - core_release_cycle;
    if (item.fate == FATE_DROP)
      fail($sformatf("R5: context %0d from cycle %0d left although the core reset began in cycle %0d", item.number, item.cycle, core_assert_cycle));
    if (!model.check_context(item.first, item.time_stamp, out_data, report))
      fail($sformatf("context %0d from cycle %0d, flow %h, length %0d, profile %0d: %s", item.number, item.cycle,
                     flow_index(item.first[127:0]), item.first[LENGTH_LSB +: 16], item.first[PROFILE_LSB +: 4], report));
    outputs.push_back(out_data);
    if (trace)
      $display("TRACE out %0d flow %h time %h length %0d profile %0d color %0d packets %0d bytes %0d", item.number,
               flow_index(item.first[127:0]), item.time_stamp, item.first[LENGTH_LSB +: 16], item.first[PROFILE_LSB +: 4],
               out_data[COLOR_LSB +: 2], out_data[PACKETS_LSB +: 24], out_data[BYTES_LSB +: 40]);
    contexts_out++;
    if (cycle >= window_start && cycle < window_end) window_count++;
    second_due = 1;
    second_expected = item.second;
    second_number = item.number;
  endfunction

  function automatic void resolve(longint cycle, bit first_now);
    context_item head;
    longint due;
    while (items.size() > 0) begin
      head = items[0];
      if (head.kind != ITEM_CONTEXT) begin
        apply_item(head);
        void'(items.pop_front());
        continue;
      end
      due = head.cycle + LATENCY;
      if (head.fate == FATE_DROP && cycle >= due) begin
        void'(items.pop_front());
        continue;
      end
      if (first_now) begin
        match(head, cycle);
        void'(items.pop_front());
        return;
      end
      if (cycle < due) return;
      if (cycle > due + LATENCY_SLACK) begin
        fail($sformatf("context %0d from cycle %0d never left", head.number, head.cycle));
        void'(items.pop_front());
        continue;
      end
      return;
    end
    if (first_now) fail($sformatf("first beat in cycle %0d with no context in flight", cycle));
  endfunction

  function automatic void check_outputs();
    bit first_now;
    if ($isunknown({out_valid, out_start})) fail("out_valid or out_start unknown after reset");
    if (out_start && !out_valid) fail($sformatf("out_start high without out_valid in cycle %0d", core_cycle));
    if (out_change_time > out_check_time && out_change_time != core_edge_time)
      fail($sformatf("R5: context output changed at %0t ps, between core clock edges", out_change_time));
    out_check_time = $time;
    first_now = out_valid && out_start;
    if (second_due) begin
      second_due = 0;
      if (!(out_valid && !out_start)) begin
        fail($sformatf("R5: first beat of context %0d left without its second beat", second_number));
      end else if (out_data !== second_expected) begin
        fail($sformatf("second beat of context %0d changed", second_number));
      end
    end else if (out_valid && !out_start) begin
      fail($sformatf("second beat in cycle %0d without a first beat", core_cycle));
    end
    resolve(core_cycle, first_now);
  endfunction

  always @(out_valid, out_start, out_data) out_change_time = $time;

  // context driver
  function automatic void drive_inputs();
    beat_t beat;
    if (beats.size() > 0) begin
      beat = beats.pop_front();
      in_valid = beat.valid;
      in_start = beat.start;
      in_data = beat.data;
      if (beat.set_time) time_base = beat.time_value - 32'(core_cycle);
    end else begin
      in_valid = 1'b0;
      in_start = filler.next() >> 63;
      in_data = filler.wide();
    end
    ts_value = time_base + 32'(core_cycle);
  endfunction

  always @(negedge core_clk) begin
    if (judging) check_outputs();
    drive_inputs();
  end

  // ring monitor
  typedef enum int {
    EXPECT_NONE,
    EXPECT_WORD
  } ring_expect_t;

  ring_expect_t ring_expect;
  logic [31:0]  ring_expect_data;
  logic [31:0]  ring_expect_mask;
  int           ring_position;
  bit           ring_taken;
  logic [3:0]   ring_op;
  bit           ring_reset_held;
  bit           ring_waiting;
  longint       ring_assert_cycle;
  longint       ring_release_cycle;

  function automatic bit ring_logic_in_reset(longint cycle);
    if (ring_reset_held) return cycle >= ring_assert_cycle + ASSERT_CYCLES;
    return cycle < ring_release_cycle + RELEASE_CYCLES;
  endfunction

  // Words are counted within each run of valid words, and every third one is a header. After a ring reset
  // the node passes nothing until it has sampled an idle cycle, and an idle sample at R5 counts.
  function automatic void sample_ring();
    logic [31:0] word;
    ring_expect = EXPECT_NONE;
    ring_expect_mask = '1;
    word = ring_in_data;
    if (ring_logic_in_reset(ring_cycle)) begin
      ring_waiting = 1;
      ring_position = 0;
      return;
    end
    if (!ring_in_valid) begin
      ring_waiting = 0;
      ring_position = 0;
      return;
    end
    if (ring_waiting) return;
    ring_expect = EXPECT_WORD;
    if (ring_position == 0) begin
      ring_op = word[27:24];
      ring_taken = !word[31] && word[30:28] == 3'd0;
      if (word[31]) begin
        ring_expect_data = word;
      end else if (!ring_taken) begin
        ring_expect_data = {word[31], word[30:28] - 3'd1, word[27:0]};
      end else if (is_command(ring_op)) begin
        ring_expect_data = {1'b1, word[30:24], 4'b0, word[19:0]};
        ring_expect_mask = 32'hffef_ffff;
      end else begin
        ring_expect_data = {1'b1, word[30:24], is_known(ring_op) ? STATUS_OK : STATUS_UNKNOWN, word[19:0]};
      end
    end else begin
      ring_expect_data = word;
      if (ring_taken && (ring_op == OP_STATUS || ring_op == OP_RESULT)) ring_expect_mask = '0;
    end
    ring_position = (ring_position + 1) % 3;
  endfunction

  function automatic void check_ring();
    if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after reset");
    if (ring_change_time > ring_check_time && ring_change_time != ring_edge_time)
      fail($sformatf("R5: ring output changed at %0t ps, between ring clock edges", ring_change_time));
    ring_check_time = $time;
    if (ring_expect == EXPECT_NONE) begin
      if (ring_out_valid) fail($sformatf("ring word in ring cycle %0d with no word to pass", ring_cycle));
    end else if (!ring_out_valid) begin
      fail($sformatf("ring word missing in ring cycle %0d", ring_cycle));
    end else if (((ring_out_data ^ ring_expect_data) & ring_expect_mask) != 0) begin
      fail($sformatf("ring word %h in ring cycle %0d, expected %h", ring_out_data, ring_cycle, ring_expect_data));
    end
  endfunction

  always @(posedge ring_clk) begin
    if (judging) sample_ring();
    ring_cycle++;
    ring_edge_time = $time;
  end

  always @(negedge ring_clk) begin
    if (judging) check_ring();
  end

  always @(ring_out_valid, ring_out_data) ring_change_time = $time;

  always @(negedge ring_rst_n) begin
    if (judging) begin
      ring_assert_cycle = ring_cycle;
      ring_reset_held = 1;
    end
  end

  always @(posedge ring_rst_n) begin
    if (judging) begin
      ring_release_cycle = ring_cycle;
      ring_reset_held = 0;
    end
  end

  // keys that hash to a chosen flow index, by linearity of the hash
  function automatic void build_inverse();
    for (int value = 0; value < 1024; value++) begin
      crc_inverse[flow_index(128'(value))] = 10'(value);
    end
  endfunction

  function automatic logic [127:0] key_for(logic [9:0] index);
    logic [117:0] salt;
    salt = {stimulus.next(), stimulus.next()};
    return {salt, crc_inverse[index ^ flow_index({salt, 10'b0})]};
  endfunction

  function automatic logic [127:0] key_avoiding(logic [9:0] index);
    logic [127:0] key;
    key = {stimulus.next(), stimulus.next()};
    while (flow_index(key) == index) key = {stimulus.next(), stimulus.next()};
    return key;
  endfunction

  // context stimulus
  function automatic void queue_context(logic [127:0] key, int length, int profile, int gap);
    beat_t first;
    beat_t second;
    beat_t idle;
    first.valid = 1'b1;
    first.start = 1'b1;
    first.data = stimulus.wide();
    first.data[127:0] = key;
    first.data[LENGTH_LSB +: 16] = 16'(length);
    first.data[PROFILE_LSB +: 4] = 4'(profile);
    first.set_time = 0;
    first.time_value = '0;
    second.valid = 1'b1;
    second.start = 1'b0;
    second.data = stimulus.wide();
    second.set_time = 0;
    second.time_value = '0;
    beats.push_back(first);
    beats.push_back(second);
    idle.valid = 1'b0;
    idle.set_time = 0;
    idle.time_value = '0;
    for (int i = 0; i < gap; i++) begin
      idle.start = stimulus.next() >> 63;
      idle.data = stimulus.wide();
      beats.push_back(idle);
    end
  endfunction

  function automatic void queue_beat(logic valid, logic start, logic [255:0] data);
    beat_t beat;
    beat.valid = valid;
    beat.start = start;
    beat.data = data;
    beat.set_time = 0;
    beat.time_value = '0;
    beats.push_back(beat);
  endfunction

  function automatic logic [255:0] first_beat(logic [127:0] key, int length, int profile);
    logic [255:0] data;
    data = stimulus.wide();
    data[127:0] = key;
    data[LENGTH_LSB +: 16] = 16'(length);
    data[PROFILE_LSB +: 4] = 4'(profile);
    return data;
  endfunction

  // the next queued beat sets the time base, which then counts on from there
  function automatic void queue_time(logic [31:0] value);
    beat_t idle;
    idle.valid = 1'b0;
    idle.start = 1'b0;
    idle.data = stimulus.wide();
    idle.set_time = 1;
    idle.time_value = value;
    beats.push_back(idle);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic throttle();
    while (beats.size() > 8) @(negedge core_clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((beats.size() > 0 || items.size() > 0 || second_due) && limit < 100000) begin
      @(negedge core_clk);
      limit++;
    end
    core_wait(4);
  endtask

  function automatic logic [31:0] current_time();
    return time_base + 32'(core_cycle);
  endfunction

  function automatic int random_length();
    case (stimulus.below(8))
      0: return stimulus.below(64);
      1: return stimulus.between(1519, 9600);
      default: return stimulus.between(64, 1518);
    endcase
  endfunction

  // ring agent
  // one run of valid words and its replies
  task automatic ring_run(input logic [31:0] words [$], output logic [31:0] replies [$]);
    replies.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = words[0];
    for (int i = 1; i <= words.size(); i++) begin
      @(negedge ring_clk);
      if (ring_out_valid) replies.push_back(ring_out_data);
      if (i < words.size()) begin
        ring_in_data = words[i];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = filler.next();
      end
    end
  endtask

  task automatic ring_frame(input logic [31:0] header, input logic [63:0] data, input int count,
                            output logic [31:0] reply_header, output logic [63:0] reply_data, output int replied);
    logic [31:0] words [$];
    logic [31:0] replies [$];
    words = '{header, data[63:32], data[31:0]};
    while (words.size() > count) void'(words.pop_back());
    ring_run(words, replies);
    replied = replies.size();
    while (replies.size() < 3) replies.push_back('0);
    reply_header = replies[0];
    reply_data = {replies[1], replies[2]};
  endtask

  task automatic ring_transact(input logic [3:0] op, input logic [9:0] index, input logic [63:0] data,
                               input logic [3:0] status, output logic [63:0] reply_data);
    logic [31:0] header;
    logic [31:0] reply_header;
    int replied;
    header = ring_header(0, 3'd0, op, 4'd0, index);
    ring_frame(header, data, 3, reply_header, reply_data, replied);
    if (replied != 3) begin
      fail($sformatf("ring op %0d index %h: %0d reply words, expected 3", op, index, replied));
    end else if (reply_header !== ring_header(1, 3'd0, op, status, index)) begin
      fail($sformatf("ring op %0d index %h: reply header %h, expected %h", op, index, reply_header, ring_header(1, 3'd0, op, status, index)));
    end else if (op != OP_STATUS && op != OP_RESULT && reply_data !== data) begin
      fail($sformatf("ring op %0d index %h: data %h not echoed, got %h", op, index, data, reply_data));
    end
  endtask

  // status word bits 0 busy, 1 done, 2 core_ready and 7:4 last command
  task automatic ring_status(output logic [31:0] status);
    logic [63:0] reply;
    ring_transact(OP_STATUS, '0, stimulus.next(), STATUS_OK, reply);
    status = reply[31:0];
    if (reply[63:8] != 0 || reply[3] != 0) fail($sformatf("status word %h has bits set outside its fields", reply));
  endtask

  // done must follow within DONE_CYCLES of the command's third word while the core is ready
  task automatic ring_wait_done(string name, logic [3:0] op);
    logic [31:0] status;
    bit deadline;
    deadline = done_deadline && !core_reset_held && core_cycle > core_release_cycle + 300;
    for (int poll = 0; poll < 100; poll++) begin
      ring_status(status);
      if (deadline && !status[1] && ring_cycle - 1 > command_cycle + DONE_CYCLES) begin
        fail($sformatf("%s: done not set %0d ring cycles after the command", name, ring_cycle - 1 - command_cycle));
        deadline = 0;
      end
      if (status[1] && !status[0]) begin
        if (status[7:4] != op) fail($sformatf("%s: status shows last command %0d", name, status[7:4]));
        return;
      end
    end
    fail($sformatf("%s: command never completed", name));
  endtask

  task automatic ring_wait_free(string name);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ring_status(status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: ring node stays busy", name));
  endtask

  task automatic wait_closed(model_event change);
    int limit;
    limit = 0;
    while (!change.closed && limit < 2000) begin
      @(negedge core_clk);
      limit++;
    end
    if (!change.closed) fail($sformatf("%s: scoreboard never reached the end of the command", change.name));
  endtask

  task automatic ring_command(input logic [3:0] op, input logic [9:0] index, input logic [63:0] data, input model_event change);
    logic [63:0] reply;
    if (change != null) push_event(ITEM_OPEN, change);
    ring_transact(op, index, data, STATUS_OK, reply);
    command_cycle = ring_cycle - 1;
    ring_wait_done(change == null ? "command" : change.name, op);
    if (change != null) push_event(ITEM_CLOSE, change);
  endtask

  task automatic write_profile(int number, logic [63:0] word);
    model_event change;
    change = new(PROFILE_WRITE, 10'(number), word, $sformatf("profile %0d write", number));
    ring_command(OP_PROFILE_WRITE, 10'(number), word, change);
  endtask

  task automatic clear_counter(logic [9:0] index, string name);
    model_event change;
    change = new(COUNTER_CLEAR, index, '0, name);
    ring_command(OP_COUNTER_CLEAR, index, stimulus.next(), change);
  endtask

  task automatic ring_read(input logic [3:0] op, input logic [9:0] index, input string name, output logic [63:0] value);
    model_event change;
    event_kind_t kind;
    kind = op == OP_COUNTER_READ ? COUNTER_READ : op == OP_PROFILE_READ ? PROFILE_READ : STATS_READ;
    change = new(kind, index, '0, name);
    ring_command(op, index, stimulus.next(), change);
    wait_closed(change);
    ring_transact(OP_RESULT, '0, stimulus.next(), STATUS_OK, value);
    if (trace) $display("TRACE read op %0d index %0d %s: %h", op, index, name, value);
    if (!change.allows(value)) fail($sformatf("%s: read %h, expected%s", name, value, change.allowed_text()));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Puts the next falling ring edge in the middle of a window after a rising core edge, a tenth of a
  // core period wide, by lengthening the low phase before it by less than a core period. The shift is
  // made only between commands, with ring_in_valid low and the handshake idle, so the node sees one
  // ring cycle longer than 10 ns and none shorter, and nothing is crossing between the clocks.
  task automatic ring_place_phase(int low_ps, string name);
    int period_ps;
    int width_ps;
    longint phase_ps;
    period_ps = core_low_ps + core_high_ps;
    width_ps = period_ps / 10;
    @(negedge ring_clk);
    phase_ps = longint'($time) + 2 * RING_HALF_PS - core_low_ps;
    ring_delay_ps = int'(((low_ps + width_ps / 2 - phase_ps) % period_ps + period_ps) % period_ps);
    @(negedge ring_clk);
    phase_ps = longint'($time - core_edge_time);
    if (phase_ps < low_ps || phase_ps >= low_ps + width_ps)
      fail($sformatf("%s: falling ring edge %0d ps after the rising core edge, outside the window from %0d to %0d ps",
                     name, phase_ps, low_ps, low_ps + width_ps));
  endtask

  // resets
  task automatic ring_reset_pulse(int hold_cycles);
    @(negedge ring_clk);
    #1300;
    set_ring_reset(1'b0);
    ring_wait(hold_cycles);
    #2100;
    set_ring_reset(1'b1);
  endtask

  // The next frame's header is sampled at R6, the first edge at which the node can take one, because
  // the node drops every word until it has sampled the idle cycle at R5.
  task automatic ring_wait_release();
    wait (!ring_reset_held);
    while (ring_cycle < ring_release_cycle + RELEASE_CYCLES) @(negedge ring_clk);
  endtask

  // port changes are kept 40 ps clear of the clock edges, so that the edge counts are exact
  task automatic set_core_reset(logic value);
    longint phase;
    phase = ($time - core_low_ps) % (core_low_ps + core_high_ps);
    if (phase < 40 || phase > core_low_ps + core_high_ps - 40) #80;
    core_rst_n = value;
  endtask

  task automatic set_ring_reset(logic value);
    longint phase;
    phase = ($time - ring_rise_ps) % (2 * RING_HALF_PS);
    if (phase < 40 || phase > 2 * RING_HALF_PS - 40) #80;
    ring_rst_n = value;
  endtask

  task automatic start_up();
    set_core_reset(1'b0);
    set_ring_reset(1'b0);
    #60000;
    @(negedge core_clk);
    out_check_time = $time;
    ring_check_time = $time;
    judging = 1;
    #100;
    set_core_reset(1'b1);
    @(negedge ring_clk);
    #1000;
    set_ring_reset(1'b1);
    ring_wait_release();
  endtask

  task automatic standard_profiles();
    write_profile(0, profile_word(1, 16'h4000, 9000, 6000));
    write_profile(1, profile_word(1, 16'h0800, 3000, 3000));
    write_profile(2, profile_word(1, 16'h9600, 20000, 10000));
    write_profile(3, profile_word(0, 16'h0100, 1000, 1000));
  endtask

  task automatic print_latency();
    if (latency_longest >= 0) begin
      $display("FIGURE latency_longest %0d", latency_longest);
      $display("FIGURE latency_shortest %0d", latency_shortest);
    end
  endtask

  function automatic void count_colors(output int counts [4]);
    for (int c = 0; c < 4; c++) counts[c] = 0;
    foreach (outputs[i]) counts[outputs[i][COLOR_LSB +: 2]]++;
  endfunction

  function automatic string color_text();
    int counts [4];
    count_colors(counts);
    return $sformatf("green %0d yellow %0d red %0d unmetered %0d", counts[0], counts[1], counts[2], counts[3]);
  endfunction

  // expects the last drained outputs to carry these colors and packet counts, newest last
  function automatic void expect_tail(string name, logic [1:0] colors [$], int packets [$]);
    int base;
    base = outputs.size() - colors.size();
    if (base < 0) begin
      fail($sformatf("%s: %0d contexts left, expected %0d", name, outputs.size(), colors.size()));
      return;
    end
    foreach (colors[i]) begin
      if (outputs[base + i][COLOR_LSB +: 2] != colors[i])
        fail($sformatf("%s: context %0d color %0d, expected %0d", name, i, outputs[base + i][COLOR_LSB +: 2], colors[i]));
      if (i < packets.size() && packets[i] >= 0 && outputs[base + i][PACKETS_LSB +: 24] != packets[i])
        fail($sformatf("%s: context %0d packets %0d, expected %0d", name, i, outputs[base + i][PACKETS_LSB +: 24], packets[i]));
    end
  endfunction

  // sustained workload, random flows then one flow
  task automatic test_workload();
    logic [127:0] pool [512];
    logic [127:0] single;
    logic [63:0] value;
    int errors_before;
    int first_number;
    time start_time;
    time end_time;
    start_up();
    standard_profiles();
    for (int i = 0; i < 512; i++) pool[i] = {stimulus.next(), stimulus.next()};
    single = pool[stimulus.below(512)];
    drain();
    errors_before = errors;
    outputs.delete();
    window_start = 64'h7fff_ffff_ffff_ffff;
    window_end = 64'h7fff_ffff_ffff_ffff;
    first_number = accepted_number;
    fork
      begin
        for (int i = 0; i < 6000; i++) begin
          if (i < 3000) begin
            queue_context(pool[stimulus.below(512)], random_length(), stimulus.below(4), 0);
          end else begin
            queue_context(single, stimulus.between(64, 1518), stimulus.below(3), 0);
          end
          throttle();
        end
      end
      begin
        wait (accepted_number > first_number);
        window_start = last_context_cycle + LATENCY;
        start_time = $time;
        ring_wait(100);
        ring_read(OP_COUNTER_READ, flow_index(pool[7]), "workload counter read", value);
        ring_wait(300);
        ring_read(OP_COUNTER_READ, flow_index(single), "workload counter read", value);
      end
    join
    wait (accepted_number == first_number + 6000);
    window_end = last_context_cycle + LATENCY + 2;
    end_time = $time;
    drain();
    report_group("workload", errors_before, $sformatf("%0d contexts, %s", outputs.size(), color_text()));
    $display("FIGURE contexts_per_kcycle %0d", window_count * 1000 / (window_end - window_start));
    $display("FIGURE sustained_start_ns %0d", start_time / 1000);
    $display("FIGURE sustained_end_ns %0d", end_time / 1000);
  endtask

  // random spacing, repeated and aliased flows
  task automatic test_random();
    logic [127:0] pool [$];
    logic [9:0] shared;
    logic [63:0] value;
    int errors_before;
    int gap;
    start_up();
    standard_profiles();
    for (int i = 0; i < 10; i++) pool.push_back({stimulus.next(), stimulus.next()});
    for (int i = 0; i < 3; i++) begin
      shared = 10'(stimulus.below(1024));
      pool.push_back(key_for(shared));
      pool.push_back(key_for(shared));
    end
    drain();
    errors_before = errors;
    outputs.delete();
    fork
      begin
        for (int i = 0; i < 1000; i++) begin
          case (stimulus.below(40))
            0: gap = stimulus.between(100, 400);
            1, 2, 3: gap = stimulus.between(13, 40);
            4, 5, 6, 7, 8, 9: gap = stimulus.between(4, 12);
            10, 11, 12, 13, 14, 15, 16, 17, 18, 19: gap = stimulus.between(1, 3);
            default: gap = 0;
          endcase
          if (stimulus.below(100) == 0) queue_time(current_time() + stimulus.below(1 << 24));
          queue_context(pool[stimulus.below(pool.size())], random_length(), stimulus.below(4), gap);
          throttle();
        end
      end
      begin
        ring_wait(200);
        ring_read(OP_COUNTER_READ, flow_index(pool[10]), "aliased counter read", value);
        ring_read(OP_STATS_READ, 10'd0, "accepted count in traffic", value);
      end
    join
    drain();
    report_group("random gaps", errors_before, $sformatf("%0d contexts, %s", outputs.size(), color_text()));
  endtask

  // places a context at an exact timestamp, one idle cycle before it
  function automatic void queue_context_at(logic [127:0] key, int length, int profile, logic [31:0] stamp);
    queue_time(stamp - 32'd1);
    queue_context(key, length, profile, 0);
  endfunction

  // places a context at an exact timestamp with no idle cycle, so that stamped contexts can follow at full rate
  function automatic void queue_context_stamped(logic [127:0] key, int length, int profile, logic [31:0] stamp);
    queue_context(key, length, profile, 0);
    beats[beats.size() - 2].set_time = 1;
    beats[beats.size() - 2].time_value = stamp;
  endfunction

  // policer colors, boundaries and profile changes
  task automatic test_policer();
    logic [127:0] flow_a;
    logic [127:0] flow_b;
    logic [127:0] flow_c;
    logic [127:0] flow_d;
    logic [127:0] pool [3];
    int errors_before;
    int counts [4];
    model_event change;
    start_up();
    standard_profiles();
    write_profile(4, profile_word(1, 256, 3000, 1500));
    write_profile(5, profile_word(1, 0, 500, 0));
    write_profile(6, profile_word(1, 100, 0, 2000));
    write_profile(7, profile_word(1, 1000, 1000, 0));
    write_profile(8, profile_word(1, 16'hffff, 19'h7ffff, 19'h7ffff));
    write_profile(9, profile_word(1, 16'h4000, 2500, 1200));
    flow_a = key_for(10'h011);
    flow_b = key_for(10'h122);
    flow_c = key_for(10'h233);
    flow_d = key_for(10'h344);
    drain();
    outputs.delete();

    // boundaries at exactly zero and at minus the excess burst
    errors_before = errors;
    queue_context_at(flow_a, 3000, 4, 32'd1000);
    queue_context_at(flow_a, 3000, 4, 32'd2500);
    queue_context_at(flow_a, 2, 4, 32'd2501);
    queue_context_at(flow_a, 1, 4, 32'd12501);
    drain();
    expect_tail("policer boundaries", '{GREEN, YELLOW, RED, GREEN}, '{1, 2, 3, 4});
    report_group("policer boundaries", errors_before, "green at zero, yellow at minus the excess burst, red below");

    // profile change between contexts of one flow, meter off leaves the policer entry alone
    errors_before = errors;
    queue_context_at(flow_b, 100, 4, 32'd20000);
    queue_context_at(flow_b, 600, 5, 32'd20002);
    queue_context_at(flow_b, 500, 5, 32'd20004);
    queue_context_at(flow_b, 1, 4, 32'd20006);
    queue_context_at(flow_b, 1, 3, 32'd20008);
    queue_context_at(flow_b, 1505, 4, 32'd20010);
    drain();
    expect_tail("policer profile change", '{GREEN, RED, GREEN, GREEN, UNMETERED, YELLOW}, '{1, 2, 3, 4, 5, 6});
    report_group("policer profile change", errors_before, "arriving profile used, meter off counted with color 3");

    // no committed burst, no excess burst, largest values
    errors_before = errors;
    queue_context_at(flow_c, 1000, 6, 32'd40000);
    queue_context_at(flow_c, 1500, 6, 32'd40002);
    queue_context_at(flow_c, 900, 7, 32'd41004);
    queue_context_at(flow_c, 200, 7, 32'd41005);
    queue_context_at(flow_d, 65535, 8, 32'd41100);
    queue_context_at(flow_d, 65535, 8, 32'd41101);
    drain();
    expect_tail("policer burst limits", '{YELLOW, RED, GREEN, RED, GREEN, GREEN}, '{1, 2, 3, 4, 1, 2});
    report_group("policer burst limits", errors_before, "committed 0, excess 0, largest profile");

    // one flow at full rate with random profiles and time steps, forwarded values in every holder
    errors_before = errors;
    for (int i = 0; i < 3; i++) pool[i] = key_for(10'(i * 300 + 7));
    for (int i = 0; i < 900; i++) begin
      if (stimulus.below(16) == 0) queue_time(current_time() + stimulus.below(1 << (4 * stimulus.below(6))));
      queue_context(pool[stimulus.below(i < 300 ? 1 : 3)], stimulus.between(0, 4000), stimulus.between(4, 9), 0);
      throttle();
    end
    drain();
    report_group("policer forwarding", errors_before, color_text());

    // profile rewritten while its flow runs at full rate
    errors_before = errors;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          queue_context(flow_a, stimulus.between(40, 200), 9, 0);
          throttle();
        end
      end
      // waits in core cycles, so that both writes land inside the stream of 800 cycles at any clock ratio
      begin
        core_wait(200);
        write_profile(9, profile_word(1, 40, 1800, 600));
        core_wait(100);
        write_profile(9, profile_word(1, 16'h5000, 3000, 200));
      end
    join
    drain();
    report_group("policer profile write in traffic", errors_before, $sformatf("%0d histories at most", model.most_histories));

    count_colors(counts);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[3] == 0) fail($sformatf("policer test missed a color: %s", color_text()));
    refill_products();
  endtask

  // Each probe frame is as long as the level allows, up to 65,535 bytes, so a refill a byte short turns it
  // red, and a one-byte check frame at the same timestamp turns green after a refill a byte or more too
  // large. With no excess burst a frame is green or red. Elapsed times are cut so that the level stays
  // below the committed burst of eight longest frames, where the clamp would hide an error.
  task automatic refill_products();
    localparam int FLOWS = 4;
    localparam int PHASES = 6;
    localparam int PHASE_CONTEXTS = 400;
    localparam longint COMMITTED = 524280;
    localparam longint BURST = COMMITTED * 256;
    logic [9:0] indices [FLOWS];
    logic [127:0] keys [FLOWS];
    longint level [FLOWS];
    logic [31:0] last_time [FLOWS];
    int since_check [FLOWS];
    int packets [FLOWS];
    longint rates [16];
    logic [1:0] colors [$];
    int expected_packets [$];
    int refills [ENGINES];
    int errors_before;
    int number;
    int tight;
    int checks;
    int fewest;
    errors_before = errors;
    indices = '{10'h0f0, 10'h1e1, 10'h2d2, 10'h3c3};
    foreach (keys[f]) begin
      keys[f] = key_for(indices[f]);
      level[f] = LEVEL_FULL;
      last_time[f] = '0;
      since_check[f] = 0;
      packets[f] = 0;
    end
    foreach (refills[e]) refills[e] = 0;
    tight = 0;
    checks = 0;
    for (int p = 0; p < 8; p++) begin
      rates[p] = stimulus.between(1, 65535);
      write_profile(p, profile_word(1, 16'(rates[p]), COMMITTED, 0));
    end
    drain();
    outputs.delete();
    number = accepted_number;

    // one bank of eight profiles carries traffic while the other is written
    for (int phase = 0; phase < PHASES; phase++) begin
      fork
        begin
          if (phase + 1 < PHASES) begin
            for (int p = 8 * ((phase + 1) % 2); p < 8 * ((phase + 1) % 2) + 8; p++) begin
              rates[p] = stimulus.between(1, 65535);
              write_profile(p, profile_word(1, 16'(rates[p]), COMMITTED, 0));
            end
          end
        end
        begin
          for (int i = 0; i < PHASE_CONTEXTS; i++) begin
            int flow;
            int profile;
            int length;
            longint elapsed;
            longint avail;
            flow = stimulus.below(FLOWS);
            profile = 8 * (phase % 2) + stimulus.below(8);
            if (level[flow] < 256 && since_check[flow] >= 3) begin
              elapsed = 0;
              length = 1;
              colors.push_back(RED);
              since_check[flow] = 0;
              checks++;
            end else begin
              elapsed = stimulus.below(1 << stimulus.between(12, 27)) / rates[profile];
              if (level[flow] <= BURST && level[flow] + elapsed * rates[profile] > BURST - 512)
                elapsed = (BURST - 512 - level[flow]) / rates[profile];
              avail = level[flow] + elapsed * rates[profile];
              if (avail > BURST) avail = BURST;
              length = avail / 256 > 65535 ? 65535 : int'(avail / 256);
              level[flow] = avail - 256 * longint'(length);
              colors.push_back(GREEN);
              since_check[flow]++;
              if (length < 65535) tight++;
              if (elapsed != 0) refills[number % ENGINES]++;
            end
            last_time[flow] += 32'(elapsed);
            packets[flow]++;
            expected_packets.push_back(packets[flow]);
            queue_context_stamped(keys[flow], length, profile, last_time[flow]);
            number++;
            throttle();
          end
        end
      join
      drain();
    end

    if (outputs.size() != colors.size()) begin
      fail($sformatf("refill products: %0d contexts left, expected %0d", outputs.size(), colors.size()));
    end else begin
      foreach (colors[i]) begin
        if (outputs[i][COLOR_LSB +: 2] != colors[i] || outputs[i][PACKETS_LSB +: 24] != expected_packets[i])
          fail($sformatf("refill products: context %0d gives %s, expected color %0d packets %0d", i, describe(outputs[i]), colors[i], expected_packets[i]));
      end
    end
    fewest = refills[0];
    foreach (refills[e]) if (refills[e] < fewest) fewest = refills[e];
    if (fewest < 100) fail($sformatf("refill products: an engine did only %0d refills", fewest));
    report_group("refill products", errors_before,
                 $sformatf("%0d contexts on %0d flows at %0d rates, %0d frames that empty the bucket, %0d red checks, at least %0d refills in every engine",
                           colors.size(), FLOWS, 8 * PHASES, tight, checks, fewest));
  endtask

  // counter reads, clears and profile writes in traffic
  task automatic test_clear();
    logic [9:0] index_x;
    logic [127:0] flow_x;
    logic [127:0] pool [$];
    logic [127:0] flow_five;
    logic [127:0] flow_six;
    logic [63:0] value;
    int errors_before;
    bit running;
    start_up();
    standard_profiles();
    index_x = 10'h2a5;
    flow_x = key_for(index_x);
    for (int i = 0; i < 12; i++) pool.push_back(key_avoiding(index_x));
    drain();

    // R1, clear of X while the holder is busy and a read right after
    errors_before = errors;
    running = 1;
    fork
      begin
        int position;
        position = 0;
        while (running) begin
          queue_context(position % 4 == 0 ? flow_x : pool[stimulus.below(pool.size())], random_length(), stimulus.below(4), 0);
          position++;
          throttle();
        end
      end
      begin
        ring_wait(20);
        for (int iteration = 0; iteration < 24; iteration++) begin
          core_wait(stimulus.below(100));
          clear_counter(index_x, $sformatf("R1 clear %0d", iteration));
          ring_read(OP_COUNTER_READ, index_x, $sformatf("R1 read after clear %0d", iteration), value);
          $display("R1 iteration %0d: read of X after its clear gives packets %0d bytes %0d", iteration, value[23:0], value[63:24]);
        end
        report_group("R1 clear while the holder is busy", errors_before, "24 clears of X at full rate, X every fourth context");

        errors_before = errors;
        ring_read(OP_COUNTER_READ, flow_index(pool[3]), "counter read in traffic", value);
        clear_counter(flow_index(pool[4]), "clear in traffic");
        write_profile(1, profile_word(1, 16'h1200, 5000, 2500));
        ring_read(OP_STATS_READ, 10'd0, "accepted count in traffic", value);
        ring_read(OP_PROFILE_READ, 10'd1, "profile read in traffic", value);
        write_profile(2, profile_word(1, 16'h0400, 800, 8000));
        ring_read(OP_COUNTER_READ, flow_index(pool[4]), "counter read after clear in traffic", value);
        running = 0;
      end
    join
    drain();
    report_group("ring commands in traffic", errors_before, $sformatf("%0d histories at most", model.most_histories));

    // review2 case 1, flow 5 last in the token, then clears of 5 and 6
    errors_before = errors;
    flow_five = key_for(10'd5);
    flow_six = key_for(10'd6);
    queue_context(flow_five, 100, 0, 0);
    queue_context(flow_six, 100, 0, 0);
    queue_context(flow_five, 100, 0, 0);
    queue_context(flow_six, 100, 0, 0);
    queue_context(flow_five, 100, 0, 0);
    drain();
    clear_counter(10'd5, "review2 case 1 clear 5");
    clear_counter(10'd6, "review2 case 1 clear 6");
    queue_context(flow_five, 100, 0, 0);
    drain();
    expect_tail("review2 case 1", '{GREEN}, '{1});
    ring_read(OP_COUNTER_READ, 10'd6, "review2 case 1 read 6", value);
    if (value != 0) fail("review2 case 1: flow 6 not cleared");
    report_group("review2 case 1", errors_before, "flow 5 counts 1 after clear 5 and clear 6");

    // three clears on a quiet port with each engine in turn holding the counter token
    errors_before = errors;
    ring_read(OP_STATS_READ, 10'd0, "accepted count before the quiet clears", value);
    if (value != 64'(accepted_number)) fail($sformatf("accepted count %0d, the bench counted %0d", value, accepted_number));
    for (int holder = 0; holder < ENGINES; holder++) begin
      logic [9:0] cleared [3];
      logic [127:0] keys [3];
      logic [127:0] filler_key;
      int fill;
      cleared[0] = 10'(stimulus.below(1024));
      cleared[1] = cleared[0] ^ 10'(stimulus.between(1, 1023));
      cleared[2] = cleared[1] ^ 10'(stimulus.between(1, 1023));
      while (cleared[2] == cleared[0]) cleared[2] = cleared[1] ^ 10'(stimulus.between(1, 1023));
      foreach (keys[k]) keys[k] = key_for(cleared[k]);

      // the last three contexts leave the cleared flows in the token's write entries, newest first
      fill = ((holder - accepted_number - 3) % ENGINES + ENGINES) % ENGINES + ENGINES;
      for (int i = 0; i < fill; i++) begin
        filler_key = key_avoiding(cleared[0]);
        while (flow_index(filler_key) == cleared[1] || flow_index(filler_key) == cleared[2]) filler_key = key_avoiding(cleared[0]);
        queue_context(filler_key, random_length(), stimulus.below(4), stimulus.below(3));
      end
      for (int k = 2; k >= 0; k--) queue_context(keys[k], random_length(), stimulus.below(4), 0);
      drain();
      if (accepted_number % ENGINES != holder) fail($sformatf("quiet clears: %0d contexts leave the token away from engine %0d", accepted_number, holder));

      foreach (cleared[k]) clear_counter(cleared[k], $sformatf("quiet clear %0d of flow %h, engine %0d holding", k, cleared[k], holder));
      foreach (keys[k]) queue_context(keys[k], random_length(), 3, 1);
      drain();
      expect_tail($sformatf("quiet clears, engine %0d holding", holder), '{UNMETERED, UNMETERED, UNMETERED}, '{1, 1, 1});
    end
    report_group("quiet clears by every holder", errors_before, "three clears of flows in the token's write entries, each engine holding, then each flow counts 1");
  endtask

  // clears of a flow at a fixed spacing, swept over the stream phase
  task automatic test_clear_phase();
    logic [9:0] index_x;
    logic [127:0] flow_x;
    logic [127:0] flow_y;
    int spacings [3];
    int windows [2];
    int errors_before;
    int period;
    int first_number;
    int first_output;
    int placed;
    bit running;
    bit residues [10];
    int residue_count;
    spacings = '{2, 4, 6};
    start_up();
    standard_profiles();
    windows = '{(core_low_ps + core_high_ps) / 5, (core_low_ps + core_high_ps) * 7 / 10};
    index_x = 10'h1c7;
    flow_x = key_for(index_x);
    flow_y = key_avoiding(index_x);
    queue_context(flow_x, 64, 3, 0);
    drain();

    // Each clear starts in one phase window of the two clocks and each stream at a context number
    // that is a multiple of ten, so that the offset alone decides which engine meets the request
    // and in which cycle of its hold. The second window covers a synchronizer edge inside the first.
    foreach (spacings[s]) begin
      errors_before = errors;
      period = 10 * spacings[s];
      foreach (residues[r]) residues[r] = 0;
      foreach (windows[w]) begin
        for (int offset = 0; offset < period; offset++) begin
          for (int i = accepted_number % 10; i % 10 != 0; i++) queue_context(flow_y, 64, 3, 0);
          drain();
          first_number = accepted_number;
          first_output = outputs.size();
          running = 1;
          ring_place_phase(windows[w], $sformatf("clear at spacing %0d offset %0d", spacings[s], offset));
          fork
            begin
              core_wait(offset);
              while (running) begin
                queue_context(flow_x, stimulus.between(64, 1518), stimulus.below(4), spacings[s] - 2);
                throttle();
              end
            end
            begin
              ring_wait(8);
              clear_counter(index_x, $sformatf("clear at spacing %0d offset %0d", spacings[s], offset));
              running = 0;
            end
          join
          drain();
          placed = -1;
          for (int i = first_output; i < outputs.size() && placed < 0; i++) begin
            if (outputs[i][PACKETS_LSB +: 24] == 1) placed = first_number + i - first_output;
          end
          if (placed < 0) begin
            fail($sformatf("clear at spacing %0d offset %0d: no context of the flow counted from zero", spacings[s], offset));
          end else begin
            residues[placed % 10] = 1;
          end
        end
      end
      residue_count = 0;
      foreach (residues[r]) residue_count += residues[r];
      report_group($sformatf("clear sweep at spacing %0d", spacings[s]), errors_before,
                   $sformatf("%0d clears, first context after the clear in %0d of 10 places modulo 10", 2 * period, residue_count));
    end
  endtask

  // core reset in traffic
  task automatic test_core_reset();
    logic [127:0] pool [8];
    logic [127:0] flow_y;
    logic [127:0] flow_z;
    logic [9:0] index_y;
    logic [63:0] value;
    logic [63:0] reply;
    logic [31:0] status;
    longint target;
    int offset;
    int errors_before;
    bit running;
    model_event change;
    start_up();
    standard_profiles();
    for (int i = 0; i < 8; i++) pool[i] = {stimulus.next(), stimulus.next()};
    drain();

    // R5 reset in every cycle around an outgoing context
    errors_before = errors;
    running = 1;
    fork
      begin
        while (running) begin
          queue_context(pool[stimulus.below(8)], random_length(), stimulus.below(4), 0);
          throttle();
        end
      end
      begin
        for (int iteration = 0; iteration < 12; iteration++) begin
          core_wait(30);
          target = last_context_cycle + LATENCY;
          offset = iteration / 2 - 5;
          while (core_cycle < target + offset) @(negedge core_clk);
          #(iteration % 2 == 0 ? 60 : core_low_ps - 60);
          set_core_reset(1'b0);
          core_wait(5);
          #(stimulus.below(450));
          set_core_reset(1'b1);
          core_wait(175);
          $display("R5 iteration %0d: reset acts at the end of cycle %0d relative to a first beat out, first context taken %0d cycles after release",
                   iteration, offset + ASSERT_CYCLES, first_accepted_offset);
        end
        running = 0;
      end
    join
    drain();
    report_group("R5 core reset in traffic", errors_before, "12 reset phases, first beat out implies second beat");

    // R2 command pending over a core reset
    errors_before = errors;
    @(negedge core_clk);
    #300;
    set_core_reset(1'b0);
    core_wait(10);
    change = new(PROFILE_WRITE, 10'd1, profile_word(1, 16'h0300, 2000, 1000), "R2 profile write over core reset");
    push_event(ITEM_OPEN, change);
    ring_transact(OP_PROFILE_WRITE, 10'd1, change.data, STATUS_OK, reply);
    ring_transact(OP_PROFILE_WRITE, 10'd2, profile_word(1, 16'h0300, 2000, 1000), STATUS_BUSY, reply);
    ring_status(status);
    if (status[2:0] != 3'b001) fail($sformatf("R2 status during core reset %h, expected busy and core not ready", status));
    @(negedge core_clk);
    #211;
    set_core_reset(1'b1);
    ring_wait_done(change.name, OP_PROFILE_WRITE);
    push_event(ITEM_CLOSE, change);
    ring_status(status);
    if (!status[2]) fail("R2 core_ready low after initialization");
    for (int i = 0; i < 40; i++) queue_context(pool[i % 8], random_length(), 1 + i % 2, 0);
    drain();
    report_group("R2 core reset with a command pending", errors_before, "executed after initialization, busy command refused");

    // R2 read pending over a core reset in each phase, then a new read
    errors_before = errors;
    flow_y = pool[0];
    flow_z = pool[1];
    for (int iteration = 0; iteration < 6; iteration++) begin
      for (int i = 0; i < 3 + iteration; i++) queue_context(flow_y, 64, 3, 1);
      drain();
      index_y = flow_index(flow_y);
      change = new(COUNTER_READ, index_y, '0, $sformatf("R2 read over core reset %0d", iteration));
      push_event(ITEM_OPEN, change);
      @(negedge ring_clk);
      fork
        ring_transact(OP_COUNTER_READ, flow_index(flow_y), '0, STATUS_OK, reply);
        begin
          #(30000 + 10000 * iteration + 1733);
          set_core_reset(1'b0);
          core_wait(8);
          #97;
          set_core_reset(1'b1);
        end
      join
      ring_wait_done(change.name, OP_COUNTER_READ);
      push_event(ITEM_CLOSE, change);
      wait_closed(change);
      ring_transact(OP_RESULT, '0, '0, STATUS_OK, value);
      if (!change.allows(value)) fail($sformatf("%s: read %h, expected%s", change.name, value, change.allowed_text()));
      core_wait(200);
      for (int i = 0; i < 7 + iteration; i++) queue_context(flow_z, 128, 3, 1);
      drain();
      ring_read(OP_COUNTER_READ, flow_index(flow_z), $sformatf("R2 new read after core reset %0d", iteration), value);
      if (value[23:0] != 7 + iteration) fail($sformatf("R2 new read after core reset %0d: packets %0d", iteration, value[23:0]));
    end
    report_group("R2 stale acknowledge", errors_before, "6 reset phases around a pending read");
  endtask

  // ring reset in traffic
  task automatic test_ring_reset();
    logic [9:0] index_x;
    logic [127:0] flow_x;
    logic [127:0] pool [$];
    logic [63:0] value;
    logic [63:0] reply;
    logic [31:0] reply_header;
    logic [31:0] status;
    int replied;
    int errors_before;
    bit running;
    model_event change;
    start_up();
    standard_profiles();
    index_x = 10'h155;
    flow_x = key_for(index_x);
    for (int i = 0; i < 10; i++) pool.push_back(key_avoiding(index_x));
    drain();
    running = 1;
    fork
      begin
        int position;
        position = 0;
        while (running) begin
          queue_context(position % 5 == 0 ? flow_x : pool[stimulus.below(pool.size())], random_length(), stimulus.below(4), 0);
          position++;
          throttle();
        end
      end
      begin
        // R2 ring reset in each phase of a clear
        errors_before = errors;
        for (int phase = 0; phase < 11; phase++) begin
          change = new(COUNTER_CLEAR, index_x, '0, $sformatf("R2 clear cut by ring reset in phase %0d", phase));
          change.optional = 1;
          push_event(ITEM_OPEN, change);
          @(negedge ring_clk);
          fork
            ring_frame(ring_header(0, 3'd0, OP_COUNTER_CLEAR, 4'd0, index_x), stimulus.next(), 3, reply_header, reply, replied);
            begin
              ring_wait(phase);
              #(700 + 613 * phase);
              set_ring_reset(1'b0);
            end
          join
          ring_wait(3);
          #1234;
          set_ring_reset(1'b1);
          ring_wait_release();
          ring_status(status);
          if (status[1] || !status[2]) fail($sformatf("R2 phase %0d: status %h after ring reset", phase, status));
          ring_wait_free(change.name);
          core_wait(100);
          push_event(ITEM_CLOSE, change);
          ring_read(OP_COUNTER_READ, index_x, $sformatf("R2 read after ring reset in phase %0d", phase), value);
        end
        report_group("R2 ring reset in each phase", errors_before, "11 phases of a clear, status in the first frame after release");

        // R5 ring reset in each word of an outgoing reply
        errors_before = errors;
        for (int word = 0; word < 5; word++) begin
          @(negedge ring_clk);
          fork
            begin
              ring_wait(1);
              ring_frame(ring_header(0, 3'd0, OP_NOP, 4'd0, 10'h3c3), stimulus.next(), 3, reply_header, reply, replied);
            end
            begin
              ring_wait(word);
              #2500;
              set_ring_reset(1'b0);
            end
          join
          ring_wait(3);
          #4321;
          set_ring_reset(1'b1);
          ring_wait_release();
          $display("R5 ring reset %0d: %0d reply words before the cut", word, replied);
          ring_transact(OP_NOP, 10'h001, stimulus.next(), STATUS_OK, reply);
        end
        report_group("R5 ring output cut", errors_before, "reset in each reply word, frames cut as a prefix");
        running = 0;
      end
    join
    drain();

    // R2 core then ring reset with a command pending
    errors_before = errors;
    @(negedge core_clk);
    #300;
    set_core_reset(1'b0);
    core_wait(10);
    ring_transact(OP_PROFILE_WRITE, 10'd2, profile_word(1, 16'h0200, 3000, 3000), STATUS_OK, reply);
    ring_reset_pulse(3);
    ring_wait_release();
    ring_status(status);
    if (status[1:0] != 2'b00) fail($sformatf("R2 status %h after ring reset with the core in reset", status));
    @(negedge core_clk);
    #123;
    set_core_reset(1'b1);
    core_wait(200);
    for (int i = 0; i < 30; i++) queue_context(pool[i % 10], random_length(), 2, 0);
    drain();
    ring_read(OP_PROFILE_READ, 10'd2, "R2 profile after both resets", value);
    if (value != 0) fail("R2: profile write cut by the ring reset was executed");
    report_group("R2 core then ring reset", errors_before, "command dropped, profiles at reset values");

    // ring then core reset
    errors_before = errors;
    @(negedge ring_clk);
    #800;
    set_ring_reset(1'b0);
    @(negedge core_clk);
    #50;
    set_core_reset(1'b0);
    ring_wait(3);
    #900;
    set_ring_reset(1'b1);
    core_wait(20);
    set_core_reset(1'b1);
    ring_wait_release();
    standard_profiles();
    for (int i = 0; i < 60; i++) queue_context(pool[i % 10], random_length(), i % 4, 0);
    drain();
    report_group("R2 ring then core reset", errors_before, "commands and contexts after both releases");
  endtask

  // initialization window after each core reset
  task automatic test_init();
    logic [127:0] pool [8];
    logic [63:0] value;
    logic [31:0] status;
    int errors_before;
    int unmetered;
    int first_metered;
    for (int i = 0; i < 8; i++) pool[i] = {stimulus.next(), stimulus.next()};
    set_core_reset(1'b0);
    set_ring_reset(1'b0);
    #60000;
    @(negedge ring_clk);
    #1000;
    judging = 1;
    out_check_time = $time;
    ring_check_time = $time;
    set_ring_reset(1'b1);
    ring_wait_release();

    for (int pass = 0; pass < 2; pass++) begin
      errors_before = errors;
      outputs.delete();
      @(negedge core_clk);
      #100;
      set_core_reset(1'b1);
      // the second pass starts one cycle early, so that its first second beat arrives alone at the first taken edge
      for (int i = 0; i < RELEASE_CYCLES - 1 - pass; i++) queue_beat(1'b0, 1'b0, '0);
      for (int i = 0; i < 160; i++) queue_context(pool[i % 8], 100 + i, i % 4, 0);
      fork
        begin
          ring_status(status);
          if (status[2]) fail("core_ready high during initialization");
        end
      join
      drain();
      unmetered = 0;
      first_metered = -1;
      foreach (outputs[i]) begin
        if (outputs[i][PACKETS_LSB +: 24] == 0) begin
          unmetered++;
          if (outputs[i][COLOR_LSB +: 2] != UNMETERED || outputs[i][BYTES_LSB +: 40] != 0) fail("unmetered context with a color or bytes");
          if (first_metered >= 0) fail("unmetered context after a metered one");
        end else if (first_metered < 0) begin
          first_metered = i;
        end
      end
      if (outputs.size() != 160 - pass) fail($sformatf("init pass %0d: %0d contexts left, expected %0d", pass, outputs.size(), 160 - pass));
      if (first_metered >= 0 && outputs[first_metered][PACKETS_LSB +: 24] != 1) fail("first metered context does not count 1");
      ring_read(OP_STATS_READ, 10'd0, "accepted after release", value);
      ring_read(OP_STATS_READ, 10'd2, "not metered after release", value);
      ring_read(OP_STATS_READ, 10'd1, "malformed after release", value);
      ring_status(status);
      if (!status[2]) fail("core_ready low after initialization");
      report_group($sformatf("init window pass %0d", pass), errors_before,
                   $sformatf("%0d contexts unmetered, first metered started %0d cycles after release",
                             unmetered, RELEASE_CYCLES + pass + 2 * first_metered));

      errors_before = errors;
      outputs.delete();
      standard_profiles();
      for (int i = 0; i < 40; i++) queue_context(pool[i % 8], random_length(), i % 3, 0);
      drain();
      report_group($sformatf("metered after init pass %0d", pass), errors_before, color_text());

      @(negedge core_clk);
      #300;
      set_core_reset(1'b0);
      core_wait(6);
    end
    @(negedge core_clk);
    #100;
    set_core_reset(1'b1);
    core_wait(200);
  endtask

  // malformed input
  task automatic test_malformed();
    logic [127:0] keys [10];
    logic [63:0] value;
    int errors_before;
    start_up();
    standard_profiles();
    for (int i = 0; i < 10; i++) keys[i] = key_for(10'(37 * i + 11));
    drain();
    errors_before = errors;
    outputs.delete();
    ring_read(OP_STATS_READ, 10'd0, "accepted before malformed input", value);

    queue_context(keys[0], 500, 0, 3);
    queue_beat(1'b1, 1'b1, first_beat(keys[1], 500, 0));
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b1, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b1, first_beat(keys[2], 500, 0));
    queue_beat(1'b1, 1'b1, first_beat(keys[3], 500, 0));
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_context(keys[4], 500, 0, 0);
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b1, first_beat(keys[5], 500, 0));
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b1, first_beat(keys[6], 500, 0));
    queue_beat(1'b1, 1'b1, first_beat(keys[7], 500, 0));
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b1, first_beat(keys[8], 500, 0));
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b1, 1'b1, first_beat(keys[1], 500, 0));
    queue_beat(1'b1, 1'b1, first_beat(keys[2], 500, 0));
    queue_beat(1'b1, 1'b1, first_beat(keys[9], 500, 0));
    queue_beat(1'b1, 1'b0, stimulus.wide());
    queue_beat(1'b0, 1'b0, stimulus.wide());
    for (int i = 0; i < 10; i++) queue_context(keys[i], 500, 0, 0);
    drain();
    if (outputs.size() != 16) begin
      fail($sformatf("malformed input: %0d contexts left, expected 16", outputs.size()));
    end else begin
      for (int i = 0; i < 10; i++) begin
        if (outputs[6 + i][PACKETS_LSB +: 24] != (i inside {0, 3, 4, 7, 8, 9} ? 2 : 1))
          fail($sformatf("malformed input: key %0d counts %0d", i, outputs[6 + i][PACKETS_LSB +: 24]));
      end
    end
    ring_read(OP_STATS_READ, 10'd1, "malformed count", value);
    if (value != 9) fail($sformatf("malformed count %0d, expected 9", value));

    // first beats in consecutive cycles hold a counter read off until the stream breaks
    done_deadline = 0;
    fork
      begin
        for (int i = 0; i < 200; i++) queue_beat(1'b1, 1'b1, first_beat(keys[i % 3], 64, 0));
        queue_beat(1'b1, 1'b0, stimulus.wide());
      end
      ring_read(OP_COUNTER_READ, flow_index(keys[0]), "counter read behind a stream of first beats", value);
    join
    drain();
    done_deadline = 1;
    if (value[23:0] != 2) fail($sformatf("counter read behind a stream of first beats gives packets %0d", value[23:0]));
    ring_read(OP_STATS_READ, 10'd1, "malformed count after the stream", value);
    if (value != 208) fail($sformatf("malformed count %0d, expected 208", value));
    ring_read(OP_STATS_READ, 10'd0, "accepted after malformed input", value);
    ring_read(OP_STATS_READ, 10'd2, "not metered after malformed input", value);
    ring_read(OP_STATS_READ, 10'd3, "statistic 3", value);
    report_group("malformed input", errors_before, "lone first and second beats, starts in a row, dropped whole and counted");
  endtask

  // timestamp limits
  task automatic test_time();
    logic [127:0] flows [12];
    int errors_before;
    start_up();
    write_profile(1, profile_word(1, 256, 4000, 2000));
    write_profile(2, profile_word(1, 0, 1000, 0));
    for (int i = 0; i < 12; i++) flows[i] = key_for(10'(83 * i + 5));
    drain();
    outputs.delete();

    // R4 first context of a flow after initialization
    errors_before = errors;
    queue_context_at(flows[0], 4000, 1, 32'h0000_0005);
    queue_context_at(flows[0], 2002, 1, 32'h0000_0007);
    queue_context_at(flows[1], 4000, 1, 32'h7fff_fff0);
    queue_context_at(flows[1], 2002, 1, 32'h7fff_fff2);
    queue_context_at(flows[2], 4000, 1, 32'h8000_0010);
    queue_context_at(flows[2], 2003, 1, 32'h8000_0012);
    queue_context_at(flows[3], 4000, 1, 32'hffff_fffe);
    queue_context_at(flows[3], 2002, 1, 32'h0000_0000);
    drain();
    expect_tail("R4 first context after initialization", '{GREEN, YELLOW, GREEN, YELLOW, GREEN, RED, GREEN, YELLOW}, '{1, 2, 1, 2, 1, 2, 1, 2});
    report_group("R4 first context after initialization", errors_before, "full bucket at time base 5, 2^31-16, 2^31+16, 2^32-2");

    // R4 idle past 2^31 ticks
    errors_before = errors;
    queue_context_at(flows[4], 4000, 1, 32'h0100_0000);
    queue_context_at(flows[4], 4000, 1, 32'h0100_0001);
    queue_context_at(flows[4], 4000, 1, 32'h8100_0002);
    queue_context_at(flows[5], 4000, 1, 32'h0200_0000);
    queue_context_at(flows[5], 4000, 1, 32'h0200_0001);
    queue_context_at(flows[5], 4000, 1, 32'h8200_0000);
    queue_context_at(flows[6], 1000, 2, 32'h0300_0000);
    queue_context_at(flows[6], 1, 2, 32'h0300_0005);
    queue_context_at(flows[6], 1000, 2, 32'h8300_0005);
    drain();
    expect_tail("R4 idle over 2^31", '{GREEN, RED, GREEN, GREEN, RED, GREEN, GREEN, RED, RATE_ZERO_REFILLS ? GREEN : RED},
                '{1, 2, 3, 1, 2, 3, 1, 2, 3});
    report_group("R4 idle over 2^31", errors_before, RATE_ZERO_REFILLS ? "2^31+1 and 2^31-1 ticks give a full bucket, also at rate 0"
                 : "2^31+1 and 2^31-1 ticks give a full bucket, 2^31 ticks at rate 0 no refill");

    // R4 refill limit near 2^32
    errors_before = errors;
    queue_context_at(flows[7], 4000, 1, 32'h0400_0000);
    queue_context_at(flows[7], 4000, 1, 32'h0400_0001);
    queue_context_at(flows[7], 4000, 1, 32'h0400_0001 + 32'd100);
    queue_context_at(flows[8], 4000, 1, 32'h0500_0000);
    queue_context_at(flows[8], 4000, 1, 32'h0500_0001);
    queue_context_at(flows[8], 4000, 1, 32'h0500_0001 + 32'd3990);
    drain();
    expect_tail("R4 limit", '{GREEN, RED, RED, GREEN, RED, YELLOW}, '{1, 2, 3, 1, 2, 3});
    $display("R4 limit: idle of 2^32+100 ticks refills 100 bytes (red), of 2^32+3990 ticks 3990 bytes (yellow), not a full bucket");
    report_group("R4 limit near 2^32", errors_before, "time base jump shows the stated refill limit");

    // time base wrap between two contexts of a flow
    errors_before = errors;
    queue_context_at(flows[9], 4000, 1, 32'hffff_ff00);
    queue_context_at(flows[9], 310, 1, 32'h0000_0030);
    queue_context_at(flows[9], 300, 1, 32'h0000_0100);
    drain();
    expect_tail("time base wrap", '{GREEN, YELLOW, YELLOW}, '{1, 2, 3});
    report_group("time base wrap", errors_before, "elapsed time taken modulo 2^32");

    saturation_flags();
  endtask

  function automatic string color_name(logic [1:0] color);
    case (color)
      GREEN: return "green";
      YELLOW: return "yellow";
      RED: return "red";
      default: return "unmetered";
    endcase
  endfunction

  // Ten contexts in a row reach every engine once. The first ten run at rate 0 after 2^31 ticks or more,
  // the next ten at rate 1 from minus the excess burst after exactly 2^28 ticks, where the 28-bit elapsed
  // count and the product are zero and only the saturation flag refills the bucket.
  task automatic saturation_flags();
    logic [127:0] zero_keys [ENGINES];
    logic [127:0] flag_keys [ENGINES];
    logic [31:0] zero_idle [ENGINES];
    logic [31:0] zero_start;
    logic [31:0] flag_start;
    logic [1:0] colors [$];
    int packets [$];
    logic [63:0] value;
    int errors_before;
    int first_number;
    int zero_place;
    int flag_place;
    int base;
    errors_before = errors;
    write_profile(3, profile_word(1, 1, 1000, 500));
    foreach (zero_keys[i]) begin
      zero_keys[i] = key_for(10'(600 + i));
      flag_keys[i] = key_for(10'(700 + i));
      zero_idle[i] = 32'h8000_0000 + 32'(i) * 32'h0ccc_cccd;
    end
    drain();
    outputs.delete();

    // empty the rate 0 buckets, and take the rate 1 buckets to minus the excess burst
    zero_start = 32'h0600_0000;
    flag_start = 32'h0700_0000;
    for (int i = 0; i < ENGINES; i++) begin
      queue_context_at(zero_keys[i], 1000, 2, zero_start + 32'(16 * i));
      queue_context_at(flag_keys[i], 1500, 3, flag_start + 32'(16 * i));
      colors.push_back(GREEN);
      colors.push_back(YELLOW);
      packets.push_back(1);
      packets.push_back(1);
    end
    drain();

    // the engine of a context is its number since the core reset modulo ten
    ring_read(OP_STATS_READ, 10'd0, "accepted count before the saturation flag cases", value);
    if (value != 64'(accepted_number)) fail($sformatf("accepted count %0d, the bench counted %0d", value, accepted_number));
    first_number = accepted_number;
    for (int i = 0; i < ENGINES; i++) begin
      queue_context_at(zero_keys[i], 1000, 2, zero_start + 32'(16 * i) + zero_idle[i]);
      colors.push_back(RATE_ZERO_REFILLS ? GREEN : RED);
      packets.push_back(2);
    end
    for (int i = 0; i < ENGINES; i++) begin
      queue_context_at(flag_keys[i], 1000, 3, flag_start + 32'(16 * i) + 32'h1000_0000);
      colors.push_back(GREEN);
      packets.push_back(2);
    end
    drain();
    expect_tail("saturation flags", colors, packets);

    base = outputs.size() - 2 * ENGINES;
    for (int engine = 0; engine < ENGINES && base >= 0; engine++) begin
      zero_place = ((engine - first_number) % ENGINES + ENGINES) % ENGINES;
      flag_place = zero_place + ENGINES;
      $display("saturation flag, engine %0d: context %0d flow %h rate 0 idle 0x%h ticks %s, context %0d flow %h rate 1 idle 2^28 ticks %s",
               engine, first_number + zero_place, flow_index(zero_keys[zero_place]), zero_idle[zero_place],
               color_name(outputs[base + zero_place][COLOR_LSB +: 2]), first_number + flag_place,
               flow_index(flag_keys[zero_place]), color_name(outputs[base + flag_place][COLOR_LSB +: 2]));
    end
    report_group("saturation flag in every engine", errors_before,
                 RATE_ZERO_REFILLS ? "rate 0 after 2^31 ticks or more refills, rate 1 after exactly 2^28 ticks refills, in each of the ten engines"
                 : "rate 0 after 2^31 ticks or more stays red, rate 1 after exactly 2^28 ticks refills, in each of the ten engines");
  endtask

  // ring passage, replies and status codes
  task automatic test_ring();
    logic [9:0] index_x;
    logic [127:0] flow_x;
    logic [31:0] header;
    logic [31:0] reply_header;
    logic [63:0] reply;
    logic [63:0] data;
    logic [63:0] value;
    logic [31:0] status;
    int replied;
    int errors_before;
    model_event change;
    logic [3:0] unknown [8];
    logic [31:0] words [$];
    logic [31:0] replies [$];
    unknown = '{4'd6, 4'd7, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    start_up();
    standard_profiles();
    index_x = 10'h0aa;
    flow_x = key_for(index_x);
    for (int i = 0; i < 5; i++) queue_context(flow_x, 100, 0, 2);
    drain();

    // review2 case 4, frames for other nodes
    errors_before = errors;
    data = stimulus.next();
    header = ring_header(1, 3'd0, OP_COUNTER_CLEAR, 4'd0, index_x);
    ring_frame(header, data, 3, reply_header, reply, replied);
    if (replied != 3 || reply_header !== header || reply !== data) fail("case 4: reply frame with hop 0 changed in passage");
    header = ring_header(1, 3'd5, OP_PROFILE_WRITE, 4'd3, 10'h005);
    ring_frame(header, data, 3, reply_header, reply, replied);
    if (replied != 3 || reply_header !== header || reply !== data) fail("case 4: reply frame with hop 5 changed in passage");
    for (int hop = 1; hop < 8; hop++) begin
      header = ring_header(0, 3'(hop), OP_COUNTER_CLEAR, 4'd0, index_x);
      ring_frame(header, data, 3, reply_header, reply, replied);
      if (replied != 3 || reply_header !== ring_header(0, 3'(hop - 1), OP_COUNTER_CLEAR, 4'd0, index_x) || reply !== data)
        fail($sformatf("case 4: command with hop %0d left as %h", hop, reply_header));
    end
    ring_read(OP_COUNTER_READ, index_x, "case 4 counter after passing clears", value);
    if (value[23:0] != 5) fail("case 4: a passing frame cleared the counter");
    report_group("review2 case 4", errors_before, "reply frames unchanged, hop counted down, nothing executed");

    // unknown operations, no-operation and a stray status field
    errors_before = errors;
    foreach (unknown[i]) ring_transact(unknown[i], index_x, stimulus.next(), STATUS_UNKNOWN, reply);
    ring_transact(OP_NOP, 10'h3ff, stimulus.next(), STATUS_OK, reply);
    data = stimulus.next();
    ring_frame(ring_header(0, 3'd0, OP_NOP, 4'hf, 10'h155), data, 3, reply_header, reply, replied);
    if (reply_header !== ring_header(1, 3'd0, OP_NOP, STATUS_OK, 10'h155) || reply !== data) fail("stray status field not replaced");
    ring_status(status);
    if (status[7:4] != OP_COUNTER_READ) fail($sformatf("last command %0d after unknown operations", status[7:4]));
    ring_read(OP_COUNTER_READ, index_x, "counter after unknown operations", value);
    report_group("unknown operations", errors_before, "status 2, data echoed, nothing done");

    // runs of more than three words carry a header in every third word
    errors_before = errors;
    words = '{ring_header(0, 3'd0, OP_NOP, 4'd0, 10'h011), 32'h1234_5678, 32'h9abc_def0,
              ring_header(0, 3'd0, OP_PROFILE_READ, 4'd0, 10'd0), stimulus.next(), stimulus.next(),
              ring_header(0, 3'd2, OP_COUNTER_CLEAR, 4'd0, index_x), stimulus.next(), stimulus.next()};
    ring_run(words, replies);
    command_cycle = ring_cycle - 4;
    if (replies.size() != 9) begin
      fail($sformatf("run of nine words gave %0d words", replies.size()));
    end else begin
      if (replies[0] !== ring_header(1, 3'd0, OP_NOP, STATUS_OK, 10'h011)) fail($sformatf("run: first header %h", replies[0]));
      if (replies[3] !== ring_header(1, 3'd0, OP_PROFILE_READ, STATUS_OK, 10'd0)) fail($sformatf("run: second header %h", replies[3]));
      if (replies[6] !== ring_header(0, 3'd1, OP_COUNTER_CLEAR, 4'd0, index_x)) fail($sformatf("run: third header %h", replies[6]));
    end
    ring_wait_done("profile read in a run", OP_PROFILE_READ);
    ring_transact(OP_RESULT, '0, stimulus.next(), STATUS_OK, value);
    if (value != profile_word(1, 16'h4000, 9000, 6000)) fail($sformatf("profile read in a run gives %h", value));
    report_group("runs of frames", errors_before, "headers in words 1, 4 and 7, a hop beyond the chain returns as a request");

    // frames cut short execute nothing
    errors_before = errors;
    ring_frame(ring_header(0, 3'd0, OP_COUNTER_CLEAR, 4'd0, index_x), '0, 2, reply_header, reply, replied);
    if (replied != 2) fail($sformatf("two-word frame gave %0d words", replied));
    ring_frame(ring_header(0, 3'd0, OP_COUNTER_CLEAR, 4'd0, index_x), '0, 1, reply_header, reply, replied);
    if (replied != 1) fail($sformatf("one-word frame gave %0d words", replied));
    ring_status(status);
    if (status[0]) fail("short frame started a command");
    ring_read(OP_COUNTER_READ, index_x, "counter after short frames", value);
    if (value[23:0] != 5) fail("a short frame cleared the counter");
    report_group("short frames", errors_before, "forwarded as far as they came");

    // profile read back with the unused bits cleared, statistics beyond the last read 0
    errors_before = errors;
    write_profile(5, 64'hffff_ffff_ffff_ffff);
    ring_read(OP_PROFILE_READ, 10'd5, "profile read back", value);
    if (value != 64'h803f_ffff_ffff_ffff) fail($sformatf("profile read %h", value));
    ring_read(OP_STATS_READ, 10'd3, "statistic 3", value);
    if (value != REVISION_WORD) fail($sformatf("statistic 3 reads %h, expected %h", value, REVISION_WORD));
    ring_read(OP_STATS_READ, 10'd4, "statistic 4", value);
    if (value != 0) fail("statistic 4 not zero");
    ring_read(OP_STATS_READ, 10'd1023, "statistic 1023", value);
    if (value != 0) fail("statistic 1023 not zero");
    ring_read(OP_STATS_READ, 10'd0, "accepted contexts", value);
    if (value != 5) fail($sformatf("accepted count %0d, expected 5", value));
    report_group("profile and statistics reads", errors_before,
                 RULES == 23 ? "masked fields, statistic 3 reads the revision word, 4 and 1023 read 0" : "masked fields, unused statistics read 0");

    // busy: a second command while the first waits for the core
    errors_before = errors;
    @(negedge core_clk);
    #200;
    set_core_reset(1'b0);
    core_wait(10);
    change = new(PROFILE_READ, 10'd3, '0, "profile read over core reset");
    push_event(ITEM_OPEN, change);
    ring_transact(OP_PROFILE_READ, 10'd3, stimulus.next(), STATUS_OK, reply);
    ring_transact(OP_PROFILE_WRITE, 10'd3, profile_word(1, 5, 6, 7), STATUS_BUSY, reply);
    ring_transact(OP_COUNTER_CLEAR, index_x, stimulus.next(), STATUS_BUSY, reply);
    ring_status(status);
    if (status[7:0] != {OP_PROFILE_READ, 4'b0001}) fail($sformatf("status %h while the core is in reset", status));
    @(negedge core_clk);
    #150;
    set_core_reset(1'b1);
    ring_wait_done(change.name, OP_PROFILE_READ);
    push_event(ITEM_CLOSE, change);
    wait_closed(change);
    ring_transact(OP_RESULT, '0, stimulus.next(), STATUS_OK, value);
    if (value != 0) fail($sformatf("profile read over core reset gives %h", value));
    ring_read(OP_PROFILE_READ, 10'd3, "profile after refused write", value);
    if (value != 0) fail("busy profile write was executed");
    report_group("busy status", errors_before, "commands refused while one is pending");
  endtask

  // fields drawn one at a time, because simulators order the arguments of one call differently
  function automatic logic [63:0] random_profile();
    int unsigned rate;
    int unsigned committed;
    int unsigned excess;
    rate = stimulus.between(1, 65535);
    committed = stimulus.between(0, 524287);
    excess = stimulus.between(0, 524287);
    return profile_word(1, rate, committed, excess);
  endfunction

  // ring reset released inside a run of frames sent back to back
  task automatic test_ring_release();
    string places [4];
    logic [9:0] indices [3];
    int packets [3];
    int kept_number;
    int written_number;
    logic [63:0] kept_profile;
    logic [63:0] written_profile;
    logic [63:0] lookalike;
    logic [63:0] value;
    logic [31:0] words [$];
    logic [31:0] replies [$];
    int errors_before;
    int length;
    int cut;
    int frames;
    int offset;
    places = '{"header", "data[63:32]", "data[31:0]", "an idle cycle"};
    start_up();

    // Every case has its own flows A, C and D and its own profiles, so that a wrong command in one case
    // leaves the next case's checks untouched.
    for (int place = 0; place < 4; place++) begin
      indices = '{10'h0a5 + 10'h101 * 10'(place), 10'h13c + 10'h101 * 10'(place), 10'h2d1 + 10'h101 * 10'(place)};
      kept_number = 4 + place;
      written_number = 8 + place;
      kept_profile = random_profile();
      written_profile = '0;
      write_profile(kept_number, kept_profile);
      for (int i = 0; i < 3; i++) begin
        foreach (indices[f]) begin
          length = stimulus.between(64, 1518);
          queue_context(key_for(indices[f]), length, 0, 1);
        end
      end
      packets = '{3, 3, 3};
      drain();
      errors_before = errors;

      // Each data word, taken as a header, is a command for this node. The upper one clears flow A, the
      // lower one writes the kept profile with the next frame's header and upper word, which nobody sends.
      lookalike = {ring_header(0, 3'd0, OP_COUNTER_CLEAR, 4'd0, indices[0]), ring_header(0, 3'd0, OP_PROFILE_WRITE, 4'd0, 10'(kept_number))};

      // a NOP that passes whole, a clear of C cut by the reset, then more clears of C
      cut = 1 + place % 2;
      frames = place == 3 ? 4 : 6;
      offset = place == 3 ? 0 : place;
      words = '{ring_header(0, 3'd0, OP_NOP, 4'd0, indices[1]), lookalike[63:32], lookalike[31:0]};
      for (int f = 1; f < frames; f++) begin
        words.push_back(ring_header(0, 3'd0, OP_COUNTER_CLEAR, 4'd0, indices[1]));
        words.push_back(lookalike[63:32]);
        words.push_back(lookalike[31:0]);
      end

      // Word w of the run is sampled at edge w. The node is in reset from edge 3 + cut and runs again from
      // edge 12 + offset (R5), which samples word 12 + offset or, after a run of four frames, the idle cycle.
      fork
        ring_run(words, replies);
        begin
          @(negedge ring_clk);
          ring_wait(1 + cut);
          #1300;
          set_ring_reset(1'b0);
          ring_wait(7 + offset - cut);
          #2100;
          set_ring_reset(1'b1);
        end
      join

      if (replies.size() != 3 + cut) begin
        fail($sformatf("release on %s: %0d words passed the node, expected %0d", places[place], replies.size(), 3 + cut));
      end else begin
        if (replies[0] !== ring_header(1, 3'd0, OP_NOP, STATUS_OK, indices[1]) || {replies[1], replies[2]} !== lookalike)
          fail($sformatf("release on %s: NOP before the reset answered %h %h %h", places[place], replies[0], replies[1], replies[2]));
        if (replies[3] !== ring_header(1, 3'd0, OP_COUNTER_CLEAR, STATUS_OK, indices[1]))
          fail($sformatf("release on %s: header of the cut frame answered %h", places[place], replies[3]));
        if (cut == 2 && replies[4] !== lookalike[63:32])
          fail($sformatf("release on %s: second word of the cut frame passed as %h", places[place], replies[4]));
      end

      // the frame straight after the idle cycle is taken
      if (place % 2 == 0) begin
        clear_counter(indices[2], $sformatf("clear of flow %h after release on %s", indices[2], places[place]));
        packets[2] = 0;
      end else begin
        written_profile = random_profile();
        write_profile(written_number, written_profile);
      end

      foreach (indices[f]) begin
        ring_read(OP_COUNTER_READ, indices[f], $sformatf("read of flow %h after release on %s", indices[f], places[place]), value);
        if (value[23:0] != 24'(packets[f]))
          fail($sformatf("release on %s: flow %h counts %0d packets, expected %0d", places[place], indices[f], value[23:0], packets[f]));
      end
      ring_read(OP_PROFILE_READ, 10'(kept_number), $sformatf("read of profile %0d after release on %s", kept_number, places[place]), value);
      if (value !== kept_profile)
        fail($sformatf("release on %s: profile %0d reads %h, expected %h", places[place], kept_number, value, kept_profile));
      ring_read(OP_PROFILE_READ, 10'(written_number), $sformatf("read of profile %0d after release on %s", written_number, places[place]), value);
      if (value !== written_profile)
        fail($sformatf("release on %s: profile %0d reads %h, expected %h", places[place], written_number, value, written_profile));

      report_group($sformatf("ring release on %s", places[place]), errors_before,
                   $sformatf("%0d words passed before the cut, %0d dropped while waiting, %s in the first frame after the idle cycle",
                             3 + cut, place == 3 ? 0 : 6 - offset, place % 2 == 0 ? "counter clear" : "profile write"));
    end
  endtask

  // The register-file models place the same words once the initialization has ended, and a counter or
  // policer entry is named by its macro instance and row.
  function automatic void preload_model(string path);
    int file;
    string line;
    string name;
    int row;
    logic [63:0] word;
    int index;
    bit policer;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("preload file %s cannot be opened", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", name) != 1) continue;
      index = -1;
      if ($sscanf(line, "%s %d %h", name, row, word) == 3 && row >= 0 && row < 128) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (name == $sformatf("u_counter_table.g_bank[%0d].u_bank.u_macro", bank)) begin
            index = row * 8 + bank;
            policer = 0;
          end
          if (name == $sformatf("u_policer_table.g_bank[%0d].u_bank.u_macro", bank)) begin
            index = row * 8 + bank;
            policer = 1;
          end
        end
      end
      if (index < 0) begin
        fail($sformatf("preload file %s: line '%s' is not a bank instance, a row and a word", path, line));
      end else begin
        model.preload(policer, index, word);
        if (!policer) preloaded_counters[index] = word;
      end
    end
    $fclose(file);
  endfunction

  function automatic void limit_step(logic [9:0] index, int length, int profile, logic [31:0] stamp,
                                     logic [1:0] color, logic [23:0] packets, logic [39:0] bytes);
    limit_step_t step;
    queue_context_at(key_for(index), length, profile, stamp);
    step.index = index;
    step.color = color;
    step.packets = packets;
    step.bytes = bytes;
    limit_steps.push_back(step);
  endfunction

  // compares the drained outputs with the steps, then reads every counter that the steps touched
  task automatic check_limit_steps(string name);
    logic [63:0] expected [int];
    logic [63:0] value;
    logic [255:0] beat;
    if (outputs.size() != limit_steps.size()) begin
      fail($sformatf("%s: %0d contexts left, expected %0d", name, outputs.size(), limit_steps.size()));
      return;
    end
    foreach (limit_steps[i]) begin
      beat = outputs[i];
      if (beat[COLOR_LSB +: 2] != limit_steps[i].color || beat[PACKETS_LSB +: 24] != limit_steps[i].packets
          || beat[BYTES_LSB +: 40] != limit_steps[i].bytes)
        fail($sformatf("%s: context %0d of flow %h gives %s, expected color %0d packets %0d bytes %0d", name, i,
                       limit_steps[i].index, describe(beat), limit_steps[i].color, limit_steps[i].packets, limit_steps[i].bytes));
      expected[limit_steps[i].index] = {limit_steps[i].bytes, limit_steps[i].packets};
    end
    foreach (expected[index]) begin
      ring_read(OP_COUNTER_READ, 10'(index), $sformatf("%s read of flow %h", name, 10'(index)), value);
      if (value !== expected[index])
        fail($sformatf("%s: counter of flow %h reads packets %0d bytes %0d, expected packets %0d bytes %0d", name, 10'(index),
                       value[23:0], value[63:24], expected[index][23:0], expected[index][63:24]));
    end
  endtask

  // counter wraps and policer arithmetic limits, from entries preloaded into the banks
  task automatic test_limits();
    string preload_file;
    logic [63:0] value;
    logic [31:0] stamp;
    int errors_before;
    start_up();
    write_profile(3, profile_word(0, 16'h0100, 1000, 1000));
    write_profile(10, profile_word(1, 16'hffff, 19'h7ffff, 19'h7ffff));
    write_profile(11, profile_word(1, 16'h0001, 65535, 19'h7ffff));
    write_profile(12, profile_word(1, 16'hffff, 65535, 19'h7ffff));
    write_profile(13, profile_word(1, 16'h0000, 19'h7ffff, 19'h7ffff));
    drain();
    errors_before = errors;
    if ($value$plusargs("preload=%s", preload_file)) begin
      preload_model(preload_file);
    end else begin
      fail("limits: no preload file, +preload is missing");
    end
    foreach (preloaded_counters[index]) begin
      ring_read(OP_COUNTER_READ, 10'(index), $sformatf("preloaded counter of flow %h", 10'(index)), value);
      if (value !== preloaded_counters[index]) fail($sformatf("limits: preloaded counter of flow %h reads %h", 10'(index), value));
    end
    if (preloaded_counters.num() == 0) fail("limits: the preload file holds no counter entry");
    report_group("preload", errors_before, $sformatf("%0d counter entries read back before traffic", preloaded_counters.num()));

    // counters, meter off
    errors_before = errors;
    outputs.delete();
    limit_steps.delete();
    limit_step(10'h000, 64, 3, 32'h0, UNMETERED, 24'h000000, 40'd1064);
    limit_step(10'h000, 64, 3, 32'h0, UNMETERED, 24'h000001, 40'd1128);
    limit_step(10'h3ff, 65535, 3, 32'h0, UNMETERED, 24'h001235, 40'd0);
    limit_step(10'h3ff, 0, 3, 32'h0, UNMETERED, 24'h001236, 40'd0);
    limit_step(10'h3ff, 65535, 3, 32'h0, UNMETERED, 24'h001237, 40'd65535);
    limit_step(10'h2a3, 1, 3, 32'h0, UNMETERED, 24'h000000, 40'd0);
    limit_step(10'h2a3, 2, 3, 32'h0, UNMETERED, 24'h000001, 40'd2);
    limit_step(10'h155, 100, 3, 32'h0, UNMETERED, 24'h800000, 40'h80_0000_005a);
    drain();
    check_limit_steps("counter limits");
    report_group("counter limits", errors_before, "packet count past 2^24 - 1, byte count to 2^40 and past it, both at once, carries into bits 23 and 39");

    // lowest level, exactly minus the largest excess burst
    errors_before = errors;
    outputs.delete();
    limit_steps.delete();
    stamp = 32'h1234_5678;
    limit_step(10'h001, 100, 10, stamp, YELLOW, 1, 100);
    limit_step(10'h001, 1, 10, stamp, RED, 2, 101);
    limit_step(10'h001, 0, 10, stamp, YELLOW, 3, 101);

    // rate 1 from the lowest level, a 1/256 byte short of full and exactly full
    stamp = 32'h0000_1000 + 32'd150_994_431;
    limit_step(10'h3fe, 65535, 11, stamp, YELLOW, 1, 65535);
    limit_step(10'h3fe, 0, 11, stamp, YELLOW, 2, 65535);
    limit_step(10'h10a, 65535, 11, stamp + 32'd1, GREEN, 1, 65535);
    limit_step(10'h10a, 0, 11, stamp + 32'd1, GREEN, 2, 65535);

    // largest rate, products past 2^28 whose low 28 bits are 1, and elapsed 2^28 + 1 and 2^31 - 1
    stamp = 32'hf100_0000 + 32'd268_369_919;
    limit_step(10'h20b, 65535, 12, stamp, GREEN, 1, 65535);
    limit_step(10'h20b, 1, 12, stamp, YELLOW, 2, 65536);
    stamp = 32'h4000_0000 + 32'h1000_0001;
    limit_step(10'h30c, 65535, 12, stamp, GREEN, 1, 65535);
    limit_step(10'h30c, 1, 12, stamp, YELLOW, 2, 65536);
    stamp = 32'h9000_0000 + 32'h7fff_ffff;
    limit_step(10'h06d, 65535, 12, stamp, GREEN, 1, 65535);
    limit_step(10'h06d, 1, 12, stamp, YELLOW, 2, 65536);

    // rate 0 from the lowest level, elapsed 2^31 - 1 and 2^31
    stamp = 32'h2000_0000 + 32'h7fff_ffff;
    limit_step(10'h0fe, 1, 13, stamp, RED, 1, 1);
    limit_step(10'h0fe, 0, 13, stamp, YELLOW, 2, 1);
    limit_step(10'h1f7, 65535, 13, stamp + 32'd1, RATE_ZERO_REFILLS ? GREEN : RED, 1, 65535);
    limit_step(10'h1f7, 65535, 13, stamp + 32'd1, RATE_ZERO_REFILLS ? GREEN : RED, 2, 131070);

    // largest level, with a refill that takes the sum past 2^28 and with none
    stamp = 32'h5555_0000 + 32'd4096;
    limit_step(10'h288, 65535, 12, stamp, GREEN, 1, 65535);
    limit_step(10'h288, 1, 12, stamp, YELLOW, 2, 65536);
    stamp = 32'h6000_0000;
    limit_step(10'h333, 65535, 11, stamp, GREEN, 1, 65535);
    limit_step(10'h333, 1, 11, stamp, YELLOW, 2, 65536);
    drain();
    check_limit_steps("policer limits");
    report_group("policer limits", errors_before, "levels 28'h7FFFFFF and minus the largest excess burst, rates 0, 1 and 65535, elapsed 2^28 + 1, 2^31 - 1 and 2^31");
  endtask


  // run control
  initial begin
    longint limit_ns;
    judging = 0;
    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_edge_time = 0;
    ring_edge_time = 0;
    out_change_time = 0;
    out_check_time = 0;
    ring_change_time = 0;
    ring_check_time = 0;
    time_base = 32'h1000_0000;
    accepted_number = 0;
    last_context_cycle = 0;
    pair_pending = 0;
    core_reset_held = 1;
    core_assert_cycle = -100;
    core_release_cycle = 0;
    reset_number = 0;
    init_event = null;
    init_cycle = -1;
    first_accepted_offset = -1;
    command_cycle = 0;
    done_deadline = 1;
    second_due = 0;
    latency_longest = -1;
    latency_shortest = 1 << 30;
    contexts_out = 0;
    window_start = -1;
    window_end = -1;
    window_count = 0;
    ring_expect = EXPECT_NONE;
    ring_position = 0;
    ring_taken = 0;
    ring_op = '0;
    ring_reset_held = 1;
    ring_waiting = 1;
    ring_assert_cycle = -100;
    ring_release_cycle = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    ts_value = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    filler = new(seed + 7);
    model = new();
    build_inverse();

    if (!rules_known()) begin
      fail($sformatf("release rules %0d: the bench defines must set PPE_RULES to 11 or 23", RULES));
      $display("BENCH FAIL");
      $finish;
    end
    if (self_test() != 0) fail("reference model fails its known answers");
    for (int i = 0; i < 16; i++) begin
      if (flow_index(key_for(10'(i * 67))) != 10'(i * 67)) fail("key construction gives the wrong flow index");
    end

    limit_ns = 200000;
    fork
      begin
        #(limit_ns * 1000);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core clock %0d ps, rules of release %s", test_name, seed, core_high_ps + core_low_ps,
             RULES == 23 ? "2.3" : "1.1");
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "policer": test_policer();
      "clear": test_clear();
      "clear_phase": test_clear_phase();
      "core_reset": test_core_reset();
      "ring_reset": begin
        test_ring_reset();
        test_ring_release();
      end
      "init": test_init();
      "malformed": test_malformed();
      "time": test_time();
      "ring": test_ring();
      "ring_release": test_ring_release();
      "limits": test_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    if (items.size() != 0) fail($sformatf("%0d items never resolved", items.size()));
    print_latency();
    $display("contexts checked %0d, most model histories %0d, errors %0d", contexts_out, model.most_histories, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
