-- One hash bank and its two merge slots, cycle by cycle

-- Every rule firing is one clk cycle. Registers hold what they hold at the
-- start of the cycle, and the clock rule computes the next values from them
-- and from this cycle's inputs. The bucket is written at the compare edge,
-- two edges before the real write-back, because the next read of the bank
-- comes after the write stage in either case.
const
  WAYS : 2;
  SLOTS : 2;
  PAGES : 2;
  FRAMES : 2;
  SATURATED : 3;
  BEATS : 2;
  FLUSHES : 1;
  PROBES : 2;
  BREAKS : 2;
  SNOOPS : 2;

  -- The liveness pass is run at a smaller budget (see run.sh).
  CHECK_LIVENESS : false;

  -- planted faults, one at a time through VARIANT (see run.sh)
  DESIGN : 0;
  BREAK_BEFORE_UPDATE : 1;
  HELD_UNBLOCKED : 2;
  NO_BREAK_KILL : 3;
  NO_SNOOP_HISTORY : 4;
  TAG_FREED_WHILE_PRESENTED : 5;
  NO_SNOOP_KILL : 6;
  PICK_UNFILTERED : 7;

  VARIANT : DESIGN;

type
  way_t : 0..WAYS-1;
  slot_t : 0..SLOTS-1;
  page_t : 0..PAGES-1;
  frame_t : 0..FRAMES-1;
  tag_t : 0..1;
  count_t : 0..SATURATED;
  beat_t : 0..BEATS;
  pins_t : 0..SLOTS;
  frame_flags_t : array [frame_t] of boolean;

  kind_t : enum { NONE, PROBE, UPDATE, BREAK, FLUSH };
  slot_state_t : enum { IDLE, REQ, VERIFY, READY, INCR, DRAIN };
  page_state_t : enum { FREE, PROBING, MERGING };

  -- west inputs: 0 none, 1..2 page written, 3..4 frame written,
  -- 5..12 probe arrives {page, tag, frame}
  west_t : 0..12;
  -- east inputs: 0 none, 1..4 break {way, frame} presented, 5 flush start
  east_t : 0..5;
  -- verify response: 0 none, 1..2 a beat for tag 0 or 1 (the last beat
  -- of a read also carries the compare result)
  beat_in_t : 0..2;

  entry_r : record
    valid : boolean;
    tag : tag_t;
    frame : frame_t;
    count : count_t;
  end;

  op_r : record
    kind : kind_t;
    page : page_t;
    tag : tag_t;
    frame : frame_t;
    no_merge : boolean;
    way : way_t;
    remap_after : boolean;
  end;

  -- fresh: the cycle at the pins, before the copy that the bank arbitrates on
  break_r : record
    valid : boolean;
    fresh : boolean;
    way : way_t;
    frame : frame_t;
    remap_after : boolean;
  end;

  slot_r : record
    state : slot_state_t;
    page : page_t;
    way : way_t;
    frame : frame_t;
    beats : beat_t;
    presented : boolean;
    armed : boolean;
    -- ghosts
    dirty : boolean;
    owed : boolean;
    flushed : boolean;
    released : boolean;
  end;

  read_r : record
    busy : boolean;
    left : beat_t;
    stale : boolean;
  end;

  page_r : record
    state : page_state_t;
    written : boolean;
    written_mid : boolean;
    written_east : boolean;
    dirty : boolean;
  end;

