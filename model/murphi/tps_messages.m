const
  WAYS: 2;                     -- one set of two ways per bank
  SLOTS: 2;                    -- miss slots per bank
  LINES: 3;                    -- line addresses per bank, one more than the ways
  TAGQ_DEPTH: 2;               -- requests between lookup and data read
  MISSQ_DEPTH: 1;              -- top miss queue per bank, under miss credits
  L2_ENTRIES: 4;               -- BANKS * SLOTS outstanding misses

type
  bank_t: scalarset(2);
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..1;
  lock_t: 0..TAGQ_DEPTH;
  tagq_index_t: 0..TAGQ_DEPTH-1;
  tagq_count_t: 0..TAGQ_DEPTH;
  missq_count_t: 0..MISSQ_DEPTH;
  l2_index_t: 0..L2_ENTRIES-1;

  line_state_t: enum { INVALID, FILL_PENDING, VALID };

  line_frame_t: record
    state: line_state_t;
    tag: line_t;
    data: array [beat_t] of line_t;  -- data is the line address it was fetched for
    lock: lock_t;
  end;

  slot_state_t: record
    busy: boolean;
    way: way_t;
    next_beat: beat_t;
  end;

  request_t: record
    line: line_t;
    way: way_t;
  end;

  miss_t: record
    bank: bank_t;
    slot: slot_t;
    line: line_t;
  end;

  l2_entry_t: record
    valid: boolean;
    miss: miss_t;
    next_beat: beat_t;
    before_reset: boolean;     -- accepted before the latest rst_n
  end;

  bank_state_t: record
    frame: array [way_t] of line_frame_t;
    lru: way_t;                -- least recently used way
    slot: array [slot_t] of slot_state_t;
    tagq: array [tagq_index_t] of request_t;
    tagq_count: tagq_count_t;
  end;

  top_missq_t: record
    entry: miss_t;
    count: missq_count_t;
  end;

var
  bank: array [bank_t] of bank_state_t;
  missq: array [bank_t] of top_missq_t;
  l2req: miss_t;               -- l2req output register
  l2req_valid: boolean;
  arbiter_last: bank_t;        -- bank served last by the round robin
  discard_window: boolean;     -- fills are discarded and no miss is sent
  l2: array [l2_index_t] of l2_entry_t;
  resets_left: 0..1;

-- FUNCTIONS

function other_way(w: way_t): way_t;
begin
  if w = 0 then return 1; else return 0; endif;
end;

function find_hit(b: bank_t; l: line_t): way_t;
begin
  for w: way_t do
    if bank[b].frame[w].state != INVALID & bank[b].frame[w].tag = l then
      return w;
    endif;
  end;
  return 0;
end;

function hits(b: bank_t; l: line_t): boolean;
begin
  return exists w: way_t do
    bank[b].frame[w].state != INVALID & bank[b].frame[w].tag = l
  end;
end;

function has_victim(b: bank_t): boolean;
begin
  return exists w: way_t do bank[b].frame[w].lock = 0 end;
end;

-- Unlocked ways only, least recently used first.
function choose_victim(b: bank_t): way_t;
var lru: way_t;
begin
  lru := bank[b].lru;
  if bank[b].frame[lru].lock = 0 then
    return lru;
  endif;
  return other_way(lru);
end;

function has_free_slot(b: bank_t): boolean;
begin
  return exists s: slot_t do !bank[b].slot[s].busy end;
end;

function free_slot(b: bank_t): slot_t;
begin
  for s: slot_t do
    if !bank[b].slot[s].busy then return s; endif;
  end;
  return 0;
end;

function bank_idle(b: bank_t): boolean;
begin
  return bank[b].tagq_count = 0
       & (forall s: slot_t do !bank[b].slot[s].busy end)
       & missq[b].count = 0;
end;

function requests_on(b: bank_t; w: way_t): lock_t;
var n: lock_t;
begin
  n := 0;
  for i: tagq_index_t do
    if i < bank[b].tagq_count & bank[b].tagq[i].way = w then n := n + 1; endif;
  end;
  return n;
end;

