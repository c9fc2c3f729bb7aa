-- ----------------------------------------------------------------------------
-- msb_messages.m : allocation, write, credit, acknowledge and release messages
-- ----------------------------------------------------------------------------

-- FAULT switches in one error, to show that the checks can fail:
--   0  none
--   1  attribute words skip the valid flop (DR1)
--   2  writes are counted when they leave the top, not on the acknowledge

const
  PORTS:      2;
  SLOTS:      2;
  TAGS:       3;
  SLOT_WORDS: 2;
  FIFO_DEPTH: 2;
  WORKGROUPS: 4;
  FAULT:      0;

type
  port_t:   scalarset(PORTS);
  slot_t:   scalarset(SLOTS);
  tag_t:    0..TAGS-1;
  total_t:  0..SLOT_WORDS+1;
  offset_t: 0..SLOT_WORDS-1;
  kind_t:   enum { DESCRIPTOR, WORD };

  entry_t: record
    kind:   kind_t;
    tag:    tag_t;
    offset: offset_t;
    total:  total_t;
    stale:  boolean;
  end;

  write_t: record
    slot:   slot_t;
    offset: offset_t;
    tag:    tag_t;
  end;

  cell_t: record
    written: boolean;
    tag:     tag_t;
  end;

  beat_t: record
    tag:  tag_t;
    beat: offset_t;
    last: boolean;
  end;

  workgroup_t: record
    live:     boolean;
    launched: boolean;
    retired:  boolean;
    total:    total_t;
    sent:     total_t;
  end;

var
  -- launcher
  workgroup:    array [tag_t] of workgroup_t;
  next_tag:     tag_t;
  oldest:       tag_t;
  outstanding:  0..SLOTS;
  budget:       0..WORKGROUPS;
  pending:      boolean;
  enable:       boolean;
  disabled:     boolean;
  reset_done:   boolean;
  stale_live:   boolean;
  presented:    array [port_t] of entry_t;
  presented_ok: array [port_t] of boolean;
  expect_beat:  offset_t;

  -- ports and address generators
  fifo:         array [port_t] of array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count:   array [port_t] of 0..FIFO_DEPTH;
  crossbar:     array [port_t] of write_t;
  crossbar_ok:  array [port_t] of boolean;
  credit:       array [port_t] of boolean;
  credit_pulse: array [port_t] of boolean;

  -- slot allocator and scoreboard
  valid:        array [tag_t] of boolean;
  slot_map:     array [tag_t] of slot_t;
  free:         array [slot_t] of boolean;
  owner:        array [slot_t] of tag_t;
  total:        array [slot_t] of total_t;
  count:        array [slot_t] of total_t;

  -- slice
  holding:      array [port_t] of write_t;
  holding_ok:   array [port_t] of boolean;
  memory:       array [slot_t] of array [offset_t] of cell_t;
  acks:         array [slot_t] of 0..PORTS;

  -- release engine and primitive assembly
  release_tag:  tag_t;
  release_beat: offset_t;
  beat:         beat_t;
  beat_ok:      boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function in_window(t: tag_t): boolean;
begin
  return ((t + TAGS - release_tag) % TAGS) < SLOTS;
end;

-- An oversized workgroup sends one word here. Its other words take the
-- same path and are dropped the same way.
function words_of(n: total_t): total_t;
begin
  if n > SLOT_WORDS then
    return 1;
  endif;
  return n;
end;

function tag_in_flight(t: tag_t): boolean;
begin
  for p: port_t do
    if presented_ok[p] & presented[p].tag = t then
      return true;
    endif;
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count[p] & fifo[p][i].tag = t then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function ports_empty(): boolean;
begin
  for p: port_t do
    if presented_ok[p] | fifo_count[p] > 0 | crossbar_ok[p] | holding_ok[p] | credit_pulse[p] then
      return false;
    endif;
  endfor;
  return true;
end;

function block_empty(): boolean;
begin
  if !ports_empty() | beat_ok then
    return false;
  endif;
  for s: slot_t do
    if acks[s] > 0 then
      return false;
    endif;
  endfor;
  for t: tag_t do
    if valid[t] then
      return false;
    endif;
  endfor;
  return true;
end;

