-- Ring and ACK message rules of one slice, with the top's intake

-- Every record covers one sequence number and was sent one tick after the
-- record before it, so the original at window position q ends at snd_una+q+1
-- and carries that same value as its send time. Neither is stored. A
-- retransmission is newer than every original in the ring: it never becomes a
-- RACK candidate and is never declared lost. The RACK time is kept relative to
-- snd_una and is lowered whenever snd_una advances. A RACK time of 1 or less
-- can neither declare a loss nor win against a new candidate, so it folds into
-- 0, which also stands for an invalid RACK time.

-- The receiver may send any ACK at any time, so an ACK message carries only its
-- connection. Its cumulative ACK and SACK block are chosen when the walk
-- compares the records. An append message decides only at the head of its
-- queue whether it is a plain append or a rewrite, and a rewrite then picks
-- a lost record, or a stale end sequence. Records are indexed by window
-- position, since slot numbers only matter to the banks and the report mask.

-- Connection 0 carries the records. Connection 1 stays open with an empty
-- ring and only sends ACKs, so that its walks compete for the queues, the
-- sequencer and the report entry. Two connections with records each did not
-- finish within five minutes.

const
  SLOTS: 4;
  QUEUE_DEPTH: 2;
  DATA: 0;
  TRAFFIC: 1;

type
  conn_t: 0..1;
  position_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  seq_t: -1..SLOTS+1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  rack_t: 0..SLOTS;

  -- -2 no SACK block, -1 a DSACK, q a block over window position q
  block_t: -2..SLOTS-1;

  op_kind_t: enum { OP_IDLE, OP_WALK, OP_RESCAN };
  config_t: enum { CONFIG_OPEN, CONFIG_CLOSE, CONFIG_REORDER };
  entry_t: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_FULL };

  record_t: record
    retx: boolean;
    lost: boolean;
    sacked: boolean;
  end;

  state_t: record
    rack_time: rack_t;
    reo_base: 0..1;
  end;

  ring_t: record
    open: boolean;
    count: count_t;
    pending: boolean;
    busy: boolean;
  end;

  op_t: record
    kind: op_kind_t;
    count: count_t;
    reserved: boolean;
  end;

  -- behind: accepted while an ACK of its connection waited in the top's intake
  append_t: record
    conn: conn_t;
    behind: boolean;
  end;

var
  -- slice connection tables
  ring: array [conn_t] of ring_t;
  records: array [conn_t] of array [position_t] of record_t;
  state: array [conn_t] of state_t;

  -- top intake
  ack_intake_valid: boolean;
  ack_intake: conn_t;
  app_intake_valid: boolean;
  app_intake: append_t;
  ack_credit: queue_count_t;
  app_credit: queue_count_t;

  -- slice queues and sequencer
  ack_queue: array [queue_index_t] of conn_t;
  ack_queue_count: queue_count_t;
  app_queue: array [queue_index_t] of append_t;
  app_queue_count: queue_count_t;
  op: array [conn_t] of op_t;

  -- loss report queue
  report_entry: entry_t;

  -- no input arrives once set
  draining: boolean;


-- shared procedures

function lowered(v: rack_t; d: count_t): rack_t;
begin
  if v - d <= 1 then
    return 0;
  else
    return v - d;
  endif;
end;

function meets_loss_rule(c: conn_t; q: position_t): boolean;
begin
  return !records[c][q].sacked & !records[c][q].lost & !records[c][q].retx &
         state[c].rack_time - (q + 1) > state[c].reo_base;
end;

procedure clear_op(c: conn_t);
begin
  op[c].kind := OP_IDLE;
  undefine op[c].count;
  undefine op[c].reserved;
end;

procedure clear_connection(c: conn_t);
begin
  ring[c].count := 0;
  ring[c].pending := false;
  for q: position_t do
    undefine records[c][q];
  endfor;
end;


-- queues
-- A credit goes back to the top in the cycle its entry leaves the queue.

