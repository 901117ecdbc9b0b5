-- transmit path, one rule firing per link clock edge

const
  NUM_VC: 2;
  SLOTS: 3;
  SHARED: SLOTS - NUM_VC;
  VC_LIMIT: 1 + SHARED;
  WINDOW: 2;
  SEQ_MOD: 8;
  GEARBOX: 2;
  STAGES: 4;
  SKID: 6;
  NAK_LIMIT: 8;
  FULL_RATE_RUN: 5;

  -- rule variants, all true in the released design
  ATOMIC_LAUNCH: true;
  SKID_PURGE: true;
  ROOM_COUNTS_TRANSFER: true;
  WAIT_IGNORES_NAK: true;
  WAIT_HOLDS_TIMER: true;

type
  seq_t: 0..SEQ_MOD-1;
  vc_t: 0..NUM_VC-1;
  used_t: 0..VC_LIMIT;
  skid_count_t: 0..SKID;
  stage_t: 0..STAGES-1;
  gearbox_count_t: 0..GEARBOX;
  wait_cycles_t: 0..NAK_LIMIT;
  os_kind_t: enum { NO_SET, ACK, NAK, CREDIT };

  beat_t: record
    seq: seq_t;
    second: boolean;
    replay: boolean;
    withheld: boolean;
  end;

  os_t: record
    kind: os_kind_t;
    seq: seq_t;
    vc: vc_t;
  end;

var
  phase: 0..1;

  -- fabric boundary and gearbox
  ready: array [vc_t] of boolean;
  gearbox: array [0..GEARBOX-1] of vc_t;
  gearbox_count: gearbox_count_t;
  used: array [vc_t] of used_t;

  -- ordered set input register
  os_in: os_t;

  -- launch and replay
  base: seq_t;
  next: seq_t;
  tag: array [0..WINDOW-1] of vc_t;
  replay_pending: boolean;
  replay_at: seq_t;
  replay_waiting: boolean;
  replay_from: seq_t;
  second_pending: boolean;
  second_beat: beat_t;

  -- replay buffer, the sequence number of the frame that wrote each beat
  buffer: array [0..WINDOW-1] of array [boolean] of seq_t;

  -- S0 to S3 and the skid buffer, whose head drives mac_tx
  stage: array [stage_t] of beat_t;
  stage_full: array [stage_t] of boolean;
  skid: array [0..SKID-1] of beat_t;
  skid_count: skid_count_t;

  -- partner view, ghost
  received: seq_t;
  partner_expected: seq_t;
  returnable: array [vc_t] of used_t;
  out_open: boolean;
  out_seq: seq_t;

  -- time from a replay start to its first beat, ghost
  wait_timed: boolean;
  wait_cycles: wait_cycles_t;
  ready_run: 0..FULL_RATE_RUN;

function distance(high: seq_t; low: seq_t): seq_t;
begin
  return (high - low + SEQ_MOD) % SEQ_MOD;
end;

function shared_used(): 0..NUM_VC*VC_LIMIT;
var total: 0..NUM_VC*VC_LIMIT;
begin
  total := 0;
  for v: vc_t do
    if used[v] > 0 then
      total := total + used[v] - 1;
    endif;
  endfor;
  return total;
end;

function pipe_count(): 0..STAGES+1;
var n: 0..STAGES+1;
begin
  n := 0;
  for i: stage_t do
    if stage_full[i] then
      if !stage[i].withheld then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the partner acknowledges only what it has received
function os_legal(kind: os_kind_t; seq: seq_t; vc: vc_t): boolean;
var o: os_t;
begin
  o.kind := kind;
  o.seq := seq;
  o.vc := vc;
  switch o.kind
  case NO_SET:
    return true;
  case ACK:
    return distance((o.seq + 1) % SEQ_MOD, partner_expected) <= distance(received, partner_expected);
  case NAK:
    return distance(o.seq, partner_expected) <= distance(received, partner_expected);
  case CREDIT:
    if os_in.kind = CREDIT then
      if os_in.vc = o.vc then
        return returnable[o.vc] > 1;
      endif;
    endif;
    return returnable[o.vc] > 0;
  endswitch;
end;

procedure push_skid(b: beat_t);
begin
  assert skid_count < SKID "skid buffer overflow";
  skid[skid_count] := b;
  skid_count := skid_count + 1;
end;

procedure pop_skid();
begin
  for i: 0..SKID-1 do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- beats leave as whole frames, and never ahead of what the partner expects
