-- Arrival, reorder window and release of one context, cycle by cycle.

const
  SEQS: 8;
  WIN: 2;               -- window entries
  STEP: 2;              -- entries the pointer may pass in one cycle
  OFFERS: 2;            -- free-cell offer registers
  CELLS: 3;
  QUEUE: 2;             -- fetched cells waiting for a read

type
  seq_t: 0..SEQS-1;
  diff_t: -4..3;
  slot_t: 0..WIN-1;
  cell_t: 0..CELLS-1;
  offer_t: 0..OFFERS-1;
  mode_t: enum { UNSYNC, SYNC };
  skip_t: enum { IDLE, PENDING, ACTIVE };

  offer_reg_t: record
    valid: boolean;
    cell: cell_t;
  end;

  beat_t: record        -- a cell on its way to the store or out of it
    valid: boolean;
    cell: cell_t;
    seq: seq_t;
  end;

var
  -- REORDER WINDOW
  mode: mode_t;
  ptr_seq: seq_t;                       -- kept while unsynchronised, for the checker
  rd_seq: seq_t;                        -- oldest entry whose read is not yet issued
  arrived: array [slot_t] of boolean;
  entry_seq: array [slot_t] of seq_t;   -- checker only
  desc_cell: array [slot_t] of cell_t;
  skip: skip_t;
  skip_target: seq_t;
  skip_rem: 0..WIN;

  -- STAGE B (taken in the previous cycle)
  b_valid: boolean;
  b_seq: seq_t;
  b_arrived: boolean;
  b_d_ptr: diff_t;
  b_d_rd: seq_t;
  b_below: boolean;
  b_same: boolean;
  b_d_prev: diff_t;
  b_has_cell: boolean;
  b_offer: offer_t;

  -- STAGE C
  c_valid: boolean;
  c_kept: boolean;
  c_took: boolean;
  c_seq: seq_t;
  c_offer: offer_t;

  -- PACKET STORE
  write_1: beat_t;
  write_2: beat_t;
  memory: array [cell_t] of seq_t;

  -- CELL ALLOCATION
  offers: array [offer_t] of offer_reg_t;
  pool: array [cell_t] of boolean;
  freed: beat_t;

  -- RELEASE
  fetch: beat_t;
  queue: array [0..QUEUE-1] of beat_t;
  queue_count: 0..QUEUE;
  issue: beat_t;                        -- register I
  reading: beat_t;                      -- store address stage

  -- CHECKER
  have_last: boolean;
  last_seq: seq_t;

-- HELPERS

function signed(a: seq_t; b: seq_t): diff_t;
var d: 0..SEQS-1;
begin
  d := (a - b + SEQS) % SEQS;
  if d < SEQS / 2 then return d; else return d - SEQS; endif;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQS) % SEQS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WIN;
end;

function window_empty(): boolean;
begin
  return forall s: slot_t do !arrived[s] end;
end;

function fetched(): 0..QUEUE+1;
begin
  return (fetch.valid ? 1 : 0) + queue_count;
end;

function queue_empty(): boolean;
begin
  return mode = UNSYNC | rd_seq = ptr_seq;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.cell;
  undefine b.seq;
end;

procedure clear_stage_b();
begin
  b_valid := false;
  undefine b_seq;
  undefine b_arrived;
  undefine b_d_ptr;
  undefine b_d_rd;
  undefine b_below;
  undefine b_same;
  undefine b_d_prev;
  b_has_cell := false;
  undefine b_offer;
end;

procedure clear_stage_c();
begin
  c_valid := false;
  c_kept := false;
  c_took := false;
  undefine c_seq;
  undefine c_offer;
end;

function offer_usable(o: offer_t): boolean;
begin
  return offers[o].valid
         & !(b_valid & b_has_cell & b_offer = o)
         & !(c_kept & c_offer = o);
end;

-- Arrivals lie at or above the oldest unread entry, and the first one after
-- reset at or above the pointer's reset value.
function arrival_seq(k: -1..WIN): seq_t;
begin
  if mode = SYNC then
    return (rd_seq + k + SEQS) % SEQS;
  else
    return (ptr_seq + (k < 0 ? 0 : k)) % SEQS;
  endif;
