-- ============================================================================
-- pipeline.m
-- Fetch pipeline, cycle by cycle, with fill and snoop
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  TRACE_DEPTH           : 3;
  REDIRECTS             : 2;
  STORES                : 2;
  FILLER_DEPTH          : 2;

  -- Each rule below is true in the specification. A counterexample run
  -- turns one of them off and must fail.
  STALE_ON_SNOOP        : true;
  COMMIT_AT_STAGE5      : true;
  ISSUE_TO_OLDEST       : true;
  MISS_RELEASE_ON_DROP  : true;
  RESTART_HELD          : true;
  FILL_EPOCH            : true;
  RECORD_OPENS_TRACE    : true;
  STALE_WINS_FILL       : true;

type
  page_t     : 0..1;
  count_t    : 0..STORES;
  store_t    : 1..STORES;
  table_t    : 0..3;
  bit_t      : 0..1;
  origin_t   : 1..REDIRECTS;
  seen_t     : 0..REDIRECTS;
  entry_t    : 0..REDIRECTS-1;
  depth_t    : 0..TRACE_DEPTH;
  filler_t   : 0..FILLER_DEPTH;

  layout_t   : enum { ENDS_AT_PAGE, STRADDLES, CARRIED };
  position_t : enum { MID0, END0, CROSS0, START1 };
  kind_t     : enum { FETCHED, CUT, MISS_RECORD, PAGE_RECORD };
  wait_t     : enum { NO_WAIT, WAIT_FILL, WAIT_TLB, WAIT_RESTART };
  snoop_t    : enum { SNOOP_IDLE, SNOOP_UPDATE, SNOOP_SWEEP };
  event_t    : enum { NOTHING, REDIRECT_MID, REDIRECT_CROSS, TLB_FILL_ZERO, TLB_FILL_ONE,
                      FILL_OLD, FILL_NEW, STORE_PAGE0, STORE_PAGE1, SNOOP };

  -- stages 2 to 4
  front_t : record
    valid          : boolean;
    kind           : kind_t;
    position       : position_t;
    trace_start    : boolean;
    redirect_start : boolean;
    origin         : origin_t;
    from_queue     : boolean;
    hit_first      : boolean;
    hit_second     : boolean;
    stale_second   : boolean;
    tlb_version    : bit_t;
    entry_snooped  : boolean;
    refilled       : boolean;
    page           : page_t;
    version        : table_t;
    data_first     : count_t;
    data_second    : count_t;
  end;

  -- stages 5 to 7 and the trace buffer
  back_t : record
    valid          : boolean;
    kind           : kind_t;
    follow         : boolean;
    position       : position_t;
    trace_start    : boolean;
    redirect_start : boolean;
    origin         : origin_t;
    page           : page_t;
    version        : table_t;
  end;

  descriptor_t : record
    position       : position_t;
    trace_start    : boolean;
    redirect_start : boolean;
    origin         : origin_t;
  end;

  redirect_t : record
    position : position_t;
    origin   : origin_t;
  end;

  page_record_t : record
    page    : page_t;
    version : table_t;
  end;