procedure ack_remove(i: queue_index_t);
begin
  for j: queue_index_t do
    if j >= i & j + 1 < ack_queue_count then
      ack_queue[j] := ack_queue[j + 1];
    endif;
  endfor;
  ack_queue_count := ack_queue_count - 1;
  undefine ack_queue[ack_queue_count];
  ack_credit := ack_credit + 1;
end;

procedure app_pop();
begin
  for j: queue_index_t do
    if j + 1 < app_queue_count then
      app_queue[j] := app_queue[j + 1];
    endif;
  endfor;
  app_queue_count := app_queue_count - 1;
  undefine app_queue[app_queue_count];
  app_credit := app_credit + 1;
end;

-- the full-ring append waits on these
function ack_waiting(c: conn_t): boolean;
begin
  for i: queue_index_t do
    if i < ack_queue_count then
      if ack_queue[i] = c then return true; endif;
    endif;
  endfor;
  return op[c].kind = OP_WALK;
end;

-- record writes outside a walk
procedure check_no_walk(c: conn_t; q: position_t);
begin
  if op[c].kind != OP_IDLE then
    assert q >= op[c].count "record write inside a walking window";
  endif;
end;


-- walk specification
-- Sets over window positions, written apart from the passes below. The
-- result is indexed by the positions after retirement.

procedure specify_walk(c: conn_t; n: count_t; cum: seq_t; block: block_t; reserved: boolean;
                       var want: array [position_t] of record_t;
                       var want_state: state_t;
                       var want_lost: count_t;
                       var want_pending: boolean);
var
  lose: boolean;
begin
  want_state := state[c];
  want_lost := 0;
  want_pending := false;

  -- delivered originals move the RACK time
  for q := 0 to SLOTS - 1 do
    if q < n then
      if (q < cum | q = block) & !records[c][q].sacked & !records[c][q].retx &
         q + 1 > want_state.rack_time then
        want_state.rack_time := q + 1;
      endif;
    endif;
  endfor;
  want_state.rack_time := lowered(want_state.rack_time, cum);

  -- losses among the records that stay
  for q := 0 to SLOTS - 1 do
    if q >= cum & q < ring[c].count then
      want[q - cum] := records[c][q];
      if q < n then
        if q = block then want[q - cum].sacked := true; endif;
        lose := !want[q - cum].sacked & !want[q - cum].lost & !want[q - cum].retx &
                want_state.rack_time - (q - cum + 1) > want_state.reo_base;
        if lose & reserved then
          want[q - cum].lost := true;
          want_lost := want_lost + 1;
        elsif lose then
          want_pending := true;
        endif;
      endif;
    endif;
  endfor;
  for q := 0 to SLOTS - 1 do
    if q >= ring[c].count - cum then undefine want[q]; endif;
  endfor;
end;


-- the walk as the sequencer runs it

procedure finish_walk(c: conn_t; cum: seq_t; block: block_t);
var
  n: count_t;
  start: seq_t;
  end_seq: seq_t;
  cumacked: boolean;
  sack_hit: boolean;
  sacked_now: array [position_t] of boolean;
  candidate: boolean;
  candidate_time: rack_t;
  retired: count_t;
  sacked_final: boolean;
  lose: boolean;
  lost_count: count_t;
  any_lose: boolean;
  want: array [position_t] of record_t;
  want_state: state_t;
  want_lost: count_t;
  want_pending: boolean;