end;

-- Owners of a cell: the free list (stack, free register, offers not being
-- consumed), a window entry (arrived, or passed and not yet fetched) and the
-- release side (fetch register, queue, register I).
function owners(c: cell_t): 0..8;
var n: 0..8;
var s: seq_t;
begin
  n := 0;
  if pool[c] then n := n + 1; endif;
  if freed.valid & freed.cell = c then n := n + 1; endif;
  for o: offer_t do
    if offers[o].valid & offers[o].cell = c & !(c_kept & c_offer = o) then n := n + 1; endif;
  end;
  for e: slot_t do
    if arrived[e] then
      if c_kept & slot_of(c_seq) = e then
        if offers[c_offer].cell = c then n := n + 1; endif;
      elsif desc_cell[e] = c then
        n := n + 1;
      endif;
    endif;
  end;
  if mode = SYNC then
    s := (rd_seq + fetched()) % SEQS;
    while s != ptr_seq do
      if desc_cell[slot_of(s)] = c then n := n + 1; endif;
      s := (s + 1) % SEQS;
    end;
  endif;
  if fetch.valid & fetch.cell = c then n := n + 1; endif;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].cell = c then n := n + 1; endif;
  end;
  if issue.valid & issue.cell = c then n := n + 1; endif;
  return n;
end;

-- CYCLE

-- The lowest usable offer is taken. Which offer is taken is a preference and
-- changes only the cell numbers, so one choice stands for all.
ruleset k: -2..WIN; expiry: 0..WIN-1; read_ok: boolean do
rule "core clock cycle"
  k != -1 & (expiry = 0
     | (expiry < WIN & mode = SYNC & skip = IDLE & !arrived[slot_of(ptr_seq)]
        & arrived[slot_of((ptr_seq + expiry) % SEQS)]))
==>
var passed: 0..STEP;
var lost: 0..STEP;
var stop: boolean;
var all_lost: boolean;
var slot: slot_t;
var q_empty: boolean;
var new_ptr: seq_t;

var b_mode: mode_t;
var a_bit: boolean;
var d_ptr: diff_t;
var d_rd: seq_t;
var keep: boolean;
var take: boolean;

var fast: boolean;
var candidate: beat_t;
var new_issue: beat_t;
var new_fetch: beat_t;
var s: seq_t;
var found: boolean;
var o: offer_t;
var usable: boolean;