var
  layout           : layout_t;

  -- redirect queue
  queue            : array [entry_t] of redirect_t;
  queue_count      : seen_t;
  queue_issued     : seen_t;

  -- next-fetch select
  wait             : wait_t;
  replay_valid     : boolean;
  replay           : descriptor_t;
  sequential_valid : boolean;
  sequential       : descriptor_t;
  restart_refilled : boolean;
  wait_page        : page_t;
  wait_stitch      : boolean;

  -- stages
  stage2, stage3, stage4 : front_t;
  stage5, stage6, stage7 : back_t;
  restart_valid    : boolean;
  restart_position : position_t;
  restart_wait     : boolean;
  restart_origin   : origin_t;

  -- trace buffer and hold flops
  buffer           : array [0..TRACE_DEPTH-1] of back_t;
  buffer_count     : depth_t;
  buffer_hold      : boolean;
  fill_busy        : boolean;
  fill_line        : page_t;
  fill_data        : count_t;
  snoop_phase      : snoop_t;
  snoop_page       : page_t;

  -- tables
  line_valid       : array [page_t] of boolean;
  line_data        : array [page_t] of count_t;
  version          : table_t;
  tlb_valid        : array [page_t] of boolean;
  tlb_stale        : array [page_t] of boolean;
  tlb_version      : array [page_t] of bit_t;
  tlb_snooped      : array [page_t] of boolean;
  miss_valid       : boolean;
  miss_line        : page_t;
  miss_stale       : boolean;

  -- neighbours
  redirects_made   : seen_t;
  redirects_seen   : seen_t;
  trace_open       : boolean;
  trace_next_valid : boolean;
  trace_next       : position_t;
  engine_pending   : boolean;
  engine_line      : page_t;
  filler_queue     : array [0..FILLER_DEPTH-1] of page_record_t;
  filler_count     : filler_t;
  stores_made      : count_t;
  snoops_taken     : count_t;
  memory           : array [page_t] of count_t;
  snooped          : array [page_t] of count_t;
  store_page       : array [store_t] of page_t;

-- ----------------------------------------------------------------------------
-- Address functions
-- ----------------------------------------------------------------------------

function first_page(position : position_t) : page_t;
begin
  if position = START1 then
    return 1;
  endif;
  return 0;
end;

function needs_next_page(position : position_t) : boolean;
begin
  return position = END0 | position = CROSS0 | (position = MID0 & layout = CARRIED);
end;

function successor(position : position_t) : position_t;
begin
  if position = MID0 then
    return END0;
  endif;
  return START1;
end;

-- ----------------------------------------------------------------------------
-- Register functions
-- ----------------------------------------------------------------------------

