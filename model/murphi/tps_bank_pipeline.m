const
  WAYS: 2;                     -- one set of two ways
  LINES: 3;                    -- line addresses of the set, one more than the ways
  SLOTS: 2;                    -- miss slots
  IN_DEPTH: 2;                 -- bank input queue, under request credits
  FIFO_DEPTH: 2;               -- tag-ahead FIFO
  WINDOW: 2;                   -- youngest pending entries in the fold window
  RECV_DEPTH: 1;               -- receive buffer per bank, under return credits
  OTHER_DEPTH: 1;              -- requests held by the second bank
  ORDER_DEPTH: 4;              -- issue-order FIFO, one entry per group
  LOCK_MAX: FIFO_DEPTH + 1;    -- bypass register plus FIFO

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  fill_choice_t: 0..SLOTS;
  beat_t: 0..1;
  lock_t: 0..LOCK_MAX;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  in_index_t: 0..IN_DEPTH-1;
  in_count_t: 0..IN_DEPTH;
  order_index_t: 0..ORDER_DEPTH-1;
  order_count_t: 0..ORDER_DEPTH;
  other_count_t: 0..OTHER_DEPTH;
  recv_count_t: 0..RECV_DEPTH;

  -- group choices of the sequencer
  group_kind_t: enum { NO_GROUP, BANK0_ONLY, BANK1_ONLY, BOTH_BANKS, NO_REQUESTS };

  -- One request at a time may be marked. A return that reaches the
  -- accumulator at another position than its group shows up as a marked
  -- return paired with an unmarked group, or the reverse.
  request_t: record
    line: line_t;
    marked: boolean;
  end;

  lookup_t: record             -- tag read and decision registers
    valid: boolean;
    line: line_t;
    marked: boolean;
    match: array [way_t] of boolean;   -- tag compare done in the read cycle
  end;

  entry_t: record              -- bypass register and FIFO entries
    line: line_t;
    way: way_t;
    marked: boolean;
  end;

  slot_state_t: record
    busy: boolean;
    way: way_t;
    line: line_t;
    next_beat: beat_t;
  end;

  bank_state_t: record
    input: array [in_index_t] of request_t;
    in_count: in_count_t;
    read: lookup_t;
    decide: lookup_t;
    tag_write: boolean;        -- tag macro is written this cycle, no lookup
    bypass_valid: boolean;
    bypass: entry_t;
    fifo: array [fifo_index_t] of entry_t;
    fifo_count: fifo_count_t;

    tag: array [way_t] of line_t;      -- tag macros
    valid: array [way_t] of boolean;
    fill_pending: array [way_t] of boolean;
    lock: array [way_t] of lock_t;
    lru: way_t;                        -- least recently used way
    data: array [way_t] of array [beat_t] of line_t;
    slot: array [slot_t] of slot_state_t;
  end;

  group_t: record
    to_bank0: boolean;
    to_bank1: boolean;
    marked: boolean;           -- its bank 0 request is the marked one
  end;

  top_state_t: record
    order: array [order_index_t] of group_t;
    order_count: order_count_t;
    other_count: other_count_t;        -- requests inside the second bank
    recv0: array [0..RECV_DEPTH-1] of boolean;   -- marks of bank 0 returns
    recv0_count: recv_count_t;
    recv1_count: recv_count_t;
    mark_in_flight: boolean;
  end;

var
  bank: bank_state_t;
  top: top_state_t;

-- FUNCTIONS

function other_way(w: way_t): way_t;
begin
  if w = 0 then return 1; else return 0; endif;
end;

function present(b: bank_state_t; w: way_t): boolean;
begin
  return b.valid[w] | b.fill_pending[w];
end;

function entries_on(b: bank_state_t; w: way_t): lock_t;
var n: lock_t;
begin
  n := 0;
  if b.bypass_valid & b.bypass.way = w then n := n + 1; endif;
  for i: fifo_index_t do
    if i < b.fifo_count & b.fifo[i].way = w then n := n + 1; endif;
  end;
  return n;
end;

function clear_lookup(): lookup_t;
var l: lookup_t;
begin
  undefine l;
  l.valid := false;
  return l;
end;

-- Fold window, youngest first: bypass register, then the FIFO from its tail.
function window_hit(b: bank_state_t; l: line_t): boolean;
var n: 0..WINDOW;
    found: boolean;