function launcher_words_left(): boolean;
begin
  for t: tag_t do
    if workgroup[t].live & workgroup[t].launched & workgroup[t].sent < words_of(workgroup[t].total) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop_fifo(p: port_t);
begin
  if fifo[p][0].stale then
    stale_live := false;
  endif;
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo_count[p] then
      fifo[p][i] := fifo[p][i + 1];
    endif;
  endfor;
  fifo_count[p] := fifo_count[p] - 1;
  undefine fifo[p][fifo_count[p]];
end;

procedure count_write(s: slot_t);
begin
  if free[s] then
    error "acknowledge for a free slot";
  endif;
  if count[s] >= total[s] then
    error "acknowledge beyond the slot total";
  endif;
  count[s] := count[s] + 1;
end;

-- The cells record which tag wrote them and are cleared when the slot is
-- freed, so a read of an older user's word counts as a read before write.
procedure clear_cells(s: slot_t);
begin
  for o: offset_t do
    memory[s][o].written := false;
    undefine memory[s][o].tag;
  endfor;
end;

procedure retire_check(t: tag_t);
begin
  if workgroup[t].retired & workgroup[t].sent = words_of(workgroup[t].total) then
    workgroup[t].live := false;
    undefine workgroup[t].launched;
    undefine workgroup[t].retired;
    undefine workgroup[t].total;
    undefine workgroup[t].sent;
  endif;
end;

-- The tag-to-slot map has no reset, so it keeps its values.
procedure reset_block();
begin
  for p: port_t do
    undefine fifo[p];
    fifo_count[p] := 0;
    undefine crossbar[p];
    crossbar_ok[p] := false;
    credit[p] := true;
    credit_pulse[p] := false;
    undefine holding[p];
    holding_ok[p] := false;
  endfor;
  for t: tag_t do
    valid[t] := false;
  endfor;
  for s: slot_t do
    free[s] := true;
    undefine owner[s];
    undefine total[s];
    undefine count[s];
    acks[s] := 0;
    clear_cells(s);
  endfor;
  release_tag := 0;
  release_beat := 0;
  undefine beat;
  beat_ok := false;
end;

procedure reset_launcher();
begin
  for t: tag_t do
    workgroup[t].live := false;
    undefine workgroup[t].launched;
    undefine workgroup[t].retired;
    undefine workgroup[t].total;
    undefine workgroup[t].sent;
  endfor;
  for p: port_t do
    presented_ok[p] := false;
    undefine presented[p];
  endfor;
  next_tag := 0;
  oldest := 0;
  outstanding := 0;
  pending := false;
  expect_beat := 0;
end;

startstate
begin
  reset_block();
  reset_launcher();
  undefine slot_map;
  budget := WORKGROUPS;
  enable := true;
  disabled := false;
  reset_done := false;
  stale_live := false;
end;

-- ============================================================================
-- Launcher
-- ============================================================================

ruleset p: port_t; n: total_t do
  rule "present descriptor"
    budget > 0 & enable & !pending & !presented_ok[p] & outstanding < SLOTS
    & !workgroup[next_tag].live & !tag_in_flight(next_tag) & !stale_live
  ==>
  begin
    presented[p].kind := DESCRIPTOR;
    presented[p].tag := next_tag;
    presented[p].total := n;
    undefine presented[p].offset;
    presented[p].stale := false;
    presented_ok[p] := true;
    workgroup[next_tag].live := true;
    workgroup[next_tag].launched := false;
    workgroup[next_tag].retired := false;
    workgroup[next_tag].total := n;
    workgroup[next_tag].sent := 0;
    pending := true;
    budget := budget - 1;
    next_tag := (next_tag + 1) % TAGS;
  endrule;
endruleset;

ruleset p: port_t; t: tag_t do
  rule "present word"
    !presented_ok[p] & workgroup[t].live & workgroup[t].launched
    & workgroup[t].sent < words_of(workgroup[t].total)
  ==>
  begin
    presented[p].kind := WORD;
    presented[p].tag := t;
    presented[p].offset := workgroup[t].sent;
    undefine presented[p].total;
    presented[p].stale := false;
    presented_ok[p] := true;
    workgroup[t].sent := workgroup[t].sent + 1;
    retire_check(t);
  endrule;
endruleset;