procedure clear_front(var stage : front_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_back(var stage : back_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_replay();
begin
  replay_valid := false;
  undefine replay;
end;

procedure clear_sequential();
begin
  sequential_valid := false;
  undefine sequential;
end;

procedure set_replay(stage : front_t);
begin
  replay_valid           := true;
  replay.position        := stage.position;
  replay.trace_start     := stage.trace_start;
  replay.redirect_start  := stage.redirect_start;
  replay.origin          := stage.origin;
end;

-- The record carries the trace start to the port, so the replayed window
-- does not, although its boundary marking still starts at offset 0.
procedure set_replay_behind_record(stage : front_t);
begin
  set_replay(stage);
  if RECORD_OPENS_TRACE then
    replay.trace_start    := false;
    replay.redirect_start := false;
  endif;
end;

procedure enter_wait(kind : wait_t; page : page_t; stitch : boolean);
begin
  wait := kind;
  if kind = WAIT_TLB then
    wait_page   := page;
    wait_stitch := stitch;
  else
    undefine wait_page;
    undefine wait_stitch;
  endif;
end;

procedure leave_wait();
begin
  wait := NO_WAIT;
  undefine wait_page;
  undefine wait_stitch;
  undefine restart_refilled;
end;

function usable(page : page_t; stitch : boolean) : boolean;
begin
  if !tlb_valid[page] then
    return false;
  endif;
  if !stitch then
    return true;
  endif;
  return !tlb_stale[page] & tlb_version[page] = version % 2;
end;

procedure commit_redirect();
begin
  if queue_count = 0 | queue_issued = 0 then
    error "first window of a redirect committed twice";
  endif;
  for i : 0..REDIRECTS-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count  := queue_count - 1;
  queue_issued := queue_issued - 1;
  undefine queue[queue_count];
end;

-- ----------------------------------------------------------------------------
-- Stage 7 and the trace buffer
-- ----------------------------------------------------------------------------

procedure push_buffer(item : back_t; kind : kind_t);
begin
  if buffer_count = TRACE_DEPTH then
    error "trace buffer overflow";
  endif;
  buffer[buffer_count]      := item;
  buffer[buffer_count].kind := kind;
  if kind = CUT then
    undefine buffer[buffer_count].version;
  endif;
  undefine buffer[buffer_count].follow;
  buffer_count := buffer_count + 1;
end;

-- next-page record for the page after a failed stitch, opening the trace
-- when it replaces the trace's first window
procedure push_page_record(item : back_t; opens : boolean);
var
  entry : back_t;
begin
  clear_back(entry);
  entry.valid       := true;
  entry.page        := 1;
  entry.version     := item.version;
  entry.trace_start := opens & RECORD_OPENS_TRACE;
  if entry.trace_start then
    entry.position       := item.position;
    entry.redirect_start := item.redirect_start;
    entry.origin         := item.origin;
  endif;
  push_buffer(entry, PAGE_RECORD);
end;

procedure pulse_restart(position : position_t; restart_wait_flag : boolean; origin : origin_t);
begin
  restart_valid    := true;
  restart_position := position;
  restart_wait     := restart_wait_flag;
  restart_origin   := origin;
end;

-- ----------------------------------------------------------------------------
-- Translator
-- ----------------------------------------------------------------------------

procedure open_trace(item : back_t);
begin
  if item.redirect_start then
    if item.origin != redirects_seen + 1 then
      error "redirect trace missing, repeated or out of order";
    endif;
    redirects_seen := item.origin;
  elsif item.origin != redirects_seen then
    error "restart trace of a replaced redirect";
  endif;
  trace_open := true;
end;

procedure translate(item : back_t);
begin
  if item.kind = FETCHED | item.kind = CUT then
    if item.trace_start then
      open_trace(item);
    elsif !trace_open | item.origin != redirects_seen | !trace_next_valid then
      error "window outside an open trace";
    elsif item.position != trace_next then
      error "window out of address order";
    endif;
    if item.kind = FETCHED & item.position != START1 then
      trace_next_valid := true;
      trace_next       := successor(item.position);
    else
      trace_next_valid := false;
      undefine trace_next;
    endif;
    if item.kind = CUT then
      trace_open := false;
    endif;
    return;
  endif;

  -- a record that is the first item of its trace opens it
  if item.trace_start then
    cover true "record opens a trace";
    open_trace(item);
    trace_next_valid := true;
    trace_next       := item.position;
  endif;

  if item.kind = MISS_RECORD then
    if engine_pending then
      error "miss record while the fill engine serves a miss";
    endif;
    engine_pending := true;
    engine_line    := item.page;
  else
    filler_queue[filler_count].page    := item.page;
    filler_queue[filler_count].version := item.version;
    filler_count := filler_count + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

function event_enabled(event : event_t) : boolean;
begin
  if event = REDIRECT_MID | event = REDIRECT_CROSS then
    return redirects_made < REDIRECTS;
  elsif event = TLB_FILL_ZERO | event = TLB_FILL_ONE then
    return filler_count > 0;
  elsif event = FILL_NEW then
    return engine_pending & !fill_busy & snoop_phase = SNOOP_IDLE;
  elsif event = FILL_OLD then
    return engine_pending & !fill_busy & snoop_phase = SNOOP_IDLE
         & snooped[engine_line] < memory[engine_line];
  elsif event = STORE_PAGE0 | event = STORE_PAGE1 then
    return stores_made < STORES;
  elsif event = SNOOP then
    return snoops_taken < stores_made & !fill_busy & snoop_phase = SNOOP_IDLE;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Micro-TLB fill, seen by lookups from the next cycle
-- ----------------------------------------------------------------------------

procedure take_tlb_fill(value : bit_t; old_wait : wait_t; version_written : boolean);
var
  request : page_record_t;
begin
  request := filler_queue[0];
  for i : 0..FILLER_DEPTH-2 do
    if i + 1 < filler_count then
      filler_queue[i] := filler_queue[i + 1];
    endif;
  endfor;
  filler_count := filler_count - 1;
  undefine filler_queue[filler_count];

  tlb_valid[request.page]   := true;
  tlb_stale[request.page]   := false;
  tlb_snooped[request.page] := version_written;
  tlb_version[request.page] := value;
  if old_wait = WAIT_TLB & wait = WAIT_TLB then
    leave_wait();
  endif;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset event : event_t; window_ready : boolean do
  rule "clock"
    event_enabled(event)
  ==>
  var
    hold            : boolean;
    tlb_fill        : boolean;
    tlb_fill_value  : bit_t;
    stitch_fail     : boolean;
    stage1_blocked  : boolean;
    dropped_any     : boolean;
    dropped_miss    : boolean;
    survivors       : seen_t;
    old_wait        : wait_t;
    old_snoop_phase : snoop_t;
    old2, old3, old4 : front_t;
    old5, old6, old7 : back_t;
    issue           : descriptor_t;
    issue_valid     : boolean;
    issue_queue     : boolean;
    moving          : back_t;
    page            : page_t;
    line            : page_t;
    miss_matches    : boolean;
  begin
    hold     := buffer_hold | fill_busy | snoop_phase != SNOOP_IDLE;
    tlb_fill := event = TLB_FILL_ZERO | event = TLB_FILL_ONE;
    if event = TLB_FILL_ONE then
      tlb_fill_value := 1;
    else
      tlb_fill_value := 0;
    endif;
    old_wait := wait;
    old_snoop_phase := snoop_phase;
    old2 := stage2; old3 := stage3; old4 := stage4;
    old5 := stage5; old6 := stage6; old7 := stage7;

    -- window port, held by the translator while its filler queue is full
    if window_ready & buffer_count > 0
       & (buffer[0].kind != PAGE_RECORD | filler_count < FILLER_DEPTH) then
      translate(buffer[0]);
      for i : 0..TRACE_DEPTH-2 do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        endif;
      endfor;
      buffer_count := buffer_count - 1;
      clear_back(buffer[buffer_count]);
    endif;

    -- A re-steer from stage 7 is kept as the replay until the hold falls,
    -- because the pulse lasts one cycle.
    if restart_valid then
      if wait != WAIT_RESTART then
        error "restart without a failed stitch";
      endif;
      replay.position       := restart_position;
      replay.trace_start    := true;
      replay.redirect_start := false;
      replay.origin         := restart_origin;
      if restart_wait & !(FILL_EPOCH & (restart_refilled | tlb_fill)) then
        replay_valid := true;
        enter_wait(WAIT_TLB, 1, true);
        undefine restart_refilled;
      elsif !restart_wait & hold & !RESTART_HELD then
        undefine replay;
      else
        cover true "restart after a failed stitch";
        replay_valid := true;
        leave_wait();
      endif;
      restart_valid := false;
      undefine restart_position;
      undefine restart_wait;
      undefine restart_origin;
    endif;

    -- stages 5 to 7
    if !hold then
      if old7.valid then
        if old7.follow then
          push_page_record(old7, false);
          pulse_restart(START1, true, old7.origin);
          clear_back(stage7);
        elsif old7.kind != CUT then
          push_buffer(old7, old7.kind);
          clear_back(stage7);
        elsif old7.position = CROSS0 then
          push_page_record(old7, old7.trace_start);
          pulse_restart(CROSS0, true, old7.origin);
          clear_back(stage7);
        elsif layout = ENDS_AT_PAGE then
          -- record goes out in the next cycle, behind the cut
          if old6.valid then
            error "window behind a cut at stage 6";
          endif;
          push_buffer(old7, CUT);
          stage7.follow := true;
          undefine stage7.position;
          undefine stage7.trace_start;
          undefine stage7.redirect_start;
          cover true "next-page record behind a cut";
        elsif layout = STRADDLES | old7.position = MID0 then
          push_buffer(old7, CUT);
          pulse_restart(CROSS0, false, old7.origin);
          clear_back(stage7);
        else
          cover true "carried instruction ends past the page";
          push_page_record(old7, false);
          pulse_restart(CROSS0, true, old7.origin);
          clear_back(stage7);
        endif;
      endif;
      if !stage7.valid then
        stage7 := old6;
      endif;
      stage6 := old5;
      clear_back(stage5);
    endif;
    buffer_hold := buffer_count >= TRACE_DEPTH - 1;

    -- stage 4: stitch and move to stage 5
    stitch_fail := false;
    if !hold & old4.valid then
      clear_back(moving);
      moving.valid          := true;
      moving.kind           := old4.kind;
      moving.follow         := false;
      moving.trace_start    := old4.trace_start;
      moving.redirect_start := old4.redirect_start;
      moving.origin         := old4.origin;
      if old4.kind = FETCHED then
        moving.position := old4.position;
        moving.page     := first_page(old4.position);
        if old4.data_first < snooped[first_page(old4.position)] then
          error "window bytes older than version_first";
        endif;
        if needs_next_page(old4.position) then
          if old4.hit_second & !old4.stale_second & old4.tlb_version = old4.version % 2 then
            cover true "stitched window";
            if old4.entry_snooped then
              error "stitch on a micro-TLB entry filled before a store to its hash";
            endif;
            if old4.data_second < snooped[1] then
              error "window bytes older than version_second";
            endif;
          else
            stitch_fail     := true;
            moving.kind     := CUT;
            if old4.hit_second then
              moving.version := old4.version;
            else
              moving.version := 0;
            endif;
          endif;
        endif;
      else
        moving.page := old4.page;
        if !RECORD_OPENS_TRACE then
          moving.trace_start := false;
        endif;
        if moving.trace_start then
          moving.position := old4.position;
        else
          undefine moving.redirect_start;
          undefine moving.origin;
        endif;
        if old4.kind = PAGE_RECORD then
          moving.version := 0;
        endif;
      endif;
      if old4.from_queue & COMMIT_AT_STAGE5 then
        commit_redirect();
      endif;
      stage5 := moving;
    endif;

    -- stage 4 drops and the hold
    dropped_any  := false;
    dropped_miss := false;
    survivors    := 0;
    stage1_blocked := hold | stitch_fail;

    if hold then
      dropped_any := old2.valid | old3.valid | old4.valid;
      dropped_miss := (old3.valid & old3.kind = MISS_RECORD)
                    | (old4.valid & old4.kind = MISS_RECORD);
      if dropped_any then
        cover true "hold drops stages 1 to 4";
        leave_wait();
        clear_replay();
        clear_sequential();
        if old4.valid then
          if !old4.from_queue then
            set_replay(old4);
          endif;
        elsif old3.valid then
          if !old3.from_queue then
            set_replay(old3);
          endif;
        elsif !old2.from_queue then
          set_replay(old2);
        endif;
      endif;
      clear_front(stage2);
      clear_front(stage3);
      clear_front(stage4);

    elsif stitch_fail then
      dropped_any  := old2.valid | old3.valid;
      dropped_miss := old3.valid & old3.kind = MISS_RECORD;
      clear_replay();
      clear_sequential();
      enter_wait(WAIT_RESTART, 0, false);
      restart_refilled := old4.refilled | tlb_fill;
      clear_front(stage2);
      clear_front(stage3);
      clear_front(stage4);

    else
      -- stage 3: bank read
      stage4 := old3;
      if old3.valid & old3.kind = FETCHED then
        stage4.data_first := line_data[first_page(old3.position)];
        if needs_next_page(old3.position) & old3.hit_second then
          stage4.data_second := line_data[1];
        endif;
      endif;
      if old3.valid & old3.from_queue then
        survivors := 1;
      endif;

      -- stage 2: tag compare, misses and version read
      stage3 := old2;
      if old2.valid then
        page := first_page(old2.position);
        undefine stage3.hit_first;

        if !old2.hit_first then
          stage3.kind := PAGE_RECORD;
          stage3.page := page;
          stage1_blocked := true;
          clear_sequential();
          set_replay_behind_record(old2);
          if FILL_EPOCH & (old2.refilled | tlb_fill) then
            cover true "micro-TLB fill since the lookup";
            leave_wait();
          else
            enter_wait(WAIT_TLB, page, false);
          endif;

        elsif !line_valid[page]
            | (needs_next_page(old2.position) & old2.hit_second & !line_valid[1]) then
          if line_valid[page] then
            line := 1;
          else
            line := page;
          endif;
          stage1_blocked := true;
          clear_sequential();
          enter_wait(WAIT_FILL, 0, false);
          if miss_valid then
            cover true "miss while a miss is outstanding";
            dropped_any := true;
            clear_front(stage3);
            clear_replay();
            if !old2.from_queue then
              set_replay(old2);
            endif;
          else
            stage3.kind := MISS_RECORD;
            stage3.page := line;
            miss_valid := true;
            miss_line  := line;
            miss_stale := false;
            set_replay_behind_record(old2);
          endif;

        else
          stage3.version := version;
          if !needs_next_page(old2.position) then
            undefine stage3.refilled;
          endif;
        endif;

        if stage3.valid & stage3.kind != FETCHED then
          undefine stage3.hit_second;
          undefine stage3.stale_second;
          undefine stage3.tlb_version;
          undefine stage3.entry_snooped;
          undefine stage3.refilled;
        endif;
      endif;
    endif;

    -- The issue pointer returns to the oldest dropped first window only. A
    -- first window that survives in stage 3 keeps its entry issued, or its
    -- redirect would start a second trace.
    if dropped_any then
      if ISSUE_TO_OLDEST then
        queue_issued := survivors;
      else
        queue_issued := 0;
      endif;
      -- a dropped miss record never reaches the fill engine
      if dropped_miss & MISS_RELEASE_ON_DROP then
        cover true "miss record dropped before stage 5";
        miss_valid := false;
        undefine miss_line;
        miss_stale := false;
      endif;
    endif;

    -- stage 1: next-fetch select and micro-TLB lookup
    issue_valid := false;
    issue_queue := false;
    if !stage1_blocked then
      if wait = NO_WAIT & replay_valid then
        issue       := replay;
        issue_valid := true;
        clear_replay();
      elsif wait != WAIT_RESTART & queue_issued < queue_count then
        issue.position       := queue[queue_issued].position;
        issue.origin         := queue[queue_issued].origin;
        issue.trace_start    := true;
        issue.redirect_start := true;
        issue_valid := true;
        issue_queue := true;
        if wait != NO_WAIT then
          cover true "redirect ends a wait";
        endif;
        leave_wait();
        clear_replay();
        if COMMIT_AT_STAGE5 then
          queue_issued := queue_issued + 1;
        else
          for i : 0..REDIRECTS-2 do
            if i + 1 < queue_count then
              queue[i] := queue[i + 1];
            endif;
          endfor;
          queue_count := queue_count - 1;
          undefine queue[queue_count];
        endif;
      elsif wait = NO_WAIT & sequential_valid then
        issue       := sequential;
        issue_valid := true;
      endif;
    endif;

    if issue_valid then
      page := first_page(issue.position);
      stage2.valid          := true;
      stage2.kind           := FETCHED;
      stage2.position       := issue.position;
      stage2.trace_start    := issue.trace_start;
      stage2.redirect_start := issue.redirect_start;
      stage2.origin         := issue.origin;
      stage2.from_queue     := issue_queue;
      stage2.hit_first      := tlb_valid[page];
      stage2.refilled       := tlb_fill;
      if needs_next_page(issue.position) then
        stage2.hit_second := tlb_valid[1];
        if tlb_valid[1] then
          stage2.stale_second  := tlb_stale[1];
          stage2.tlb_version   := tlb_version[1];
          stage2.entry_snooped := tlb_snooped[1];
        endif;
      endif;
      if issue.position = START1 then
        clear_sequential();
      else
        sequential_valid            := true;
        sequential.position         := successor(issue.position);
        sequential.trace_start      := false;
        sequential.redirect_start   := false;
        sequential.origin           := issue.origin;
      endif;
    elsif !hold & !stitch_fail then
      clear_front(stage2);
    endif;

    -- fill epoch of windows in flight
    if tlb_fill then
      if stage3.valid & stage3.kind = FETCHED then
        if needs_next_page(stage3.position) then
          stage3.refilled := true;
        endif;
      endif;
      if stage4.valid & stage4.kind = FETCHED then
        if needs_next_page(stage4.position) then
          stage4.refilled := true;
        endif;
      endif;
      if wait = WAIT_RESTART then
        restart_refilled := true;
      endif;
    endif;

    -- fill write
    if fill_busy then
      miss_matches := miss_valid & miss_line = fill_line;
      if miss_matches & miss_stale then
        cover true "fill of a stale miss written invalid";
        line_valid[fill_line] := false;
        undefine line_data[fill_line];
      else
        line_valid[fill_line] := true;
        line_data[fill_line]  := fill_data;
      endif;
      if miss_matches then
        miss_valid := false;
        undefine miss_line;
        miss_stale := false;
      endif;
      if old_wait = WAIT_FILL & wait = WAIT_FILL then
        leave_wait();
      endif;
      fill_busy := false;
      undefine fill_line;
      undefine fill_data;
    endif;

    -- A snoop's stale marking wins over a micro-TLB fill in the same cycle.
    if tlb_fill & STALE_WINS_FILL then
      take_tlb_fill(tlb_fill_value, old_wait, false);
    endif;

    -- snoop: version write, micro-TLB and miss marking, then sweep
    if snoop_phase = SNOOP_UPDATE then
      version := (version + 1) % 4;
      snooped[snoop_page] := snooped[snoop_page] + 1;
      for entry : page_t do
        if tlb_valid[entry] then
          tlb_snooped[entry] := true;
          if STALE_ON_SNOOP then
            tlb_stale[entry] := true;
          endif;
        endif;
      endfor;
      if miss_valid & miss_line = snoop_page then
        miss_stale := true;
      endif;
      snoop_phase := SNOOP_SWEEP;
    elsif snoop_phase = SNOOP_SWEEP then
      line_valid[snoop_page] := false;
      undefine line_data[snoop_page];
      snoop_phase := SNOOP_IDLE;
      undefine snoop_page;
    endif;

    if tlb_fill & !STALE_WINS_FILL then
      take_tlb_fill(tlb_fill_value, old_wait, old_snoop_phase = SNOOP_UPDATE);
    endif;

    -- accepted transfers
    if event = REDIRECT_MID | event = REDIRECT_CROSS then
      if queue_count = REDIRECTS then
        error "redirect queue overflow";
      endif;
      redirects_made := redirects_made + 1;
      if event = REDIRECT_MID then
        queue[queue_count].position := MID0;
      else
        queue[queue_count].position := CROSS0;
      endif;
      queue[queue_count].origin := redirects_made;
      queue_count := queue_count + 1;
    elsif event = FILL_OLD | event = FILL_NEW then
      fill_busy := true;
      fill_line := engine_line;
      if event = FILL_OLD then
        fill_data := snooped[engine_line];
      else
        fill_data := memory[engine_line];
      endif;
      engine_pending := false;
      undefine engine_line;
    elsif event = STORE_PAGE0 | event = STORE_PAGE1 then
      if event = STORE_PAGE0 then
        page := 0;
      else
        page := 1;
      endif;
      stores_made             := stores_made + 1;
      store_page[stores_made] := page;
      memory[page]            := memory[page] + 1;
    elsif event = SNOOP then
      snoops_taken := snoops_taken + 1;
      snoop_phase  := SNOOP_UPDATE;
      snoop_page   := store_page[snoops_taken];
    endif;

  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset start_layout : layout_t do
  startstate "reset"
  begin
    layout := start_layout;

    undefine queue;
    queue_count  := 0;
    queue_issued := 0;

    wait := NO_WAIT;
    clear_replay();
    clear_sequential();
    undefine restart_refilled;
    undefine wait_page;
    undefine wait_stitch;

    clear_front(stage2);
    clear_front(stage3);
    clear_front(stage4);
    clear_back(stage5);
    clear_back(stage6);
    clear_back(stage7);
    restart_valid := false;
    undefine restart_position;
    undefine restart_wait;
    undefine restart_origin;

    for i : 0..TRACE_DEPTH-1 do
      clear_back(buffer[i]);
    endfor;
    buffer_count := 0;
    buffer_hold  := false;
    fill_busy    := false;
    undefine fill_line;
    undefine fill_data;
    snoop_phase  := SNOOP_IDLE;
    undefine snoop_page;

    for page : page_t do
      line_valid[page]  := false;
      undefine line_data[page];
      tlb_valid[page]   := false;
      tlb_stale[page]   := false;
      tlb_version[page] := 0;
      tlb_snooped[page] := false;
      memory[page]      := 0;
      snooped[page]     := 0;
    endfor;
    version    := 0;
    miss_valid := false;
    undefine miss_line;
    miss_stale := false;

    redirects_made := 0;
    redirects_seen := 0;
    trace_open     := false;
    trace_next_valid := false;
    undefine trace_next;
    engine_pending := false;
    undefine engine_line;
    undefine filler_queue;
    filler_count := 0;
    stores_made  := 0;
    snoops_taken := 0;
    undefine store_page;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no wait on a micro-TLB entry already filled"
  wait = WAIT_TLB -> !usable(wait_page, wait_stitch);

function miss_record_in(stage : back_t) : boolean;
begin
  return stage.valid & stage.kind = MISS_RECORD;
end;

function fill_owed() : boolean;
begin
  return (stage3.valid & stage3.kind = MISS_RECORD)
       | (stage4.valid & stage4.kind = MISS_RECORD)
       | miss_record_in(stage5) | miss_record_in(stage6) | miss_record_in(stage7)
       | (exists i : 0..TRACE_DEPTH-1 do i < buffer_count & buffer[i].kind = MISS_RECORD endexists)
       | engine_pending | fill_busy;
end;

invariant "fill wait has a miss outstanding"
  wait = WAIT_FILL -> miss_valid;

invariant "outstanding miss has its record or fill in flight"
  miss_valid -> fill_owed();

-- the snooped page's lines stay valid until the sweep cycle
invariant "valid line holds every snooped store"
  forall page : page_t do
    line_valid[page] & !(snoop_phase = SNOOP_SWEEP & snoop_page = page)
    -> line_data[page] >= snooped[page]
  endforall;

function cut_in_flight(stage : back_t) : boolean;
begin
  return stage.valid & (stage.kind = CUT | stage.follow);
end;

invariant "restart wait has its cut in flight"
  wait = WAIT_RESTART
  -> cut_in_flight(stage5) | cut_in_flight(stage6) | cut_in_flight(stage7) | restart_valid;

invariant "issue pointer within the queue"
  queue_issued <= queue_count;

function quiet() : boolean;
begin
  return redirects_made = REDIRECTS & redirects_seen = REDIRECTS & queue_count = 0
       & wait = NO_WAIT & !replay_valid & !sequential_valid
       & !stage2.valid & !stage3.valid & !stage4.valid
       & !stage5.valid & !stage6.valid & !stage7.valid & !restart_valid
       & buffer_count = 0 & !engine_pending & filler_count = 0 & !miss_valid
       & !fill_busy & snoop_phase = SNOOP_IDLE & snoops_taken = stores_made;
end;

liveness "every trace finishes"
  quiet();
