-- two link partners exchanging frames and ordered sets at reduced size

const
  NUM_VC: 1;
  SLOTS: 2;
  SHARED: SLOTS - NUM_VC;
  VC_LIMIT: 1 + SHARED;
  WINDOW: 2;
  SEQ_MOD: 8;
  COUNT_MOD: 4;
  EPOCH_MOD: 4;
  FRAME_DEPTH: 1;
  SET_DEPTH: 2;
  AGE_LIMIT: 3;
  FAULT_LIMIT: 2;
  RESTART_LIMIT: 3;

  -- frames flow from side 0 to side 1 only, as the reverse direction behaves the same
  SOURCE: 0;
  SINK: 1;

  -- rule variants, both true in the released protocol
  EPOCH_KEPT_BY_RESET: true;
  CREDIT_REFRESH: true;

  -- kinds of fault
  FRAME_FAULTS: true;
  RESETS: true;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  vc_t: 0..NUM_VC-1;
  count_t: 0..COUNT_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  used_t: 0..VC_LIMIT;
  rank_t: -1..VC_LIMIT;
  age_t: 0..AGE_LIMIT;
  frame_depth_t: 0..FRAME_DEPTH;
  set_depth_t: 0..SET_DEPTH;
  mode_t: enum { RESET_MODE, INIT_MODE, RUN_MODE };
  kind_t: enum { ACK, NAK, INIT };
  timer_t: enum { REPLAY_TIMER, NAK_TIMER, INIT_TIMER, REFRESH_TIMER };

  -- ghost rank, the frames of its VC and session admitted before it and not yet accepted
  entry_t: record
    vc: vc_t;
    rank: rank_t;
  end;

  frame_t: record
    seq: seq_t;
    vc: vc_t;
    rank: rank_t;
    bad: boolean;
    age: age_t;
    held: set_depth_t;
  end;

  ordered_set_t: record
    kind: kind_t;
    seq: seq_t;
    group: vc_t;
    count: count_t;
    epoch: epoch_t;
    echo: epoch_t;
    echo_valid: boolean;
    done: boolean;
    age: age_t;
    target_age: age_t;
    held: frame_depth_t;
    barrier: boolean;
  end;

  link_t: record
    frames: array [0..FRAME_DEPTH-1] of frame_t;
    frame_count: frame_depth_t;
    sets: array [0..SET_DEPTH-1] of ordered_set_t;
    set_count: set_depth_t;
  end;

  side_state_t: record
    mode: mode_t;
    epoch: epoch_t;
    partner: epoch_t;
    partner_valid: boolean;
    init_pending: boolean;
    done_pending: boolean;
    launch_ready: boolean;

    gearbox_full: boolean;
    gearbox: entry_t;
    base: seq_t;
    next: seq_t;
    replaying: boolean;
    replay_at: seq_t;
    replay_waiting: boolean;
    replay_from: seq_t;
    window: array [0..WINDOW-1] of entry_t;
    used: array [vc_t] of used_t;
    seen: array [vc_t] of count_t;

    expected: seq_t;
    waiting: boolean;
    queued: array [vc_t] of used_t;
    delivered: array [vc_t] of count_t;
    sent: array [vc_t] of count_t;
    ack_pending: boolean;
    nak_pending: boolean;
    group_turn: vc_t;

    -- ghost state for the checks
    backlog: array [vc_t] of used_t;
    peer_age: age_t;
    partner_age: age_t;
  end;

var
  side: array [side_t] of side_state_t;
  link: array [side_t] of link_t;
  faults: boolean;
  fault_count: 0..FAULT_LIMIT;
  expired: array [side_t] of array [timer_t] of boolean;
  refreshes: 0..NUM_VC;
  restarts: 0..RESTART_LIMIT;

function other(s: side_t): side_t;
begin
  return 1 - s;
end;

function distance(high: seq_t; low: seq_t): seq_t;
begin
  return (high - low + SEQ_MOD) % SEQ_MOD;
