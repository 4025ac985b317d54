-- Merge protocol of the deduplication engine, message level

-- Pages 0 and 1 are demoted, page 2 starts as the only user of the candidate
-- frame 2, whose entry sits in way 0 of the one bucket. Frame 3 starts free.
-- Values 1 and 2 share a tag, so a tag hit can still fail its verify.
const
  PAGES : 3;
  FRAMES : 4;
  VALUES : 3;
  WAYS : 2;
  SLOTS : 2;
  SATURATED : 3;
  BEATS : 2;
  BREAK_QUEUE : 3;
  RESETS : 1;
  FLUSHES : 1;

  -- planted faults, one at a time through VARIANT (see run.sh)
  DESIGN : 0;
  BREAK_BEFORE_INCREMENT : 1;
  OPEN_BEFORE_OWED_BEATS : 2;
  WRITE_SPARES_READY : 3;
  TAG_FREED_WHILE_PRESENTED : 4;
  SOURCE_READS_EARLY : 5;
  FREED_FRAME_READS_ANY : 6;
  COUNT_CHECKED_AFTER_RESET : 7;
  SATURATED_BREAK_SKIPPED : 8;

  VARIANT : DESIGN;

type
  page_t : 0..PAGES-1;
  frame_t : 0..FRAMES-1;
  value_t : 0..VALUES-1;
  way_t : 0..WAYS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..SATURATED;
  beat_t : 0..BEATS;
  tag_t : 0..1;
  users_t : 0..PAGES;
  queue_index_t : 0..BREAK_QUEUE-1;
  queue_count_t : 0..BREAK_QUEUE;

  page_state_t : enum { OUTSIDE, SOURCED, OFFERED, INGRESS, MERGING, FINISHED };
  slot_state_t : enum { IDLE, REQ, VERIFY, READY, INCR, DRAIN };

  page_r : record
    state : page_state_t;
    written : boolean;
    frame : frame_t;
    staged : value_t;
    source_copy : value_t;
    touched : boolean;
  end;

  entry_r : record
    valid : boolean;
    tag : tag_t;
    frame : frame_t;
    count : count_t;
  end;

  slot_r : record
    state : slot_state_t;
    page : page_t;
    frame : frame_t;
    way : way_t;
    beats : beat_t;
    mismatch : boolean;
    presented : boolean;
    before_break : boolean;
    touched : boolean;
  end;

  read_r : record
    busy : boolean;
    frame : frame_t;
    left : beat_t;
    stale : boolean;
  end;

  break_r : record
    way : way_t;
    frame : frame_t;
  end;

var
  -- translation unit and memory
  map : array [page_t] of frame_t;
  sharers : array [frame_t] of users_t;
  content : array [frame_t] of value_t;
  free : array [frame_t] of boolean;
  handle : array [frame_t] of way_t;
  breaks : array [queue_index_t] of break_r;
  break_count : queue_count_t;
  reads : array [slot_t] of read_r;

  -- engine
  pages : array [page_t] of page_r;
  bucket : array [way_t] of entry_r;
  slots : array [slot_t] of slot_r;
  request_valid : boolean;
  request_slot : slot_t;
  request_frame : frame_t;
  break_valid : boolean;
  break_held : break_r;
  flush_walk : boolean;
  initializing : boolean;
  resets_left : 0..RESETS;
  flushes_left : 0..FLUSHES;
  after_reset : boolean;

-- Common functions

function tag_of(v : value_t) : tag_t;
begin
  if v = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function users(f : frame_t) : users_t;
begin
  return sharers[f];
end;

procedure move_page(p : page_t; f : frame_t);
begin
  sharers[map[p]] := sharers[map[p]] - 1;
  map[p] := f;
  sharers[f] := sharers[f] + 1;
end;

function pinning(s : slot_t) : boolean;
begin
  return slots[s].state = REQ | slots[s].state = VERIFY
       | slots[s].state = READY | slots[s].state = INCR;
end;

-- merges that a snoop, a flush or a break to zero can still abort
function abortable(s : slot_t) : boolean;
begin
  return slots[s].state = REQ | slots[s].state = VERIFY | slots[s].state = READY;
end;