procedure transfer(b: beat_t);
var v: vc_t;
begin
  if out_open then
    assert b.second & b.seq = out_seq "frame interleaved at mac_tx";
    out_open := false;
    if b.seq = received then
      v := tag[b.seq % WINDOW];
      received := (received + 1) % SEQ_MOD;
      returnable[v] := returnable[v] + 1;
    endif;
  else
    assert !b.second "second beat without its first";
    -- the partner sees either its next frame or a repeat of one it has
    assert distance(received, b.seq) < SEQ_MOD / 2 "frame ahead of the partner at mac_tx";
    out_open := true;
    out_seq := b.seq;
    if b.replay then
      replay_waiting := false;
      undefine replay_from;
      wait_timed := false;
      undefine wait_cycles;
    endif;
  endif;
end;

-- a restart withholds every older first beat, so one not withheld belongs to the current replay
function replay_first_in_flight(): boolean;
begin
  for i: stage_t do
    if stage_full[i] then
      if stage[i].replay & !stage[i].second & !stage[i].withheld then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..SKID-1 do
    if i < skid_count then
      if skid[i].replay & !skid[i].second then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the timer may expire in any cycle in which the RTL lets it, which covers every REPLAY_TIMEOUT
function timer_may_fire(): boolean;
begin
  if base = next then
    return false;
  endif;
  if WAIT_HOLDS_TIMER & replay_waiting then
    return false;
  endif;
  switch os_in.kind
  case ACK:
    return distance(os_in.seq, base) >= distance(next, base);
  case NAK:
    return distance(os_in.seq, base) > distance(next, base);
  else
    return true;
  endswitch;
end;

procedure enter_s0(b: beat_t);
begin
  stage[0] := b;
  stage_full[0] := true;
end;

-- sequence numbers are renamed so that base is 0. no rule tests a sequence number against a
-- constant, so the renaming keeps every behaviour and saves a factor of SEQ_MOD.
function shift(x: seq_t; c: seq_t): seq_t;
begin
  return (x - c + SEQ_MOD) % SEQ_MOD;
end;

procedure normalize();
var c: seq_t;
var old_tag: array [0..WINDOW-1] of vc_t;
var old_buffer: array [0..WINDOW-1] of array [boolean] of seq_t;
begin
  c := base;
  if c = 0 then
    return;
  endif;
  old_tag := tag;
  old_buffer := buffer;
  for i: 0..WINDOW-1 do
    if isundefined(old_tag[i]) then
      undefine tag[shift(i, c % WINDOW) % WINDOW];
    else
      tag[shift(i, c % WINDOW) % WINDOW] := old_tag[i];
    endif;
    for h: boolean do
      if isundefined(old_buffer[i][h]) then
        undefine buffer[shift(i, c % WINDOW) % WINDOW][h];
      else
        buffer[shift(i, c % WINDOW) % WINDOW][h] := shift(old_buffer[i][h], c);
      endif;
    endfor;
  endfor;
  base := 0;
  next := shift(next, c);
  received := shift(received, c);
  partner_expected := shift(partner_expected, c);
  if replay_pending then
    replay_at := shift(replay_at, c);
  endif;
  if replay_waiting then
    replay_from := shift(replay_from, c);
  endif;
  if second_pending then
    second_beat.seq := shift(second_beat.seq, c);
  endif;
  for i: stage_t do
    if stage_full[i] then
      stage[i].seq := shift(stage[i].seq, c);
    endif;
  endfor;
  for i: 0..SKID-1 do
    if i < skid_count then
      skid[i].seq := shift(skid[i].seq, c);
    endif;
  endfor;
  if out_open then
    out_seq := shift(out_seq, c);
  endif;
  if os_in.kind = ACK | os_in.kind = NAK then
    os_in.seq := shift(os_in.seq, c);
  endif;
end;