var
  bucket : array [way_t] of entry_r;
  probe : op_r;
  held_break : break_r;
  read_stage : op_r;
  compare_kind : kind_t;
  compare_way : way_t;
  write_kind : kind_t;
  compare_wrote : boolean;
  abort_compare : array [slot_t] of boolean;
  abort_write : array [slot_t] of boolean;
  flush_pending : boolean;
  flushes_left : 0..FLUSHES;
  probes_left : 0..PROBES;
  breaks_left : 0..BREAKS;
  snoops_left : 0..SNOOPS;

  slots : array [slot_t] of slot_r;
  pages : array [page_t] of page_r;
  candidate_written : array [slot_t] of boolean;
  candidate_written_mid : array [slot_t] of boolean;
  candidate_written_east : array [slot_t] of boolean;
  history_valid : boolean;
  history_frame : frame_t;

  request_valid : boolean;
  request_slot : slot_t;
  reads : array [slot_t] of read_r;

  blocked_seen : array [slot_t] of boolean;
  choice_valid : boolean;
  choice_slot : slot_t;
  chosen_valid : boolean;
  chosen_slot : slot_t;
  remap_valid : boolean;
  remap_slot : slot_t;
  snoop_kill : boolean;
  break_kill : boolean;

-- Common functions

function pinning(state : slot_state_t) : boolean;
begin
  return state = REQ | state = VERIFY | state = READY | state = INCR;
end;

function abortable(state : slot_state_t) : boolean;
begin
  return state = REQ | state = VERIFY | state = READY;
end;

function pins(w : way_t) : pins_t;
var n : pins_t;
begin
  n := 0;
  for s : slot_t do
    if pinning(slots[s].state) then
      if slots[s].way = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- A held break blocks the slots of its way up to its grant, and with
-- every_fresh every slot in its first cycle, before its handle is compared.
-- The choice stages drop a blocked slot in every cycle, so no block is needed
-- once the break is in its bank.
function break_in_flight(w : way_t; every_fresh : boolean) : boolean;
begin
  if held_break.valid & VARIANT != HELD_UNBLOCKED then
    if (every_fresh & held_break.fresh) | held_break.way = w then
      return true;
    endif;
  endif;
  return false;
end;

procedure free_page(p : page_t);
begin
  undefine pages[p];
  pages[p].state := FREE;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := IDLE;
end;

-- The page and the pin go at once. The tag stays until the last beat when
-- a read is owed, and a request already on the port is owed.
procedure abort_slot(s : slot_t);
var beats : beat_t;
begin
  free_page(slots[s].page);
  if slots[s].state = VERIFY | (slots[s].state = REQ & slots[s].presented) then
    beats := slots[s].beats;
    undefine slots[s];
    slots[s].state := DRAIN;
    slots[s].beats := beats;
  else
    clear_slot(s);
  endif;
  undefine candidate_written[s];
  undefine candidate_written_mid[s];
  undefine candidate_written_east[s];
end;

procedure invalidate(w : way_t);
begin
  undefine bucket[w];
  bucket[w].valid := false;
end;

-- Bank compare stage: the op read at the last edge meets the SRAM data

procedure compare_probe(op : op_r; frame_hit : frame_flags_t; var wrote : boolean);
var
  present : boolean;
  any_hit : boolean;
  chosen : boolean;
  way : way_t;
  found : boolean;
  slot : slot_t;
begin
  wrote := false;
  present := false;
  any_hit := false;
  for w : way_t do
    if bucket[w].valid then
      if bucket[w].tag = op.tag then
        any_hit := true;
        if bucket[w].frame = op.frame then
          present := true;
        endif;
      endif;
    endif;
  endfor;

  if present | op.no_merge then
    free_page(op.page);

  elsif any_hit then
    chosen := false;
    for w : way_t do
      if !chosen & bucket[w].valid then
        if bucket[w].tag = op.tag & bucket[w].count + pins(w) < SATURATED then
          chosen := true;
          way := w;
        endif;
      endif;
    endfor;
    found := false;
    for s : slot_t do
      if !found & slots[s].state = IDLE then
        found := true;
        slot := s;
      endif;
    endfor;
    if chosen & found then
      wrote := true;
      slots[slot].state := REQ;
      slots[slot].page := op.page;
      slots[slot].way := way;
      slots[slot].frame := bucket[way].frame;
      slots[slot].beats := 0;
      slots[slot].presented := false;
      slots[slot].armed := false;
      candidate_written[slot] := false;
      candidate_written_mid[slot] := false;
      candidate_written_east[slot] := false;
      if reads[slot].busy then
        reads[slot].stale := true;
      endif;
      slots[slot].dirty := frame_hit[bucket[way].frame];
      slots[slot].owed := false;
      slots[slot].flushed := false;
      slots[slot].released := false;
      pages[op.page].state := MERGING;
    else
      free_page(op.page);
    endif;

  else
    chosen := false;
    for w : way_t do
      if !chosen & !bucket[w].valid then
        chosen := true;
        way := w;
      endif;
    endfor;
    for w : way_t do
      if !chosen & bucket[w].valid then
        if pins(w) = 0 & bucket[w].count = 1 then
          chosen := true;
          way := w;
        endif;
      endif;
    endfor;
    if chosen then
      wrote := true;
      bucket[way].valid := true;
      bucket[way].tag := op.tag;
      bucket[way].frame := op.frame;
      bucket[way].count := 1;
    endif;
    free_page(op.page);
  endif;