function slots_on(b: bank_t; w: way_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if bank[b].slot[s].busy & bank[b].slot[s].way = w then n := n + 1; endif;
  end;
  return n;
end;

function l2_has_room(): boolean;
begin
  return exists i: l2_index_t do !l2[i].valid end;
end;

procedure clear_bank(b: bank_t);
begin
  for w: way_t do
    bank[b].frame[w].state := INVALID;
    undefine bank[b].frame[w].tag;
    undefine bank[b].frame[w].data;
    bank[b].frame[w].lock := 0;
  end;
  bank[b].lru := 0;
  for s: slot_t do
    bank[b].slot[s].busy := false;
    undefine bank[b].slot[s].way;
    undefine bank[b].slot[s].next_beat;
  end;
  undefine bank[b].tagq;
  bank[b].tagq_count := 0;
  undefine missq[b].entry;
  missq[b].count := 0;
end;

-- Reset clears the unit but not the L2, which still owes fills for every
-- miss that it accepted.
procedure reset_unit();
begin
  for b: bank_t do
    clear_bank(b);
  end;
  undefine l2req;
  l2req_valid := false;
  undefine arbiter_last;
  discard_window := true;
  for i: l2_index_t do
    if l2[i].valid then
      l2[i].before_reset := true;
    endif;
  end;
end;

startstate "power up"
begin
  for i: l2_index_t do
    l2[i].valid := false;
    undefine l2[i].miss;
    undefine l2[i].next_beat;
    undefine l2[i].before_reset;
  end;
  reset_unit();
  resets_left := 1;
end;

-- LOOKUP AND ALLOCATION

ruleset b: bank_t; l: line_t do
  rule "request hits or joins a pending line"
    bank[b].tagq_count < TAGQ_DEPTH & hits(b, l)
  ==>
  var w: way_t;
  begin
    w := find_hit(b, l);
    bank[b].frame[w].lock := bank[b].frame[w].lock + 1;
    bank[b].lru := other_way(w);
    bank[b].tagq[bank[b].tagq_count].line := l;
    bank[b].tagq[bank[b].tagq_count].way := w;
    bank[b].tagq_count := bank[b].tagq_count + 1;
  end;

  -- A miss waits in the tag stage for an unlocked way, a free slot and a
  -- miss credit.
  rule "request misses and allocates"
    bank[b].tagq_count < TAGQ_DEPTH & !hits(b, l)
    & has_victim(b) & has_free_slot(b) & missq[b].count < MISSQ_DEPTH
  ==>
  var w: way_t;
      s: slot_t;
  begin
    w := choose_victim(b);
    s := free_slot(b);
    assert bank[b].frame[w].state != FILL_PENDING "victim is waiting for its fill";
    assert !(exists i: tagq_index_t do
               i < bank[b].tagq_count & bank[b].tagq[i].way = w end)
      "victim is still needed by a pending request";

    bank[b].frame[w].state := FILL_PENDING;
    bank[b].frame[w].tag := l;
    undefine bank[b].frame[w].data;
    bank[b].frame[w].lock := 1;
    bank[b].lru := other_way(w);
    bank[b].slot[s].busy := true;
    bank[b].slot[s].way := w;
    bank[b].slot[s].next_beat := 0;

    missq[b].entry.bank := b;
    missq[b].entry.slot := s;
    missq[b].entry.line := l;
    missq[b].count := 1;

    bank[b].tagq[bank[b].tagq_count].line := l;
    bank[b].tagq[bank[b].tagq_count].way := w;
    bank[b].tagq_count := bank[b].tagq_count + 1;
  end;
end;

-- DATA READ

ruleset b: bank_t do
  rule "head of the tag-ahead queue reads its line"
    bank[b].tagq_count > 0
    & bank[b].frame[bank[b].tagq[0].way].state = VALID
  ==>
  var head: request_t;
  begin
    head := bank[b].tagq[0];
    assert bank[b].frame[head.way].tag = head.line "request reads a line holding another address";
    assert bank[b].frame[head.way].data[0] = head.line
         & bank[b].frame[head.way].data[1] = head.line "request reads data of another line";
    assert bank[b].frame[head.way].lock > 0 "read from an unlocked line";
    bank[b].frame[head.way].lock := bank[b].frame[head.way].lock - 1;

    for i: tagq_index_t do
      if i + 1 < bank[b].tagq_count then
        bank[b].tagq[i] := bank[b].tagq[i + 1];
      endif;
    end;
    bank[b].tagq_count := bank[b].tagq_count - 1;
    undefine bank[b].tagq[bank[b].tagq_count];
  end;
end;

-- MISS ARBITER

ruleset b: bank_t do
  rule "round robin moves a miss to l2req"
    !discard_window & !l2req_valid & missq[b].count > 0
    & (isundefined(arbiter_last) | arbiter_last != b
       | (forall o: bank_t do o = b | missq[o].count = 0 end))
  ==>
  begin
    l2req := missq[b].entry;
    l2req_valid := true;
    arbiter_last := b;
    undefine missq[b].entry;
    missq[b].count := 0;
  end;
end;

rule "L2 accepts the miss request"
  l2req_valid
==>
var placed: boolean;
begin
  assert l2_has_room() "more misses outstanding than miss slots";
  placed := false;
  for i: l2_index_t do
    if !placed & !l2[i].valid then
      l2[i].valid := true;
      l2[i].miss := l2req;
      l2[i].next_beat := 0;
      l2[i].before_reset := false;
      placed := true;
    endif;
  end;
  undefine l2req;
  l2req_valid := false;
end;

-- FILLS

-- The L2 answers its requests in any order, beat 0 before beat 1 within a line.
ruleset i: l2_index_t do
  rule "L2 sends a fill beat"
    l2[i].valid
  ==>
  var m: miss_t;
      beat: beat_t;
      w: way_t;
  begin
    m := l2[i].miss;
    beat := l2[i].next_beat;

    if discard_window then
      -- accepted and dropped
    else
      assert bank[m.bank].slot[m.slot].busy "fill for a free miss slot";
      assert bank[m.bank].slot[m.slot].next_beat = beat "fill beat out of order";
      w := bank[m.bank].slot[m.slot].way;
      assert bank[m.bank].frame[w].state = FILL_PENDING "fill for a line that is not waiting";
      assert bank[m.bank].frame[w].tag = m.line "fill carries another line's data";
      assert !l2[i].before_reset "fill from before the reset reaches a bank";

      bank[m.bank].frame[w].data[beat] := m.line;
      if beat = 0 then
        bank[m.bank].slot[m.slot].next_beat := 1;
      else
        bank[m.bank].frame[w].state := VALID;
        bank[m.bank].slot[m.slot].busy := false;
        undefine bank[m.bank].slot[m.slot].way;
        undefine bank[m.bank].slot[m.slot].next_beat;
      endif;
    endif;

    if beat = 0 then
      l2[i].next_beat := 1;
    else
      l2[i].valid := false;
      undefine l2[i].miss;
      undefine l2[i].next_beat;
      undefine l2[i].before_reset;
    endif;
  end;
end;

-- RESET AND INVALIDATE

-- One reset is enough: the state right after it is also reachable from power
-- up, so every state is reached again with no reset left, where the liveness
-- check cannot pass through a reset.
rule "rst_n"
  resets_left > 0
==>
begin
  reset_unit();
  resets_left := resets_left - 1;
end;

-- The window lasts L2_MAX_RESPONSE cycles, which the L2 guarantees to be
-- enough for every miss that it accepted before the reset.
rule "discard window ends"
  discard_window & !(exists i: l2_index_t do l2[i].valid & l2[i].before_reset end)
==>
begin
  discard_window := false;
end;

rule "invalidate"
  forall b: bank_t do bank_idle(b) end
  & (exists b: bank_t do exists w: way_t do bank[b].frame[w].state = VALID end end)
==>
begin
  for b: bank_t do
    for w: way_t do
      assert bank[b].frame[w].lock = 0 "invalidate of a locked line";
      bank[b].frame[w].state := INVALID;
      undefine bank[b].frame[w].tag;
      undefine bank[b].frame[w].data;
    end;
  end;
end;

-- PROPERTIES

invariant "one way per line"
  forall b: bank_t do
    !(bank[b].frame[0].state != INVALID & bank[b].frame[1].state != INVALID
      & bank[b].frame[0].tag = bank[b].frame[1].tag)
  end;

invariant "lock count matches the pending requests"
  forall b: bank_t do forall w: way_t do
    bank[b].frame[w].lock = requests_on(b, w)
  end end;

invariant "a waiting line has exactly one busy slot"
  forall b: bank_t do forall w: way_t do
    (bank[b].frame[w].state = FILL_PENDING) = (slots_on(b, w) = 1)
    & slots_on(b, w) <= 1
  end end;

liveness "every request and miss can complete"
  forall b: bank_t do bank_idle(b) end;