ruleset p: port_t do
  rule "transfer"
    presented_ok[p] & fifo_count[p] < FIFO_DEPTH
  ==>
  begin
    fifo[p][fifo_count[p]] := presented[p];
    fifo_count[p] := fifo_count[p] + 1;
    if presented[p].kind = DESCRIPTOR then
      workgroup[presented[p].tag].launched := true;
      outstanding := outstanding + 1;
      pending := false;
    endif;
    presented_ok[p] := false;
    undefine presented[p];
  endrule;
endruleset;

-- CTRL.ENABLE cleared or presetn asserted: only the launcher sees it. A
-- descriptor already presented is held until it is taken.
rule "disable launch"
  !disabled
==>
begin
  enable := false;
  disabled := true;
endrule;

rule "enable launch"
  !enable & block_empty()
==>
begin
  enable := true;
endrule;

-- A write from before the reset is presented in the first cycle after it.
-- The contract forbids this, and the model uses a tag outside the new window.
ruleset p: port_t do
  rule "clk reset"
    !reset_done
  ==>
  begin
    reset_done := true;
    reset_block();
    reset_launcher();
    stale_live := true;
    presented[p].kind := WORD;
    presented[p].tag := SLOTS % TAGS;
    presented[p].offset := 0;
    undefine presented[p].total;
    presented[p].stale := true;
    presented_ok[p] := true;
  endrule;
endruleset;

-- ============================================================================
-- Ports, address generators and slot allocator
-- ============================================================================

ruleset p: port_t do
  rule "word out of window"
    fifo_count[p] > 0 & fifo[p][0].kind = WORD & !in_window(fifo[p][0].tag)
  ==>
  begin
    pop_fifo(p);
  endrule;

  rule "word out of bounds"
    fifo_count[p] > 0 & fifo[p][0].kind = WORD & in_window(fifo[p][0].tag)
    & (valid[fifo[p][0].tag] | FAULT = 1)
    & !isundefined(slot_map[fifo[p][0].tag])
    & !isundefined(total[slot_map[fifo[p][0].tag]])
    & fifo[p][0].offset >= total[slot_map[fifo[p][0].tag]]
  ==>
  begin
    pop_fifo(p);
  endrule;

  rule "word to crossbar"
    fifo_count[p] > 0 & fifo[p][0].kind = WORD & in_window(fifo[p][0].tag)
    & (valid[fifo[p][0].tag] | FAULT = 1)
    & !isundefined(slot_map[fifo[p][0].tag])
    & !isundefined(total[slot_map[fifo[p][0].tag]])
    & fifo[p][0].offset < total[slot_map[fifo[p][0].tag]]
    & !crossbar_ok[p]
  ==>
  begin
    if fifo[p][0].stale then
      error "write from before the reset accepted";
    endif;
    crossbar[p].slot := slot_map[fifo[p][0].tag];
    crossbar[p].offset := fifo[p][0].offset;
    crossbar[p].tag := fifo[p][0].tag;
    crossbar_ok[p] := true;
    pop_fifo(p);
  endrule;

  rule "descriptor dropped"
    fifo_count[p] > 0 & fifo[p][0].kind = DESCRIPTOR
    & (!in_window(fifo[p][0].tag) | valid[fifo[p][0].tag])
  ==>
  begin
    error "descriptor dropped under the contract";
  endrule;

  ruleset s: slot_t do
    rule "descriptor allocated"
      fifo_count[p] > 0 & fifo[p][0].kind = DESCRIPTOR
      & in_window(fifo[p][0].tag) & !valid[fifo[p][0].tag] & free[s]
    ==>
    var t: tag_t;
    begin
      t := fifo[p][0].tag;
      free[s] := false;
      owner[s] := t;
      if fifo[p][0].total > SLOT_WORDS then
        total[s] := 0;
      else
        total[s] := fifo[p][0].total;
      endif;
      count[s] := 0;
      slot_map[t] := s;
      valid[t] := true;
      pop_fifo(p);
    endrule;
  endruleset;

  rule "crossbar send"
    crossbar_ok[p] & credit[p]
  ==>
  begin
    if holding_ok[p] then
      error "holding buffer overrun";
    endif;
    holding[p] := crossbar[p];
    holding_ok[p] := true;
    if FAULT = 2 then
      count_write(crossbar[p].slot);
    endif;
    credit[p] := false;
    crossbar_ok[p] := false;
    undefine crossbar[p];
  endrule;

