-- ----------------------------------------------------------------------------
-- msb_release.m : release pipeline and its tables, cycle by cycle
-- ----------------------------------------------------------------------------

-- FAULT switches in one error, to show that the checks can fail:
--   0  none
--   1  attribute words skip the valid flop (DR1)
--   2  the table prefetch reads a tag without checking its valid flop
--   3  the output room counter starts one above the FIFO depth
--   4  a slot returns to the free list when its last beat is issued

const
  TAGS:       3;
  SLOTS:      2;
  SLOT_WORDS: 2;
  OUT_DEPTH:  2;
  FREE_DELAY: 3;
  FAULT:      0;

type
  tag_t:    0..TAGS-1;
  slot_t:   0..SLOTS-1;
  total_t:  0..SLOT_WORDS+1;
  offset_t: 0..SLOT_WORDS-1;
  room_t:   0..OUT_DEPTH+1;
  slot_flags_t: array [slot_t] of boolean;
  tag_flags_t:  array [tag_t] of boolean;

  beat_t: record
    tag:  tag_t;
    slot: slot_t;
    beat: offset_t;
    last: boolean;
    read: boolean;
  end;

  entry_t: record
    tag:   tag_t;
    slot:  slot_t;
    total: total_t;
  end;

  word_t: record
    tag:    tag_t;
    offset: offset_t;
  end;

  write_t: record
    tag:    tag_t;
    slot:   slot_t;
    offset: offset_t;
  end;

  table_t: record
    slot:  slot_t;
    total: total_t;
  end;

  cell_t: record
    written: boolean;
    tag:     tag_t;
  end;

  workgroup_t: record
    live:     boolean;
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
  expect_beat:  offset_t;
  enable:       boolean;
  disabled:     boolean;
  reset_done:   boolean;

  -- descriptor at its port head and attribute word at stage A
  descriptor:   entry_t;
  descriptor_ok: boolean;
  stage_a:      word_t;
  stage_a_ok:   boolean;

  -- slot allocator, tables and scoreboard
  valid:        tag_flags_t;
  slot_map:     array [tag_t] of slot_t;
  order_table:  array [tag_t] of table_t;
  free:         array [slot_t] of boolean;
  allocated:    array [slot_t] of boolean;
  owner:        array [slot_t] of tag_t;
  total:        array [slot_t] of total_t;
  counter:      array [slot_t] of total_t;
  increment:    array [slot_t] of boolean;
  complete:     slot_flags_t;
  top_ack:      slot_t;
  top_ack_ok:   boolean;

  -- slice: one bank with a one-entry queue
  queue:        write_t;
  queue_ok:     boolean;
  memory:       array [slot_t] of array [offset_t] of cell_t;
  slice_ack:    slot_t;
  slice_ack_ok: boolean;

  -- release engine
  release_tag:  tag_t;
  entries:      array [0..1] of entry_t;
  entry_count:  0..2;
  table_out:    entry_t;
  table_out_ok: boolean;
  beat_index:   offset_t;
  free_pipe:    array [0..FREE_DELAY-1] of slot_t;
  free_pipe_ok: array [0..FREE_DELAY-1] of boolean;
  room:         room_t;
  room_return:  boolean;

  -- release pipeline: issue, read request, SRAM, read data, return, PA
  stage:        array [0..4] of beat_t;
  stage_ok:     array [0..4] of boolean;
  out_fifo:     array [0..OUT_DEPTH] of beat_t;
  out_count:    0..OUT_DEPTH+1;
  pa:           beat_t;
  pa_ok:        boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function in_window(t: tag_t; r: tag_t): boolean;
begin
  return ((t + TAGS - r) % TAGS) < SLOTS;
end;

-- An oversized workgroup sends one word here. Its other words are dropped
-- the same way.
function words_of(n: total_t): total_t;
begin
  if n > SLOT_WORDS then
    return 1;
  endif;
  return n;
end;

function beats_of(n: total_t): total_t;
begin
  if n = 0 then
    return 1;
  endif;
  return n;
end;

function block_empty(): boolean;
begin
  if descriptor_ok | stage_a_ok | queue_ok | slice_ack_ok | top_ack_ok
     | out_count > 0 | pa_ok then
    return false;
  endif;
  for i: 0..4 do
    if stage_ok[i] then
      return false;
    endif;
  endfor;
  for t: tag_t do
    if valid[t] then
      return false;
    endif;
  endfor;
  for s: slot_t do
    if increment[s] then
      return false;
    endif;
  endfor;
  return true;
