-- ============================================================================
-- messages.m : miss-tracker message protocol of one slice
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  STREAMS        : 2;
  PAGES          : 2;
  ENTRIES        : 2;
  REQUESTS       : 3;
  VERSIONS       : 2;
  QUEUE_DEPTH    : 1;

  -- ECO revision, and its rule that a hit of a faulted stream waits in L3
  ECO            : true;
  ECO_WAIT       : true;

  -- An entry marked stale while it replays stops and walks again. Without
  -- this, a request accepted after the invalidation completed merges behind
  -- the entry and leaves with the removed translation.
  STALE_REWALK   : true;

  -- A stale entry ignores the translated flags of the flits it holds
  STALE_FLAGS    : true;

type
  stream_t       : 0..STREAMS-1;
  page_t         : 0..PAGES-1;
  entry_t        : 0..ENTRIES-1;
  request_t      : 0..REQUESTS-1;
  count_t        : 0..REQUESTS;
  version_t      : 0..VERSIONS-1;
  queue_count_t  : 0..QUEUE_DEPTH;

  access_t       : enum { NOT_PRESENT, READ_ONLY, READ_WRITE };

  request_state_t : enum { R_IDLE, R_L3, R_HELD, R_LEFT, R_ERROR };

  request_rec : record
    state      : request_state_t;
    stream     : stream_t;
    page       : page_t;
    write      : boolean;
    translated : boolean;
    version    : version_t;
  end;

  entry_state_t : enum { E_FREE, E_WALK, E_REPLAY, E_FAULT };

  entry_rec : record
    state       : entry_state_t;
    stream      : stream_t;
    page        : page_t;
    stale       : boolean;
    walk_needed : boolean;
    version     : version_t;
    fault_bit   : boolean;
    record_sent : boolean;
    count       : count_t;
    list        : array [request_t] of request_t;
  end;

  slot_state_t : enum { W_IDLE, W_REQUESTED, W_READ };

  slot_rec : record
    state   : slot_state_t;
    stale   : boolean;
    version : version_t;
    access  : access_t;
  end;

  tlb_rec : record
    valid   : boolean;
    version : version_t;
  end;

  table_rec : record
    version : version_t;
    access  : array [version_t] of access_t;
    live    : version_t;
  end;

  command_t : enum { C_NONE, C_RESUME, C_ABORT };

var
  request      : array [request_t] of request_rec;
  next_request : count_t;
  entry        : array [entry_t] of entry_rec;
  slot         : array [entry_t] of slot_rec;
  tlb          : array [stream_t] of array [page_t] of tlb_rec;
  table        : array [stream_t] of array [page_t] of table_rec;
  l3           : request_t;
  l3_valid     : boolean;

  queue        : array [queue_count_t] of entry_t;
  queue_count  : queue_count_t;

  command      : command_t;
  command_entry : entry_t;

  remaps_left  : 0..1;
  inv_left     : 0..1;
  inv_busy     : boolean;
  inv_stream   : stream_t;
  inv_page     : page_t;
  inv_version  : version_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================
function allows(a : access_t; write : boolean) : boolean;
begin
  if write then
    return a = READ_WRITE;
  else
    return a != NOT_PRESENT;
  end;
end;

function tlb_hit(s : stream_t; p : page_t; write : boolean) : boolean;
begin
  return tlb[s][p].valid & allows(table[s][p].access[tlb[s][p].version], write);
end;

function live_entry(s : stream_t; p : page_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].state != E_FREE & entry[e].stream = s & entry[e].page = p
  end;
end;

function stream_faulted(s : stream_t) : boolean;
begin
  return exists e : entry_t do
    entry[e].state != E_FREE & entry[e].stream = s & entry[e].fault_bit
  end;
end;

function done() : boolean;
begin
  return next_request = REQUESTS & !l3_valid
       & (forall r : request_t do request[r].state = R_LEFT | request[r].state = R_ERROR end)
       & (forall e : entry_t do entry[e].state = E_FREE end)
       & (forall e : entry_t do slot[e].state = W_IDLE end)
       & queue_count = 0 & command = C_NONE & !inv_busy;
end;

-- ============================================================================
-- Leaving the slice
-- ============================================================================
-- Data and order are checked here, at the moment a request leaves.
procedure leave(r : request_t; v : version_t);
var
  s : stream_t;
  p : page_t;
