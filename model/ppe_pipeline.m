const
  ENGINES: 4;
  COUNTER_ENTRIES: 3;
  POLICER_ENTRIES: 4;
  CLEAR_LIFETIME: 4;
  CLEAR_INVALIDATES: true;
  CLEAR_WHILE_WAITING: true;
  CLEAR_ENTRY_FREE: true;
  CLEAR_WAIT_LIMIT: 35;
  SNAPSHOT_REPLACES: true;
  METER_ON: true;
  METER_OFF: true;
  MALFORMED_BEATS: true;
  CLEARS: true;
  READS: true;
  OLDEST: 3;

  DISPATCH_CYCLE: 2;
  READ_CYCLE: 3;
  COUNTER_CYCLE: 8;
  POLICER_CYCLE: 10;
  SNAPSHOT_SAMPLE: 2;
  SNAPSHOT_RETURN: 6;
  CLEAR_DONE: 2;

type
  Flow: scalarset(2);
  Engine: 0..ENGINES-1;
  Cycle: 1..POLICER_CYCLE;
  Distance: 0..POLICER_ENTRIES;

  -- a stored value is known by how many newer writes of its flow exist
  Version: 0..OLDEST;

  Context: record
    valid: boolean;
    flow: Flow;
    writes_policer: boolean;
    engine: Engine;
    count_read: Version;
    policer_read: Version;
    forward_from: Distance;
  end;

  Entry: record
    valid: boolean;
    flow: Flow;
    value: Version;
  end;

  ClearEntry: record
    valid: boolean;
    flow: Flow;
    value: Version;
    age: 0..CLEAR_LIFETIME;
    in_update: boolean;
  end;

  Place: enum { TOKEN_IN, TOKEN_OUT };

  CounterToken: record
    engine: Engine;
    place: Place;
    held: 0..3;
    entry: array[0..COUNTER_ENTRIES-1] of Entry;
    clear_entry: ClearEntry;
  end;

  PolicerToken: record
    engine: Engine;
    place: Place;
    entry: array[0..POLICER_ENTRIES-1] of Entry;
  end;

  HistoryEntry: record
    valid: boolean;
    flow: Flow;
  end;

  Command: enum { IDLE, CLEAR_REQUEST, CLEAR_TAKEN, READ_REQUEST, READ_ACTIVE };

  Control: record
    command: Command;
    flow: Flow;
    timer: 0..CLEAR_WAIT_LIMIT;
    snapshot: Version;
    window: Version;
    updated: boolean;
  end;

var
  stage: array[Cycle] of Context;
  dropped_beat: boolean;
  next_engine: Engine;
  history: array[1..POLICER_ENTRIES] of HistoryEntry;
  counter_token: CounterToken;
  policer_token: PolicerToken;
  counter_engine_write: Entry;
  counter_table_write: Entry;
  policer_engine_write: Entry;
  policer_table_write: Entry;
  counter_bank: array[Flow] of Version;
  policer_bank: array[Flow] of Version;
  control: Control;
  zero_pending: boolean;

procedure clear_context(var context: Context);
begin
  undefine context;
  context.valid := false;
end;

procedure clear_entry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

function older(value: Version): Version;
begin
  if value = OLDEST then
    return OLDEST;
  end;
  return value + 1;
end;

procedure age_entry(var entry: Entry; flow: Flow);
begin
  if entry.valid then
    if entry.flow = flow then
      entry.value := older(entry.value);
    end;
  end;
end;

-- a new write of a flow makes every stored copy of that flow one write older
procedure new_count(flow: Flow);
begin
  counter_bank[flow] := older(counter_bank[flow]);
  for i := 0 to COUNTER_ENTRIES - 1 do
    age_entry(counter_token.entry[i], flow);
  end;
  if counter_token.clear_entry.valid then
    if counter_token.clear_entry.flow = flow then
      counter_token.clear_entry.value := older(counter_token.clear_entry.value);
    end;
  end;
  age_entry(counter_engine_write, flow);
  age_entry(counter_table_write, flow);
  for a := READ_CYCLE to COUNTER_CYCLE do
    if stage[a].valid then
      if stage[a].flow = flow & !isundefined(stage[a].count_read) then
        stage[a].count_read := older(stage[a].count_read);
      end;
    end;
  end;
  if control.command = READ_REQUEST | control.command = READ_ACTIVE then
    if control.flow = flow then
      control.window := older(control.window);
      if !isundefined(control.snapshot) then
        control.snapshot := older(control.snapshot);
      end;
    end;
  end;