end;

function older(a: age_t): age_t;
begin
  if a < AGE_LIMIT then
    return a + 1;
  endif;
  return AGE_LIMIT;
end;

function shared_used(s: side_t): 0..NUM_VC*VC_LIMIT;
var total: 0..NUM_VC*VC_LIMIT;
begin
  total := 0;
  for v: vc_t do
    if side[s].used[v] > 0 then
      total := total + side[s].used[v] - 1;
    endif;
  endfor;
  return total;
end;

function queue_occupancy(s: side_t): 0..NUM_VC*VC_LIMIT;
var total: 0..NUM_VC*VC_LIMIT;
begin
  total := 0;
  for v: vc_t do
    total := total + side[s].queued[v];
  endfor;
  return total;
end;

function queue_shared(s: side_t): 0..NUM_VC*VC_LIMIT;
var total: 0..NUM_VC*VC_LIMIT;
begin
  total := 0;
  for v: vc_t do
    if side[s].queued[v] > 0 then
      total := total + side[s].queued[v] - 1;
    endif;
  endfor;
  return total;
end;

function credit_pending(s: side_t; g: vc_t): boolean;
begin
  return side[s].delivered[g] != side[s].sent[g];
end;

-- channels

procedure push_frame(s: side_t; seq: seq_t; e: entry_t);
var n: frame_depth_t;
var held: set_depth_t;
begin
  n := link[s].frame_count;
  assert n < FRAME_DEPTH "frame channel overflow";
  held := 0;
  for i: 0..SET_DEPTH-1 do
    if i < link[s].set_count then
      if link[s].sets[i].barrier then
        held := held + 1;
      endif;
    endif;
  endfor;
  link[s].frames[n].seq := seq;
  link[s].frames[n].vc := e.vc;
  link[s].frames[n].rank := e.rank;
  link[s].frames[n].bad := false;
  link[s].frames[n].age := 0;
  link[s].frames[n].held := held;
  link[s].frame_count := n + 1;
end;

procedure pop_frame(s: side_t);
begin
  for i: 0..FRAME_DEPTH-1 do
    if i + 1 < link[s].frame_count then
      link[s].frames[i] := link[s].frames[i + 1];
    endif;
  endfor;
  link[s].frame_count := link[s].frame_count - 1;
  undefine link[s].frames[link[s].frame_count];
  for i: 0..SET_DEPTH-1 do
    if i < link[s].set_count then
      if link[s].sets[i].held > 0 then
        link[s].sets[i].held := link[s].sets[i].held - 1;
      endif;
    endif;
  endfor;
end;

procedure push_set(s: side_t; var o: ordered_set_t);
var n: set_depth_t;
begin
  n := link[s].set_count;
  assert n < SET_DEPTH "ordered-set channel overflow";
  o.age := 0;
  o.target_age := 0;
  if o.barrier then
    o.held := link[s].frame_count;
  else
    o.held := 0;
  endif;
  link[s].sets[n] := o;
  link[s].set_count := n + 1;
end;

procedure pop_set(s: side_t);
var barrier: boolean;
begin
  barrier := link[s].sets[0].barrier;
  for i: 0..SET_DEPTH-1 do
    if i + 1 < link[s].set_count then
      link[s].sets[i] := link[s].sets[i + 1];
    endif;
  endfor;
  link[s].set_count := link[s].set_count - 1;
  undefine link[s].sets[link[s].set_count];
  if barrier then
    for i: 0..FRAME_DEPTH-1 do
      if i < link[s].frame_count then
        if link[s].frames[i].held > 0 then
          link[s].frames[i].held := link[s].frames[i].held - 1;
        endif;
      endif;
    endfor;
  endif;
end;

-- ghost bookkeeping

procedure progress();
begin
  if !faults then
    refreshes := 0;
    for s: side_t do
      for t: timer_t do
        expired[s][t] := false;
      endfor;
    endfor;
  endif;
end;