begin
  s := request[r].stream;
  p := request[r].page;

  if v < table[s][p].live then
    error "request leaves with a translation removed by a completed invalidation";
  end;
  if !allows(table[s][p].access[v], request[r].write) then
    error "request leaves with a translation that does not allow its access";
  end;
  for q : request_t do
    if q < r & (request[q].state = R_L3 | request[q].state = R_HELD)
       & request[q].stream = s & request[q].page = p then
      error "request of one stream and page passes an earlier one";
    end;
  end;

  request[r].state := R_LEFT;
  undefine request[r].stream;
  undefine request[r].page;
  undefine request[r].write;
  undefine request[r].translated;
  undefine request[r].version;
end;

procedure fail_request(r : request_t);
var
  s : stream_t;
  p : page_t;
begin
  s := request[r].stream;
  p := request[r].page;
  for q : request_t do
    if q < r & (request[q].state = R_L3 | request[q].state = R_HELD)
       & request[q].stream = s & request[q].page = p then
      error "error response of one stream and page passes an earlier request";
    end;
  end;

  request[r].state := R_ERROR;
  undefine request[r].stream;
  undefine request[r].page;
  undefine request[r].write;
  undefine request[r].translated;
  undefine request[r].version;
end;

-- ============================================================================
-- Entry list and release
-- ============================================================================
procedure pop_head(e : entry_t);
begin
  for i : request_t do
    if i + 1 < entry[e].count then
      entry[e].list[i] := entry[e].list[i + 1];
    end;
  end;
  undefine entry[e].list[entry[e].count - 1];
  entry[e].count := entry[e].count - 1;
end;

-- The fault bit clears with the last held flit, and the entry is freed then.
procedure release(e : entry_t);
begin
  entry[e].state := E_FREE;
  undefine entry[e].stream;
  undefine entry[e].page;
  undefine entry[e].stale;
  undefine entry[e].walk_needed;
  undefine entry[e].version;
  undefine entry[e].fault_bit;
  undefine entry[e].record_sent;
  undefine entry[e].list;
  entry[e].count := 0;
end;

procedure enter_fault(e : entry_t);
begin
  entry[e].state := E_FAULT;
  entry[e].fault_bit := true;
  entry[e].record_sent := false;
  undefine entry[e].version;
end;

-- ============================================================================
-- Fabric and L3 decision
-- ============================================================================
ruleset s : stream_t; p : page_t; w : boolean do
  rule "request arrives in L3"
    next_request < REQUESTS & !l3_valid
  ==>
  begin
    request[next_request].state := R_L3;
    request[next_request].stream := s;
    request[next_request].page := p;
    request[next_request].write := w;
    l3 := next_request;
    l3_valid := true;
    next_request := next_request + 1;
  end;
end;

rule "L3 merges behind a live entry"
  l3_valid & live_entry(request[l3].stream, request[l3].page)
==>
var
  s : stream_t;
  p : page_t;
begin
  s := request[l3].stream;
  p := request[l3].page;
  for e : entry_t do
    if entry[e].state != E_FREE & entry[e].stream = s & entry[e].page = p then
      entry[e].list[entry[e].count] := l3;
      entry[e].count := entry[e].count + 1;
    end;
  end;

  request[l3].state := R_HELD;
  request[l3].translated := tlb_hit(s, p, request[l3].write);
  if request[l3].translated then
    request[l3].version := tlb[s][p].version;
  end;
  l3_valid := false;
  undefine l3;
end;

rule "L3 issues a hit"
  l3_valid & !live_entry(request[l3].stream, request[l3].page)
  & tlb_hit(request[l3].stream, request[l3].page, request[l3].write)
  & !(ECO_WAIT & stream_faulted(request[l3].stream))
==>
begin
  for e : entry_t do
    for i : request_t do
      if ECO & entry[e].state = E_FAULT & i < entry[e].count then
        if request[entry[e].list[i]].stream = request[l3].stream then
          error "hit passes a faulted request of its stream";
        end;
      end;
    end;
  end;
  leave(l3, tlb[request[l3].stream][request[l3].page].version);
  l3_valid := false;
  undefine l3;
end;

rule "L3 allocates an entry"
  l3_valid & !live_entry(request[l3].stream, request[l3].page)
  & !tlb_hit(request[l3].stream, request[l3].page, request[l3].write)
  & (exists e : entry_t do entry[e].state = E_FREE end)