end;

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
    undefine workgroup[t].retired;
    undefine workgroup[t].total;
    undefine workgroup[t].sent;
  endif;
end;

-- The tag-to-slot map and both tables are not reset. SRAM words keep their
-- contents, and only the model's record of who wrote them is cleared.
procedure reset_block();
begin
  undefine descriptor;
  descriptor_ok := false;
  undefine stage_a;
  stage_a_ok := false;
  for t: tag_t do
    valid[t] := false;
  endfor;
  for s: slot_t do
    free[s] := true;
    allocated[s] := false;
    undefine owner[s];
    undefine total[s];
    counter[s] := 0;
    increment[s] := false;
    complete[s] := false;
    clear_cells(s);
  endfor;
  undefine top_ack;
  top_ack_ok := false;
  undefine queue;
  queue_ok := false;
  undefine slice_ack;
  slice_ack_ok := false;
  release_tag := 0;
  undefine entries;
  entry_count := 0;
  undefine table_out;
  table_out_ok := false;
  beat_index := 0;
  undefine free_pipe;
  for i: 0..FREE_DELAY-1 do
    free_pipe_ok[i] := false;
  endfor;
  if FAULT = 3 then
    room := OUT_DEPTH + 1;
  else
    room := OUT_DEPTH;
  endif;
  room_return := false;
  undefine stage;
  for i: 0..4 do
    stage_ok[i] := false;
  endfor;
  undefine out_fifo;
  out_count := 0;
  undefine pa;
  pa_ok := false;
end;

procedure reset_launcher();
begin
  for t: tag_t do
    workgroup[t].live := false;
    undefine workgroup[t].retired;
    undefine workgroup[t].total;
    undefine workgroup[t].sent;
  endfor;
  next_tag := 0;
  oldest := 0;
  outstanding := 0;
  expect_beat := 0;
end;

startstate
begin
  reset_block();
  reset_launcher();
  undefine slot_map;
  undefine order_table;
  enable := true;
  disabled := false;
  reset_done := false;
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

-- An oversized workgroup retires before its words arrive. Its words must be
-- sent before tag T + TAGS - SLOTS is launched, or T comes back into the
-- window while they are on their way.
function unsent_oversized(t: tag_t): boolean;
begin
  return workgroup[t].live & workgroup[t].total > SLOT_WORDS
         & workgroup[t].sent < words_of(workgroup[t].total);
end;

