const
  REPLY_CHECKED: true;
  NODE_WAITS_FOR_IDLE: true;
  BACK_TO_BACK: false;
  ACKNOWLEDGE_BLOCKS: true;
  FIELDS_RESET: false;
  CORE_SAMPLES_AT_START: true;
  CORE_DROPS: true;
  RERUN_AFTER_CORE_RESET: true;
  REQUEST_WITHIN_RING_CYCLE: true;
  ACKNOWLEDGE_STAGES: 2;
  RESET_CYCLES: 2;
  INITIALIZATION_CYCLES: 12;
  WAITING: 3;

type
  Position: 1..3;
  Operation: enum { COUNTER_CLEAR, COUNTER_READ };
  Index: 0..1;
  Stage: 1..ACKNOWLEDGE_STAGES;

  -- one ring word, with the header fields the model needs
  Word: record
    valid: boolean;
    position: Position;
    reply: boolean;
    hop: 0..1;
    operation: Operation;
    index: Index;
    busy: boolean;
    answered: boolean;
  end;

  Parser: record
    expect: 0..WAITING;
    take: boolean;
    operation: Operation;
    index: Index;
    start: Position;
  end;

  Fields: record
    operation: Operation;
    index: Index;
  end;

  Core: enum { CORE_IDLE, EXECUTING, ACKNOWLEDGED, CORE_RESET, INITIALIZING };

var
  controller_out: Word;
  node_a_out: Word;
  node_b_out: Word;
  parser_a: Parser;
  parser_b: Parser;
  received: 0..3;
  received_reply: boolean;
  received_whole: boolean;

  -- node a
  in_reset: boolean;
  reset_length: 0..RESET_CYCLES;
  pending: boolean;
  request: boolean;
  fields: Fields;
  acknowledge_sync: array[Stage] of boolean;
  acknowledge_toggled: boolean;

  -- core
  core: Core;
  initialization_length: 0..INITIALIZATION_CYCLES;
  request_seen: boolean;
  acknowledge: boolean;
  dropped: boolean;
  request_before_reset: boolean;

  -- reference state, not hardware
  runs: 0..2;
  rerun_allowed: boolean;
  executing_current: boolean;
  result_current: boolean;
  resets_over: boolean;
  release_word: Position;
  -- saturates at seven, which spans at least three frames sent back to back
  skipped_words: 0..7;

procedure idle_word(var word: Word);
begin
  undefine word;
  word.valid := false;
end;

procedure reset_parser(var parser: Parser);
begin
  undefine parser;
  parser.expect := 0;
end;

procedure load_fields(operation: Operation; index: Index);
begin
  assert "command fields change only while the core cannot take them"
    !request_seen & (CORE_SAMPLES_AT_START | core != EXECUTING);
  fields.operation := operation;
  fields.index := index;
end;

-- one node, one ring cycle, returns the word for its output register
function node(input: Word; var parser: Parser; busy: boolean; has_core: boolean): Word;
var
  output: Word;
begin
  idle_word(output);
  if !input.valid then
    reset_parser(parser);
    return output;
  end;

  -- a valid word before the first idle sample after reset can be any word of a frame
  if parser.expect = WAITING then
    return output;
  end;

  output := input;
  if parser.expect = 0 then
    assert "a word taken as a header is a header" !NODE_WAITS_FOR_IDLE | input.position = 1;
    parser.take := false;
    if input.reply & REPLY_CHECKED then
      -- replies pass unchanged
    elsif input.hop != 0 then
      output.hop := input.hop - 1;
    else
      assert "a reply is never taken as a command" !input.answered;
      parser.take := has_core & !busy;
      parser.operation := input.operation;
      parser.index := input.index;
      parser.start := input.position;
      output.reply := true;
      output.busy := busy;
      output.answered := true;
    end;
    parser.expect := 1;
  elsif parser.expect = 1 then
    parser.expect := 2;
  else
    if parser.take then
      assert "only a whole frame executes" parser.start = 1;
      load_fields(parser.operation, parser.index);
      pending := true;
      runs := 0;
      rerun_allowed := false;
      executing_current := false;
      result_current := false;
    end;
    reset_parser(parser);
  end;
  return output;
end;

procedure change_acknowledge(level: boolean);
begin
  if acknowledge != level then
    acknowledge_toggled := true;
  end;
  acknowledge := level;
end;

startstate "power on"
begin
  idle_word(controller_out);
  idle_word(node_a_out);
  idle_word(node_b_out);
  reset_parser(parser_a);
  reset_parser(parser_b);
  received := 0;
  undefine received_reply;
  undefine received_whole;
  in_reset := false;
  undefine reset_length;
  pending := false;
  request := false;
  undefine fields;
  for s: Stage do
    acknowledge_sync[s] := false;
  end;
  acknowledge_toggled := false;
  core := CORE_IDLE;
  undefine initialization_length;
  request_seen := false;
  acknowledge := false;
  dropped := false;
  request_before_reset := false;
  runs := 0;
  rerun_allowed := false;
  executing_current := false;
  result_current := false;
  resets_over := false;
  undefine release_word;
  undefine skipped_words;
end;

