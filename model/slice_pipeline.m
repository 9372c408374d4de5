-- Slice sequencer, walk pipeline and append unit, cycle by cycle

-- One rule is the clock edge. The other rules are inputs and the loss
-- scheduler, which may fire between edges. Record and state data are not
-- modelled. Every write is known by its cycle and address, and every read is
-- checked against the writes that have not landed yet.

-- Walk timing, with P steps a pass and age 0 the issue cycle (S0):
--   age k            pass 1 read of step k, and the state read at age 0
--   age k+1          pass 1 compare of step k writes its sacked-now bits
--   age P+j          pass 2 read of step j
--   age P+j+1+DEPTH  pass 2 compare of step j reads the bits, record write
--   age 2P+DEPTH     commit: state write, head and count, report, release
-- The data register stage and the stages between the last record write and
-- the commit are folded away, because they delay every event of an operation
-- alike. DEPTH 2 keeps the distance between the pass 1 and pass 2 compares of
-- a 2-lane slice, one tree level and the accumulate stage. A rewrite or
-- configuration access reads at age 0 and writes at 1+DEPTH, so every
-- sequencer write trails its read by the same distance. Pass 2 is taken to
-- write every record it visits, which covers any retirement and any discarded
-- walk, and the walk's outcome is chosen at its commit.

-- Connection 0 takes appends, rewrites and configuration accesses.
-- Connection 1 is open from reset with a full ring and only sends ACKs whose
-- walks retire nothing, so its walks keep overlapping those of connection 0.
-- Two connections that both took appends gave more than 19 million states.

const
  DATA: 0;
  TRAFFIC: 1;
  LANES: 2;
  SLOTS: 4;
  BANKS: 4;
  DEPTH: 2;
  MAX_STEPS: SLOTS / LANES + 1;
  MAX_AGE: 2 * MAX_STEPS + DEPTH;

type
  conn_t: 0..1;
  vector_t: scalarset(2);
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  step_t: 0..MAX_STEPS-1;
  steps_t: 1..MAX_STEPS;
  age_t: 0..MAX_AGE;
  op_index_t: 0..1;

  op_kind_t: enum { OP_IDLE, OP_WALK, OP_RESCAN, OP_REWRITE, OP_OPEN, OP_CLOSE, OP_READ };
  config_kind_t: enum { CONFIG_OPEN, CONFIG_CLOSE, CONFIG_READ };

  -- head and count as the operation found them at issue
  op_t: record
    kind: op_kind_t;
    conn: conn_t;
    age: age_t;
    head: slot_t;
    count: count_t;
    vector: vector_t;
    reserved: boolean;
    slot: slot_t;
    applied: boolean;
  end;

  ring_t: record
    open: boolean;
    head: slot_t;
    count: count_t;
    busy: boolean;
    pending: boolean;
    written: array [slot_t] of boolean;
  end;

var
  -- flip-flop tables
  ring: array [conn_t] of ring_t;
  vector_busy: array [vector_t] of boolean;
  next_vector: vector_t;
  report_reserved: 0..1;
  report_full: 0..1;

  -- one-entry queues; an append carries the slot of a rewrite, or -1
  ack_valid: boolean;
  ack: conn_t;
  app_valid: boolean;
  app: conn_t;
  app_slot: -1..SLOTS-1;
  config_valid: boolean;
  config: conn_t;
  config_kind: config_kind_t;

  -- operations in flight, oldest first
  ops: array [op_index_t] of op_t;

  -- no input arrives once set
  draining: boolean;


-- walk geometry

function steps(h: slot_t; n: count_t): steps_t;
var span: 0..SLOTS+LANES;
begin
  span := h % LANES + n;
  if span <= LANES then return 1; endif;
  return (span + LANES - 1) / LANES;
end;

-- slot read by lane l in step k
function step_slot(h: slot_t; k: step_t; l: lane_t): slot_t;
begin
  return (h - h % LANES + k * LANES + l) % SLOTS;
end;

-- lane l of step k holds a window position below n
function step_used(h: slot_t; n: count_t; k: step_t; l: lane_t): boolean;
var q: -LANES..MAX_STEPS*LANES;
begin
  q := k * LANES + l - h % LANES;
  return q >= 0 & q < n;
end;

function is_walk(k: op_kind_t): boolean;
begin
  return k = OP_WALK | k = OP_RESCAN;
end;

function walk_steps(i: op_index_t): steps_t;
begin
  return steps(ops[i].head, ops[i].count);
end;

function last_read(i: op_index_t): age_t;
begin
  if is_walk(ops[i].kind) then return 2 * walk_steps(i) - 1; endif;
  return 0;
end;