end;

procedure new_policer(flow: Flow);
begin
  policer_bank[flow] := older(policer_bank[flow]);
  for i := 0 to POLICER_ENTRIES - 1 do
    age_entry(policer_token.entry[i], flow);
  end;
  age_entry(policer_engine_write, flow);
  age_entry(policer_table_write, flow);
  for a := READ_CYCLE to POLICER_CYCLE do
    if stage[a].valid then
      if stage[a].flow = flow & !isundefined(stage[a].policer_read) then
        stage[a].policer_read := older(stage[a].policer_read);
      end;
    end;
  end;
end;

-- token lookups, newest entry first
function counter_position(flow: Flow): 0..COUNTER_ENTRIES + 1;
begin
  for i := 0 to COUNTER_ENTRIES - 1 do
    if counter_token.entry[i].valid then
      if counter_token.entry[i].flow = flow then
        return i + 1;
      end;
    end;
  end;
  if counter_token.clear_entry.valid then
    if counter_token.clear_entry.flow = flow then
      return COUNTER_ENTRIES + 1;
    end;
  end;
  return 0;
end;

function policer_position(flow: Flow): Distance;
begin
  for i := 0 to POLICER_ENTRIES - 1 do
    if policer_token.entry[i].valid then
      if policer_token.entry[i].flow = flow then
        return i + 1;
      end;
    end;
  end;
  return 0;
end;

-- table word at the end of this cycle
function landed_count(flow: Flow): Version;
begin
  if counter_table_write.valid then
    if counter_table_write.flow = flow then
      return counter_table_write.value;
    end;
  end;
  return counter_bank[flow];
end;

function port_quiet(): boolean;
begin
  for a: Cycle do
    if stage[a].valid then
      return false;
    end;
  end;
  return !dropped_beat & !counter_engine_write.valid & !counter_table_write.valid;
end;

-- engine the token is at or on its way to
function counter_destination(): Engine;
begin
  if counter_token.place = TOKEN_OUT then
    return (counter_token.engine + 1) % ENGINES;
  end;
  return counter_token.engine;
end;

function policer_destination(): Engine;
begin
  if policer_token.place = TOKEN_OUT then
    return (policer_token.engine + 1) % ENGINES;
  end;
  return policer_token.engine;
end;

-- engine of the oldest context that has not yet passed the given cycle
function next_in_order(last: Cycle): Engine;
begin
  for a := last to READ_CYCLE by -1 do
    if stage[a].valid then
      return stage[a].engine;
    end;
  end;
  return next_engine;
end;

-- engines are numbered from the counter token holder, so that states which differ only by a rotation
-- of the ring are stored once
procedure renumber_engines();
var
  offset: Engine;
begin
  offset := counter_token.engine;
  for a := READ_CYCLE to POLICER_CYCLE do
    if stage[a].valid then
      stage[a].engine := (stage[a].engine + ENGINES - offset) % ENGINES;
    end;
  end;
  next_engine := (next_engine + ENGINES - offset) % ENGINES;
  policer_token.engine := (policer_token.engine + ENGINES - offset) % ENGINES;
  counter_token.engine := 0;
end;

procedure cycle(arrival: Context; dropped: boolean);
var
  lookup: boolean;
  counter_moving: boolean;
  policer_moving: boolean;
  counter_write: Entry;
  policer_write: Entry;
  position: 0..COUNTER_ENTRIES + 1;
  source: Version;
  distance: Distance;
  context: Context;
  clear_valid: boolean;
  clear_age: 0..CLEAR_LIFETIME;
  holder_idle: boolean;
  waiting: boolean;
  updating: boolean;
  zero_loading: boolean;