begin
  n := 0;
  found := false;
  if b.bypass_valid then
    if b.bypass.line = l then found := true; endif;
    n := n + 1;
  endif;
  for i := FIFO_DEPTH - 1 to 0 by -1 do
    if i < b.fifo_count & n < WINDOW then
      if b.fifo[i].line = l then found := true; endif;
      n := n + 1;
    endif;
  end;
  return found;
end;

function window_way(b: bank_state_t; l: line_t): way_t;
var n: 0..WINDOW;
begin
  n := 0;
  if b.bypass_valid then
    if b.bypass.line = l then return b.bypass.way; endif;
    n := n + 1;
  endif;
  for i := FIFO_DEPTH - 1 to 0 by -1 do
    if i < b.fifo_count & n < WINDOW then
      if b.fifo[i].line = l then return b.fifo[i].way; endif;
      n := n + 1;
    endif;
  end;
  error "no window entry";
  return 0;
end;

-- ONE CLOCK CYCLE

procedure clock(kind: group_kind_t; line: line_t; marked: boolean;
                fill: fill_choice_t; other_returns: boolean);
var o: bank_state_t;
    t: top_state_t;
    fill_slot: slot_t;
    fill_write: boolean;
    beat: beat_t;
    w: way_t;
    head: entry_t;
    head_valid: boolean;
    from_fifo: boolean;
    read_done: boolean;
    bypass_free: boolean;
    decided: boolean;
    allocated: boolean;
    alloc_way: way_t;
    s: slot_t;
    slot_found: boolean;
    decide_free: boolean;
    read_free: boolean;
    g: group_t;
    r0: boolean;
    r1: boolean;