function paired(s: side_t): boolean;
var r: side_t;
begin
  r := other(s);
  if side[s].mode != RUN_MODE then
    return false;
  endif;
  if side[s].peer_age != 0 then
    return false;
  endif;
  if side[r].mode = RUN_MODE & side[r].peer_age != 0 then
    return false;
  endif;
  return true;
end;

function shifted(rank: rank_t): rank_t;
begin
  if rank >= 0 then
    return rank - 1;
  endif;
  return rank;
end;

procedure frame_accepted(s: side_t; f: frame_t);
var slot: 0..WINDOW-1;
begin
  for i: 0..FRAME_DEPTH-1 do
    if i < link[s].frame_count then
      if link[s].frames[i].vc = f.vc & link[s].frames[i].age = f.age then
        link[s].frames[i].rank := shifted(link[s].frames[i].rank);
      endif;
    endif;
  endfor;
  if f.age = 0 then
    for k: 0..WINDOW-1 do
      if k < distance(side[s].next, side[s].base) then
        slot := (side[s].base + k) % WINDOW;
        if side[s].window[slot].vc = f.vc then
          side[s].window[slot].rank := shifted(side[s].window[slot].rank);
        endif;
      endif;
    endfor;
    if side[s].gearbox_full then
      if side[s].gearbox.vc = f.vc then
        side[s].gearbox.rank := shifted(side[s].gearbox.rank);
      endif;
    endif;
    assert side[s].backlog[f.vc] > 0 "accepted frame was never admitted";
    side[s].backlog[f.vc] := side[s].backlog[f.vc] - 1;
  endif;
end;

function credits_held(s: side_t; v: vc_t): 0..4*VC_LIMIT;
var r: side_t;
var total: 0..4*VC_LIMIT;
var unaccepted: seq_t;
begin
  r := other(s);
  total := side[r].queued[v];
  total := total + (side[r].delivered[v] - side[s].seen[v] + COUNT_MOD) % COUNT_MOD;
  if side[s].gearbox_full then
    if side[s].gearbox.vc = v then
      total := total + 1;
    endif;
  endif;
  unaccepted := distance(side[s].next, side[r].expected);
  for i: 0..WINDOW-1 do
    if i < unaccepted then
      if side[s].window[(side[r].expected + i) % WINDOW].vc = v then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- link initialization

procedure flush(s: side_t; new_epoch: epoch_t);
var r: side_t;
begin
  r := other(s);
  if !faults then
    assert restarts < RESTART_LIMIT "initialization keeps restarting";
    restarts := restarts + 1;
  endif;
  side[s].mode := INIT_MODE;
  side[s].epoch := new_epoch;
  side[s].partner_valid := false;
  undefine side[s].partner;
  side[s].init_pending := true;
  side[s].done_pending := false;
  side[s].launch_ready := false;

  side[s].gearbox_full := false;
  undefine side[s].gearbox;
  side[s].base := 0;
  side[s].next := 0;
  side[s].replaying := false;
  undefine side[s].replay_at;
  side[s].replay_waiting := false;
  undefine side[s].replay_from;
  undefine side[s].window;
  for v: vc_t do
    side[s].used[v] := 0;
    side[s].seen[v] := 0;
  endfor;

  side[s].expected := 0;
  side[s].waiting := false;
  for v: vc_t do
    side[s].queued[v] := 0;
    side[s].delivered[v] := 0;
    side[s].sent[v] := 0;
  endfor;
  side[s].ack_pending := false;
  side[s].nak_pending := false;
  side[s].group_turn := 0;

  for v: vc_t do
    side[s].backlog[v] := 0;
  endfor;
  undefine side[s].peer_age;
  for i: 0..FRAME_DEPTH-1 do
    if i < link[s].frame_count then
      link[s].frames[i].age := older(link[s].frames[i].age);
    endif;
  endfor;
  for i: 0..SET_DEPTH-1 do
    if i < link[s].set_count then
      link[s].sets[i].age := older(link[s].sets[i].age);
    endif;
    if i < link[r].set_count then
      link[r].sets[i].target_age := older(link[r].sets[i].target_age);
    endif;
  endfor;
  if side[r].mode = RUN_MODE then
    side[r].peer_age := older(side[r].peer_age);
  endif;
  if side[r].partner_valid then
    side[r].partner_age := older(side[r].partner_age);
  endif;
  undefine side[s].partner_age;