begin
  lookup := stage[1].valid | dropped_beat;
  waiting := false;
  updating := false;
  clear_valid := counter_token.clear_entry.valid;
  if clear_valid then
    clear_age := counter_token.clear_entry.age;
  end;
  holder_idle := true;
  for a := READ_CYCLE to COUNTER_CYCLE do
    if stage[a].valid then
      holder_idle := false;
    end;
  end;
  counter_moving := counter_token.place = TOKEN_OUT;
  policer_moving := policer_token.place = TOKEN_OUT;
  clear_entry(counter_write);
  clear_entry(policer_write);

  -- zero of a clear taken in the previous update cycle
  zero_loading := zero_pending;
  if zero_pending then
    counter_write.valid := true;
    counter_write.flow := control.flow;
    counter_write.value := 0;
    zero_pending := false;
    control.timer := 0;
  end;

  -- bank reads return the old word on a same-edge write
  if stage[READ_CYCLE].valid then
    stage[READ_CYCLE].count_read := counter_bank[stage[READ_CYCLE].flow];
    stage[READ_CYCLE].policer_read := policer_bank[stage[READ_CYCLE].flow];
  end;
  if control.command = READ_ACTIVE & control.timer = SNAPSHOT_SAMPLE then
    control.snapshot := counter_bank[control.flow];
  end;

  -- counter update
  if stage[COUNTER_CYCLE].valid then
    context := stage[COUNTER_CYCLE];
    assert "counter token is at the updating engine"
      counter_token.place = TOKEN_IN & counter_token.engine = context.engine;
    position := counter_position(context.flow);
    if position = 0 then
      source := context.count_read;
    elsif position = COUNTER_ENTRIES + 1 then
      source := counter_token.clear_entry.value;
    else
      source := counter_token.entry[position - 1].value;
    end;
    assert "counter update starts from the newest count" source = 0;
    assert "counter write port is free for the update" !counter_write.valid;
    new_count(context.flow);
    if control.command = CLEAR_TAKEN then
      if control.flow = context.flow then
        control.updated := true;
      end;
    end;
    counter_write.valid := true;
    counter_write.flow := context.flow;
    counter_write.value := 0;
    for i := COUNTER_ENTRIES - 1 to 1 by -1 do
      counter_token.entry[i] := counter_token.entry[i - 1];
    end;
    counter_token.entry[0] := counter_write;
    if counter_token.clear_entry.valid then
      if counter_token.clear_entry.age + 1 = CLEAR_LIFETIME then
        undefine counter_token.clear_entry;
        counter_token.clear_entry.valid := false;
      else
        counter_token.clear_entry.age := counter_token.clear_entry.age + 1;
      end;
    end;
    counter_token.place := TOKEN_OUT;
  end;

  -- policer update
  if stage[POLICER_CYCLE].valid then
    context := stage[POLICER_CYCLE];
    assert "policer token is at the updating engine"
      policer_token.place = TOKEN_IN & policer_token.engine = context.engine;
    if context.writes_policer then
      distance := policer_position(context.flow);
      assert "refill precompute agrees with the forwarded entry" distance = context.forward_from;
      if distance = 0 then
        source := context.policer_read;
      else
        source := policer_token.entry[distance - 1].value;
      end;
      assert "policer update starts from the newest entry" source = 0;
      new_policer(context.flow);
      policer_write.valid := true;
      policer_write.flow := context.flow;
      policer_write.value := 0;
    end;
    for i := POLICER_ENTRIES - 1 to 1 by -1 do
      policer_token.entry[i] := policer_token.entry[i - 1];
    end;
    policer_token.entry[0] := policer_write;
    policer_token.place := TOKEN_OUT;
  end;

  -- counter clear, taken only while the clear entry is free
  if control.command = CLEAR_REQUEST then
    waiting := counter_token.place = TOKEN_IN & !stage[COUNTER_CYCLE].valid & CLEAR_WHILE_WAITING
      & (!clear_valid | (counter_token.held = 3 & holder_idle) | !CLEAR_ENTRY_FREE);
    updating := stage[COUNTER_CYCLE].valid
      & (!clear_valid | clear_age = CLEAR_LIFETIME - 1 | !CLEAR_ENTRY_FREE);
    if waiting | updating then
      new_count(control.flow);
      if CLEAR_INVALIDATES then
        for i := 0 to COUNTER_ENTRIES - 1 do
          if counter_token.entry[i].valid then
            if counter_token.entry[i].flow = control.flow then
              clear_entry(counter_token.entry[i]);
            end;
          end;
        end;
      end;
      counter_token.clear_entry.valid := true;
      counter_token.clear_entry.flow := control.flow;
      counter_token.clear_entry.value := 0;
      counter_token.clear_entry.age := 0;
      counter_token.clear_entry.in_update := updating;
      if waiting then
        assert "clear zero has a free write cycle" !counter_write.valid;
        counter_write.valid := true;
        counter_write.flow := control.flow;
        counter_write.value := 0;
        counter_token.held := 0;
        control.timer := 0;
      else
        zero_pending := true;
      end;
      control.command := CLEAR_TAKEN;
      control.updated := false;
    else
      assert "clear is taken within the wait limit" control.timer < CLEAR_WAIT_LIMIT;
      control.timer := control.timer + 1;
    end;
  elsif control.command = CLEAR_TAKEN & !zero_pending & !zero_loading then
    if control.timer = CLEAR_DONE then
      if !control.updated then
        assert "clear zero has landed when done is counted" landed_count(control.flow) = 0;
      end;
      control.command := IDLE;
      undefine control.flow;
      undefine control.timer;
      undefine control.updated;
    else
      control.timer := control.timer + 1;
    end;
  end;

  -- token hops
  if counter_moving then
    counter_token.place := TOKEN_IN;
    counter_token.engine := (counter_token.engine + 1) % ENGINES;
    counter_token.held := (CLEARS ? 0 : 3);
  elsif counter_token.place = TOKEN_OUT then
    undefine counter_token.held;
  elsif !waiting & counter_token.held < 3 then
    counter_token.held := counter_token.held + 1;
  end;
  if policer_moving then
    policer_token.place := TOKEN_IN;
    policer_token.engine := (policer_token.engine + 1) % ENGINES;
  end;

  -- counter snapshot read
  if control.command = READ_ACTIVE then
    if SNAPSHOT_REPLACES & control.timer >= SNAPSHOT_SAMPLE & counter_table_write.valid then
      if counter_table_write.flow = control.flow then
        control.snapshot := counter_table_write.value;
      end;
    end;
    if control.timer = SNAPSHOT_RETURN then
      assert "snapshot is a count held during the command" control.snapshot <= control.window;
      assert "snapshot is the table word when its data returns" control.snapshot = landed_count(control.flow);
      control.command := IDLE;
      undefine control.flow;
      undefine control.timer;
      undefine control.snapshot;
      undefine control.window;
    else
      control.timer := control.timer + 1;
    end;
  elsif control.command = READ_REQUEST then
    if !lookup then
      control.command := READ_ACTIVE;
      control.timer := 1;
    else
      assert "snapshot is read at most one cycle after its request" MALFORMED_BEATS | control.timer = 0;
      control.timer := 1;
    end;
  end;

  -- writes land at the banks
  if counter_table_write.valid then
    counter_bank[counter_table_write.flow] := counter_table_write.value;
  end;
  if policer_table_write.valid then
    policer_bank[policer_table_write.flow] := policer_table_write.value;
  end;
  counter_table_write := counter_engine_write;
  counter_engine_write := counter_write;
  policer_table_write := policer_engine_write;
  policer_engine_write := policer_write;

  -- dispatch
  if stage[DISPATCH_CYCLE].valid then
    for a := DISPATCH_CYCLE + 1 to POLICER_CYCLE - 1 do
      if stage[a].valid then
        assert "dispatch finds its engine free" stage[a].engine != next_engine;
      end;
    end;
    stage[DISPATCH_CYCLE].engine := next_engine;
    next_engine := (next_engine + 1) % ENGINES;
    stage[DISPATCH_CYCLE].forward_from := 0;
    for i := POLICER_ENTRIES to 1 by -1 do
      if history[i].valid then
        if history[i].flow = stage[DISPATCH_CYCLE].flow then
          stage[DISPATCH_CYCLE].forward_from := i;
        end;
      end;
    end;
    for i := POLICER_ENTRIES to 2 by -1 do
      history[i] := history[i - 1];
    end;
    history[1].valid := stage[DISPATCH_CYCLE].writes_policer;
    if stage[DISPATCH_CYCLE].writes_policer then
      history[1].flow := stage[DISPATCH_CYCLE].flow;
    else
      undefine history[1].flow;
    end;
  end;

  -- advance one cycle
  for a := POLICER_CYCLE to 2 by -1 do
    stage[a] := stage[a - 1];
  end;
  if stage[COUNTER_CYCLE + 1].valid then
    undefine stage[COUNTER_CYCLE + 1].count_read;
  end;
  stage[1] := arrival;
  dropped_beat := dropped;
  renumber_engines();