function end_age(i: op_index_t): age_t;
begin
  if is_walk(ops[i].kind) then return 2 * walk_steps(i) + DEPTH; endif;
  return 1 + DEPTH;
end;


-- writes of operation i at age a

function writes_record_at(i: op_index_t; a: age_t; s: slot_t): boolean;
var p: steps_t; j: -MAX_AGE..MAX_AGE;
begin
  if ops[i].kind = OP_REWRITE then
    return ops[i].applied & a = 1 + DEPTH & ops[i].slot = s;
  endif;
  if !is_walk(ops[i].kind) then return false; endif;
  p := walk_steps(i);
  j := a - p - 1 - DEPTH;
  if j < 0 | j >= p then return false; endif;
  return exists l: lane_t do
    step_slot(ops[i].head, j, l) = s & step_used(ops[i].head, ops[i].count, j, l)
  end;
end;

function writes_state_at(i: op_index_t; a: age_t): boolean;
begin
  if ops[i].kind = OP_OPEN then return a = 1 + DEPTH; endif;
  return is_walk(ops[i].kind) & a = end_age(i);
end;

-- a write of (c, s) by an operation other than x, this cycle or later
function record_write_pending(x: op_index_t; c: conn_t; s: slot_t): boolean;
begin
  return exists i: op_index_t do
    i != x & ops[i].kind != OP_IDLE & ops[i].conn = c &
    exists a: age_t do a >= ops[i].age & a <= end_age(i) & writes_record_at(i, a, s) end
  end;
end;

function state_write_pending(x: op_index_t; c: conn_t): boolean;
begin
  return exists i: op_index_t do
    i != x & ops[i].kind != OP_IDLE & ops[i].conn = c &
    exists a: age_t do a >= ops[i].age & a <= end_age(i) & writes_state_at(i, a) end
  end;
end;

-- a pass 2 compare of walk i after this cycle still reads slot s of its vector
function vector_read_pending(i: op_index_t; s: slot_t): boolean;
var p: steps_t;
begin
  p := walk_steps(i);
  return exists j: step_t do
    j < p & p + j + 1 + DEPTH > ops[i].age &
    exists l: lane_t do
      step_slot(ops[i].head, j, l) = s & step_used(ops[i].head, ops[i].count, j, l)
    end
  end;
end;


-- checks of one cycle

procedure check_reads(i: op_index_t);
var c: conn_t; a: age_t; p: steps_t; k: step_t; s: slot_t;
begin
  c := ops[i].conn;
  a := ops[i].age;

  -- state word
  if a = 0 & (is_walk(ops[i].kind) | ops[i].kind = OP_READ) then
    assert !state_write_pending(i, c) "state word read before the previous write landed";
  endif;

  -- records
  if is_walk(ops[i].kind) then
    p := walk_steps(i);
    if a < 2 * p then
      k := a % p;
      for l: lane_t do
        if step_used(ops[i].head, ops[i].count, k, l) then
          s := step_slot(ops[i].head, k, l);
          assert ring[c].written[s] "walk reads a slot that no append has written";
          assert !record_write_pending(i, c, s) "record read before the previous write landed";
        endif;
      endfor;
    endif;
  elsif ops[i].kind = OP_REWRITE & a = 0 & ops[i].applied then
    assert !record_write_pending(i, c, ops[i].slot) "record read before the previous write landed";
  endif;
end;

-- the pass 1 compare of walk i writes its sacked-now bits this cycle
procedure check_vector(i: op_index_t);
var p: steps_t; k: step_t; s: slot_t;
begin
  p := walk_steps(i);
  if ops[i].age >= 1 & ops[i].age <= p then
    k := ops[i].age - 1;
    for l: lane_t do
      if step_used(ops[i].head, ops[i].count, k, l) then
        s := step_slot(ops[i].head, k, l);
        for j: op_index_t do
          if j != i & is_walk(ops[j].kind) then
            if ops[j].vector = ops[i].vector then
              assert !vector_read_pending(j, s) "sacked-now bit overwritten before its last pass 2 compare";
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;
end;


-- sequencer

function read_port_free(): boolean;
begin
  return forall i: op_index_t do ops[i].kind = OP_IDLE | ops[i].age > last_read(i) end;
end;

function report_free(): boolean;
begin
  return report_reserved + report_full < 1;
end;