-- every node sees a ring cycle at once. A request change reaches the core, and the core drops its
-- acknowledge, within one ring cycle, because two core flops take about 2 ns of the 10 ns. The first
-- acknowledge stage takes either level after a change, to cover a metastable sample and a missed pulse.
ruleset choice: 0..5; resolve: boolean do
  rule "ring cycle"
    (choice = 0 | !controller_out.valid | (BACK_TO_BACK & controller_out.position = 3))
    & (acknowledge_toggled | !resolve)
    & (!REQUEST_WITHIN_RING_CYCLE | (request_seen = request & !(core = ACKNOWLEDGED & !request_seen)))
  ==>
  var
    acknowledge_seen: boolean;
    busy: boolean;
    next_a: Word;
    next_b: Word;
    next_controller: Word;
  begin
    acknowledge_seen := acknowledge_sync[ACKNOWLEDGE_STAGES];
    busy := pending | (acknowledge_seen & ACKNOWLEDGE_BLOCKS);

    -- handshake at node a
    if !in_reset then
      if request & acknowledge_seen then
        assert "no stale acknowledge completes a command" result_current;
        request := false;
        pending := false;
      elsif pending & (!acknowledge_seen | !ACKNOWLEDGE_BLOCKS) then
        request := true;
      end;
    end;

    -- nodes
    next_b := node(node_a_out, parser_b, false, false);
    if in_reset then
      idle_word(next_a);
    else
      -- words dropped while waiting, kept until the first header after the wait has passed
      if parser_a.expect = WAITING then
        if !controller_out.valid then
          undefine release_word;
        else
          if skipped_words = 0 then
            release_word := controller_out.position;
          end;
          if skipped_words < 7 then
            skipped_words := skipped_words + 1;
          end;
        end;
      elsif parser_a.expect = 1 then
        undefine skipped_words;
      end;

      next_a := node(controller_out, parser_a, busy, true);
    end;

    -- controller receives, frames shorter than three words are discarded
    if node_b_out.valid then
      if received = 0 then
        received_reply := node_b_out.reply;
        received_whole := true;
      end;
      received_whole := received_whole & node_b_out.position = received + 1;
      received := received + 1;
      if received = 3 then
        assert "frames reach the controller whole or cut" received_whole;
        assert "every whole frame returns answered" received_reply;
        received := 0;
        undefine received_reply;
        undefine received_whole;
      end;
    else
      received := 0;
      undefine received_reply;
      undefine received_whole;
    end;

    -- controller sends nothing (0), a frame to node a (1 to 4) or a frame to node b (5)
    idle_word(next_controller);
    -- data words carry the bits of a clear for node a, the worst case when a release falls mid-frame
    if controller_out.valid & controller_out.position < 3 then
      next_controller := controller_out;
      next_controller.position := controller_out.position + 1;
      next_controller.reply := false;
      next_controller.hop := 0;
      next_controller.operation := COUNTER_CLEAR;
      next_controller.index := 1;
      next_controller.busy := false;
      next_controller.answered := false;
    elsif choice != 0 then
      next_controller.valid := true;
      next_controller.position := 1;
      next_controller.reply := false;
      next_controller.busy := false;
      next_controller.answered := false;
      if choice = 5 then
        next_controller.hop := 1;
        next_controller.operation := COUNTER_READ;
        next_controller.index := 0;
      else
        next_controller.hop := 0;
        next_controller.operation := (choice <= 2 ? COUNTER_CLEAR : COUNTER_READ);
        next_controller.index := (choice % 2 = 0 ? 1 : 0);
      end;
    end;

    controller_out := next_controller;
    node_a_out := next_a;
    node_b_out := next_b;

    -- acknowledge synchronizer, no reset
    for s := ACKNOWLEDGE_STAGES to 2 by -1 do
      acknowledge_sync[s] := acknowledge_sync[s - 1];
    end;
    acknowledge_sync[1] := (resolve ? !acknowledge : acknowledge);
    acknowledge_toggled := false;

    if in_reset & reset_length < RESET_CYCLES then
      reset_length := reset_length + 1;
    end;
    if core = INITIALIZING & initialization_length < INITIALIZATION_CYCLES then
      initialization_length := initialization_length + 1;
    end;
  end;
end;

-- core side of the handshake
rule "request reaches the core"
  request_seen != request
==>
begin
  assert "no new request while the core acknowledges" !(request & core = ACKNOWLEDGED);
  request_seen := request;
  if !request then
    if core = EXECUTING & CORE_DROPS then
      dropped := true;
    end;
    request_before_reset := false;
  end;
end;

rule "core starts the command"
  core = CORE_IDLE & request_seen & !request_before_reset
==>
begin
  assert "a command runs once per acceptance unless the core was reset" runs = 0 | rerun_allowed;
  if runs < 2 then
    runs := runs + 1;
  end;
  rerun_allowed := false;
  executing_current := true;
  dropped := false;
  core := EXECUTING;
end;

-- a command whose request fell while it ran is finished without acknowledge
rule "core finishes the command"
  core = EXECUTING
