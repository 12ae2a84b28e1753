-- Grant, scoreboard and read-modify-write pipeline

-- Two contexts and two banks of one row each are the smallest size at which
-- two reads, a read and a write, or two writes meet on one bank. Only bank 0
-- holds data, because bank 1 would repeat its cases. Its row has two one-bit
-- lanes. An element write sets its lane to one and a full write clears the
-- row, so a lost or reordered write always leaves a different row.
const
  CONTEXTS: 2;
  BANKS: 2;
  DATA_BANK: 0;
  PASS_BOUND: 3;
  READ_WAIT_BOUND: 3 * CONTEXTS - 1;
  WRITE_WAIT_BOUND: 5 * CONTEXTS - 1;
  -- each context's move after a grant is the next bank or the end of its
  -- walk, and a rule takes one move for each of the two contexts
  MOVES: BANKS + 1;
  MOVE_SETS: MOVES * MOVES;

  -- Each rule below is a decision of the model. Setting one to false gives
  -- the design as first planned and its counterexample.
  BANK_HOLD: true;
  HOLD_NEEDS_WRITE_DATA: true;
  ELEMENT_WRITE_BUSY_TWO: true;
  POINTER_STOPS_AT_READY: true;

type
  context_t: 0..CONTEXTS - 1;
  bank_t: 0..BANKS - 1;
  endpoint_t: 0..1;
  lane_t: 0..1;
  row_t: 0..3;
  direction_t: enum { READ, WRITE };
  kind_t: enum { ELEMENT, FULL };

  context_r: record
    active: boolean;
    direction: direction_t;
    kind: kind_t;
    endpoint: endpoint_t;
    bank: bank_t;
    data_present: boolean;
    lane: lane_t;
    passed: 0..PASS_BOUND;
    waited: 0..WRITE_WAIT_BOUND;
  end;

  read_r: record
    valid: boolean;
    expected: row_t;
  end;

  write_r: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    lane: lane_t;
    row: row_t;
    expected: row_t;
  end;

var
  contexts: array [context_t] of context_r;
  scoreboard: array [bank_t] of 0..2;
  hold: array [bank_t] of boolean;
  read_pointer: context_t;
  write_pointer: context_t;

  -- reads by bank in cycles 1 and 2, writes in cycles 1 to 4
  read1: array [bank_t] of read_r;
  read2: array [bank_t] of read_r;
  write1: write_r;
  write2: write_r;
  write3: write_r;
  write4: write_r;

  row: row_t;
  reference: row_t;

function merge(value: row_t; lane: lane_t): row_t;
begin
  if lane = 0 & value % 2 = 0 then
    return value + 1;
  elsif lane = 1 & value < 2 then
    return value + 2;
  else
    return value;
  end;
end;

procedure clear_read(var entry: read_r);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_write(var entry: write_r);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_context(c: context_t);
begin
  undefine contexts[c];
  contexts[c].active := false;
end;

startstate "reset"
begin
  for c: context_t do
    clear_context(c);
  end;
  for b: bank_t do
    scoreboard[b] := 0;
    hold[b] := false;
    clear_read(read1[b]);
    clear_read(read2[b]);
  end;
  read_pointer := 0;
  write_pointer := 0;
  clear_write(write1);
  clear_write(write2);
  clear_write(write3);
  clear_write(write4);
  row := 0;
  reference := 0;
end;

-- environment

ruleset c: context_t; direction: direction_t; kind: kind_t;
        endpoint: endpoint_t; b: bank_t do
rule "start walk"
  !contexts[c].active
  & (direction = READ -> kind = FULL)
  & (direction = WRITE -> endpoint = 0)
==>
begin
  contexts[c].active := true;
  contexts[c].direction := direction;
  contexts[c].bank := b;
  contexts[c].waited := 0;
  if direction = READ then
    contexts[c].endpoint := endpoint;
  else
    contexts[c].kind := kind;
    contexts[c].data_present := false;
    contexts[c].passed := 0;
  end;
end;
end;

ruleset c: context_t; lane: lane_t do
rule "write data arrives"
  contexts[c].active & contexts[c].direction = WRITE
  & !contexts[c].data_present
  & (contexts[c].kind = FULL -> lane = 0)
==>
begin
  contexts[c].data_present := true;
  if contexts[c].kind = ELEMENT then
    contexts[c].lane := lane;
  end;
end;
end;

-- A fabric write's data can leave before its grant, when a route commit hands
-- the head wavelet to another context. Fabric walks write elements only.
ruleset c: context_t do
rule "write data leaves"
  contexts[c].active & contexts[c].direction = WRITE
  & contexts[c].kind = ELEMENT & contexts[c].data_present