function pins(w : way_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if pinning(s) & slots[s].way = w then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_engine(p : page_t) : boolean;
begin
  return pages[p].state = OFFERED | pages[p].state = INGRESS | pages[p].state = MERGING;
end;

function handle_is(f : frame_t; w : way_t) : boolean;
begin
  if isundefined(handle[f]) then
    return false;
  endif;
  return handle[f] = w;
end;

function increments_owed(w : way_t; f : frame_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = INCR & slots[s].way = w & slots[s].frame = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function breaks_owed(w : way_t; f : frame_t) : 0..BREAK_QUEUE+1;
var n : 0..BREAK_QUEUE+1;
begin
  n := 0;
  for i : queue_index_t do
    if i < break_count then
      if breaks[i].way = w & breaks[i].frame = f then
        n := n + 1;
      endif;
    endif;
  endfor;
  if break_valid then
    if break_held.way = w & break_held.frame = f then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure finish_page(p : page_t);
begin
  undefine pages[p];
  pages[p].state := FINISHED;
end;

procedure clear_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := IDLE;
end;

-- The staging slot and the pin go at once. The tag stays until the last
-- beat when a read is owed, and a request already on the port is owed.
procedure abort_merge(s : slot_t);
var beats : beat_t;
begin
  finish_page(slots[s].page);
  if slots[s].state = VERIFY
   | (slots[s].state = REQ & slots[s].presented & VARIANT != TAG_FREED_WHILE_PRESENTED) then
    beats := slots[s].beats;
    undefine slots[s];
    slots[s].state := DRAIN;
    slots[s].beats := beats;
  else
    clear_slot(s);
  endif;
end;

procedure send_break(w : way_t; f : frame_t);
begin
  if break_count = BREAK_QUEUE then
    error "translation unit break queue overflow";
  endif;
  breaks[break_count].way := w;
  breaks[break_count].frame := f;
  break_count := break_count + 1;
end;

-- The page has left frame f. The frame releases one share if it holds a
-- handle, and is freed once nobody maps it.
procedure leave_frame(f : frame_t);
begin
  if !isundefined(handle[f]) then
    send_break(handle[f], f);
  endif;
  if users(f) = 0 then
    free[f] := true;
    undefine handle[f];
  endif;
end;

procedure snoop(a : page_t; f : frame_t);
begin
  if in_engine(a) then
    pages[a].touched := true;
    pages[a].written := true;
  endif;
  for s : slot_t do
    if abortable(s) then
      if slots[s].frame = f then
        slots[s].touched := true;
      endif;
      if slots[s].frame = f
       | (slots[s].page = a & !(VARIANT = WRITE_SPARES_READY & slots[s].state = READY)) then
        abort_merge(s);
      endif;
    endif;
  endfor;
end;

procedure invalidate(w : way_t);
begin
  undefine bucket[w];
  bucket[w].valid := false;
end;

-- Start state

startstate "one entry, for frame 2"
begin
  undefine map;
  undefine content;
  undefine handle;
  undefine breaks;
  undefine reads;
  undefine pages;
  undefine bucket;
  undefine slots;
  undefine request_slot;
  undefine request_frame;
  undefine break_held;

  for p : page_t do
    map[p] := p;
    pages[p].state := OUTSIDE;
  endfor;
  for f : frame_t do
    free[f] := (f = 3);
    if f = 3 then
      sharers[f] := 0;
    else
      sharers[f] := 1;
    endif;
  endfor;
  content[0] := 1;
  content[1] := 1;
  content[2] := 1;
  for t : slot_t do
    reads[t].busy := false;
  endfor;
  for w : way_t do
    bucket[w].valid := false;
  endfor;
  bucket[0].valid := true;
  bucket[0].tag := tag_of(content[2]);
  bucket[0].frame := 2;
  bucket[0].count := 1;
  for s : slot_t do
    slots[s].state := IDLE;
  endfor;

  break_count := 0;
  request_valid := false;
  break_valid := false;
  flush_walk := false;
  initializing := false;
  resets_left := RESETS;
  flushes_left := FLUSHES;
  after_reset := false;
end;

-- Demotion source

ruleset p : page_t do

  rule "source reads the page before offering it"
    VARIANT = SOURCE_READS_EARLY & pages[p].state = OUTSIDE
  ==>
  begin
    pages[p].state := SOURCED;
    pages[p].source_copy := content[map[p]];
  end;

  rule "first beat offered"
    (VARIANT = SOURCE_READS_EARLY & pages[p].state = SOURCED) | (VARIANT != SOURCE_READS_EARLY & pages[p].state = OUTSIDE)
  ==>
  begin
    pages[p].state := OFFERED;
    pages[p].written := false;
    pages[p].touched := false;
  end;

  rule "first beat accepted"
    pages[p].state = OFFERED & !initializing
  ==>
  begin
    pages[p].state := INGRESS;
    pages[p].frame := map[p];
    if VARIANT = SOURCE_READS_EARLY then
      pages[p].staged := pages[p].source_copy;
    else
      pages[p].staged := content[map[p]];
    endif;
    undefine pages[p].source_copy;
  end;

endruleset;

-- Probe: one read-modify-write of the bucket

ruleset p : page_t do
  rule "probe"
    pages[p].state = INGRESS
  ==>
  var
    tag : tag_t;
    present : boolean;
    any_hit : boolean;
    chosen : boolean;
    way : way_t;
    slot : slot_t;
    slot_found : boolean;
  begin
    tag := tag_of(pages[p].staged);
    present := false;
    any_hit := false;
    for w : way_t do
      if bucket[w].valid then
        if bucket[w].tag = tag then
          any_hit := true;
          if bucket[w].frame = pages[p].frame then
            present := true;
          endif;
        endif;
      endif;
    endfor;

    if present | pages[p].written then
      finish_page(p);

    elsif any_hit then
      chosen := false;
      for w : way_t do
        if !chosen & bucket[w].valid then
          if bucket[w].tag = tag & bucket[w].count + pins(w) < SATURATED then
            chosen := true;
            way := w;
          endif;
        endif;
      endfor;
      slot_found := false;
      for s : slot_t do
        if !slot_found & slots[s].state = IDLE then
          slot_found := true;
          slot := s;
        endif;
      endfor;
      if chosen & slot_found then
        slots[slot].state := REQ;
        slots[slot].page := p;
        slots[slot].frame := bucket[way].frame;
        slots[slot].way := way;
        slots[slot].beats := 0;
        slots[slot].mismatch := false;
        slots[slot].presented := false;
        slots[slot].before_break := false;
        slots[slot].touched := false;
        pages[p].state := MERGING;
      else
        finish_page(p);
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
        bucket[way].valid := true;
        bucket[way].tag := tag;
        bucket[way].frame := pages[p].frame;
        bucket[way].count := 1;
      endif;
      finish_page(p);
    endif;
  end;
endruleset;

-- Verify read

ruleset s : slot_t do
  rule "verify request loaded"
    slots[s].state = REQ & !slots[s].presented & !request_valid
  ==>
  begin
    request_valid := true;
    request_slot := s;
    request_frame := slots[s].frame;
    slots[s].presented := true;
  end;
endruleset;

rule "verify request accepted"
  request_valid
==>
var t : slot_t;
begin
  t := request_slot;
  if reads[t].busy then
    error "second verify read on one tag";
  endif;
  reads[t].busy := true;
  reads[t].frame := request_frame;
  reads[t].left := BEATS;
  reads[t].stale := false;
  if slots[t].state = REQ & slots[t].presented then
    slots[t].state := VERIFY;
  endif;
  request_valid := false;
  undefine request_slot;
  undefine request_frame;
end;

-- A freed frame keeps its content until a snooped write reuses it.
ruleset t : slot_t; v : value_t do
  rule "verify response beat"
    reads[t].busy
    & (content[reads[t].frame] = v | (VARIANT = FREED_FRAME_READS_ANY & free[reads[t].frame]))
  ==>
  begin
    reads[t].left := reads[t].left - 1;
    switch slots[t].state
    case IDLE:

    case DRAIN:
      slots[t].beats := slots[t].beats + 1;
      if slots[t].beats = BEATS then
        clear_slot(t);
      endif;

    case VERIFY:
      if v != pages[slots[t].page].staged then
        slots[t].mismatch := true;
      endif;
      slots[t].beats := slots[t].beats + 1;
      if slots[t].beats = BEATS then
        if slots[t].mismatch then
          finish_page(slots[t].page);
          clear_slot(t);
        else
          slots[t].state := READY;
          undefine slots[t].beats;
          undefine slots[t].mismatch;
        endif;
      endif;

    else
      error "verify response for a merge slot that expects none";
    endswitch;
    if reads[t].left = 0 then
      undefine reads[t];
      reads[t].busy := false;
    endif;
  end;
endruleset;

-- Remap and share increment

ruleset s : slot_t do
  rule "remap"
    slots[s].state = READY
    & !(break_valid & break_held.way = slots[s].way)
  ==>
  var
    p : page_t;
    f : frame_t;
    old : frame_t;
  begin
    p := slots[s].page;
    f := slots[s].frame;
    old := map[p];
    assert !free[f] "ownership: remap onto a free frame";
    assert content[f] = content[old] "data: remap onto a frame of other content";
    assert !pages[p].touched & !slots[s].touched "order: remap after a snooped write";
    assert f != old "remap of a page onto its own frame";

    move_page(p, f);
    handle[f] := slots[s].way;
    leave_frame(old);

    finish_page(p);
    slots[s].state := INCR;
    undefine slots[s].page;
    undefine slots[s].presented;
    undefine slots[s].touched;
  end;

  rule "share increment"
    slots[s].state = INCR
  ==>
  var w : way_t;
  begin
    w := slots[s].way;
    if bucket[w].valid then
      if bucket[w].frame = slots[s].frame & bucket[w].count < SATURATED then
        bucket[w].count := bucket[w].count + 1;
      endif;
    endif;
    clear_slot(s);
  end;
endruleset;

-- Write-break

rule "break accepted"
  break_count > 0 & !break_valid & !initializing
==>
begin
  break_held := breaks[0];
  for i : queue_index_t do
    if i < BREAK_QUEUE - 1 then
      breaks[i] := breaks[i + 1];
    endif;
  endfor;
  undefine breaks[BREAK_QUEUE - 1];
  break_count := break_count - 1;
  break_valid := true;
  for s : slot_t do
    if slots[s].state = INCR then
      slots[s].before_break := true;
    endif;
  endfor;
end;

rule "break applied"
  break_valid
  & (VARIANT = BREAK_BEFORE_INCREMENT | !exists s : slot_t do slots[s].state = INCR & slots[s].before_break endexists)
==>
var w : way_t;
begin
  w := break_held.way;
  if bucket[w].valid then
    if bucket[w].frame = break_held.frame
       & (VARIANT != SATURATED_BREAK_SKIPPED | bucket[w].count < SATURATED) then
      bucket[w].count := bucket[w].count - 1;
      if bucket[w].count = 0 then
        invalidate(w);
        for s : slot_t do
          if abortable(s) & slots[s].way = w then
            abort_merge(s);
          endif;
        endfor;
      endif;
    endif;
  endif;
  break_valid := false;
  undefine break_held;
end;

-- Host writes, with copy-on-write where a frame has other users

ruleset p : page_t; v : value_t do
  rule "host write in place"
    users(map[p]) = 1
  ==>
  begin
    content[map[p]] := v;
    snoop(p, map[p]);
  end;
endruleset;

-- The translation unit takes the lowest free frame for a copy.
ruleset p : page_t; v : value_t do
  rule "host write by copy-on-write"
    users(map[p]) > 1
  ==>
  var
    old : frame_t;
    n : frame_t;
    found : boolean;
  begin
    found := false;
    for f : frame_t do
      if !found & free[f] then
        found := true;
        n := f;
      endif;
    endfor;
    assert found "no free frame for a copy";
    old := map[p];
    free[n] := false;
    content[n] := v;
    move_page(p, n);
    leave_frame(old);
    snoop(p, n);
  end;
endruleset;

-- Flush

rule "flush start"
  flushes_left > 0 & !flush_walk & !initializing
==>
begin
  flushes_left := flushes_left - 1;
  for s : slot_t do
    if abortable(s) then
      abort_merge(s);
    endif;
  endfor;
  flush_walk := true;
end;

rule "flush walk"
  flush_walk
==>
begin
  for w : way_t do
    if bucket[w].valid then
      if pins(w) = 0 & bucket[w].count < 2 then
        invalidate(w);
      endif;
    endif;
  endfor;
  flush_walk := false;
end;

-- Reset of the engine alone

rule "engine reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  after_reset := true;
  for p : page_t do
    if pages[p].state = OFFERED then
      pages[p].written := true;
    elsif pages[p].state = INGRESS | pages[p].state = MERGING then
      finish_page(p);
    endif;
  endfor;
  for s : slot_t do
    clear_slot(s);
  endfor;
  for t : slot_t do
    if reads[t].busy then
      reads[t].stale := true;
    endif;
  endfor;
  request_valid := false;
  undefine request_slot;
  undefine request_frame;
  break_valid := false;
  undefine break_held;
  for w : way_t do
    invalidate(w);
  endfor;
  flush_walk := false;
  initializing := true;
end;

-- The table clear outlasts the verify read bound, so every response owed
-- from before the reset has arrived when the demotion port opens.
rule "table clear done"
  initializing
  & (VARIANT = OPEN_BEFORE_OWED_BEATS | forall t : slot_t do !reads[t].busy | !reads[t].stale endforall)
==>
begin
  initializing := false;
end;

-- Properties

invariant "count: share count equals the users of the frame"
  forall w : way_t do
    bucket[w].valid
    -> ((after_reset & VARIANT != COUNT_CHECKED_AFTER_RESET)
        | !handle_is(bucket[w].frame, w)
        | bucket[w].count + increments_owed(w, bucket[w].frame)
          = users(bucket[w].frame) + breaks_owed(w, bucket[w].frame))
  endforall;

-- After rst_n alone the count can fall below the users, never rise above.
invariant "count: share count never above the users of the frame"
  forall w : way_t do
    bucket[w].valid
    -> (!handle_is(bucket[w].frame, w)
        | bucket[w].count + increments_owed(w, bucket[w].frame)
          <= users(bucket[w].frame) + breaks_owed(w, bucket[w].frame))
  endforall;

liveness "every page completes"
  forall p : page_t do pages[p].state = OUTSIDE | pages[p].state = FINISHED endforall
  & forall s : slot_t do slots[s].state = IDLE endforall;