end;

startstate "reset"
begin
  for a: Cycle do
    clear_context(stage[a]);
  end;
  dropped_beat := false;
  next_engine := 0;
  for i := 1 to POLICER_ENTRIES do
    undefine history[i];
    history[i].valid := false;
  end;
  counter_token.engine := 0;
  counter_token.place := TOKEN_IN;
  counter_token.held := 3;
  for i := 0 to COUNTER_ENTRIES - 1 do
    clear_entry(counter_token.entry[i]);
  end;
  undefine counter_token.clear_entry;
  counter_token.clear_entry.valid := false;
  policer_token.engine := 0;
  policer_token.place := TOKEN_IN;
  for i := 0 to POLICER_ENTRIES - 1 do
    clear_entry(policer_token.entry[i]);
  end;
  clear_entry(counter_engine_write);
  clear_entry(counter_table_write);
  clear_entry(policer_engine_write);
  clear_entry(policer_table_write);
  for f: Flow do
    counter_bank[f] := 0;
    policer_bank[f] := 0;
  end;
  zero_pending := false;
  undefine control;
  control.command := IDLE;
end;

-- port, one cycle per rule
rule "idle cycle"
  true
==>
var
  none: Context;
begin
  clear_context(none);
  cycle(none, false);
end;

ruleset flow: Flow; meter: boolean do
  rule "context"
    !stage[1].valid & (meter ? METER_ON : METER_OFF)
  ==>
  var
    arrival: Context;
  begin
    clear_context(arrival);
    arrival.valid := true;
    arrival.flow := flow;
    arrival.writes_policer := meter;
    cycle(arrival, false);
  end;