ruleset ready_in: boolean; offer: 0..NUM_VC; kind: os_kind_t; s: seq_t; w: vc_t; expire: boolean do
  rule "link clock edge"
    (kind = NO_SET -> s = 0 & w = 0) &
    (kind = ACK | kind = NAK -> w = 0) &
    (kind = CREDIT -> s = 0) &
    (phase = 0 -> offer = NUM_VC) &
    (expire -> timer_may_fire()) &
    os_legal(kind, s, w)
  ==>
  var o: os_t;
  var returns: array [vc_t] of 0..1;
  var new_base: seq_t;
  var restart: boolean;
  var restart_at: seq_t;
  var timed: boolean;
  var repeated: boolean;
  var finishing: beat_t;
  var committed: 0..SKID+STAGES+2;
  var frame_started: boolean;
  var keep: boolean;
  var fabric_edge: boolean;
  var v: vc_t;
  var b: beat_t;
  begin
    o.kind := kind;
    o.seq := s;
    o.vc := w;
    fabric_edge := phase = 1;

    -- ordered set registered at the last edge
    for x: vc_t do
      returns[x] := 0;
    endfor;
    new_base := base;
    restart := false;
    timed := false;
    switch os_in.kind
    case ACK:
      if distance(os_in.seq, base) < distance(next, base) then
        new_base := (os_in.seq + 1) % SEQ_MOD;
      endif;
    case NAK:
      if distance(os_in.seq, base) <= distance(next, base) then
        new_base := os_in.seq;
        if os_in.seq != next then
          -- a NAK for the frame that a waiting replay starts from leaves that replay alone
          repeated := false;
          if replay_waiting then
            repeated := os_in.seq = replay_from;
          endif;
          restart := !repeated | !WAIT_IGNORES_NAK;
          restart_at := os_in.seq;
          timed := !repeated;
        endif;
      endif;
    case CREDIT:
      returns[os_in.vc] := 1;
    else
    endswitch;

    -- replay timer
    if expire then
      restart := true;
      restart_at := base;
      timed := !replay_waiting;
    endif;

    if ready_in then
      if ready_run < FULL_RATE_RUN then
        ready_run := ready_run + 1;
      endif;
    else
      ready_run := 0;
    endif;

    -- replay timing, from the start that made the replay wait, measured only while mac_tx_tready
    -- stays high
    if wait_timed then
      if ready_in then
        assert wait_cycles < NAK_LIMIT "replay later than the NAK limit";
        wait_cycles := wait_cycles + 1;
      else
        wait_timed := false;
        undefine wait_cycles;
      endif;
    endif;

    -- mac_tx transfer
    frame_started := out_open;
    if skid_count > 0 & ready_in then
      transfer(skid[0]);
      pop_skid();
      frame_started := out_open;
    endif;

    -- a replay start withholds S0 to S3 and any frame not yet begun at mac_tx
    if restart then
      for i: stage_t do
        if stage_full[i] then
          if !(frame_started & stage[i].second & stage[i].seq = out_seq) then
            stage[i].withheld := true;
          endif;
        endif;
      endfor;
      if second_pending then
        if ATOMIC_LAUNCH then
          second_beat.withheld := true;
        else
          second_pending := false;
          undefine second_beat;
        endif;
      endif;
      if SKID_PURGE then
        keep := frame_started & skid_count > 0;
        if keep then
          finishing := skid[0];
        endif;
        while skid_count > 0 do
          pop_skid();
        endwhile;
        if keep then
          push_skid(finishing);
        endif;
      endif;
    endif;
    -- a NAK is timed from the edge at which it was sampled, and a timer replay from its start
    if timed then
      wait_timed := ready_in;
      if ready_in & expire then
        wait_cycles := 0;
      elsif ready_in then
        wait_cycles := 1;
      else
        undefine wait_cycles;
      endif;
    endif;

    -- S3 into the skid buffer
    if stage_full[STAGES-1] then
      if !stage[STAGES-1].withheld then
        push_skid(stage[STAGES-1]);
      endif;
    endif;

    -- S1 writes new beats and reads replayed ones
    if stage_full[0] then
      b := stage[0];
      if b.replay then
        assert buffer[b.seq % WINDOW][b.second] = b.seq "replay buffer holds a mixed frame";
      else
        buffer[b.seq % WINDOW][b.second] := b.seq;
      endif;
    endif;

    -- shift
    for i: 0..STAGES-2 do
      stage[STAGES-1-i] := stage[STAGES-2-i];
      stage_full[STAGES-1-i] := stage_full[STAGES-2-i];
    endfor;
    stage_full[0] := false;
    undefine stage[0];

    -- S0 select: second beat, replay, or a new launch
    committed := skid_count + pipe_count();
    if second_pending then
      enter_s0(second_beat);
      second_pending := false;
      undefine second_beat;
      if !stage[0].replay then
        for i: 0..GEARBOX-1 do
          if i + 1 < gearbox_count then
            gearbox[i] := gearbox[i + 1];
          endif;
        endfor;
        gearbox_count := gearbox_count - 1;
        undefine gearbox[gearbox_count];
      endif;
    elsif replay_pending & !restart then
      if ready_in & committed + 2 <= SKID then
        b.seq := replay_at;
        b.second := false;
        b.replay := true;
        b.withheld := false;
        enter_s0(b);
        b.second := true;
        second_beat := b;
        second_pending := true;
        replay_at := (replay_at + 1) % SEQ_MOD;
        if replay_at = next then
          replay_pending := false;
          undefine replay_at;
        endif;
      endif;
    elsif !restart & gearbox_count > 0 & distance(next, new_base) < WINDOW & ready_in &
          committed + 2 > SKID then
      assert ready_run < FULL_RATE_RUN "skid room stops a launch at full rate";
    elsif !restart & gearbox_count > 0 & distance(next, new_base) < WINDOW & ready_in &
          committed + 2 <= SKID then
      b.seq := next;
      b.second := false;
      b.replay := false;
      b.withheld := false;
      enter_s0(b);
      b.second := true;
      second_beat := b;
      second_pending := true;
      tag[next % WINDOW] := gearbox[0];
      next := (next + 1) % SEQ_MOD;
    endif;

    -- replay registered from the NAK or the timer
    if restart then
      replay_pending := true;
      replay_at := restart_at;
      replay_waiting := true;
      replay_from := restart_at;
    endif;
    base := new_base;
    for slot: 0..WINDOW-1 do
      if !exists k: 0..WINDOW-1 do
           k < distance(next, base) & (base + k) % WINDOW = slot
         endexists then
        undefine tag[slot];
      endif;
    endfor;
    if replay_pending then
      if distance(replay_at, base) >= distance(next, base) then
        if base = next then
          replay_pending := false;
          undefine replay_at;
          -- the replay is dropped here, unlike in the RTL, so it waits only for a first beat already sent on
          if !replay_first_in_flight() then
            replay_waiting := false;
            undefine replay_from;
          endif;
        else
          replay_at := base;
        endif;
      endif;
    endif;

    -- credits and admission at the fabric edge
    for x: vc_t do
      used[x] := used[x] - returns[x];
    endfor;
    if fabric_edge then
      if offer < NUM_VC then
        v := offer;
        if ready[v] then
          assert used[v] = 0 | shared_used() < SHARED "credit granted twice";
          assert gearbox_count < GEARBOX "gearbox slot granted twice";
          used[v] := used[v] + 1;
          gearbox[gearbox_count] := v;
          gearbox_count := gearbox_count + 1;
        endif;
      endif;
      for x: vc_t do
        if ROOM_COUNTS_TRANSFER then
          ready[x] := (used[x] = 0 | shared_used() < SHARED) & gearbox_count < GEARBOX;
        else
          ready[x] := (used[x] = 0 | shared_used() < SHARED) & gearbox_count <= GEARBOX;
        endif;
      endfor;
    endif;

    -- partner returns
    if os_in.kind = CREDIT then
      returnable[os_in.vc] := returnable[os_in.vc] - 1;
    endif;

    os_in := o;
    if o.kind = ACK then
      partner_expected := (o.seq + 1) % SEQ_MOD;
    elsif o.kind = NAK then
      partner_expected := o.seq;
    endif;
    if o.kind = NO_SET then
      undefine os_in.seq;
      undefine os_in.vc;
    elsif o.kind = CREDIT then
      undefine os_in.seq;
    else
      undefine os_in.vc;
    endif;
    phase := 1 - phase;
    normalize();
  end;
endruleset;

startstate
begin
  phase := 0;
  for v: vc_t do
    ready[v] := false;
    used[v] := 0;
    returnable[v] := 0;
  endfor;
  undefine gearbox;
  gearbox_count := 0;
  undefine os_in;
  os_in.kind := NO_SET;
  base := 0;
  next := 0;
  undefine tag;
  replay_pending := false;
  undefine replay_at;
  replay_waiting := false;
  undefine replay_from;
  second_pending := false;
  undefine second_beat;
  for i: 0..WINDOW-1 do
    for h: boolean do
      buffer[i][h] := (i - WINDOW + SEQ_MOD) % SEQ_MOD;
    endfor;
  endfor;
  undefine stage;
  for i: stage_t do
    stage_full[i] := false;
  endfor;
  undefine skid;
  skid_count := 0;
  received := 0;
  partner_expected := 0;
  out_open := false;
  undefine out_seq;
  wait_timed := false;
  undefine wait_cycles;
  ready_run := 0;
end;

invariant "window never exceeded"
  distance(next, base) <= WINDOW;