end;

-- The pinned merges of a break to zero are aborted two edges later, at the
-- end of the bank's write cycle, as the registered abort of the RTL does.
procedure compare_break(op : op_r; var wrote : boolean);
var w : way_t;
begin
  wrote := false;
  w := op.way;
  if bucket[w].valid then
    if bucket[w].frame = op.frame then
      wrote := true;
      bucket[w].count := bucket[w].count - 1;
      if bucket[w].count = 0 then
        assert !op.remap_after "ownership: remap issued past a break that released its entry";
        invalidate(w);
        for s : slot_t do
          if pinning(slots[s].state) then
            if slots[s].way = w then
              slots[s].released := true;
              if abortable(slots[s].state) then
                abort_compare[s] := true;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endif;
end;

procedure compare_update(op : op_r; var wrote : boolean);
var w : way_t;
begin
  wrote := false;
  w := op.way;
  if bucket[w].valid then
    if bucket[w].frame = op.frame then
      wrote := true;
      assert bucket[w].count < SATURATED "count: share increment onto a saturated entry";
      bucket[w].count := bucket[w].count + 1;
    endif;
  endif;
end;

procedure compare_flush(var wrote : boolean);
begin
  wrote := false;
  for w : way_t do
    if bucket[w].valid then
      if pins(w) = 0 & bucket[w].count < 2 then
        wrote := true;
        invalidate(w);
      endif;
    endif;
  endfor;
end;

-- One clk cycle

procedure clock(west : west_t; east : east_t; ready : boolean;
                beat_in : beat_in_t; match : boolean);
var
  page_hit : array [page_t] of boolean;
  frame_hit : frame_flags_t;
  arriving : boolean;
  arrival : op_r;
  break_presented : boolean;
  break_way : way_t;
  break_frame : frame_t;
  break_accepted : boolean;
  flush_start : boolean;
  visible : boolean;
  visible_slot : slot_t;
  blocked : array [slot_t] of boolean;
  seen_next : array [slot_t] of boolean;
  picked : boolean;
  pick : slot_t;
  next_chosen : boolean;
  next_chosen_slot : slot_t;
  wrote : boolean;
  old_candidate_mid : array [slot_t] of boolean;
  winner : op_r;
  win_slot : slot_t;
  old : array [slot_t] of slot_r;
  old_pages : array [page_t] of page_r;
  old_candidate : array [slot_t] of boolean;
  old_history_valid : boolean;
  old_history_frame : frame_t;
  aborting : array [slot_t] of boolean;
  accepted : boolean;
  loaded : boolean;
  read_stage_was_probe : boolean;
  t : slot_t;
  n : beat_t;