var a_seq: seq_t;
var a_sync: boolean;
var a_after: boolean;
var a_arrived: boolean;
var a_d_ptr: diff_t;
var a_d_rd: seq_t;
var a_below: boolean;
var a_same: boolean;
var a_d_prev: diff_t;
begin
  usable := false;
  o := 0;
  for p: offer_t do
    if !usable & offer_usable(p) then
      usable := true;
      o := p;
    endif;
  end;

  clear_beat(new_issue);
  clear_beat(new_fetch);
  clear_beat(candidate);

  -- STAGE A: lookup from the registered state, against the arrival in stage B
  a_sync := mode = SYNC;
  a_after := b_valid;
  a_arrived := false;
  a_same := false;
  if k != -2 then
    a_seq := arrival_seq(k);
    if a_sync then
      a_arrived := arrived[slot_of(a_seq)];
      a_d_ptr := signed(a_seq, ptr_seq);
      a_d_rd := distance(a_seq, rd_seq);
    endif;
    a_below := skip != IDLE & distance(skip_target, a_seq) >= 1 & distance(skip_target, a_seq) <= WIN;
    if a_after then
      a_same := a_seq = b_seq;
      a_d_prev := signed(a_seq, b_seq);
    endif;
  endif;

  -- CHECKER: read performed at this edge
  if reading.valid then
    assert !(write_2.valid & write_2.cell = reading.cell) "read and write of one cell at one edge";
    assert !isundefined(memory[reading.cell]) "cell read before its write";
    assert memory[reading.cell] = reading.seq "released data is not the packet of its sequence number";
    if have_last then
      assert signed(reading.seq, last_seq) > 0 "packet released twice or out of order";
    endif;
    have_last := true;
    last_seq := reading.seq;
    undefine memory[reading.cell];
  endif;

  -- POINTER LOOP
  passed := 0;
  lost := 0;
  if mode = SYNC then
    q_empty := rd_seq = ptr_seq;
    stop := false;
    all_lost := true;
    for j: 0..STEP-1 do
      if !stop then
        slot := slot_of((ptr_seq + j) % SEQS);
        if arrived[slot] then
          assert entry_seq[slot] = (ptr_seq + j) % SEQS "window entry holds another sequence number";
          passed := passed + 1;
          all_lost := false;
        elsif skip = ACTIVE & skip_rem > j & q_empty & all_lost then
          passed := passed + 1;
          lost := lost + 1;
        else
          stop := true;
        endif;
      endif;
    end;
  endif;
  if mode = SYNC then
    new_ptr := (ptr_seq + passed) % SEQS;
  endif;

  -- STAGE B: merge with stage C, then classify
  keep := false;
  take := false;
  if b_valid then
    b_mode := mode;
    a_bit := b_arrived;
    if !isundefined(b_d_ptr) then d_ptr := b_d_ptr; endif;
    if !isundefined(b_d_rd) then d_rd := b_d_rd; endif;
    if c_valid & c_took then
      b_mode := SYNC;
      d_ptr := b_d_prev;
      d_rd := (b_d_prev + SEQS) % SEQS;
      a_bit := b_same;
    elsif c_kept & b_same then
      a_bit := true;
    endif;

    if b_mode = UNSYNC then
      take := true;
    elsif d_ptr < 0 then
      -- late, or a second copy behind the pointer
    elsif d_rd >= WIN then
      -- outside the acceptance range
    elsif b_below then
      -- below the skip target
    elsif a_bit then
      -- second copy
    else
      keep := true;
    endif;
    if take then keep := true; endif;
    if !b_has_cell then
      keep := false;
      take := false;
    endif;
  endif;

  -- RELEASE: fast path or queue head into register I
  fast := c_kept & mode = SYNC & c_seq = rd_seq & c_seq = ptr_seq & fetched() = 0;
  if fast then
    candidate.valid := true;
    candidate.cell := offers[c_offer].cell;
    candidate.seq := c_seq;
  elsif queue_count > 0 then
    candidate := queue[0];
  endif;
  if read_ok & candidate.valid
     & !(b_valid & b_has_cell & offers[b_offer].cell = candidate.cell) then
    new_issue := candidate;
  endif;

  -- RELEASE: descriptor fetch, refused while stage C uses the same macro
  if mode = SYNC then
    s := (rd_seq + fetched()) % SEQS;
  endif;
  if mode = SYNC & distance(ptr_seq, rd_seq) > fetched() & fetched() <= 2
     & !(c_valid & slot_of(c_seq) = slot_of(s)) then
    new_fetch.valid := true;
    new_fetch.cell := desc_cell[slot_of(s)];
    new_fetch.seq := s;
  endif;

  -- STORE: write performed at this edge, write pipeline
  if write_2.valid then
    memory[write_2.cell] := write_2.seq;
  endif;
  write_2 := write_1;
  clear_beat(write_1);
  if b_valid & b_has_cell then
    write_1.valid := true;
    write_1.cell := offers[b_offer].cell;
    write_1.seq := b_seq;
  endif;

  -- STORE: read pipeline and free
  if freed.valid then
    pool[freed.cell] := true;
  endif;
  clear_beat(freed);
  if issue.valid then
    freed.valid := true;
    freed.cell := issue.cell;
  endif;
  reading := issue;
  issue := new_issue;

  -- RELEASE: queue
  if new_issue.valid & !fast then
    for i: 0..QUEUE-2 do queue[i] := queue[i+1]; end;
    clear_beat(queue[QUEUE-1]);
    queue_count := queue_count - 1;
  endif;
  if fetch.valid then
    queue[queue_count] := fetch;
    queue_count := queue_count + 1;
  endif;
  fetch := new_fetch;

  -- WINDOW: pointer update
  if mode = SYNC then
    for j: 0..STEP-1 do
      if j < passed then
        slot := slot_of((ptr_seq + j) % SEQS);
        arrived[slot] := false;
        undefine entry_seq[slot];
      endif;
    end;
    if new_issue.valid then
      rd_seq := (rd_seq + 1) % SEQS;
    endif;
    rd_seq := (rd_seq + lost) % SEQS;
  endif;

  -- WINDOW: skip states
  switch skip
  case PENDING:
    skip := ACTIVE;
    if distance(skip_target, new_ptr) > WIN then
      skip := IDLE;
      undefine skip_target;
      skip_rem := 0;
    else
      skip_rem := distance(skip_target, new_ptr);
      if skip_rem = 0 then
        skip := IDLE;
        undefine skip_target;
      endif;
    endif;
  case ACTIVE:
    if skip_rem <= passed then
      skip := IDLE;
      undefine skip_target;
      skip_rem := 0;
    else
      skip_rem := skip_rem - passed;
    endif;
  endswitch;
  if expiry > 0 & expiry < WIN then
    skip := PENDING;
    skip_target := (ptr_seq + expiry) % SEQS;
  endif;
  if mode = SYNC then
    ptr_seq := new_ptr;
  endif;

  -- STAGE C: descriptor write and offer consumed
  if c_kept then
    desc_cell[slot_of(c_seq)] := offers[c_offer].cell;
    offers[c_offer].valid := false;
    undefine offers[c_offer].cell;
  endif;
  clear_stage_c();

  -- STAGE B results
  if b_valid then
    if take then
      mode := SYNC;
      ptr_seq := b_seq;
      rd_seq := b_seq;
    endif;
    if keep then
      arrived[slot_of(b_seq)] := true;
      entry_seq[slot_of(b_seq)] := b_seq;
      c_valid := true;
      c_kept := true;
      c_took := take;
      c_seq := b_seq;
      c_offer := b_offer;
    else
      c_valid := true;
      c_seq := b_seq;
    endif;
  endif;

  -- STAGE A results
  if k = -2 then
    clear_stage_b();
  else
    b_valid := true;
    b_seq := a_seq;
    b_arrived := a_arrived;
    if a_sync then
      b_d_ptr := a_d_ptr;
      b_d_rd := a_d_rd;
    else
      undefine b_d_ptr;
      undefine b_d_rd;
    endif;
    b_below := a_below;
    b_same := a_same;
    if a_after then
      b_d_prev := a_d_prev;
    else
      undefine b_d_prev;
    endif;
    b_has_cell := usable;
    if b_has_cell then b_offer := o; else undefine b_offer; endif;
  endif;

  -- CELL ALLOCATION: one offer refill
  found := false;
  for p: offer_t do
    if !found & !offers[p].valid then
      for cell: cell_t do
        if !found & pool[cell] then
          found := true;
          pool[cell] := false;
          offers[p].valid := true;
          offers[p].cell := cell;
        endif;
      end;
    endif;
  end;