begin
  n := op[c].count;
  assert ring[c].open "walk on a closed connection";

  -- pass 1
  candidate := false;
  retired := 0;
  start := 0;
  for q := 0 to SLOTS - 1 do
    sacked_now[q] := false;
    if q < n then
      end_seq := q + 1;
      cumacked := end_seq <= cum;
      sack_hit := false;
      if block >= 0 then
        sack_hit := block <= start & end_seq <= block + 1;
      endif;
      sacked_now[q] := sack_hit & !cumacked;
      if (cumacked | sack_hit) & !records[c][q].sacked & !records[c][q].retx then
        if !candidate | end_seq > candidate_time then
          candidate_time := end_seq;
        endif;
        candidate := true;
      endif;
      if cumacked then retired := retired + 1; endif;
      start := end_seq;
    endif;
  endfor;

  -- an ACK below snd_una or beyond the last record drops the whole walk
  if cum < 0 | (n = 0 & 0 < cum) | (n > 0 & n < cum) then
    if op[c].reserved then
      assert report_entry = ENTRY_RESERVED "reservation lost";
      report_entry := ENTRY_FREE;
    endif;
    ring[c].busy := false;
    clear_op(c);
    return;
  endif;
  specify_walk(c, n, cum, block, op[c].reserved, want, want_state, want_lost, want_pending);

  -- between the passes
  if candidate & candidate_time > state[c].rack_time then
    state[c].rack_time := candidate_time;
  endif;
  state[c].rack_time := lowered(state[c].rack_time, retired);
  if n - retired = 0 then
    state[c].rack_time := 0;
  endif;

  -- pass 2
  any_lose := false;
  lost_count := 0;
  for q := 0 to SLOTS - 1 do
    if q < n & q >= retired then
      sacked_final := records[c][q].sacked | sacked_now[q];
      lose := !sacked_final & !records[c][q].lost & !records[c][q].retx &
              state[c].rack_time - (q + 1 - retired) > state[c].reo_base;
      if lose then any_lose := true; endif;
      if lose & op[c].reserved then
        records[c][q].lost := true;
        lost_count := lost_count + 1;
      endif;
      records[c][q].sacked := sacked_final;
    endif;
  endfor;

  -- head moves past the retired records
  for q := 0 to SLOTS - 1 do
    if q + retired < ring[c].count then
      records[c][q] := records[c][q + retired];
    else
      undefine records[c][q];
    endif;
  endfor;
  ring[c].count := ring[c].count - retired;

  -- after pass 2
  if lost_count > 0 then
    assert report_entry = ENTRY_RESERVED "report entry overwritten";
    report_entry := ENTRY_FULL;
  elsif op[c].reserved then
    report_entry := ENTRY_FREE;
  endif;
  if any_lose & !op[c].reserved then
    ring[c].pending := true;
  endif;

  -- against the specification
  for q := 0 to SLOTS - 1 do
    if isundefined(want[q].lost) then
      assert isundefined(records[c][q].lost) "record kept that the specification retires";
    else
      assert records[c][q] = want[q] "record differs from the specification";
      assert !(records[c][q].sacked & records[c][q].lost & !want[q].lost)
        "record both sacked and newly lost";
    endif;
  endfor;
  assert lost_count = want_lost "loss count differs from the specification";
  assert state[c] = want_state "state word differs from the specification";
  assert want_pending -> ring[c].pending "rescan not requested";

  ring[c].busy := false;
  clear_op(c);
end;

procedure start_walk(k: op_kind_t; c: conn_t);
begin
  assert !ring[c].busy & op[c].kind = OP_IDLE "second operation on a busy connection";
  op[c].kind := k;
  op[c].count := ring[c].count;
  op[c].reserved := report_entry = ENTRY_FREE;
  if op[c].reserved then report_entry := ENTRY_RESERVED; endif;
  ring[c].busy := true;
end;

function rescan_ready(): boolean;
begin
  return report_entry = ENTRY_FREE &
         exists c: conn_t do ring[c].pending & !ring[c].busy end;
end;

function slice_idle(): boolean;
begin
  return !ack_intake_valid & !app_intake_valid & ack_queue_count = 0 & app_queue_count = 0 &
         (forall c: conn_t do op[c].kind = OP_IDLE & !ring[c].pending end) &
         report_entry = ENTRY_FREE;
end;