==>
var
  chosen : entry_t;
begin
  for e : entry_t do
    if entry[e].state = E_FREE then
      chosen := e;
    end;
  end;

  entry[chosen].state := E_WALK;
  entry[chosen].stream := request[l3].stream;
  entry[chosen].page := request[l3].page;
  entry[chosen].stale := false;
  entry[chosen].walk_needed := true;
  entry[chosen].fault_bit := false;
  entry[chosen].record_sent := false;
  entry[chosen].list[0] := l3;
  entry[chosen].count := 1;

  request[l3].state := R_HELD;
  request[l3].translated := false;
  l3_valid := false;
  undefine l3;
end;

-- ============================================================================
-- Walk request, page table read and walk result
-- ============================================================================
ruleset e : entry_t do
  rule "walk request"
    entry[e].state = E_WALK & entry[e].walk_needed
  ==>
  begin
    if slot[e].state != W_IDLE then
      error "walk request for a busy walk slot";
    end;
    slot[e].state := W_REQUESTED;
    slot[e].stale := false;
    entry[e].walk_needed := false;
  end;

  rule "walker reads the page table"
    slot[e].state = W_REQUESTED
  ==>
  begin
    slot[e].state := W_READ;
    slot[e].version := table[entry[e].stream][entry[e].page].version;
    slot[e].access := table[entry[e].stream][entry[e].page].access[slot[e].version];
  end;

  rule "walk result"
    slot[e].state = W_READ
  ==>
  var
    s : stream_t;
    p : page_t;
  begin
    if entry[e].state != E_WALK | entry[e].walk_needed then
      error "walk result for an entry that is not walking";
    end;
    s := entry[e].stream;
    p := entry[e].page;

    if slot[e].stale then
      entry[e].walk_needed := true;
    elsif slot[e].access = NOT_PRESENT then
      enter_fault(e);
    else
      tlb[s][p].valid := true;
      tlb[s][p].version := slot[e].version;
      entry[e].state := E_REPLAY;
      entry[e].version := slot[e].version;
    end;

    slot[e].state := W_IDLE;
    undefine slot[e].stale;
    undefine slot[e].version;
    undefine slot[e].access;
  end;

-- ============================================================================
-- Replay
-- ============================================================================
  rule "replay head flit"
    entry[e].state = E_REPLAY & entry[e].count > 0
  ==>
  var
    r : request_t;
  begin
    r := entry[e].list[0];
    if request[r].translated & !(STALE_FLAGS & entry[e].stale) then
      leave(r, request[r].version);
      pop_head(e);
    elsif allows(table[entry[e].stream][entry[e].page].access[entry[e].version], request[r].write) then
      leave(r, entry[e].version);
      pop_head(e);
    else
      cover "write merged behind a read miss faults at replay"
        request[r].write & table[entry[e].stream][entry[e].page].access[entry[e].version] = READ_ONLY
        & !entry[e].stale;
      enter_fault(e);
    end;

    if entry[e].count = 0 then
      release(e);
    end;
  end;

-- ============================================================================
-- Fault record, resume and abort
-- ============================================================================
  rule "fault record"
    entry[e].state = E_FAULT & !entry[e].record_sent & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count] := e;
    queue_count := queue_count + 1;
    entry[e].record_sent := true;
  end;

  rule "slice takes resume"
    command = C_RESUME & command_entry = e
  ==>
  begin
    if entry[e].state != E_FAULT then
      error "resume for an entry that is not faulted";
    end;
    cover "resume while a hit of the same stream waits in L3"
      l3_valid & request[l3].stream = entry[e].stream & request[l3].page != entry[e].page
      & tlb_hit(request[l3].stream, request[l3].page, request[l3].write);
    entry[e].state := E_WALK;
    entry[e].walk_needed := true;
    entry[e].record_sent := false;
    command := C_NONE;
    undefine command_entry;
  end;

  rule "slice takes abort"
    command = C_ABORT & command_entry = e
  ==>
  var
    r : request_t;
  begin
    if entry[e].state != E_FAULT then
      error "abort for an entry that is not faulted";
    end;
    while entry[e].count > 0 do
      r := entry[e].list[0];
      if request[r].translated & !(STALE_FLAGS & entry[e].stale) then
        leave(r, request[r].version);
      else
        fail_request(r);
      end;
      pop_head(e);
    end;
    release(e);
    command := C_NONE;
    undefine command_entry;
  end;
