-- Bonding link protocol of one reorder context, at message level.

const
  SEQS: 8;              -- sequence numbers modulo 8 stand for the 16-bit field
  WIN: 2;               -- window entries, and cells of the one context
  CELLS: 2;
  PATH_DEPTH: 2;        -- frames in flight on the E-band path
  LASER_DEPTH: 1;
  IDS: 8;               -- checker's packet number, here equal to the sequence number
  FLIGHT_SPAN: 2;       -- a copy in flight is at most 3 packets older than the next one
  HELD_SPAN: 3;         -- and so is every stored or queued packet
  LAST_SPAN: 4;
  SENDER_RESETS: 1;     -- core resets and power cycles together
  RECEIVER_RESETS: 1;
  GENERATIONS: 2;       -- SENDER_RESETS + 1

type
  seq_t: 0..SEQS-1;
  epoch_t: 0..3;
  id_t: 0..IDS-1;
  gen_t: 0..GENERATIONS-1;
  cell_t: 0..CELLS-1;
  slot_t: 0..WIN-1;
  path_t: enum { LASER, EBAND };

  frame_t: record
    id: id_t;           -- sequence number is id mod SEQS
    gen: gen_t;         -- sender generation, whose epoch gen_epoch holds
  end;

  path_state_t: record
    count: 0..PATH_DEPTH;
    frames: array [0..PATH_DEPTH-1] of frame_t;
  end;

  entry_t: record
    arrived: boolean;
    cell: cell_t;
    id: id_t;
    gen: gen_t;
  end;

  release_t: record
    cell: cell_t;
    id: id_t;
    gen: gen_t;
  end;

  mode_t: enum { UNSYNC, SYNC, SWEEP };

var
  -- SENDER
  send_id: id_t;
  send_gen: gen_t;
  gen_epoch: array [gen_t] of epoch_t;
  sender_resets_left: 0..SENDER_RESETS;

  -- LINKS
  paths: array [path_t] of path_state_t;

  -- RECEIVER
  mode: mode_t;
  any_epoch: boolean;                   -- unsynchronised after our own reset
  epoch: epoch_t;
  pointer: seq_t;
  window: array [slot_t] of entry_t;
  queue: array [0..WIN-1] of release_t;
  queue_count: 0..WIN;
  free: array [cell_t] of boolean;
  behind_wait: boolean;                 -- fallen-behind timeout running
  receiver_resets_left: 0..RECEIVER_RESETS;

  -- CHECKER
  -- Sender position when the fallen-behind timer started. The timer may only
  -- expire once every frame sent before it has arrived or been lost, because
  -- TIMEOUT must exceed the largest path skew.
  wait_gen: gen_t;
  wait_id: id_t;
  have_last: boolean;
  last_gen: gen_t;
  last_id: id_t;

-- HELPERS

function signed_seq(a: seq_t; b: seq_t): -4..3;
var d: 0..SEQS-1;
begin
  d := (a - b + SEQS) % SEQS;
  if d < SEQS / 2 then return d; else return d - SEQS; endif;
end;

function signed_id(a: id_t; b: id_t): -4..3;
var d: 0..IDS-1;
begin
  d := (a - b + IDS) % IDS;
  if d < IDS / 2 then return d; else return d - IDS; endif;
end;

function depth(p: path_t): 1..PATH_DEPTH;
begin
  if p = LASER then return LASER_DEPTH; else return PATH_DEPTH; endif;
end;

function seq_of(id: id_t): seq_t;
begin
  return id % SEQS;
end;

function epoch_of(gen: gen_t): epoch_t;
begin
  return gen_epoch[gen];
end;

function slot_of(seq: seq_t): slot_t;
begin
  return seq % WIN;
end;

function window_empty(): boolean;
begin
  return forall s: slot_t do !window[s].arrived end;
end;

function acceptance_base(): seq_t;
begin
  if queue_count > 0 then
    return seq_of(queue[0].id);
  else
    return pointer;
  endif;
end;