begin
  -- Decode inputs
  for p : page_t do
    page_hit[p] := (west = 1 + p);
  endfor;
  for f : frame_t do
    frame_hit[f] := (west = 3 + f);
  endfor;
  arriving := west >= 5;
  undefine arrival;
  if arriving then
    arrival.kind := PROBE;
    arrival.page := (west - 5) / 4;
    arrival.tag := ((west - 5) / 2) % 2;
    arrival.frame := (west - 5) % 2;
    arrival.no_merge := false;
  endif;
  break_presented := east >= 1 & east <= 4;
  if break_presented then
    break_way := (east - 1) / 2;
    break_frame := (east - 1) % 2;
  endif;
  break_accepted := break_presented & !held_break.valid;
  flush_start := east = 5;

  old := slots;
  old_pages := pages;
  old_candidate := candidate_written;
  old_candidate_mid := candidate_written_mid;
  old_history_valid := history_valid;
  if history_valid then
    old_history_frame := history_frame;
  endif;

  -- Remap port in this cycle
  visible := remap_valid & !snoop_kill & !break_kill;
  if remap_valid then
    visible_slot := remap_slot;
  endif;

  if visible then
    assert old[visible_slot].state = READY "remap from a slot that is not ready";
    if held_break.valid then
      assert !(held_break.fresh & held_break.way = old[visible_slot].way)
        "order: remap in the cycle after a break of its handle was taken";
    endif;
    assert !old_pages[old[visible_slot].page].dirty & !old[visible_slot].dirty
      "order: remap after a snooped write to the page or the candidate";
    assert !old[visible_slot].flushed "order: remap of a merge that the flush aborted";
    assert !old[visible_slot].released "ownership: remap onto an entry a break released";
    if held_break.valid then
      if held_break.way = old[visible_slot].way then
        held_break.remap_after := true;
      endif;
    endif;
    if read_stage.kind = BREAK then
      if read_stage.way = old[visible_slot].way then
        read_stage.remap_after := true;
      endif;
    endif;
  endif;

  -- Slots that abort at the next edge, decided from this cycle's state
  for s : slot_t do
    aborting[s] := false;
    if abortable(old[s].state) then
      if old_pages[old[s].page].written_east | candidate_written_east[s] then
        aborting[s] := true;
      endif;
      if abort_write[s] then
        aborting[s] := true;
      endif;
      if flush_start then
        aborting[s] := true;
      endif;
    endif;
  endfor;

  -- Slots that meet an abort cause or a break in this cycle, and the causes
  -- that the next pick sees
  for s : slot_t do
    seen_next[s] := false;
    blocked[s] := aborting[s];
    if pinning(old[s].state) then
      seen_next[s] := aborting[s] | break_in_flight(old[s].way, false);
      if break_in_flight(old[s].way, true) then
        blocked[s] := true;
      endif;
    endif;
    if old[s].state != READY & old[s].state != VERIFY then
      seen_next[s] := false;
    endif;
  endfor;

  -- Remap pick from last cycle's causes, for the first choice stage
  picked := false;
  for s : slot_t do
    if !picked & old[s].state = READY & !blocked_seen[s]
       & !(choice_valid & choice_slot = s)
       & !(chosen_valid & chosen_slot = s)
       & !(remap_valid & remap_slot = s) then
      picked := true;
      pick := s;
    endif;
  endfor;

  -- Arbitration: update, break, probe, flush walk
  undefine winner;
  winner.kind := NONE;
  if read_stage.kind = NONE & compare_kind = NONE & write_kind = NONE then
    for s : slot_t do
      if winner.kind = NONE & old[s].state = INCR
         & !(VARIANT = BREAK_BEFORE_UPDATE & held_break.valid) then
        winner.kind := UPDATE;
        winner.way := old[s].way;
        winner.frame := old[s].frame;
        win_slot := s;
      endif;
    endfor;
    if winner.kind = NONE & held_break.valid & !held_break.fresh then
      winner.kind := BREAK;
      winner.way := held_break.way;
      winner.frame := held_break.frame;
      winner.remap_after := held_break.remap_after;
      for s : slot_t do
        if old[s].state = INCR then
          assert !old[s].owed "count: break entered the bank ahead of an owed share increment";
        endif;
      endfor;
    endif;
    if winner.kind = NONE & probe.kind = PROBE then
      winner := probe;
    endif;
    if winner.kind = NONE & flush_pending then
      winner.kind := FLUSH;
    endif;
  endif;

  -- Edge: the write stage takes the op compared at the last edge if it wrote
  abort_write := abort_compare;
  for s : slot_t do
    abort_compare[s] := false;
  endfor;
  if compare_wrote then
    write_kind := compare_kind;
  else
    write_kind := NONE;
  endif;

  -- Edge: compare stage of the op read at the last edge
  read_stage_was_probe := read_stage.kind = PROBE;
  wrote := false;
  switch read_stage.kind
  case PROBE:
    compare_probe(read_stage, frame_hit, wrote);
  case UPDATE:
    compare_update(read_stage, wrote);
  case BREAK:
    compare_break(read_stage, wrote);
  case FLUSH:
    compare_flush(wrote);
  else
  endswitch;
  compare_kind := read_stage.kind;
  compare_wrote := wrote;
  if read_stage.kind = BREAK then
    compare_way := read_stage.way;
  else
    undefine compare_way;
  endif;

  -- Edge: the winner is read
  read_stage := winner;
  switch winner.kind
  case UPDATE:
    clear_slot(win_slot);
  case BREAK:
    undefine held_break;
    held_break.valid := false;
  case PROBE:
    undefine probe;
    probe.kind := NONE;
  case FLUSH:
    flush_pending := false;
  else
  endswitch;

  -- Edge: remap register and kills, from the second choice stage
  if visible then
    slots[visible_slot].state := INCR;
    free_page(old[visible_slot].page);
    undefine slots[visible_slot].page;
    undefine slots[visible_slot].beats;
    undefine slots[visible_slot].presented;
    undefine slots[visible_slot].armed;
    undefine slots[visible_slot].dirty;
    undefine candidate_written[visible_slot];
    undefine candidate_written_mid[visible_slot];
    undefine candidate_written_east[visible_slot];
  endif;
  remap_valid := false;
  snoop_kill := false;
  break_kill := false;
  undefine remap_slot;
  if chosen_valid then
    t := chosen_slot;
    if !blocked[t] | VARIANT = PICK_UNFILTERED then
      remap_valid := true;
      remap_slot := t;
      if old[t].state = READY then
        snoop_kill := VARIANT != NO_SNOOP_KILL
                    & (old_pages[old[t].page].written | old_candidate[t]
                       | page_hit[old[t].page] | frame_hit[old[t].frame]);
        if break_accepted & VARIANT != NO_BREAK_KILL then
          break_kill := break_way = old[t].way;
        endif;
      endif;
    endif;
  endif;

  -- Edge: choice stages
  next_chosen := false;
  if choice_valid then
    if !blocked[choice_slot] | VARIANT = PICK_UNFILTERED then
      next_chosen := true;
      next_chosen_slot := choice_slot;
    endif;
  endif;
  chosen_valid := next_chosen;
  if next_chosen then
    chosen_slot := next_chosen_slot;
  else
    undefine chosen_slot;
  endif;
  choice_valid := false;
  undefine choice_slot;
  if picked then
    if !blocked[pick] | VARIANT = PICK_UNFILTERED then
      choice_valid := true;
      choice_slot := pick;
    endif;
  endif;

  -- Edge: causes seen for the next pick
  blocked_seen := seen_next;

  -- Edge: break register, and its copy for the bank a cycle later
  if held_break.valid then
    held_break.fresh := false;
  endif;
  if break_accepted then
    held_break.valid := true;
    held_break.fresh := true;
    held_break.way := break_way;
    held_break.frame := break_frame;
    held_break.remap_after := false;
    for s : slot_t do
      if slots[s].state = INCR then
        slots[s].owed := true;
      endif;
    endfor;
  endif;

  -- Edge: snoop filter (west), its east copies and the ghosts
  for p : page_t do
    if old_pages[p].state != FREE & pages[p].state != FREE then
      pages[p].written_east := old_pages[p].written_mid;
      pages[p].written_mid := old_pages[p].written;
      if page_hit[p] then
        pages[p].written := true;
        pages[p].dirty := true;
      endif;
    endif;
  endfor;
  for s : slot_t do
    if abortable(old[s].state) & abortable(slots[s].state) then
      candidate_written_east[s] := old_candidate_mid[s];
      candidate_written_mid[s] := old_candidate[s];
      if old[s].armed then
        candidate_written[s] := old_candidate[s] | frame_hit[old[s].frame];
      else
        candidate_written[s] := frame_hit[old[s].frame]
                              | (VARIANT != NO_SNOOP_HISTORY & old_history_valid & old_history_frame = old[s].frame);
        slots[s].armed := true;
      endif;
      if frame_hit[old[s].frame] then
        slots[s].dirty := true;
      endif;
    endif;
  endfor;
  -- The history only matters to a candidate that loads at the next edge.
  history_valid := (west = 3 | west = 4) & read_stage_was_probe;
  if history_valid then
    history_frame := west - 3;
  else
    undefine history_frame;
  endif;

  if west >= 1 & west <= 4 then
    snoops_left := snoops_left - 1;
  endif;
  if break_accepted then
    breaks_left := breaks_left - 1;
  endif;

  -- Edge: probe arrives in the bank's probe register
  if arriving then
    probes_left := probes_left - 1;
    probe := arrival;
    pages[arrival.page].state := PROBING;
    pages[arrival.page].written := false;
    pages[arrival.page].written_mid := false;
    pages[arrival.page].written_east := false;
    pages[arrival.page].dirty := false;
  endif;

  -- Edge: flush start
  if flush_start then
    flushes_left := flushes_left - 1;
    flush_pending := true;
    for s : slot_t do
      if abortable(old[s].state) & !(visible & visible_slot = s) then
        slots[s].flushed := true;
      endif;
    endfor;
  endif;

  -- Edge: verify request port
  accepted := request_valid & ready;
  if accepted then
    t := request_slot;
    assert !reads[t].busy "second verify read on one tag";
    reads[t].busy := true;
    reads[t].left := BEATS;
    reads[t].stale := false;
    if slots[t].state = REQ then
      slots[t].state := VERIFY;
    endif;
    request_valid := false;
    undefine request_slot;
  endif;
  loaded := false;
  if !request_valid then
    for s : slot_t do
      if !loaded & old[s].state = REQ & !old[s].presented
         & (!aborting[s] | VARIANT = TAG_FREED_WHILE_PRESENTED) then
        loaded := true;
        request_valid := true;
        request_slot := s;
        if slots[s].state = REQ then
          slots[s].presented := true;
        endif;
      endif;
    endfor;
  endif;

  -- Edge: verify response beat
  if beat_in > 0 then
    t := beat_in - 1;
    reads[t].left := reads[t].left - 1;
    switch old[t].state
    case IDLE:
    case DRAIN:
      n := slots[t].beats + 1;
      slots[t].beats := n;
      if n = BEATS then
        clear_slot(t);
      endif;
    case VERIFY:
      assert !reads[t].stale "data: a verify beat of another read was counted";
      n := old[t].beats + 1;
      slots[t].beats := n;
      if n = BEATS & slots[t].state = VERIFY then
        if match then
          slots[t].state := READY;
          undefine slots[t].beats;
        else
          free_page(slots[t].page);
          clear_slot(t);
          undefine candidate_written[t];
          undefine candidate_written_mid[t];
          undefine candidate_written_east[t];
        endif;
      elsif n = BEATS & slots[t].state = DRAIN then
        clear_slot(t);
      endif;
    else
      error "verify beat for a merge slot that expects none";
    endswitch;
    if reads[t].left = 0 then
      undefine reads[t];
      reads[t].busy := false;
    endif;
  endif;

  -- Edge: aborts
  for s : slot_t do
    if aborting[s] & abortable(slots[s].state) then
      if VARIANT = TAG_FREED_WHILE_PRESENTED & slots[s].state = REQ then
        free_page(slots[s].page);
        clear_slot(s);
        undefine candidate_written[s];
        undefine candidate_written_mid[s];
        undefine candidate_written_east[s];
      else
        abort_slot(s);
      endif;
    endif;
  endfor;