end;

procedure enter_run(r: side_t; o: ordered_set_t);
begin
  side[r].mode := RUN_MODE;
  side[r].launch_ready := false;
  side[r].peer_age := o.age;
  progress();
end;

procedure receive_init(r: side_t; o: ordered_set_t);
begin
  if side[r].mode = RESET_MODE then
    return;
  endif;
  if side[r].mode = INIT_MODE then
    side[r].partner := o.epoch;
    side[r].partner_valid := true;
    side[r].partner_age := o.age;
    if o.echo_valid & o.echo = side[r].epoch then
      enter_run(r, o);
      if !o.done then
        side[r].done_pending := true;
      endif;
    else
      side[r].init_pending := true;
    endif;
  else
    if !o.echo_valid | o.epoch != side[r].partner | o.echo != side[r].epoch then
      flush(r, (side[r].epoch + 1) % EPOCH_MOD);
      side[r].partner := o.epoch;
      side[r].partner_valid := true;
      side[r].partner_age := o.age;
    elsif !o.done then
      side[r].done_pending := true;
    endif;
  endif;
end;

-- retry and credit at the transmitter

procedure trim_window(s: side_t);
var busy: boolean;
begin
  for slot: 0..WINDOW-1 do
    busy := false;
    for k: 0..WINDOW-1 do
      if k < distance(side[s].next, side[s].base) then
        if (side[s].base + k) % WINDOW = slot then
          busy := true;
        endif;
      endif;
    endfor;
    if !busy then
      undefine side[s].window[slot];
    endif;
  endfor;
end;

procedure end_replay(s: side_t);
begin
  side[s].replaying := false;
  undefine side[s].replay_at;
  side[s].replay_waiting := false;
  undefine side[s].replay_from;
end;

-- a replay waits from its start until its first frame is sent
procedure start_replay(s: side_t; from: seq_t);
begin
  if from = side[s].next then
    end_replay(s);
  else
    side[s].replaying := true;
    side[s].replay_at := from;
    side[s].replay_waiting := true;
    side[s].replay_from := from;
  endif;
end;

-- a NAK for the frame that a waiting replay starts from leaves that replay alone
function repeated_nak(s: side_t; seq: seq_t): boolean;
begin
  if side[s].replay_waiting then
    return seq = side[s].replay_from;
  endif;
  return false;
end;

procedure receive_ack_nak(r: side_t; o: ordered_set_t);
var returns: count_t;
var offset: seq_t;
var span: seq_t;
begin

  offset := distance(o.seq, side[r].base);
  span := distance(side[r].next, side[r].base);
  if o.kind = ACK then
    assert offset < span | offset = SEQ_MOD - 1 "ACK outside the window";
    if offset < span then
      side[r].base := (o.seq + 1) % SEQ_MOD;
      progress();
      -- an ACK that passes the replay pointer moves it to the new base, and the replay keeps waiting
      if side[r].replaying then
        if distance(side[r].replay_at, side[r].base) >= distance(side[r].next, side[r].base) then
          if side[r].base = side[r].next then
            end_replay(r);
          else
            side[r].replay_at := side[r].base;
          endif;
        endif;
      endif;
    endif;
  else
    assert offset <= span "NAK outside the window";
    if offset <= span then
      if offset > 0 then
        progress();
      endif;
      side[r].base := o.seq;
      if !repeated_nak(r, o.seq) then
        start_replay(r, o.seq);
      endif;
    endif;
  endif;

  trim_window(r);

  returns := (o.count - side[r].seen[o.group] + COUNT_MOD) % COUNT_MOD;
  assert returns <= side[r].used[o.group] "credit returned that was never used";
  side[r].used[o.group] := side[r].used[o.group] - returns;
  if returns > 0 then
    progress();
  endif;
  side[r].seen[o.group] := o.count;