procedure clear_entry(s: slot_t);
begin
  window[s].arrived := false;
  undefine window[s].cell;
  undefine window[s].id;
  undefine window[s].gen;
end;

procedure pop_path(p: path_t);
begin
  for i: 0..PATH_DEPTH-2 do
    paths[p].frames[i] := paths[p].frames[i+1];
  end;
  undefine paths[p].frames[PATH_DEPTH-1];
  paths[p].count := paths[p].count - 1;
end;

procedure push_path(p: path_t; f: frame_t);
begin
  paths[p].frames[paths[p].count] := f;
  paths[p].count := paths[p].count + 1;
end;

procedure enqueue(s: slot_t);
begin
  assert queue_count < WIN "release queue overflow";
  queue[queue_count].cell := window[s].cell;
  queue[queue_count].id := window[s].id;
  queue[queue_count].gen := window[s].gen;
  queue_count := queue_count + 1;
  clear_entry(s);
end;

function sent_before_wait(f: frame_t): boolean;
begin
  if f.gen != wait_gen then
    return f.gen < wait_gen;
  endif;
  return signed_id(f.id, wait_id) < 0;
end;

function old_frames_in_flight(): boolean;
begin
  return exists p: path_t do
           exists i: 0..PATH_DEPTH-1 do
             i < paths[p].count & sent_before_wait(paths[p].frames[i])
           end
         end;
end;

function in_flight_span_ok(): boolean;
begin
  return forall p: path_t do
           forall i: 0..PATH_DEPTH-1 do
             i >= paths[p].count
             | paths[p].frames[i].gen != send_gen
             | (send_id - paths[p].frames[i].id + IDS) % IDS <= FLIGHT_SPAN
           end
         end;
end;

-- A stored entry past a gap times out long before the sender gets a whole
-- sequence space ahead of it. The sender is held back here instead, which also
-- keeps every packet number in the model within reach of the checker.
function send_ahead_ok(): boolean;
begin
  return forall s: slot_t do
           !window[s].arrived | window[s].gen != send_gen
           | (send_id - window[s].id + IDS) % IDS < HELD_SPAN
         end
         & forall i: 0..WIN-1 do
             i >= queue_count | queue[i].gen != send_gen
             | (send_id - queue[i].id + IDS) % IDS < HELD_SPAN
           end;
end;

-- Packets older than every copy still held or in flight can never be
-- delivered, so the checker's last delivery may move up to them.
procedure count_sent();
begin
  send_id := (send_id + 1) % IDS;
  if have_last & last_gen = send_gen & (send_id - last_id + IDS) % IDS > LAST_SPAN then
    last_id := (send_id - LAST_SPAN + IDS) % IDS;
  endif;
end;

-- ARRIVAL

procedure start_behind_wait();
begin
  if window_empty() & queue_count = 0 & !behind_wait then
    behind_wait := true;
    wait_gen := send_gen;
    wait_id := send_id;
  endif;
end;

procedure store(f: frame_t);
var s: seq_t;
var slot: slot_t;
var ahead: 0..SEQS-1;
var found: boolean;
begin
  s := seq_of(f.id);
  slot := slot_of(s);

  -- behind the pointer. The model keeps no duplicate bits, so a second copy of a
  -- released packet starts the timer here too, which only adds behaviours.
  if signed_seq(s, pointer) < 0 then
    start_behind_wait();
    return;
  endif;

  -- outside the acceptance range
  ahead := (s - acceptance_base() + SEQS) % SEQS;
  if ahead >= WIN then
    start_behind_wait();
    return;
  endif;

  -- second copy
  if window[slot].arrived then
    assert seq_of(window[slot].id) = s "window entry holds another sequence number";
    return;
  endif;

  -- first copy takes a cell
  found := false;
  for c: cell_t do
    if !found & free[c] then
      found := true;
      free[c] := false;
      window[slot].arrived := true;
      window[slot].cell := c;
      window[slot].id := f.id;
      window[slot].gen := f.gen;
    endif;
  end;
  assert found "no free cell for an accepted arrival";
  behind_wait := false;
  undefine wait_gen;
  undefine wait_id;