end;

-- Start state

startstate "after init, one entry"
begin
  undefine bucket;
  undefine probe;
  undefine held_break;
  undefine read_stage;
  undefine compare_way;
  undefine slots;
  undefine pages;
  undefine candidate_written;
  undefine candidate_written_mid;
  undefine candidate_written_east;
  undefine choice_slot;
  undefine chosen_slot;
  undefine history_frame;
  undefine request_slot;
  undefine reads;
  undefine remap_slot;

  for w : way_t do
    bucket[w].valid := false;
  endfor;
  bucket[0].valid := true;
  bucket[0].tag := 0;
  bucket[0].frame := 0;
  bucket[0].count := 1;
  probe.kind := NONE;
  held_break.valid := false;
  read_stage.kind := NONE;
  compare_kind := NONE;
  flush_pending := false;
  flushes_left := FLUSHES;
  probes_left := PROBES;
  breaks_left := BREAKS;
  snoops_left := SNOOPS;
  for s : slot_t do
    slots[s].state := IDLE;
  endfor;
  for p : page_t do
    pages[p].state := FREE;
  endfor;
  history_valid := false;
  request_valid := false;
  for t : slot_t do
    reads[t].busy := false;
  endfor;
  remap_valid := false;
  snoop_kill := false;
  break_kill := false;
  choice_valid := false;
  chosen_valid := false;
  write_kind := NONE;
  compare_wrote := false;
  for t : slot_t do
    blocked_seen[t] := false;
    abort_compare[t] := false;
    abort_write[t] := false;
  endfor;