begin
  o := bank;
  t := top;

  -- The accumulator goes first, so that a receive buffer entry freed in this
  -- cycle is a credit for this cycle's data read. This stands for the deeper
  -- buffer of the design, which does not throttle back-to-back reads.
  if t.order_count > 0 then
    g := t.order[0];
    r0 := !g.to_bank0 | t.recv0_count > 0;
    r1 := !g.to_bank1 | t.recv1_count > 0;
    if r0 & r1 then
      if g.to_bank0 then
        assert t.recv0[0] = g.marked "bank 0 return out of issue order";
        for i := 0 to RECV_DEPTH - 1 do
          if i + 1 < top.recv0_count then top.recv0[i] := top.recv0[i + 1]; endif;
        end;
        top.recv0_count := top.recv0_count - 1;
        undefine top.recv0[top.recv0_count];
      endif;
      if g.to_bank1 then
        top.recv1_count := top.recv1_count - 1;
      endif;
      if g.marked then
        top.mark_in_flight := false;
      endif;
      for i: order_index_t do
        if i + 1 < t.order_count then top.order[i] := t.order[i + 1]; endif;
      end;
      top.order_count := t.order_count - 1;
      undefine top.order[t.order_count - 1];
    endif;
  endif;

  -- fill beat, always taken
  fill_write := false;
  if fill != SLOTS then
    fill_slot := fill;
    assert o.slot[fill_slot].busy "fill for a free miss slot";
    beat := o.slot[fill_slot].next_beat;
    w := o.slot[fill_slot].way;
    assert o.fill_pending[w] & o.tag[w] = o.slot[fill_slot].line "fill for a line that is not waiting";
    bank.data[w][beat] := o.slot[fill_slot].line;
    fill_write := true;
    if beat = 0 then
      bank.slot[fill_slot].next_beat := 1;
    else
      bank.valid[w] := true;
      bank.fill_pending[w] := false;
      bank.slot[fill_slot].busy := false;
      undefine bank.slot[fill_slot].way;
      undefine bank.slot[fill_slot].line;
      undefine bank.slot[fill_slot].next_beat;
    endif;
  endif;

  -- data read of the oldest entry, from the FIFO or through the bypass
  head_valid := false;
  from_fifo := false;
  if o.fifo_count > 0 then
    head := o.fifo[0];
    head_valid := true;
    from_fifo := true;
  elsif o.bypass_valid then
    head := o.bypass;
    head_valid := true;
  endif;

  -- Fill writes win the data macros, so the read waits a cycle.
  read_done := head_valid & o.valid[head.way] & !fill_write & top.recv0_count < RECV_DEPTH;
  if read_done then
    assert o.tag[head.way] = head.line "request reads a line holding another address";
    assert o.data[head.way][0] = head.line & o.data[head.way][1] = head.line
      "request reads data of another line";
    assert o.lock[head.way] > 0 "read from an unlocked line";
    bank.lock[head.way] := bank.lock[head.way] - 1;
    top.recv0[top.recv0_count] := head.marked;
    top.recv0_count := top.recv0_count + 1;
    if from_fifo then
      for i: fifo_index_t do
        if i + 1 < o.fifo_count then
          bank.fifo[i] := o.fifo[i + 1];
        endif;
      end;
      bank.fifo_count := o.fifo_count - 1;
      undefine bank.fifo[o.fifo_count - 1];
    else
      bank.bypass_valid := false;
      undefine bank.bypass;
    endif;
  endif;

  -- bypass register into the FIFO
  bypass_free := !o.bypass_valid | (read_done & !from_fifo);
  if !bypass_free & bank.fifo_count < FIFO_DEPTH then
    bank.fifo[bank.fifo_count] := o.bypass;
    bank.fifo_count := bank.fifo_count + 1;
    bank.bypass_valid := false;
    undefine bank.bypass;
    bypass_free := true;
  endif;

  -- decision: fold, hit or allocate
  decided := false;
  allocated := false;
  undefine alloc_way;
  if o.decide.valid & bypass_free then
    if window_hit(o, o.decide.line) then
      w := window_way(o, o.decide.line);
      assert !exists v: way_t do o.decide.match[v] & present(o, v) & v != w end
        "fold window and tag compare disagree";
      decided := true;
    elsif exists v: way_t do o.decide.match[v] & present(o, v) end then
      for v: way_t do
        if o.decide.match[v] & present(o, v) then w := v; endif;
      end;
      decided := true;
    else
      slot_found := false;
      for v: slot_t do
        if !o.slot[v].busy then s := v; slot_found := true; endif;
      end;

      -- Both ways locked, or no free slot: the tag stage stalls.
      if slot_found & exists v: way_t do o.lock[v] = 0 end then
        if o.lock[o.lru] = 0 then w := o.lru; else w := other_way(o.lru); endif;
        assert !exists v: way_t do present(o, v) & o.tag[v] = o.decide.line end
          "second miss for a line that is present or waiting";
        assert !o.fill_pending[w] "victim is waiting for its fill";
        assert entries_on(o, w) = 0 "victim is still needed by a pending request";
        bank.tag[w] := o.decide.line;
        bank.valid[w] := false;
        bank.fill_pending[w] := true;
        undefine bank.data[w];
        bank.slot[s].busy := true;
        bank.slot[s].way := w;
        bank.slot[s].line := o.decide.line;
        bank.slot[s].next_beat := 0;
        allocated := true;
        alloc_way := w;
        decided := true;
      endif;
    endif;

    if decided then
      assert bank.lock[w] < LOCK_MAX "lock count overflow";
      bank.lock[w] := bank.lock[w] + 1;
      bank.lru := other_way(w);
      bank.bypass_valid := true;
      bank.bypass.line := o.decide.line;
      bank.bypass.way := w;
      bank.bypass.marked := o.decide.marked;
    endif;
  endif;

  -- The tag write lands next cycle, after the lookups in flight have read the
  -- old tag. Its line is forwarded into their compare, because a lookup held
  -- behind a stalled decision can outlive the fold window entry of the
  -- allocation.
  bank.tag_write := allocated;
  decide_free := !o.decide.valid | decided;
  if decide_free then
    bank.decide := clear_lookup();
  endif;
  if o.read.valid & decide_free then
    bank.decide := o.read;
    if allocated then
      bank.decide.match[alloc_way] := o.read.line = o.decide.line;
    endif;
  endif;

  -- tag read, not in the cycle after an allocation
  read_free := !o.read.valid | decide_free;
  if read_free then
    bank.read := clear_lookup();
  endif;
  if o.in_count > 0 & read_free & !o.tag_write then
    bank.read.valid := true;
    bank.read.line := o.input[0].line;
    bank.read.marked := o.input[0].marked;
    for v: way_t do
      bank.read.match[v] := !isundefined(o.tag[v]) & o.tag[v] = o.input[0].line;
    end;
    if allocated then
      bank.read.match[alloc_way] := o.input[0].line = o.decide.line;
    endif;
    for i: in_index_t do
      if i + 1 < o.in_count then bank.input[i] := o.input[i + 1]; endif;
    end;
    bank.in_count := o.in_count - 1;
    undefine bank.input[o.in_count - 1];
  endif;

  -- second bank returns in its own order
  if other_returns then
    top.recv1_count := t.recv1_count + 1;
    top.other_count := t.other_count - 1;
  endif;

  -- sequencer sends a group when it holds every credit that it needs
  if kind != NO_GROUP then
    g.to_bank0 := kind = BANK0_ONLY | kind = BOTH_BANKS;
    g.to_bank1 := kind = BANK1_ONLY | kind = BOTH_BANKS;
    g.marked := marked;
    top.order[top.order_count] := g;
    top.order_count := top.order_count + 1;
    if g.to_bank0 then
      bank.input[bank.in_count].line := line;
      bank.input[bank.in_count].marked := marked;
      bank.in_count := bank.in_count + 1;
    endif;
    if g.to_bank1 then
      top.other_count := top.other_count + 1;
    endif;
    if marked then
      top.mark_in_flight := true;
    endif;
  endif;