procedure issue(k: op_kind_t; c: conn_t; s: slot_t);
var placed: boolean;
begin
  assert !ring[c].busy "second operation on a busy connection";
  placed := false;
  for i: op_index_t do
    if !placed & ops[i].kind = OP_IDLE then
      placed := true;
      ops[i].kind := k;
      ops[i].conn := c;
      ops[i].age := 0;
      ops[i].head := ring[c].head;
      ops[i].count := ring[c].count;
      if is_walk(k) then
        ops[i].vector := next_vector;
        vector_busy[next_vector] := true;
        for v: vector_t do
          if v != ops[i].vector then next_vector := v; endif;
        endfor;
        ops[i].reserved := report_free();
        if ops[i].reserved then report_reserved := 1; endif;
      endif;
      if k = OP_REWRITE then
        ops[i].slot := s;
        ops[i].applied := ring[c].open & (s + SLOTS - ring[c].head) % SLOTS < ring[c].count;
      endif;
    endif;
  endfor;
  assert placed "operation table full";
  ring[c].busy := true;
end;

-- configuration, then rewrite, then rescan, then the queued ACK; a walk also
-- needs its sacked-now vector
procedure sequencer();
var done: boolean;
begin
  if !read_port_free() then return; endif;
  done := false;

  if config_valid then
    if !ring[config].busy then
      switch config_kind
      case CONFIG_OPEN: issue(OP_OPEN, config, 0);
      case CONFIG_CLOSE: issue(OP_CLOSE, config, 0);
      case CONFIG_READ: issue(OP_READ, config, 0);
      endswitch;
      config_valid := false;
      undefine config;
      undefine config_kind;
      done := true;
    endif;
  endif;

  if !done & app_valid & app_slot >= 0 then
    if !ring[app].busy then
      issue(OP_REWRITE, app, app_slot);
      app_valid := false;
      undefine app;
      undefine app_slot;
      done := true;
    endif;
  endif;

  for c: conn_t do
    if !done & ring[c].pending & !ring[c].busy & report_free() & !vector_busy[next_vector] then
      ring[c].pending := false;
      issue(OP_RESCAN, c, 0);
      done := true;
    endif;
  endfor;

  if !done & ack_valid & !vector_busy[next_vector] then
    if !ring[ack].busy then
      if ring[ack].open then issue(OP_WALK, ack, 0); endif;
      ack_valid := false;
      undefine ack;
    endif;
  endif;
end;


-- append unit

function ack_in_slice(c: conn_t): boolean;
begin
  return (ack_valid & ack = c) |
         exists i: op_index_t do ops[i].kind = OP_WALK & ops[i].conn = c end;
end;

function config_in_flight(c: conn_t): boolean;
begin
  return exists i: op_index_t do
    (ops[i].kind = OP_OPEN | ops[i].kind = OP_CLOSE) & ops[i].conn = c
  end;
end;


startstate
begin
  for c: conn_t do
    ring[c].open := false;
    ring[c].head := 0;
    ring[c].count := 0;
    ring[c].busy := false;
    ring[c].pending := false;
    for s: slot_t do ring[c].written[s] := false; endfor;
  endfor;
  ring[TRAFFIC].open := true;
  ring[TRAFFIC].count := SLOTS;
  for s: slot_t do ring[TRAFFIC].written[s] := true; endfor;
  for v: vector_t do
    vector_busy[v] := false;
    next_vector := v;
  endfor;
  report_reserved := 0;
  report_full := 0;
  ack_valid := false;
  undefine ack;
  app_valid := false;
  undefine app;
  undefine app_slot;
  config_valid := false;
  undefine config;
  undefine config_kind;
  for i: op_index_t do
    ops[i].kind := OP_IDLE;
  endfor;
  draining := false;
end;


-- inputs

ruleset c: conn_t do
  rule "ACK arrives"
    !draining & !ack_valid
  ==>
  begin
    ack_valid := true;
    ack := c;
  end;
end;

ruleset s: -1..SLOTS-1 do
  rule "append arrives"
    !draining & !app_valid
  ==>
  begin
    app_valid := true;
    app := DATA;
    app_slot := s;
  end;
end;

ruleset k: config_kind_t do
  rule "configuration request"
    !draining & !config_valid
  ==>
  begin
    config_valid := true;
    config := DATA;
    config_kind := k;
  end;
end;

rule "scheduler takes report"
  report_full = 1
==>
begin
  report_full := 0;
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & !ack_valid & !app_valid & !config_valid & report_full = 0 &
  (forall i: op_index_t do ops[i].kind = OP_IDLE end) &
  (forall c: conn_t do !ring[c].pending end)
==>
begin
  draining := false;
end;


-- clock edge
-- A walk's retirement, discard and loss are chosen at its last compare.