==>
begin
  if request_seen & !dropped then
    result_current := executing_current;
    change_acknowledge(true);
    core := ACKNOWLEDGED;
  else
    core := CORE_IDLE;
  end;
  dropped := false;
end;

rule "core drops acknowledge"
  core = ACKNOWLEDGED & !request_seen
==>
begin
  change_acknowledge(false);
  core := CORE_IDLE;
end;

-- resets at any step, alone or overlapping
rule "core reset"
  core != CORE_RESET & !resets_over
==>
begin
  request_before_reset := request_seen & !RERUN_AFTER_CORE_RESET;
  if runs > 0 then
    rerun_allowed := true;
  end;
  change_acknowledge(false);
  dropped := false;
  undefine initialization_length;
  core := CORE_RESET;
end;

rule "core reset release"
  core = CORE_RESET
==>
begin
  core := INITIALIZING;
  initialization_length := 0;
end;

rule "core initialization done"
  core = INITIALIZING & initialization_length = INITIALIZATION_CYCLES
==>
begin
  core := CORE_IDLE;
  undefine initialization_length;
end;

rule "ring reset"
  !in_reset & !resets_over
==>
begin
  in_reset := true;
  reset_length := 0;
  request := false;
  pending := false;
  reset_parser(parser_a);
  if NODE_WAITS_FOR_IDLE then
    parser_a.expect := WAITING;
    undefine release_word;
    skipped_words := 0;
  end;
  idle_word(node_a_out);
  if FIELDS_RESET then
    load_fields(COUNTER_CLEAR, 0);
  end;
end;

rule "ring reset release"
  in_reset & reset_length = RESET_CYCLES
==>
begin
  in_reset := false;
  undefine reset_length;
end;

-- deadlock freedom is judged on paths without further resets, because a reset ends any stuck handshake
rule "no more resets"
  !resets_over & !in_reset & core != CORE_RESET & core != INITIALIZING
==>
begin
  resets_over := true;
end;

liveness "handshake returns to idle without a reset"
  resets_over & !pending & !request & core = CORE_IDLE & !acknowledge & !acknowledge_sync[ACKNOWLEDGE_STAGES];

cover "command completes"
  pending & request & acknowledge_sync[ACKNOWLEDGE_STAGES] & result_current;

cover "command answered busy"
  node_a_out.valid & node_a_out.position = 1 & node_a_out.answered & node_a_out.busy;

cover "reply of node a passes node b with hop zero"
  node_a_out.valid & node_a_out.position = 1 & node_a_out.reply & node_a_out.hop = 0
  & node_a_out.operation = COUNTER_CLEAR;

cover "frame to node b taken"
  node_b_out.valid & node_b_out.position = 1 & node_b_out.answered;

cover "ring reset while the core acknowledges"
  in_reset & acknowledge & request_seen;

cover "ring reset while the core executes"
  in_reset & core = EXECUTING;

cover "core reset with a command pending"
  core = CORE_RESET & request;

cover "command run again after a core reset"
  !RERUN_AFTER_CORE_RESET | runs = 2;

cover "command dropped by the core"
  !CORE_DROPS | (core = EXECUTING & dropped);

cover "data word taken as a header after release"
  NODE_WAITS_FOR_IDLE | (parser_a.expect != 0 & parser_a.take & parser_a.start != 1);

-- the state between a release and the first sample
cover "release before an idle word"
  !NODE_WAITS_FOR_IDLE
  | (!in_reset & parser_a.expect = WAITING & skipped_words = 0 & !controller_out.valid);

cover "release before a header"
  !NODE_WAITS_FOR_IDLE
  | (!in_reset & parser_a.expect = WAITING & skipped_words = 0 & controller_out.valid
     & controller_out.position = 1);

cover "release before the upper data word"
  !NODE_WAITS_FOR_IDLE
  | (!in_reset & parser_a.expect = WAITING & skipped_words = 0 & controller_out.valid
     & controller_out.position = 2);

cover "release before the lower data word"
  !NODE_WAITS_FOR_IDLE
  | (!in_reset & parser_a.expect = WAITING & skipped_words = 0 & controller_out.valid
     & controller_out.position = 3);

-- waits that run into the header of the next frame, sent back to back
cover "wait from a header drops the next header"
  !NODE_WAITS_FOR_IDLE | !BACK_TO_BACK
  | (parser_a.expect = WAITING & skipped_words >= 4 & release_word = 1);

cover "wait from the upper data word drops the next header"
  !NODE_WAITS_FOR_IDLE | !BACK_TO_BACK
  | (parser_a.expect = WAITING & skipped_words >= 3 & release_word = 2);

cover "wait from the lower data word drops the next header"
  !NODE_WAITS_FOR_IDLE | !BACK_TO_BACK
  | (parser_a.expect = WAITING & skipped_words >= 2 & release_word = 3);

cover "wait through three frames sent back to back"
  !NODE_WAITS_FOR_IDLE | !BACK_TO_BACK | (parser_a.expect = WAITING & skipped_words = 7);

cover "command taken from the first header after a wait"
  !NODE_WAITS_FOR_IDLE
  | (parser_a.expect = 1 & parser_a.take & !isundefined(skipped_words) & skipped_words > 0);