end;
endruleset;

-- START

startstate
begin
  mode := UNSYNC;
  ptr_seq := 0;
  undefine rd_seq;
  for s: slot_t do
    arrived[s] := false;
    undefine entry_seq[s];
    undefine desc_cell[s];
  end;
  skip := IDLE;
  undefine skip_target;
  skip_rem := 0;
  clear_stage_b();
  clear_stage_c();
  clear_beat(write_1);
  clear_beat(write_2);
  undefine memory;
  for o: offer_t do
    offers[o].valid := true;
    offers[o].cell := o;
  end;
  for c: cell_t do pool[c] := c >= OFFERS; end;
  clear_beat(freed);
  clear_beat(fetch);
  for i: 0..QUEUE-1 do clear_beat(queue[i]); end;
  queue_count := 0;
  clear_beat(issue);
  clear_beat(reading);
  have_last := false;
  undefine last_seq;
end;

-- PROPERTIES

invariant "every cell has exactly one owner"
  forall c: cell_t do owners(c) = 1 end;

invariant "acceptance range holds every unread entry"
  mode = UNSYNC | distance(ptr_seq, rd_seq) <= WIN;

invariant "a gap past the pointer can always be skipped"
  mode = UNSYNC | arrived[slot_of(ptr_seq)] | window_empty()
  | skip = IDLE | skip = PENDING | skip_rem > 0;
