-- ============================================================================
-- messages.m
-- Fetch unit, fill engine, stores, filler and translator messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  STORES             : 2;
  REDIRECTS          : 2;
  PORT_DEPTH         : 3;
  FILLER_DEPTH       : 2;
  INJECTIONS         : 1;

  -- Each rule below is true in the specification. A counterexample run
  -- turns one of them off and must fail.
  MISS_STALE_GUARD   : true;
  FILL_ORDER         : true;
  SNOOP_PARITY_MATCH : true;
  RECORD_VERSION     : true;

type
  page_t     : 0..1;
  copy_t     : 0..1;
  count_t    : 0..STORES;
  store_t    : 1..STORES;
  queue_t    : 0..REDIRECTS;
  port_t     : 0..PORT_DEPTH;
  filler_t   : 0..FILLER_DEPTH;
  inject_t   : 0..INJECTIONS;

  layout_t   : enum { ENDS_AT_PAGE, STRADDLES, CARRIED };
  position_t : enum { MID0, END0, CROSS0, START1 };
  kind_t     : enum { FETCHED, CUT, MISS_RECORD, PAGE_RECORD };
  fetch_t    : enum { IDLE, RUN, WAIT_FILL, WAIT_TLB };
  engine_t   : enum { ENGINE_IDLE, ENGINE_REQUESTED, ENGINE_READ };

  -- data_first and data_second count the stores to each page that the
  -- delivered bytes include
  window_t : record
    kind           : kind_t;
    position       : position_t;
    page           : page_t;
    version_first  : count_t;
    version_second : count_t;
    trace_start    : boolean;
    stitched       : boolean;
    data_first     : count_t;
    data_second    : count_t;
  end;

  page_record_t : record
    page    : page_t;
    version : count_t;
  end;

  tlb_fill_t : record
    page    : page_t;
    version : count_t;
  end;

var
  layout             : layout_t;

  -- fetch unit
  fetch_state        : fetch_t;
  fetch_position     : position_t;
  fetch_start        : boolean;
  queue              : array [0..REDIRECTS-1] of position_t;
  queue_count        : queue_t;
  line_valid         : array [page_t] of boolean;
  line_data          : array [page_t] of count_t;
  tag_parity_error   : array [page_t] of array [copy_t] of boolean;
  miss_valid         : boolean;
  miss_page          : page_t;
  miss_stale         : boolean;
  version            : count_t;
  tlb_valid          : array [page_t] of boolean;
  tlb_stale          : array [page_t] of boolean;
  tlb_version        : array [page_t] of count_t;
  invalidate_valid   : boolean;
  invalidate_page    : page_t;
  invalidate_version : count_t;

  -- window port and translator
  port               : array [0..PORT_DEPTH-1] of window_t;
  port_count         : port_t;
  trace_open         : boolean;
  trace_last         : position_t;
  known_version      : array [page_t] of count_t;
  invalidates_sent   : count_t;

  -- fill engine
  engine_state       : engine_t;
  engine_page        : page_t;
  engine_data        : count_t;
  engine_read_after  : count_t;
  fill_valid         : boolean;
  fill_page          : page_t;
  fill_data          : count_t;
  fill_read_after    : count_t;
  injections_left    : inject_t;

  -- store source
  stores_made        : count_t;
  snoops_taken       : count_t;
  memory             : array [page_t] of count_t;
  store_page         : array [store_t] of page_t;

  -- micro-TLB filler
  filler_queue       : array [0..FILLER_DEPTH-1] of page_record_t;
  filler_count       : filler_t;
  tlb_fills          : array [0..FILLER_DEPTH-1] of tlb_fill_t;
  tlb_fill_count     : filler_t;

  -- redirect source
  redirects_made     : queue_t;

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

function has_successor(position : position_t) : boolean;
begin
  return position != START1;
end;

function successor(position : position_t) : position_t;
begin
  if position = MID0 then
    return END0;
  endif;
  return START1;