startstate
begin
  for c: conn_t do
    ring[c].open := false;
    ring[c].busy := false;
    clear_connection(c);
    undefine state[c];
    clear_op(c);
  endfor;
  ring[TRAFFIC].open := true;
  state[TRAFFIC].rack_time := 0;
  state[TRAFFIC].reo_base := 0;
  ack_intake_valid := false;
  undefine ack_intake;
  app_intake_valid := false;
  undefine app_intake;
  ack_credit := QUEUE_DEPTH;
  app_credit := QUEUE_DEPTH;
  undefine ack_queue;
  ack_queue_count := 0;
  undefine app_queue;
  app_queue_count := 0;
  report_entry := ENTRY_FREE;
  draining := false;
end;


-- receiver and transmit engine

ruleset c: conn_t do
  rule "ACK arrives"
    !draining & !ack_intake_valid
  ==>
  begin
    ack_intake_valid := true;
    ack_intake := c;
  end;
end;

rule "append arrives"
  !draining & !app_intake_valid
==>
begin
  app_intake_valid := true;
  app_intake.conn := DATA;
  app_intake.behind := ack_intake_valid & ack_intake = DATA;
end;


-- register port
-- A configuration write is a sequencer operation of one cycle, so it waits
-- for the connection's operation in flight. REORDER only widens the window
-- here (base 0 to 1), see the drain check below.

ruleset k: config_t do
  rule "configuration write"
    !draining & !ring[DATA].busy
  ==>
  var c: conn_t;
  begin
    c := DATA;
    switch k
    case CONFIG_OPEN:
      ring[c].open := true;
      clear_connection(c);
      state[c].rack_time := 0;
      state[c].reo_base := 0;
    case CONFIG_CLOSE:
      ring[c].open := false;
      clear_connection(c);
      undefine state[c];
    case CONFIG_REORDER:
      if ring[c].open then state[c].reo_base := 1; endif;
    endswitch;
  end;
end;


-- top

rule "top sends ACK"
  ack_intake_valid & ack_credit > 0
==>
begin
  assert ack_queue_count < QUEUE_DEPTH "ACK queue overflow";
  ack_queue[ack_queue_count] := ack_intake;
  ack_queue_count := ack_queue_count + 1;
  ack_credit := ack_credit - 1;
  if app_intake_valid then
    if app_intake.conn = ack_intake then app_intake.behind := false; endif;
  endif;
  for i: queue_index_t do
    if i < app_queue_count then
      if app_queue[i].conn = ack_intake then app_queue[i].behind := false; endif;
    endif;
  endfor;
  ack_intake_valid := false;
  undefine ack_intake;
end;

-- An append accepted behind an ACK of its connection stays in the intake
-- until that ACK has left, so that a full ring finds the ACK in the slice.
rule "top sends append"
  app_intake_valid & app_credit > 0 & !app_intake.behind
==>
begin
  assert app_queue_count < QUEUE_DEPTH "append queue overflow";
  app_queue[app_queue_count] := app_intake;
  app_queue_count := app_queue_count + 1;
  app_credit := app_credit - 1;
  app_intake_valid := false;
  undefine app_intake;
end;


-- append unit

rule "append to tail"
  app_queue_count > 0 &
  (!ring[app_queue[0].conn].open | ring[app_queue[0].conn].count < SLOTS |
   !ack_waiting(app_queue[0].conn))
==>
var c: conn_t; q: position_t;
begin
  c := app_queue[0].conn;
  if ring[c].open & ring[c].count = SLOTS then
    assert !app_queue[0].behind "full-ring append dropped while an earlier ACK waits at the top";
  endif;
  if ring[c].open & ring[c].count < SLOTS then
    q := ring[c].count;
    check_no_walk(c, q);
    records[c][q].retx := false;
    records[c][q].lost := false;
    records[c][q].sacked := false;
    ring[c].count := ring[c].count + 1;
  endif;
  app_pop();
end;


-- sequencer