end;

-- The clock. At most one event happens in a cycle: 0 none, 1..12 west,
-- 13..17 east, 18..19 a beat for tag 0 or 1, 20..21 the same beat ending a
-- read that mismatches. The verify request port may be ready in any cycle.
ruleset event : 0..21; ready : boolean do
  rule "cycle"
    (event < 1 | event > 4 | snoops_left > 0)
    & (event < 1 | event > 2 | pages[event - 1].state != FREE)
    & (event < 5 | event > 12
       | (probes_left > 0 & probe.kind = NONE & pages[(event - 5) / 4].state = FREE))
    & (event < 13 | event > 16 | (breaks_left > 0 & !held_break.valid))
    & (event != 17 | (flushes_left > 0 & !flush_pending & !remap_valid))
    & (event < 18 | event > 19 | reads[event - 18].busy)
    & (event < 20 | (reads[event - 20].busy & reads[event - 20].left = 1))
    & (!ready | request_valid)
  ==>
  var
    west : west_t;
    east : east_t;
    beat_in : beat_in_t;
  begin
    west := 0;
    east := 0;
    beat_in := 0;
    if event <= 12 then
      west := event;
    elsif event <= 17 then
      east := event - 12;
    elsif event <= 19 then
      beat_in := event - 17;
    else
      beat_in := event - 19;
    endif;
    clock(west, east, ready, beat_in, event < 20);
  end;
endruleset;

-- Properties

invariant "ownership: a pinned entry holds the merge's frame"
  forall s : slot_t do
    pinning(slots[s].state) & !slots[s].released
    -> (bucket[slots[s].way].valid & bucket[slots[s].way].frame = slots[s].frame)
  endforall;

invariant "count: share count and pins stay within saturation"
  forall w : way_t do
    bucket[w].valid -> bucket[w].count + pins(w) <= SATURATED
  endforall;

liveness "the bank drains"
  !CHECK_LIVENESS | probe.kind = NONE & read_stage.kind = NONE & compare_kind = NONE
  & write_kind = NONE & !held_break.valid & !flush_pending & !request_valid & !remap_valid
  & !choice_valid & !chosen_valid
  & forall s : slot_t do slots[s].state = IDLE endforall
  & forall t : slot_t do !reads[t].busy endforall;