end;

-- ============================================================================
-- Software
-- ============================================================================
ruleset abort : boolean do
  rule "software pops a record and answers it"
    queue_count > 0 & command = C_NONE
  ==>
  begin
    command_entry := queue[0];
    if abort then
      command := C_ABORT;
    else
      command := C_RESUME;
    end;
    for i : queue_count_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;
end;

ruleset s : stream_t; p : page_t; a : access_t do
  rule "software remaps a page"
    remaps_left > 0 & !inv_busy & table[s][p].version < VERSIONS - 1
    & a != table[s][p].access[table[s][p].version]
  ==>
  begin
    table[s][p].version := table[s][p].version + 1;
    table[s][p].access[table[s][p].version] := a;
    remaps_left := remaps_left - 1;
  end;
end;

-- Start marks the slice at once. Done is a separate step, so that lookups,
-- walks and replays interleave with the running invalidation.
ruleset s : stream_t; p : page_t do
  rule "invalidation starts"
    inv_left > 0 & !inv_busy
  ==>
  begin
    inv_left := inv_left - 1;
    inv_busy := true;
    inv_stream := s;
    inv_page := p;
    inv_version := table[s][p].version;

    tlb[s][p].valid := false;
    undefine tlb[s][p].version;
    for e : entry_t do
      if entry[e].state != E_FREE & entry[e].stream = s & entry[e].page = p then
        cover "invalidation marks an entry holding translated flits"
          exists i : request_t do i < entry[e].count & request[entry[e].list[i]].translated end;
        entry[e].stale := true;
        if slot[e].state != W_IDLE then
          slot[e].stale := true;
        end;
        if STALE_REWALK & entry[e].state = E_REPLAY then
          entry[e].state := E_WALK;
          entry[e].walk_needed := true;
          undefine entry[e].version;
        end;
      end;
    end;
  end;
end;

rule "invalidation done"
  inv_busy
==>
begin
  table[inv_stream][inv_page].live := inv_version;
  inv_busy := false;
  undefine inv_stream;
  undefine inv_page;
  undefine inv_version;
end;

rule "quiescent"
  done()
==>
begin
end;

-- ============================================================================
-- Start states
-- ============================================================================
startstate "start"
  begin
    for r : request_t do
      request[r].state := R_IDLE;
      undefine request[r].stream;
      undefine request[r].page;
      undefine request[r].write;
      undefine request[r].translated;
      undefine request[r].version;
    end;
    next_request := 0;
    undefine l3;
    l3_valid := false;

    for e : entry_t do
      release(e);
      slot[e].state := W_IDLE;
      undefine slot[e].stale;
      undefine slot[e].version;
      undefine slot[e].access;
    end;

    for s : stream_t do
      for p : page_t do
        table[s][p].version := 0;
        table[s][p].live := 0;
        undefine table[s][p].access;
      end;
    end;
    table[0][0].access[0] := READ_ONLY;
    table[0][1].access[0] := READ_WRITE;
    table[1][0].access[0] := NOT_PRESENT;
    table[1][1].access[0] := READ_WRITE;

    for s : stream_t do
      for p : page_t do
        tlb[s][p].valid := false;
        undefine tlb[s][p].version;
      end;
    end;

    undefine queue;
    queue_count := 0;
    command := C_NONE;
    undefine command_entry;

    remaps_left := 1;
    inv_left := 1;
    inv_busy := false;
    undefine inv_stream;
    undefine inv_page;
    undefine inv_version;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one live entry per stream and page"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & entry[e1].state != E_FREE & entry[e2].state != E_FREE)
    -> !(entry[e1].stream = entry[e2].stream & entry[e1].page = entry[e2].page)
  end end;

invariant "one walk per stream and page"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & slot[e1].state != W_IDLE & slot[e2].state != W_IDLE)
    -> !(entry[e1].stream = entry[e2].stream & entry[e1].page = entry[e2].page)
  end end;

invariant "a live entry holds flits"
  forall e : entry_t do
    entry[e].state != E_FREE -> entry[e].count > 0
  end;

invariant "a walk slot belongs to a walking entry"
  forall e : entry_t do
    slot[e].state != W_IDLE -> (entry[e].state = E_WALK & !entry[e].walk_needed)
  end;