end;

-- frame verdict at the receiver

procedure reject(r: side_t);
begin
  if !side[r].waiting then
    side[r].nak_pending := true;
    side[r].waiting := true;
  endif;
end;

procedure receive_frame(r: side_t; f: frame_t);
var v: vc_t;
var behind: seq_t;
begin
  if side[r].mode != RUN_MODE then
    return;
  endif;
  v := f.vc;
  if f.bad then
    reject(r);
    return;
  endif;

  if f.seq = side[r].expected then
    if queue_occupancy(r) >= SLOTS then
      assert f.age != side[r].peer_age "in-order frame found the queue full";
      reject(r);
    elsif side[r].queued[v] >= 1 & queue_shared(r) >= SHARED then
      assert f.age != side[r].peer_age "in-order frame without credit";
      reject(r);
    else
      assert f.age <= side[r].peer_age "frame from before the last INIT accepted";
      assert f.rank >= 0 "frame accepted twice";
      assert f.rank = 0 "frame accepted ahead of an earlier one";
      frame_accepted(other(r), f);
      side[r].queued[v] := side[r].queued[v] + 1;
      side[r].expected := (side[r].expected + 1) % SEQ_MOD;
      side[r].ack_pending := true;
      -- a NAK not yet sent is dropped, since it would now name the frame after this one
      side[r].waiting := false;
      side[r].nak_pending := false;
      progress();
    endif;
    return;
  endif;

  behind := distance(side[r].expected, f.seq);
  if behind >= 1 & behind < SEQ_MOD / 2 then
    side[r].ack_pending := true;
  else
    if f.age = side[r].peer_age & paired(r) then
      assert distance(f.seq, side[r].expected) < WINDOW "frame ahead of the window";
    endif;
    reject(r);
  endif;
end;

-- ordered-set builder

procedure send_ack(s: side_t; kind: kind_t);
var o: ordered_set_t;
var g: vc_t;
begin
  undefine o;
  o.kind := kind;
  if kind = NAK then
    o.seq := side[s].expected;
  else
    o.seq := (side[s].expected - 1 + SEQ_MOD) % SEQ_MOD;
  endif;
  g := side[s].group_turn;
  if !credit_pending(s, g) & credit_pending(s, (g + 1) % NUM_VC) then
    g := (g + 1) % NUM_VC;
  endif;
  o.group := g;
  o.count := side[s].delivered[g];
  side[s].sent[g] := side[s].delivered[g];
  side[s].group_turn := (g + 1) % NUM_VC;
  o.barrier := false;
  push_set(s, o);
end;

procedure send_init(s: side_t; done: boolean);
var o: ordered_set_t;
begin
  undefine o;
  o.kind := INIT;
  o.epoch := side[s].epoch;
  o.echo_valid := side[s].partner_valid;
  if side[s].partner_valid then
    o.echo := side[s].partner;
  else
    o.echo := 0;
  endif;
  o.done := done;
  o.barrier := side[s].mode = INIT_MODE;
  push_set(s, o);
  if side[s].partner_valid then
    link[s].sets[link[s].set_count - 1].target_age := side[s].partner_age;
  endif;
end;

-- rule guards, shared with the idle test that lets timers expire while draining

function can_deliver(s: side_t; v: vc_t): boolean;
begin
  return side[s].mode = RUN_MODE & side[s].queued[v] > 0;
end;