-- A position of -1 stands for a rewrite whose slot is no longer outstanding
-- or whose end sequence does not match.
ruleset q: -1..SLOTS-1 do
  rule "rewrite"
    app_queue_count > 0 & !ring[app_queue[0].conn].busy & q < ring[app_queue[0].conn].count &
    (q >= 0 -> records[app_queue[0].conn][q].lost)
  ==>
  var c: conn_t;
  begin
    c := app_queue[0].conn;
    if q >= 0 then
      check_no_walk(c, q);
      records[c][q].retx := true;
      records[c][q].lost := false;
    endif;
    app_pop();
  end;
end;

ruleset i: queue_index_t do
  rule "walk starts"
    i < ack_queue_count & !ring[ack_queue[i]].busy &
    (forall j: queue_index_t do j < i -> ring[ack_queue[j]].busy end) &
    !rescan_ready()
  ==>
  var c: conn_t;
  begin
    c := ack_queue[i];
    for j: queue_index_t do
      if j < i then assert ack_queue[j] != c "ACK overtakes an older one"; endif;
    endfor;
    ack_remove(i);
    if ring[c].open then
      start_walk(OP_WALK, c);
    endif;
  end;
end;

ruleset c: conn_t do
  rule "rescan starts"
    ring[c].pending & !ring[c].busy & report_entry = ENTRY_FREE
  ==>
  begin
    assert ring[c].open "rescan of a closed connection";
    ring[c].pending := false;
    start_walk(OP_RESCAN, c);
  end;
end;

-- The rescan's own ACK is {cum_ack = snd_una, no SACK block}. A cumulative
-- ACK of -1 stands for one below snd_una. A SACK block below the cumulative
-- ACK changes nothing, and a malformed ACK is dropped whatever its block.
ruleset c: conn_t; cum: -1..SLOTS+1; block: block_t do
  rule "walk finishes"
    op[c].kind != OP_IDLE & block < op[c].count & cum <= op[c].count + 1 &
    (c = TRAFFIC -> block = -2) &
    (block >= 0 -> block >= cum) &
    ((cum < 0 | cum > op[c].count) -> block = -2) &
    (op[c].kind = OP_RESCAN -> (cum = 0 & block = -2))
  ==>
  begin
    finish_walk(c, cum, block);
  end;
end;


-- The top's receive buffer and its credits are left out: the entry frees
-- when the scheduler takes the report.
rule "scheduler takes report"
  report_entry = ENTRY_FULL
==>
begin
  report_entry := ENTRY_FREE;
end;


-- drain
-- Once input stops every rule retires a message or finishes an operation, so
-- each path ends. It must end in the resting state, or the checker reports a
-- deadlock.

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "slice rests"
  draining & slice_idle()
==>
begin
end;


-- properties

invariant "busy table matches the operations in flight"
  forall c: conn_t do ring[c].busy = (op[c].kind != OP_IDLE) end;

invariant "one reservation"
  (report_entry = ENTRY_RESERVED) =
    (exists c: conn_t do op[c].kind != OP_IDLE & op[c].reserved end) &
  forall c: conn_t do forall d: conn_t do
    (c != d & op[c].kind != OP_IDLE & op[d].kind != OP_IDLE) -> !(op[c].reserved & op[d].reserved)
  end end;

invariant "ACK credits"
  ack_credit + ack_queue_count = QUEUE_DEPTH;

invariant "append credits"
  app_credit + app_queue_count = QUEUE_DEPTH;

invariant "closed connections hold nothing"
  forall c: conn_t do !ring[c].open -> (ring[c].count = 0 & !ring[c].pending & !ring[c].busy) end;

-- The window only widens, so a record that meets the rule at rest met it at
-- the last walk of its connection too.
invariant "every loss reported"
  (draining & slice_idle()) ->
    forall c: conn_t do forall q: position_t do
      q < ring[c].count -> !meets_loss_rule(c, q)
    end end;