end;

-- Line of page 0 is in set 63 (odd) and line of page 1 in set 0 (even), so
-- the sweep reads page 0 through tag copy 1 and page 1 through copy 0.
function sweep_copy(page : page_t) : copy_t;
begin
  if page = 0 then
    return 1;
  endif;
  return 0;
end;

-- stores to a page that a version of the shared hash entry includes
function stores_counted(value : count_t; page : page_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for k : store_t do
    if k <= value then
      if store_page[k] = page then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Window port
-- ----------------------------------------------------------------------------

procedure push_window(kind : kind_t; position : position_t; page : page_t;
                      version_first : count_t; version_second : count_t;
                      trace_start : boolean; stitched : boolean;
                      data_first : count_t; data_second : count_t);
var
  entry : window_t;
begin
  if port_count = PORT_DEPTH then
    error "window port overflow";
  endif;

  entry.kind           := kind;
  entry.position       := position;
  entry.page           := page;
  entry.version_first  := version_first;
  entry.version_second := version_second;
  entry.trace_start    := trace_start;
  entry.stitched       := stitched;
  entry.data_first     := data_first;
  entry.data_second    := data_second;
  port[port_count]     := entry;
  port_count           := port_count + 1;
end;

procedure push_page_record(page : page_t; version_second : count_t);
begin
  push_window(PAGE_RECORD, fetch_position, page, 0, version_second, false, false, 0, 0);
  undefine port[port_count - 1].position;
  undefine port[port_count - 1].data_first;
  undefine port[port_count - 1].data_second;
end;

-- ----------------------------------------------------------------------------
-- Fetch of one window
-- ----------------------------------------------------------------------------

function line_hits(page : page_t; copy : copy_t) : boolean;
begin
  return line_valid[page] & !tag_parity_error[page][copy];
end;

procedure clear_on_parity(page : page_t; copy : copy_t);
begin
  if line_valid[page] & tag_parity_error[page][copy] then
    cover true "tag parity error in fetch";
    line_valid[page] := false;
    undefine line_data[page];
  endif;
end;

procedure code_buffer_miss(page : page_t);
begin
  if miss_valid then
    cover true "miss while a miss is outstanding";
  else
    push_window(MISS_RECORD, fetch_position, page, 0, 0, false, false, 0, 0);
    undefine port[port_count - 1].position;
    undefine port[port_count - 1].data_first;
    undefine port[port_count - 1].data_second;
    miss_valid := true;
    miss_page  := page;
    miss_stale := false;
  endif;
  fetch_state := WAIT_FILL;
end;

procedure restart(position : position_t; wait : boolean);
begin
  fetch_position := position;
  fetch_start    := true;
  if wait then
    fetch_state := WAIT_TLB;
  else
    fetch_state := RUN;
  endif;
end;

procedure deliver_cut();
begin
  push_window(CUT, fetch_position, first_page(fetch_position), version, 0,
              fetch_start, false, line_data[first_page(fetch_position)], 0);
  undefine port[port_count - 1].data_second;
end;

procedure stitch_failed();
var
  record_version : count_t;
begin
  if tlb_valid[1] then
    record_version := version;
  else
    record_version := 0;
  endif;

  if fetch_position = CROSS0 then
    push_page_record(1, record_version);
    restart(CROSS0, true);

  elsif layout = ENDS_AT_PAGE then
    deliver_cut();
    push_page_record(1, record_version);
    restart(START1, true);

  elsif layout = STRADDLES | fetch_position = MID0 then
    deliver_cut();
    restart(CROSS0, false);

  else
    -- carried instruction from a stitched window ends past the page
    cover true "carried instruction ends past the page";
    push_page_record(1, record_version);
    restart(CROSS0, true);
  endif;
end;

procedure fetch_window();
var
  page     : page_t;
  stitched : boolean;
begin
  page := first_page(fetch_position);

  if !tlb_valid[page] then
    push_page_record(page, 0);
    fetch_state := WAIT_TLB;
    return;
  endif;

  clear_on_parity(page, 0);
  if !line_hits(page, 0) then
    code_buffer_miss(page);
    return;
  endif;

  if !needs_next_page(fetch_position) then
    push_window(FETCHED, fetch_position, page, version, 0, fetch_start, false,
                line_data[page], 0);
    undefine port[port_count - 1].data_second;
  else
    if tlb_valid[1] then
      clear_on_parity(1, 1);
      if !line_hits(1, 1) then
        code_buffer_miss(1);
        return;
      endif;
    endif;

    stitched := tlb_valid[1] & !tlb_stale[1] & tlb_version[1] = version;
    if !stitched then
      stitch_failed();
      return;
    endif;

    push_window(FETCHED, fetch_position, page, version, version, fetch_start, true,
                line_data[page], line_data[1]);
  endif;

  fetch_start := false;
  if has_successor(fetch_position) then
    fetch_position := successor(fetch_position);
  else
    fetch_state := IDLE;
    undefine fetch_position;
    undefine fetch_start;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Redirect source and queue
-- ----------------------------------------------------------------------------

ruleset target : position_t do
  rule "redirect"
    redirects_made < REDIRECTS & (target = MID0 | target = CROSS0)
  ==>
  begin
    queue[queue_count] := target;
    queue_count        := queue_count + 1;
    redirects_made     := redirects_made + 1;
  endrule;
endruleset;

-- Order between the current trace and a queued redirect is free, so a
-- redirect is taken in any state of fetch, ending any wait.
rule "take redirect"
  queue_count > 0
==>
begin
  if fetch_state = WAIT_FILL | fetch_state = WAIT_TLB then
    cover true "redirect ends a wait";
  endif;
  fetch_position := queue[0];
  fetch_start    := true;
  fetch_state    := RUN;
  for i : 0..REDIRECTS-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
endrule;

rule "fetch"
  fetch_state = RUN & port_count + 2 <= PORT_DEPTH
==>
begin
  fetch_window();
endrule;

-- ----------------------------------------------------------------------------
-- Translator
-- ----------------------------------------------------------------------------

rule "translator takes a window"
  port_count > 0
==>
var
  entry : window_t;
begin
  entry := port[0];
  for i : 0..PORT_DEPTH-2 do
    if i + 1 < port_count then
      port[i] := port[i + 1];
    endif;
  endfor;
  port_count := port_count - 1;
  undefine port[port_count];

  if entry.kind = FETCHED | entry.kind = CUT then
    if entry.data_first < stores_counted(entry.version_first, entry.page) then
      error "window bytes older than version_first";
    endif;
    if entry.stitched then
      cover true "stitched window delivered";
      if entry.data_second < stores_counted(entry.version_second, 1) then
        error "window bytes older than version_second";
      endif;
    endif;

    if !entry.trace_start then
      if !trace_open then
        error "window after the end of its trace";
      endif;
      if !has_successor(trace_last) then
        error "window after the last window of the code";
      endif;
      if entry.position != successor(trace_last) then
        error "window out of address order";
      endif;
    endif;
    if entry.kind = CUT then
      cover true "cut window delivered";
    endif;
    trace_open := entry.kind = FETCHED;
    trace_last := entry.position;

  elsif entry.kind = MISS_RECORD then
    if engine_state != ENGINE_IDLE | fill_valid then
      error "miss record while the fill engine serves a miss";
    endif;
    engine_state := ENGINE_REQUESTED;
    engine_page  := entry.page;

  else
    if filler_count = FILLER_DEPTH then
      error "next-page record overflows the filler";
    endif;
    filler_queue[filler_count].page    := entry.page;
    filler_queue[filler_count].version := entry.version_second;
    filler_count := filler_count + 1;
  endif;
endrule;

rule "translator takes an invalidate"
  invalidate_valid
==>
begin
  if invalidate_version != invalidates_sent + 1 then
    error "invalidate out of order or with an old version";
  endif;
  if invalidate_page != store_page[invalidate_version] then
    error "invalidate names the wrong page";
  endif;
  known_version[invalidate_page] := invalidate_version;
  invalidates_sent               := invalidates_sent + 1;
  invalidate_valid               := false;
  undefine invalidate_page;
  undefine invalidate_version;
endrule;

-- ----------------------------------------------------------------------------
-- Fill engine
-- ----------------------------------------------------------------------------

rule "fill engine reads the line"
  engine_state = ENGINE_REQUESTED
==>
begin
  engine_state      := ENGINE_READ;
  engine_data       := memory[engine_page];
  engine_read_after := stores_made;
endrule;

rule "fill engine sends the fill"
  engine_state = ENGINE_READ & !fill_valid
==>
begin
  fill_valid      := true;
  fill_page       := engine_page;
  fill_data       := engine_data;
  fill_read_after := engine_read_after;
  engine_state    := ENGINE_IDLE;
  undefine engine_page;
  undefine engine_data;
  undefine engine_read_after;
endrule;

ruleset inject : 0..2 do
  rule "unit takes a fill"
    fill_valid & (inject = 2 | injections_left > 0)
  ==>
  begin
    if !miss_valid | miss_page != fill_page then
      error "fill without an outstanding miss";
    endif;

    if miss_stale then
      cover true "fill of a stale miss written invalid";
    endif;
    line_valid[fill_page] := !miss_stale;
    if miss_stale then
      undefine line_data[fill_page];
    else
      line_data[fill_page] := fill_data;
    endif;
    for copy : copy_t do
      tag_parity_error[fill_page][copy] := inject = copy;
    endfor;
    if inject != 2 then
      injections_left := injections_left - 1;
    endif;

    miss_valid := false;
    miss_stale := false;
    undefine miss_page;

    fill_valid := false;
    undefine fill_page;
    undefine fill_data;
    undefine fill_read_after;

    if fetch_state = WAIT_FILL then
      fetch_state := RUN;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Store source and snoop
-- ----------------------------------------------------------------------------

ruleset page : page_t do
  rule "store"
    stores_made < STORES
  ==>
  begin
    stores_made             := stores_made + 1;
    store_page[stores_made] := page;
    memory[page]            := memory[page] + 1;
  endrule;
endruleset;

-- a fill read before a store must reach the unit ahead of that store's snoop
function fill_owed_before(store : store_t) : boolean;
begin
  return (engine_state = ENGINE_READ & engine_read_after < store)
       | (fill_valid & fill_read_after < store);
end;

rule "unit takes a snoop"
  snoops_taken < stores_made & !invalidate_valid
  & (!FILL_ORDER | !fill_owed_before(snoops_taken + 1))
==>
var
  page : page_t;
begin
  snoops_taken := snoops_taken + 1;
  page         := store_page[snoops_taken];

  version            := version + 1;
  invalidate_valid   := true;
  invalidate_page    := page;
  invalidate_version := version;

  for entry : page_t do
    if tlb_valid[entry] then
      tlb_stale[entry] := true;
    endif;
  endfor;

  if MISS_STALE_GUARD & miss_valid & miss_page = page then
    miss_stale := true;
  endif;

  -- sweep, one tag copy per set
  for line : page_t do
    if line_valid[line] then
      if tag_parity_error[line][sweep_copy(line)] then
        if SNOOP_PARITY_MATCH then
          cover true "sweep clears a line on a parity error";
          line_valid[line] := false;
          undefine line_data[line];
        endif;
      elsif line = page then
        line_valid[line] := false;
        undefine line_data[line];
      endif;
    endif;
  endfor;
endrule;

-- ----------------------------------------------------------------------------
-- Micro-TLB filler
-- ----------------------------------------------------------------------------

rule "filler answers a next-page record"
  filler_count > 0 & tlb_fill_count < FILLER_DEPTH
==>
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

  tlb_fills[tlb_fill_count].page := request.page;
  cover request.version != 0 & request.version != known_version[request.page]
    "record version differs from the filler's";
  if RECORD_VERSION & request.version != 0 then
    tlb_fills[tlb_fill_count].version := request.version;
  else
    tlb_fills[tlb_fill_count].version := known_version[request.page];
  endif;
  tlb_fill_count := tlb_fill_count + 1;
endrule;

rule "unit takes a micro-TLB fill"
  tlb_fill_count > 0
==>
var
  fill : tlb_fill_t;
begin
  fill := tlb_fills[0];
  for i : 0..FILLER_DEPTH-2 do
    if i + 1 < tlb_fill_count then
      tlb_fills[i] := tlb_fills[i + 1];
    endif;
  endfor;
  tlb_fill_count := tlb_fill_count - 1;
  undefine tlb_fills[tlb_fill_count];

  tlb_valid[fill.page]   := true;
  tlb_stale[fill.page]   := false;
  tlb_version[fill.page] := fill.version;

  if fetch_state = WAIT_TLB then
    fetch_state := RUN;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- End of work
-- ----------------------------------------------------------------------------

function quiet() : boolean;
begin
  return redirects_made = REDIRECTS & queue_count = 0 & fetch_state = IDLE
       & port_count = 0 & engine_state = ENGINE_IDLE & !fill_valid
       & filler_count = 0 & tlb_fill_count = 0 & !invalidate_valid
       & snoops_taken = stores_made;
end;

-- Keeps a finished state from being reported as stuck.
rule "finished"
  quiet()
==>
begin
endrule;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset start_layout : layout_t do
  startstate "reset"
  begin
    layout := start_layout;

    fetch_state := IDLE;
    undefine fetch_position;
    undefine fetch_start;
    undefine queue;
    queue_count := 0;
    for page : page_t do
      line_valid[page] := false;
      undefine line_data[page];
      for copy : copy_t do
        tag_parity_error[page][copy] := false;
      endfor;
      tlb_valid[page]   := false;
      tlb_stale[page]   := false;
      tlb_version[page] := 0;
      memory[page]        := 0;
      known_version[page] := 0;
    endfor;
    miss_valid := false;
    undefine miss_page;
    miss_stale := false;
    version    := 0;
    invalidate_valid := false;
    undefine invalidate_page;
    undefine invalidate_version;

    undefine port;
    port_count := 0;
    trace_open := false;
    undefine trace_last;
    invalidates_sent := 0;

    engine_state := ENGINE_IDLE;
    undefine engine_page;
    undefine engine_data;
    undefine engine_read_after;
    fill_valid := false;
    undefine fill_page;
    undefine fill_data;
    undefine fill_read_after;
    injections_left := INJECTIONS;

    stores_made  := 0;
    snoops_taken := 0;
    undefine store_page;

    undefine filler_queue;
    filler_count := 0;
    undefine tlb_fills;
    tlb_fill_count := 0;

    redirects_made := 0;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "valid line holds every snooped store"
  forall page : page_t do
    line_valid[page] -> line_data[page] >= stores_counted(snoops_taken, page)
  endforall;

invariant "one invalidate per snoop"
  invalidates_sent + (invalidate_valid ? 1 : 0) = snoops_taken;

invariant "version counts the snoops"
  version = snoops_taken;

invariant "fill wait has a fill owed"
  fetch_state = WAIT_FILL -> miss_valid;

invariant "micro-TLB wait has a record or fill owed"
  fetch_state = WAIT_TLB
  -> (exists i : 0..PORT_DEPTH-1 do i < port_count & port[i].kind = PAGE_RECORD endexists
      | filler_count > 0 | tlb_fill_count > 0);

liveness "work finishes"
  quiet();