ruleset retired: count_t; discard: boolean; loss: boolean do
  rule "clock"
    (forall i: op_index_t do
      (is_walk(ops[i].kind) & ops[i].age = end_age(i)) ->
      (retired <= ops[i].count & (discard -> retired = 0) &
       ((ops[i].kind = OP_RESCAN | ops[i].conn = TRAFFIC) -> (retired = 0 & !discard)))
     end) &
    ((forall i: op_index_t do !(is_walk(ops[i].kind) & ops[i].age = end_age(i)) end) ->
     (retired = 0 & !discard & !loss))
  ==>
  var
    bank_write: array [bank_t] of boolean;
    state_writes: 0..2;
    c: conn_t;
    s: slot_t;
    appended: array [conn_t] of boolean;
  begin
    -- issue, so that the new operation reads this cycle
    sequencer();

    -- reads, sacked-now writes, bank and state writes
    for b: bank_t do bank_write[b] := false; endfor;
    state_writes := 0;
    for i: op_index_t do
      if ops[i].kind != OP_IDLE then
        check_reads(i);
        if is_walk(ops[i].kind) then check_vector(i); endif;
        for t: slot_t do
          if writes_record_at(i, ops[i].age, t) then
            assert !bank_write[t % BANKS] "two writes to one bank in a cycle";
            bank_write[t % BANKS] := true;
          endif;
        endfor;
        if writes_state_at(i, ops[i].age) then
          state_writes := state_writes + 1;
          assert state_writes = 1 "two state writes in a cycle";
        endif;
      endif;
    endfor;

    -- append unit: the tail slot is written in a cycle when no sequencer write
    -- uses its bank, and the count rises in the same edge
    for d: conn_t do appended[d] := false; endfor;
    if app_valid & app_slot < 0 then
      c := app;
      if !ring[c].open then
        app_valid := false;
      elsif config_in_flight(c) then
      elsif ring[c].count < SLOTS then
        s := (ring[c].head + ring[c].count) % SLOTS;
        if !bank_write[s % BANKS] then
          assert !bank_write[s % BANKS] "append and sequencer write one bank in a cycle";
          assert !record_write_pending(0, c, s) & !record_write_pending(1, c, s)
            "append to a slot that a walk still writes";
          ring[c].written[s] := true;
          appended[c] := true;
          app_valid := false;
        endif;
      elsif !ack_in_slice(c) then
        app_valid := false;
      endif;
      if !app_valid then
        undefine app;
        undefine app_slot;
      endif;
    endif;

    -- operations that end this cycle
    for i: op_index_t do
      if ops[i].kind != OP_IDLE then
        c := ops[i].conn;
        if ops[i].age = end_age(i) then
          if is_walk(ops[i].kind) then
            if !discard then
              for r: slot_t do
                if r < retired then
                  ring[c].written[(ops[i].head + r) % SLOTS] := false;
                endif;
              endfor;
              ring[c].head := (ring[c].head + retired) % SLOTS;
              ring[c].count := ring[c].count - retired;
              if loss & !ops[i].reserved then ring[c].pending := true; endif;
            endif;
            if ops[i].reserved then
              report_reserved := 0;
              if loss & !discard then report_full := 1; endif;
            endif;
            vector_busy[ops[i].vector] := false;
          elsif ops[i].kind = OP_OPEN | ops[i].kind = OP_CLOSE then
            ring[c].open := ops[i].kind = OP_OPEN;
            ring[c].head := 0;
            ring[c].count := 0;
            ring[c].pending := false;
            for t: slot_t do ring[c].written[t] := false; endfor;
          endif;
          ring[c].busy := false;
          undefine ops[i];
          ops[i].kind := OP_IDLE;
        else
          ops[i].age := ops[i].age + 1;
        endif;
      endif;
    endfor;

    -- keep the table oldest first
    if ops[0].kind = OP_IDLE & ops[1].kind != OP_IDLE then
      ops[0] := ops[1];
      undefine ops[1];
      ops[1].kind := OP_IDLE;
    endif;

    -- the append's count lands after any retirement of the same edge
    for d: conn_t do
      if appended[d] then ring[d].count := ring[d].count + 1; endif;
    endfor;
  end;
end;


-- properties

invariant "outstanding slots hold appended records"
  forall c: conn_t do forall s: slot_t do
    ((s + SLOTS - ring[c].head) % SLOTS < ring[c].count) = ring[c].written[s]
  end end;

invariant "one operation per connection"
  ops[0].kind != OP_IDLE & ops[1].kind != OP_IDLE -> ops[0].conn != ops[1].conn;

invariant "busy table matches the operations in flight"
  forall c: conn_t do
    ring[c].busy = exists i: op_index_t do ops[i].kind != OP_IDLE & ops[i].conn = c end
  end;

invariant "vector table matches the walks in flight"
  forall v: vector_t do
    vector_busy[v] = exists i: op_index_t do is_walk(ops[i].kind) & ops[i].vector = v end
  end;

invariant "one report entry"
  report_reserved + report_full <= 1;