end;

rule "dropped first beat"
  !stage[1].valid & MALFORMED_BEATS
==>
var
  none: Context;
begin
  clear_context(none);
  cycle(none, true);
end;

-- control raises a command, seen by the pipeline in the next cycle
ruleset flow: Flow do
  rule "clear"
    CLEARS & control.command = IDLE
  ==>
  begin
    control.command := CLEAR_REQUEST;
    control.flow := flow;
    control.timer := 0;
  end;

  rule "read"
    READS & control.command = IDLE
  ==>
  begin
    control.command := READ_REQUEST;
    control.flow := flow;
    control.timer := 0;
    control.window := 0;
  end;
end;

-- ownership
invariant "counter token heads for the next context in order"
  counter_destination() = next_in_order(COUNTER_CYCLE);

invariant "policer token heads for the next context in order"
  policer_destination() = next_in_order(POLICER_CYCLE);

-- order
invariant "counter writes land in update order"
  forall f: Flow do
    (zero_pending & control.flow = f)
    | (counter_engine_write.valid & counter_engine_write.flow = f
      ? counter_engine_write.value = 0
      : (counter_table_write.valid & counter_table_write.flow = f
          ? counter_table_write.value = 0
          : counter_bank[f] = 0))
  end;

invariant "policer writes land in update order"
  forall f: Flow do
    policer_engine_write.valid & policer_engine_write.flow = f
      ? policer_engine_write.value = 0
      : (policer_table_write.valid & policer_table_write.flow = f
          ? policer_table_write.value = 0
          : policer_bank[f] = 0)
  end;

-- scenarios that must be reachable
cover "counter forwards from the third entry"
  stage[COUNTER_CYCLE].valid & counter_position(stage[COUNTER_CYCLE].flow) = COUNTER_ENTRIES;

cover "policer forwards from the fourth entry"
  !METER_ON | stage[POLICER_CYCLE].valid & stage[POLICER_CYCLE].writes_policer
  & policer_position(stage[POLICER_CYCLE].flow) = POLICER_ENTRIES;

cover "clear taken by a waiting holder"
  !CLEARS | control.command = CLEAR_TAKEN & !zero_pending & counter_token.clear_entry.valid
  & counter_token.clear_entry.age = 0 & !counter_token.clear_entry.in_update;

cover "clear taken in the holder's update cycle"
  !CLEARS | zero_pending;

cover "clear waits for a free clear entry"
  !CLEARS | control.command = CLEAR_REQUEST & control.timer >= 2;

cover "fourth context after a busy holder's clear uses the clear entry"
  !CLEARS | stage[COUNTER_CYCLE].valid & counter_token.clear_entry.valid & counter_token.clear_entry.in_update
  & counter_token.clear_entry.age = CLEAR_LIFETIME - 1
  & counter_position(stage[COUNTER_CYCLE].flow) = COUNTER_ENTRIES + 1;

cover "second clear can start on a quiet port"
  !CLEARS | control.command = IDLE & counter_token.clear_entry.valid & port_quiet();

cover "snapshot waits for a free read cycle"
  !READS | control.command = READ_REQUEST & control.timer = 1;

cover "snapshot replaced by a landing write"
  !READS | control.command = READ_ACTIVE & control.timer >= SNAPSHOT_SAMPLE
  & counter_table_write.valid & counter_table_write.flow = control.flow;