function can_get_ready(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE & !side[s].launch_ready & !side[s].done_pending;
end;

function can_launch(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE &
         side[s].launch_ready &
         side[s].gearbox_full &
         !side[s].replaying &
         distance(side[s].next, side[s].base) < WINDOW &
         link[s].frame_count < FRAME_DEPTH;
end;

function can_replay(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE & side[s].replaying & link[s].frame_count < FRAME_DEPTH;
end;

function can_send_init(s: side_t): boolean;
begin
  return side[s].mode = INIT_MODE & side[s].init_pending & link[s].set_count < SET_DEPTH;
end;

function can_send_done(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE & side[s].done_pending & link[s].set_count < SET_DEPTH;
end;

function can_send_nak(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE &
         !side[s].done_pending &
         side[s].nak_pending &
         link[s].set_count < SET_DEPTH;
end;

function can_send_ack(s: side_t): boolean;
begin
  return side[s].mode = RUN_MODE &
         !side[s].done_pending &
         !side[s].nak_pending &
         (side[s].ack_pending | exists g: vc_t do credit_pending(s, g) endexists) &
         link[s].set_count < SET_DEPTH;
end;

function frame_ready(s: side_t): boolean;
begin
  return link[s].frame_count > 0 & link[s].frames[0].held = 0;
end;

function set_ready(s: side_t): boolean;
begin
  return link[s].set_count > 0 & link[s].sets[0].held = 0;
end;

function can_end_reset(s: side_t): boolean;
begin
  return side[s].mode = RESET_MODE &
         link[s].frame_count = 0 &
         link[s].set_count = 0 &
         !side[other(s)].done_pending;
end;

function in_flight(): boolean;
begin
  return exists s: side_t do link[s].frame_count > 0 | link[s].set_count > 0 endexists;
end;

function busy(): boolean;
begin
  return exists s: side_t do
    frame_ready(s) | set_ready(s) | can_end_reset(s) |
    can_get_ready(s) | can_launch(s) | can_replay(s) |
    can_send_init(s) | can_send_done(s) | can_send_nak(s) | can_send_ack(s) |
    exists v: vc_t do can_deliver(s, v) endexists
  endexists;
end;

-- both ends agree on the sequence number and on the credit counts, and nothing is in flight
function quiescent(): boolean;
begin
  return forall s: side_t do
    side[s].mode = RUN_MODE &
    side[s].next = side[other(s)].expected &
    (forall v: vc_t do side[s].seen[v] = side[other(s)].delivered[v] endforall) &
    side[s].launch_ready &
    !side[s].gearbox_full &
    side[s].base = side[s].next &
    !side[s].ack_pending &
    !side[s].nak_pending &
    link[s].frame_count = 0 &
    link[s].set_count = 0 &
    forall v: vc_t do
      side[s].used[v] = 0 &
      side[s].queued[v] = 0 &
      !credit_pending(s, v)
    endforall
  endforall;
end;

-- every timeout is longer than the loop, so the replay, NAK and refresh timers expire only
-- with nothing in flight. while draining, any timer expires only when nothing else can move,
-- and at most once between two steps of progress (the refresh once for each group), so a
-- state in which every timer has expired without progress has no enabled rule and is stuck.
function timer_may_expire(s: side_t; t: timer_t): boolean;
begin
  if faults then
    return t = INIT_TIMER | !in_flight();
  endif;
  return !busy() & !quiescent() & !expired[s][t];
end;

procedure timer_expired(s: side_t; t: timer_t);
begin
  if !faults then
    expired[s][t] := true;
  endif;
end;

-- rules

ruleset s: side_t do

  ruleset v: vc_t do
    rule "router offers a frame"
      s = SOURCE &
      faults &
      side[s].mode != RESET_MODE &
      !side[s].gearbox_full &
      (side[s].used[v] = 0 | shared_used(s) < SHARED)
    ==>
    begin
      side[s].gearbox_full := true;
      side[s].gearbox.vc := v;
      side[s].gearbox.rank := side[s].backlog[v];
      side[s].backlog[v] := side[s].backlog[v] + 1;
      side[s].used[v] := side[s].used[v] + 1;
    end;

    rule "router takes a frame"
      can_deliver(s, v)
    ==>
    begin
      side[s].queued[v] := side[s].queued[v] - 1;
      side[s].delivered[v] := (side[s].delivered[v] + 1) % COUNT_MOD;
      progress();
    end;
  endruleset;

  rule "launch quiet time passes"
    can_get_ready(s)
  ==>
  begin
    side[s].launch_ready := true;
  end;

  rule "launch a frame"
    can_launch(s)
  ==>
  begin
    side[s].window[side[s].next % WINDOW] := side[s].gearbox;
    push_frame(s, side[s].next, side[s].gearbox);
    side[s].next := (side[s].next + 1) % SEQ_MOD;
    side[s].gearbox_full := false;
    undefine side[s].gearbox;
  end;

  rule "replay a frame"
    can_replay(s)
  ==>
  begin
    push_frame(s, side[s].replay_at, side[s].window[side[s].replay_at % WINDOW]);
    side[s].replay_waiting := false;
    undefine side[s].replay_from;
    side[s].replay_at := (side[s].replay_at + 1) % SEQ_MOD;
    if side[s].replay_at = side[s].next then
      end_replay(s);
    endif;
  end;

  rule "send an INIT"
    can_send_init(s)
  ==>
  begin
    send_init(s, false);
    side[s].init_pending := false;
  end;

  rule "send a done INIT"
    can_send_done(s)
  ==>
  begin
    send_init(s, true);
    side[s].done_pending := false;
  end;

  rule "send a NAK"
    can_send_nak(s)
  ==>
  begin
    send_ack(s, NAK);
    side[s].nak_pending := false;
    side[s].ack_pending := false;
  end;

  rule "send an ACK"
    can_send_ack(s)
  ==>
  begin
    send_ack(s, ACK);
    side[s].ack_pending := false;
  end;

  -- timers

  rule "replay timer expires"
    timer_may_expire(s, REPLAY_TIMER) &
    side[s].mode = RUN_MODE &
    side[s].base != side[s].next &
    !side[s].replay_waiting
  ==>
  begin
    timer_expired(s, REPLAY_TIMER);
    start_replay(s, side[s].base);
  end;

  rule "NAK repeat timer expires"
    timer_may_expire(s, NAK_TIMER) &
    side[s].mode = RUN_MODE &
    side[s].waiting &
    !side[s].nak_pending
  ==>
  begin
    timer_expired(s, NAK_TIMER);
    side[s].nak_pending := true;
  end;

  rule "INIT repeat timer expires"
    timer_may_expire(s, INIT_TIMER) &
    side[s].mode = INIT_MODE &
    !side[s].init_pending
  ==>
  begin
    timer_expired(s, INIT_TIMER);
    side[s].init_pending := true;
  end;

  rule "credit refresh timer expires"
    CREDIT_REFRESH &
    timer_may_expire(s, REFRESH_TIMER) &
    s = SINK &
    side[s].mode = RUN_MODE &
    !side[s].done_pending &
    !side[s].nak_pending &
    !side[s].ack_pending &
    link[s].set_count < SET_DEPTH
  ==>
  begin
    send_ack(s, ACK);
    if !faults then
      refreshes := refreshes + 1;
      if refreshes = NUM_VC then
        timer_expired(s, REFRESH_TIMER);
      endif;
    endif;
  end;

  -- arrivals from the partner

  rule "frame arrives"
    frame_ready(other(s))
  ==>
  var f: frame_t;
  begin
    f := link[other(s)].frames[0];
    pop_frame(other(s));
    receive_frame(s, f);
  end;

  rule "ordered set arrives"
    set_ready(other(s))
  ==>
  var o: ordered_set_t;
  begin
    o := link[other(s)].sets[0];
    pop_set(other(s));
    if o.kind = INIT then
      receive_init(s, o);
    elsif side[s].mode = RUN_MODE then
      receive_ack_nak(s, o);
    endif;
  end;

  -- faults

  rule "frame lost"
    FRAME_FAULTS &
    faults &
    fault_count < FAULT_LIMIT &
    frame_ready(other(s))
  ==>
  begin
    fault_count := fault_count + 1;
    pop_frame(other(s));
  end;

  rule "frame corrupted"
    FRAME_FAULTS &
    faults &
    fault_count < FAULT_LIMIT &
    link[other(s)].frame_count > 0 &
    !link[other(s)].frames[0].bad
  ==>
  begin
    fault_count := fault_count + 1;
    link[other(s)].frames[0].bad := true;
  end;

  rule "ordered set corrupted"
    faults &
    fault_count < FAULT_LIMIT &
    set_ready(other(s))
  ==>
  begin
    fault_count := fault_count + 1;
    pop_set(other(s));
  end;

  rule "link reset"
    RESETS &
    faults &
    fault_count < FAULT_LIMIT &
    side[s].mode != RESET_MODE
  ==>
  begin
    fault_count := fault_count + 1;
    if EPOCH_KEPT_BY_RESET then
      flush(s, (side[s].epoch + 1) % EPOCH_MOD);
    else
      flush(s, 0);
    endif;
  end;

  -- a reset of the whole port clears the epoch. it must outlast the loop and any done INIT that
  -- the partner still holds, so it ends only after the partner has taken everything sent before
  -- it, and every answer of the partner is lost.
  rule "port reset"
    RESETS &
    faults &
    fault_count < FAULT_LIMIT &
    side[s].mode != RESET_MODE
  ==>
  begin
    fault_count := fault_count + 1;
    flush(s, 0);
    side[s].mode := RESET_MODE;
  end;

  rule "port reset ends"
    can_end_reset(s)
  ==>
  begin
    while link[other(s)].frame_count > 0 do
      pop_frame(other(s));
    endwhile;
    while link[other(s)].set_count > 0 do
      pop_set(other(s));
    endwhile;
    side[s].mode := INIT_MODE;
  end;

  rule "reinit written"
    RESETS &
    faults &
    fault_count < FAULT_LIMIT &
    side[s].mode != RESET_MODE
  ==>
  begin
    fault_count := fault_count + 1;
    flush(s, (side[s].epoch + 1) % EPOCH_MOD);
  end;

endruleset;

rule "faults and new traffic stop"
  faults
==>
begin
  faults := false;
  restarts := 0;
  refreshes := 0;
  for s: side_t do
    for t: timer_t do
      expired[s][t] := false;
    endfor;
  endfor;
end;

rule "link is quiescent"
  !faults & quiescent()
==>
begin
end;

startstate
begin
  faults := true;
  fault_count := 0;
  undefine expired;
  undefine refreshes;
  undefine restarts;
  for s: side_t do
    undefine side[s];
    side[s].mode := INIT_MODE;
    side[s].partner_valid := false;
    undefine link[s];
    link[s].frame_count := 0;
    link[s].set_count := 0;
  endfor;
  for s: side_t do
    flush(s, 0);
  endfor;
end;

-- an age at its limit could alias two sessions or two epochs, so such states are left out
assume "fewer flushes than the ghost ages count"
  forall s: side_t do
    (side[s].mode = RUN_MODE -> side[s].peer_age < AGE_LIMIT) &
    (side[s].partner_valid -> side[s].partner_age < AGE_LIMIT) &
    (forall i: 0..FRAME_DEPTH-1 do
       i < link[s].frame_count -> link[s].frames[i].age < AGE_LIMIT
     endforall) &
    (forall i: 0..SET_DEPTH-1 do
       i < link[s].set_count -> link[s].sets[i].age < AGE_LIMIT & link[s].sets[i].target_age < AGE_LIMIT
     endforall)
  endforall;

-- ownership of credits and replay slots within a paired session

ruleset s: side_t do
  invariant "credits owned once"
    paired(s) ->
    forall v: vc_t do
      side[s].used[v] = credits_held(s, v)
    endforall;

  invariant "receiver inside the window"
    paired(s) ->
    distance(side[other(s)].expected, side[s].base) <= distance(side[s].next, side[s].base);
endruleset;