end;

-- Credits are counted against the state at the start of the cycle, as the
-- registered credit returns do.
function can_send(kind: group_kind_t): boolean;
begin
  return top.order_count < ORDER_DEPTH
       & ((kind != BANK0_ONLY & kind != BOTH_BANKS) | bank.in_count < IN_DEPTH)
       & ((kind != BANK1_ONLY & kind != BOTH_BANKS) | top.other_count < OTHER_DEPTH);
end;

startstate "reset"
begin
  undefine bank;
  bank.in_count := 0;
  bank.read := clear_lookup();
  bank.decide := clear_lookup();
  bank.tag_write := false;
  bank.bypass_valid := false;
  bank.fifo_count := 0;
  for w: way_t do
    bank.valid[w] := false;
    bank.fill_pending[w] := false;
    bank.lock[w] := 0;
  end;
  bank.lru := 0;
  for s: slot_t do
    bank.slot[s].busy := false;
  end;

  undefine top;
  top.order_count := 0;
  top.other_count := 0;
  top.recv0_count := 0;
  top.recv1_count := 0;
  top.mark_in_flight := false;
end;

-- INPUTS OF ONE CYCLE

-- A fill choice of SLOTS means no fill in the cycle.
function fill_ok(fill: fill_choice_t): boolean;
begin
  return fill = SLOTS | bank.slot[fill].busy;
end;

function return_ok(other_returns: boolean): boolean;
begin
  return !other_returns | (top.other_count > 0 & top.recv1_count < RECV_DEPTH);
end;

ruleset fill: fill_choice_t; other_returns: boolean do

  rule "cycle without a new group"
    fill_ok(fill) & return_ok(other_returns)
  ==>
  var line: line_t;
  begin
    undefine line;
    clock(NO_GROUP, line, false, fill, other_returns);
  end;

  ruleset line: line_t; marked: boolean do
    rule "cycle with a group for bank 0"
      fill_ok(fill) & return_ok(other_returns) & can_send(BANK0_ONLY)
      & !(marked & top.mark_in_flight)
    ==>
    begin
      clock(BANK0_ONLY, line, marked, fill, other_returns);
    end;

    rule "cycle with a group for both banks"
      fill_ok(fill) & return_ok(other_returns) & can_send(BOTH_BANKS)
      & !(marked & top.mark_in_flight)
    ==>
    begin
      clock(BOTH_BANKS, line, marked, fill, other_returns);
    end;
  end;

  rule "cycle with a group for bank 1"
    fill_ok(fill) & return_ok(other_returns) & can_send(BANK1_ONLY)
  ==>
  var line: line_t;
  begin
    undefine line;
    clock(BANK1_ONLY, line, false, fill, other_returns);
  end;

  rule "cycle with a group without requests"
    fill_ok(fill) & return_ok(other_returns) & can_send(NO_REQUESTS)
  ==>
  var line: line_t;
  begin
    undefine line;
    clock(NO_REQUESTS, line, false, fill, other_returns);
  end;
end;

-- PROPERTIES

invariant "one way per line"
  !(present(bank, 0) & present(bank, 1) & bank.tag[0] = bank.tag[1]);

invariant "lock count matches the pending entries"
  forall w: way_t do bank.lock[w] = entries_on(bank, w) end;

invariant "a waiting line has exactly one busy slot"
  forall w: way_t do
    !(bank.valid[w] & bank.fill_pending[w])
    & (bank.fill_pending[w] = exists s: slot_t do bank.slot[s].busy & bank.slot[s].way = w end)
    & !(bank.slot[0].busy & bank.slot[1].busy & bank.slot[0].way = bank.slot[1].way)
  end;

liveness "every group can retire"
  top.order_count = 0;