end;

procedure arrive(f: frame_t);
var newer: 0..3;
begin
  switch mode
  case SWEEP:
    return;

  case UNSYNC:
    -- Wait for the old release queue to drain, so that the context never
    -- holds more cells than its window has entries.
    if queue_count > 0 then
      return;
    endif;
    if !any_epoch then
      newer := (epoch_of(f.gen) - epoch + 4) % 4;
      if newer = 3 then
        start_behind_wait();
        return;
      endif;
    endif;
    mode := SYNC;
    any_epoch := false;
    epoch := epoch_of(f.gen);
    pointer := seq_of(f.id);
    behind_wait := false;
    undefine wait_gen;
    undefine wait_id;
    store(f);

  case SYNC:
    newer := (epoch_of(f.gen) - epoch + 4) % 4;
    if newer = 0 then
      store(f);
    elsif newer = 1 | newer = 2 then
      -- The arrival that starts the re-base is dropped with the rest.
      mode := SWEEP;
      epoch := epoch_of(f.gen);
      behind_wait := false;
      undefine wait_gen;
      undefine wait_id;
    else
      -- An epoch three ahead cannot be told from a late copy, so it is dropped,
      -- but it starts the timeout that unsynchronises an empty context.
      start_behind_wait();
    endif;
  endswitch;
end;

-- SENDER RULES

ruleset p: path_t do
  rule "send on one path"
    paths[p].count < depth(p) & in_flight_span_ok() & send_ahead_ok()
  ==>
  var f: frame_t;
  begin
    f.id := send_id;
    f.gen := send_gen;
    push_path(p, f);
    count_sent();
  end;
endruleset;

rule "send on both paths"
  paths[LASER].count < LASER_DEPTH & paths[EBAND].count < PATH_DEPTH
  & in_flight_span_ok() & send_ahead_ok()
==>
var f: frame_t;
begin
  f.id := send_id;
  f.gen := send_gen;
  push_path(LASER, f);
  push_path(EBAND, f);
  count_sent();
end;

-- Frames already on the links survive a sender reset. Resets of one sender are
-- taken to lie more than the largest path delay apart, so frames of at most two
-- epochs are ever in flight.
function older_epoch_in_flight(): boolean;
begin
  return exists p: path_t do
           exists i: 0..PATH_DEPTH-1 do
             i < paths[p].count & paths[p].frames[i].gen != send_gen
           end
         end;
end;

rule "sender core reset"
  sender_resets_left > 0 & !older_epoch_in_flight()
==>
begin
  sender_resets_left := sender_resets_left - 1;
  gen_epoch[send_gen + 1] := (gen_epoch[send_gen] + 1) % 4;
  send_gen := send_gen + 1;
  send_id := 0;
end;

-- hresetn with the core restarts the epoch count at 1. The epoch before it is
-- free, so the new epoch may stand at any distance from the old one. Such a
-- reset lasts longer than the longest frame transit and the receiver's
-- timeout, so no frame of the sender is still in flight and the receiver's
-- window holds none of its packets.
ruleset restart_epoch: epoch_t do
  rule "sender power cycle"
    sender_resets_left > 0 & paths[LASER].count = 0 & paths[EBAND].count = 0 & window_empty()
  ==>
  begin
    sender_resets_left := sender_resets_left - 1;
    gen_epoch[send_gen + 1] := restart_epoch;
    send_gen := send_gen + 1;
    send_id := 0;
  end;
endruleset;

-- LINK RULES

ruleset p: path_t do
  rule "frame arrives"
    paths[p].count > 0
  ==>
  var f: frame_t;
  begin
    f := paths[p].frames[0];
    pop_path(p);
    arrive(f);
  end;

  rule "frame lost"
    paths[p].count > 0
  ==>
  begin
    pop_path(p);
  end;
endruleset;

-- RECEIVER RULES

rule "pointer passes an arrived entry"
  mode = SYNC & window[slot_of(pointer)].arrived