==>
begin
  contexts[c].data_present := false;
  undefine contexts[c].lane;
  contexts[c].passed := 0;
end;
end;

-- clock cycle

function move_of(moves: 0..MOVE_SETS - 1; c: context_t): 0..MOVES - 1;
var
  rest: 0..MOVE_SETS - 1;
begin
  rest := moves;
  for i: context_t do
    if i < c then
      rest := rest / MOVES;
    end;
  end;
  return rest % MOVES;
end;

ruleset moves: 0..MOVE_SETS - 1 do
rule "cycle"
  true
==>
var
  accesses: array [bank_t] of 0..4;
  eligible: array [context_t] of boolean;
  read_ready: array [context_t] of boolean;
  write_ready: array [context_t] of boolean;
  has_data: array [context_t] of boolean;
  granted: array [context_t] of boolean;
  taken: array [bank_t] of boolean;
  slot0: 0..CONTEXTS;
  slot1: 0..CONTEXTS;
  writer: 0..CONTEXTS;
  c: context_t;
  b: bank_t;
  move: 0..MOVES - 1;
  stop: boolean;
begin
  -- count bank accesses in this cycle
  for i: bank_t do
    accesses[i] := 0;
    if read2[i].valid then
      accesses[i] := accesses[i] + 1;
    end;
  end;
  if write2.valid then
    accesses[write2.bank] := accesses[write2.bank] + 1;
  end;
  if write4.valid then
    accesses[write4.bank] := accesses[write4.bank] + 1;
  end;
  for i: bank_t do
    assert accesses[i] <= 1 "two accesses to one bank in one cycle";
  end;

  -- read the data bank at the end of cycle 2
  if read2[DATA_BANK].valid then
    assert row = read2[DATA_BANK].expected "read returned stale data";
  end;
  if write2.valid & write2.kind = ELEMENT & write2.bank = DATA_BANK then
    write2.row := row;
  end;

  -- write the data bank
  if write4.valid & write4.bank = DATA_BANK then
    assert write4.row = write4.expected "element write lost";
    row := write4.row;
  end;
  if write2.valid & write2.kind = FULL & write2.bank = DATA_BANK then
    assert 0 = write2.expected "full write lost";
    row := 0;
  end;

  -- advance the pipelines and merge in cycle 3
  read2 := read1;
  write4 := write3;
  if write4.valid & write4.bank = DATA_BANK then
    write4.row := merge(write4.row, write4.lane);
  end;
  if write2.valid & write2.kind = ELEMENT then
    write3 := write2;
  else
    clear_write(write3);
  end;
  write2 := write1;

  -- read readiness and eligibility
  for i: context_t do
    granted[i] := false;
    read_ready[i] := contexts[i].active & contexts[i].direction = READ
      & !hold[contexts[i].bank];
    eligible[i] := read_ready[i] & scoreboard[contexts[i].bank] = 0;
  end;

  -- pick read slot 0 from the pointer
  slot0 := CONTEXTS;
  for k: context_t do
    c := (read_pointer + k) % CONTEXTS;
    if slot0 = CONTEXTS & eligible[c] then
      slot0 := c;
    end;
  end;

  -- pick read slot 1 after slot 0, on another bank and endpoint
  slot1 := CONTEXTS;
  if slot0 < CONTEXTS then
    for k: context_t do
      c := (slot0 + 1 + k) % CONTEXTS;
      if slot1 = CONTEXTS & c != slot0 & eligible[c]
         & contexts[c].bank != contexts[slot0].bank
         & contexts[c].endpoint != contexts[slot0].endpoint then
        slot1 := c;
      end;
    end;
  end;

  for i: bank_t do
    taken[i] := false;
  end;
  if slot0 < CONTEXTS then
    taken[contexts[slot0].bank] := true;
  end;
  if slot1 < CONTEXTS then
    taken[contexts[slot1].bank] := true;
  end;

  -- pick the write from its pointer
  for i: context_t do
    has_data[i] := contexts[i].active & contexts[i].direction = WRITE
      & contexts[i].data_present;
    write_ready[i] := has_data[i] & scoreboard[contexts[i].bank] = 0;
  end;
  writer := CONTEXTS;
  for k: context_t do
    c := (write_pointer + k) % CONTEXTS;
    if writer = CONTEXTS & write_ready[c] & !taken[contexts[c].bank] then
      writer := c;
    end;
  end;

  -- update the bank holds
  for i: bank_t do
    if writer < CONTEXTS & contexts[writer].bank = i then
      hold[i] := false;
    end;
    if HOLD_NEEDS_WRITE_DATA then
      if !exists j: context_t do
           has_data[j] & contexts[j].bank = i end then
        hold[i] := false;
      end;
    elsif !exists j: context_t do
            contexts[j].active & contexts[j].direction = WRITE
            & contexts[j].bank = i end then
      hold[i] := false;
    end;
  end;
  if BANK_HOLD then
    for i: context_t do
      if write_ready[i] & taken[contexts[i].bank] then
        hold[contexts[i].bank] := true;
      end;
    end;
  end;

  -- a held bank keeps its reads off only for a write that has its data
  for i: bank_t do
    assert !hold[i] | exists j: context_t do
        has_data[j] & contexts[j].bank = i end
      "bank held for a write without data";
  end;

  -- count down the scoreboard
  for i: bank_t do
    if scoreboard[i] > 0 then
      scoreboard[i] := scoreboard[i] - 1;
    end;
  end;

  -- issue the reads
  for i: bank_t do
    clear_read(read1[i]);
  end;
  for i: context_t do
    if i = slot0 | i = slot1 then
      b := contexts[i].bank;
      read1[b].valid := true;
      if b = DATA_BANK then
        read1[b].expected := reference;
      end;
      scoreboard[b] := 1;
      granted[i] := true;
    end;
  end;
  -- move the read pointer to the first ready context that neither slot
  -- granted, or past slot 0 when both slots took every ready context
  if POINTER_STOPS_AT_READY then
    if slot0 < CONTEXTS then
      stop := false;
      for k: context_t do
        c := (read_pointer + k) % CONTEXTS;
        if !stop & read_ready[c] & c != slot0 & c != slot1 then
          read_pointer := c;
          stop := true;
        end;
      end;
      if !stop then
        read_pointer := (slot0 + 1) % CONTEXTS;
      end;
    end;
  elsif slot1 < CONTEXTS then
    read_pointer := (slot1 + 1) % CONTEXTS;
  elsif slot0 < CONTEXTS then
    read_pointer := (slot0 + 1) % CONTEXTS;
  end;

  -- issue the write
  clear_write(write1);
  if writer < CONTEXTS then
    b := contexts[writer].bank;
    write1.valid := true;
    write1.kind := contexts[writer].kind;
    write1.bank := b;
    if contexts[writer].kind = ELEMENT then
      if ELEMENT_WRITE_BUSY_TWO then
        scoreboard[b] := 2;
      else
        scoreboard[b] := 1;
      end;
    else
      scoreboard[b] := 1;
    end;
    if b = DATA_BANK then
      if contexts[writer].kind = ELEMENT then
        write1.lane := contexts[writer].lane;
        reference := merge(reference, contexts[writer].lane);
      else
        reference := 0;
      end;
      write1.expected := reference;
    end;
    granted[writer] := true;

    -- move the write pointer past the write, or stop it at a context with
    -- data ahead of the write
    stop := false;
    for k: context_t do
      c := (write_pointer + k) % CONTEXTS;
      if !stop & c = writer then
        write_pointer := (writer + 1) % CONTEXTS;
        stop := true;
      elsif !stop & POINTER_STOPS_AT_READY & has_data[c] then
        write_pointer := c;
        stop := true;
      end;
    end;
  end;

  -- Count the picks at which a write with data found its bank free and was
  -- still passed over. Picks with its bank busy are bounded by the scoreboard.
  for i: context_t do
    if granted[i] & contexts[i].direction = WRITE then
      contexts[i].passed := 0;
      contexts[i].data_present := false;
      undefine contexts[i].lane;
    elsif write_ready[i] then
      assert contexts[i].passed < PASS_BOUND "write starved";
      contexts[i].passed := contexts[i].passed + 1;
    end;
  end;

  -- count the picks that a ready context waits, its bank busy or not
  for i: context_t do
    if contexts[i].active then
      if granted[i] then
        contexts[i].waited := 0;
      elsif read_ready[i] then
        assert contexts[i].waited < READ_WAIT_BOUND "read waited too long";
        contexts[i].waited := contexts[i].waited + 1;
      elsif has_data[i] then
        assert contexts[i].waited < WRITE_WAIT_BOUND "write waited too long";
        contexts[i].waited := contexts[i].waited + 1;
      else
        contexts[i].waited := 0;
      end;
    end;
  end;

  -- advance the granted contexts
  for i: context_t do
    if granted[i] then
      move := move_of(moves, i);
      if move = BANKS then
        clear_context(i);
      else
        contexts[i].bank := move;
      end;
    end;
  end;
end;
end;

-- checks

liveness "every walk can end and the pipeline drain"
  forall i: context_t do !contexts[i].active end
  & !write1.valid & !write2.valid & !write3.valid & !write4.valid;