-- Inputs of the cycle: pa_ready, a descriptor with n words (n = SLOT_WORDS+2
-- for none), and an attribute word of tag w (w = TAGS for none).
ruleset ready: boolean; n: 0..SLOT_WORDS+2; w: 0..TAGS do
  rule "cycle"
    (n = SLOT_WORDS + 2 | (enable & outstanding < SLOTS & !workgroup[next_tag].live
                           & !unsent_oversized((next_tag + SLOTS) % TAGS)))
    & (w = TAGS | (workgroup[w].live & workgroup[w].sent < words_of(workgroup[w].total)))
  ==>
  var complete_now: slot_flags_t;
  var valid_now:    tag_flags_t;
  var release_now:  tag_t;
  var moved:        boolean;
  var reading:      boolean;
  var freed:        slot_t;
  var freed_ok:     boolean;
  var table_read:   boolean;
  var target:       tag_t;
  var issue:        beat_t;
  var issue_ok:     boolean;
  var e:            entry_t;
  var s:            slot_t;
  var found:        boolean;
  begin
    complete_now := complete;
    valid_now := valid;
    release_now := release_tag;

    -- PA register and output FIFO
    if pa_ok & ready then
      if pa.tag != oldest | pa.beat != expect_beat | !workgroup[pa.tag].live
         | workgroup[pa.tag].retired then
        error "beat released out of order";
      endif;
      if pa.last then
        if workgroup[pa.tag].total <= SLOT_WORDS & pa.beat + 1 < beats_of(workgroup[pa.tag].total) then
          error "meshlet released short";
        endif;
        workgroup[pa.tag].retired := true;
        retire_check(pa.tag);
        outstanding := outstanding - 1;
        oldest := (oldest + 1) % TAGS;
        expect_beat := 0;
      else
        expect_beat := expect_beat + 1;
      endif;
      undefine pa;
      pa_ok := false;
    endif;
    moved := false;
    if !pa_ok & out_count > 0 then
      pa := out_fifo[0];
      pa_ok := true;
      moved := true;
      for i: 0..OUT_DEPTH-1 do
        if i + 1 < out_count then
          out_fifo[i] := out_fifo[i + 1];
        endif;
      endfor;
      out_count := out_count - 1;
      undefine out_fifo[out_count];
    endif;
    if stage_ok[4] then
      if !pa_ok & out_count = 0 then
        pa := stage[4];
        pa_ok := true;
        moved := true;
      else
        if out_count = OUT_DEPTH then
          error "output FIFO overflow";
        endif;
        out_fifo[out_count] := stage[4];
        out_count := out_count + 1;
      endif;
    endif;
    room := room + (room_return ? 1 : 0);
    room_return := moved;

    -- release pipeline, SRAM read at the edge after the read request
    reading := stage_ok[1] & stage[1].read;
    if reading then
      if !memory[stage[1].slot][stage[1].beat].written
         | memory[stage[1].slot][stage[1].beat].tag != stage[1].tag then
        error "release read a word that its tag had not written";
      endif;
    endif;
    for i := 4 to 1 by -1 do
      stage_ok[i] := stage_ok[i - 1];
      if stage_ok[i - 1] then
        stage[i] := stage[i - 1];
      else
        undefine stage[i];
      endif;
    endfor;

    -- scoreboard: acknowledge, increment, counter, complete flag
    for k: slot_t do
      complete[k] := allocated[k] & counter[k] = total[k];
      if increment[k] then
        if counter[k] >= total[k] then
          error "acknowledge beyond the slot total";
        endif;
        counter[k] := counter[k] + 1;
      endif;
      increment[k] := top_ack_ok & top_ack = k;
    endfor;
    top_ack_ok := slice_ack_ok;
    if slice_ack_ok then
      top_ack := slice_ack;
    else
      undefine top_ack;
    endif;

    -- bank write unless the bank is being read
    slice_ack_ok := false;
    undefine slice_ack;
    if queue_ok & !reading then
      if !allocated[queue.slot] | owner[queue.slot] != queue.tag then
        error "word written into a slot owned by another tag";
      endif;
      memory[queue.slot][queue.offset].written := true;
      memory[queue.slot][queue.offset].tag := queue.tag;
      slice_ack := queue.slot;
      slice_ack_ok := true;
      undefine queue;
      queue_ok := false;
    endif;

    -- release engine: issue a beat
    issue_ok := false;
    undefine issue;
    if entry_count > 0 then
      e := entries[0];
      if complete_now[e.slot] & room > 0 then
        issue.tag := e.tag;
        issue.slot := e.slot;
        issue.beat := beat_index;
        issue.last := beat_index + 1 = beats_of(e.total);
        issue.read := e.total > 0;
        issue_ok := true;
        room := room - 1;
      endif;
    endif;
    stage_ok[0] := issue_ok;
    if issue_ok then
      stage[0] := issue;
    else
      undefine stage[0];
    endif;

    -- slot return after the last reads pass the SRAM
    freed_ok := free_pipe_ok[FREE_DELAY - 1];
    if freed_ok then
      freed := free_pipe[FREE_DELAY - 1];
    endif;
    for i := FREE_DELAY-1 to 1 by -1 do
      free_pipe_ok[i] := free_pipe_ok[i - 1];
      if free_pipe_ok[i - 1] then
        free_pipe[i] := free_pipe[i - 1];
      else
        undefine free_pipe[i];
      endif;
    endfor;
    free_pipe_ok[0] := false;
    undefine free_pipe[0];

    -- table prefetch, with priority over descriptor capture
    target := (release_now + entry_count + (table_out_ok ? 1 : 0)) % TAGS;
    table_read := entry_count + (table_out_ok ? 1 : 0) < 2
                  & (valid_now[target] | (FAULT = 2 & !isundefined(order_table[target].slot)));
    if table_out_ok then
      entries[entry_count] := table_out;
      entry_count := entry_count + 1;
      undefine table_out;
      table_out_ok := false;
    endif;
    if issue_ok then
      if issue.last then
        valid[issue.tag] := false;
        release_tag := (release_tag + 1) % TAGS;
        if FAULT = 4 then
          freed := issue.slot;
          freed_ok := true;
        else
          free_pipe[0] := issue.slot;
          free_pipe_ok[0] := true;
        endif;
        if entry_count > 1 then
          entries[0] := entries[1];
        endif;
        entry_count := entry_count - 1;
        undefine entries[entry_count];
        beat_index := 0;
      else
        beat_index := beat_index + 1;
      endif;
    endif;
    if table_read then
      table_out.tag := target;
      table_out.slot := order_table[target].slot;
      table_out.total := order_table[target].total;
      table_out_ok := true;
    endif;

    -- stage A: window, valid flop, bounds, then the bank queue
    if stage_a_ok then
      if !in_window(stage_a.tag, release_now) then
        undefine stage_a;
        stage_a_ok := false;
      elsif (valid_now[stage_a.tag] | FAULT = 1) & !isundefined(slot_map[stage_a.tag]) then
        s := slot_map[stage_a.tag];
        if !allocated[s] then
          if FAULT != 1 then
            error "valid tag maps to a free slot";
          endif;
        elsif stage_a.offset >= total[s] then
          undefine stage_a;
          stage_a_ok := false;
        elsif !queue_ok then
          queue.tag := stage_a.tag;
          queue.slot := s;
          queue.offset := stage_a.offset;
          queue_ok := true;
          undefine stage_a;
          stage_a_ok := false;
        endif;
      endif;
    endif;

    -- slot allocator
    if descriptor_ok & !table_read then
      if !in_window(descriptor.tag, release_now) | valid_now[descriptor.tag] then
        error "descriptor dropped under the contract";
      endif;
      found := false;
      for k: slot_t do
        if !found & free[k] then
          found := true;
          s := k;
        endif;
      endfor;
      if found then
        free[s] := false;
        allocated[s] := true;
        owner[s] := descriptor.tag;
        if descriptor.total > SLOT_WORDS then
          total[s] := 0;
        else
          total[s] := descriptor.total;
        endif;
        counter[s] := 0;
        increment[s] := false;
        slot_map[descriptor.tag] := s;
        order_table[descriptor.tag].slot := s;
        order_table[descriptor.tag].total := total[s];
        valid[descriptor.tag] := true;
        undefine descriptor;
        descriptor_ok := false;
      endif;
    endif;

    if freed_ok then
      free[freed] := true;
      allocated[freed] := false;
      undefine owner[freed];
      undefine total[freed];
      clear_cells(freed);
    endif;

    -- launcher
    if n != SLOT_WORDS + 2 & !descriptor_ok then
      descriptor.tag := next_tag;
      descriptor.total := n;
      undefine descriptor.slot;
      descriptor_ok := true;
      workgroup[next_tag].live := true;
      workgroup[next_tag].retired := false;
      workgroup[next_tag].total := n;
      workgroup[next_tag].sent := 0;
      outstanding := outstanding + 1;
      next_tag := (next_tag + 1) % TAGS;
    endif;
    if w != TAGS & !stage_a_ok then
      stage_a.tag := w;
      stage_a.offset := workgroup[w].sent;
      stage_a_ok := true;
      workgroup[w].sent := workgroup[w].sent + 1;
      retire_check(w);
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Reset and launch enable
-- ============================================================================

rule "clk reset"
  !reset_done
==>
begin
  reset_done := true;
  reset_block();
  reset_launcher();
endrule;

-- CTRL.ENABLE cleared or presetn asserted. The launcher stops, the block
-- keeps allocating and must drain before launches resume.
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

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "slot owned by one tag"
  forall s: slot_t do
    !allocated[s] | free[s] = false
  endforall
  & forall t: tag_t do
    !valid[t] | (allocated[slot_map[t]] & owner[slot_map[t]] = t)
  endforall;

invariant "valid tags lie in the window"
  forall t: tag_t do
    !valid[t] | in_window(t, release_tag)
  endforall;

invariant "room count covers the output FIFO"
  room + out_count
  + (stage_ok[0] ? 1 : 0) + (stage_ok[1] ? 1 : 0) + (stage_ok[2] ? 1 : 0)
  + (stage_ok[3] ? 1 : 0) + (stage_ok[4] ? 1 : 0) + (room_return ? 1 : 0)
  = (FAULT = 3 ? OUT_DEPTH + 1 : OUT_DEPTH);