-- ============================================================================
-- Slice
-- ============================================================================

  rule "bank write"
    holding_ok[p]
  ==>
  var w: write_t;
  begin
    w := holding[p];
    if free[w.slot] | owner[w.slot] != w.tag then
      error "word written into a slot owned by another tag";
    endif;
    if credit_pulse[p] then
      error "second credit pulse before the first returned";
    endif;
    memory[w.slot][w.offset].written := true;
    memory[w.slot][w.offset].tag := w.tag;
    holding_ok[p] := false;
    undefine holding[p];
    credit_pulse[p] := true;
    acks[w.slot] := acks[w.slot] + 1;
  endrule;

  rule "credit return"
    credit_pulse[p]
  ==>
  begin
    if credit[p] then
      error "credit returned above the limit";
    endif;
    credit[p] := true;
    credit_pulse[p] := false;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "acknowledge"
    acks[s] > 0
  ==>
  begin
    if FAULT != 2 then
      count_write(s);
    endif;
    acks[s] := acks[s] - 1;
  endrule;
endruleset;

-- ============================================================================
-- Release engine
-- ============================================================================

-- Advancing R brings tag R + SLOTS into the window. With 128 tags no word of
-- that tag's last user can still be in a port, but with 3 tags it can, so R
-- is held until such a word has been taken by stage A.
function window_clear(): boolean;
var u: tag_t;
begin
  u := (release_tag + SLOTS) % TAGS;
  return !workgroup[u].live & !tag_in_flight(u);
end;

function last_beat(): boolean;
var n: total_t;
begin
  n := total[slot_map[release_tag]];
  return n = 0 | release_beat + 1 = n;
end;

rule "release beat"
  valid[release_tag] & !beat_ok
  & count[slot_map[release_tag]] = total[slot_map[release_tag]]
  & (!last_beat() | window_clear())
==>
var s: slot_t;
var last: boolean;
begin
  s := slot_map[release_tag];
  if owner[s] != release_tag then
    error "release through a slot owned by another tag";
  endif;
  if total[s] > 0 then
    if !memory[s][release_beat].written | memory[s][release_beat].tag != release_tag then
      error "release read a word that its tag had not written";
    endif;
  endif;
  last := last_beat();
  beat.tag := release_tag;
  beat.beat := release_beat;
  beat.last := last;
  beat_ok := true;
  if last then
    valid[release_tag] := false;
    free[s] := true;
    undefine owner[s];
    undefine total[s];
    undefine count[s];
    clear_cells(s);
    release_tag := (release_tag + 1) % TAGS;
    release_beat := 0;
  else
    release_beat := release_beat + 1;
  endif;
endrule;

rule "primitive assembly accept"
  beat_ok
==>
begin
  if !workgroup[beat.tag].live | !workgroup[beat.tag].launched | workgroup[beat.tag].retired
     | beat.tag != oldest | beat.beat != expect_beat then
    error "beat released out of order";
  endif;
  if beat.last then
    if workgroup[beat.tag].total <= SLOT_WORDS & beat.beat + 1 < workgroup[beat.tag].total then
      error "meshlet released short";
    endif;
    workgroup[beat.tag].retired := true;
    retire_check(beat.tag);
    outstanding := outstanding - 1;
    oldest := (oldest + 1) % TAGS;
    expect_beat := 0;
  else
    expect_beat := expect_beat + 1;
  endif;
  undefine beat;
  beat_ok := false;
endrule;

-- ============================================================================
-- Quiescence and invariants
-- ============================================================================

rule "idle"
  (budget = 0 | !enable) & !pending & !launcher_words_left() & block_empty()
==>
begin
  for t: tag_t do
    if workgroup[t].live & !workgroup[t].retired then
      error "workgroup never released";
    endif;
  endfor;
endrule;

invariant "slot owned by one tag"
  forall s: slot_t do
    free[s] | (valid[owner[s]] & slot_map[owner[s]] = s)
  endforall;

invariant "valid tags lie in the window"
  forall t: tag_t do
    !valid[t] | in_window(t)
  endforall;

invariant "drained when the launcher stops"
  !((budget = 0 | !enable) & !pending & !launcher_words_left() & outstanding = 0 & ports_empty())
  | forall s: slot_t do free[s] endforall;