==>
begin
  assert seq_of(window[slot_of(pointer)].id) = pointer "pointer entry holds another sequence number";
  enqueue(slot_of(pointer));
  pointer := (pointer + 1) % SEQS;
end;

rule "gap timeout"
  mode = SYNC & !window[slot_of(pointer)].arrived & !window_empty()
==>
begin
  while !window[slot_of(pointer)].arrived do
    pointer := (pointer + 1) % SEQS;
  end;
end;

rule "fallen-behind timeout"
  mode != SWEEP & behind_wait & window_empty() & queue_count = 0 & !old_frames_in_flight()
==>
begin
  behind_wait := false;
  undefine wait_gen;
  undefine wait_id;
  mode := UNSYNC;
  any_epoch := true;
  undefine epoch;
  undefine pointer;
end;

rule "re-base sweep step"
  mode = SWEEP
==>
var s: seq_t;
var done: boolean;
begin
  if window_empty() then
    mode := UNSYNC;
    undefine pointer;
  else
    done := false;
    s := pointer;
    while !done do
      if window[slot_of(s)].arrived then
        enqueue(slot_of(s));
        pointer := (s + 1) % SEQS;
        done := true;
      else
        s := (s + 1) % SEQS;
      endif;
    end;
  endif;
end;

rule "deliver"
  queue_count > 0
==>
var head: release_t;
begin
  head := queue[0];

  -- checker: order and single delivery
  if have_last then
    if head.gen = last_gen then
      assert signed_id(head.id, last_id) > 0 "packet delivered twice or out of order";
    else
      assert head.gen > last_gen "packet of an older epoch delivered after a newer one";
    endif;
  endif;
  have_last := true;
  last_gen := head.gen;
  last_id := head.id;

  assert !free[head.cell] "released cell already free";
  free[head.cell] := true;
  for i: 0..WIN-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[WIN-1];
  queue_count := queue_count - 1;
end;

rule "receiver core reset"
  receiver_resets_left > 0
==>
begin
  receiver_resets_left := receiver_resets_left - 1;
  mode := UNSYNC;
  any_epoch := true;
  undefine epoch;
  undefine pointer;
  for s: slot_t do clear_entry(s); end;
  undefine queue;
  queue_count := 0;
  for c: cell_t do free[c] := true; end;
  behind_wait := false;
  undefine wait_gen;
  undefine wait_id;

  -- A copy that was delivered before the reset can be delivered again after it.
  have_last := false;
  undefine last_gen;
  undefine last_id;
end;

-- START

startstate
begin
  send_id := 0;
  send_gen := 0;
  undefine gen_epoch;
  gen_epoch[0] := 0;
  sender_resets_left := SENDER_RESETS;
  for p: path_t do
    paths[p].count := 0;
    undefine paths[p].frames;
  end;

  mode := UNSYNC;
  any_epoch := true;
  undefine epoch;
  undefine pointer;
  for s: slot_t do clear_entry(s); end;
  undefine queue;
  queue_count := 0;
  for c: cell_t do free[c] := true; end;
  behind_wait := false;
  receiver_resets_left := RECEIVER_RESETS;

  undefine wait_gen;
  undefine wait_id;
  have_last := false;
  undefine last_gen;
  undefine last_id;
end;

-- PROPERTIES

invariant "every cell has exactly one owner"
  forall c: cell_t do
    (free[c] ? 1 : 0)
    + (exists s: slot_t do window[s].arrived & window[s].cell = c end ? 1 : 0)
    + (exists i: 0..WIN-1 do i < queue_count & queue[i].cell = c end ? 1 : 0)
    = 1
  end
  & forall s: slot_t do
      forall t: slot_t do
        s = t | !window[s].arrived | !window[t].arrived | window[s].cell != window[t].cell
      end
    end
  & forall i: 0..WIN-1 do
      forall j: 0..WIN-1 do
        i = j | i >= queue_count | j >= queue_count | queue[i].cell != queue[j].cell
      end
    end;

-- The receiver can always catch up with the sender's latest packet.
liveness "delivery resumes"
  have_last & last_gen = send_gen & signed_id(send_id, last_id) = 1;
