-- ============================================================================
-- pipeline.m : slice L1 to L4 pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  PAGES          : 2;
  ENTRIES        : 3;
  MACROS         : 2;
  MACRO_SLOTS    : 2;
  SLOTS          : 4;
  REQUESTS       : 5;
  VERSIONS       : 2;

  -- Pages that software remaps and invalidates. The pages are symmetric,
  -- so one is enough, and it halves the run.
  SOFTWARE_PAGES : 1;

  -- A fill turns a matching lookup in L1 or L2 into a hit, and with
  -- FILL_COMPARE_L3 also one that waits in L3
  FILL_COMPARE   : true;
  FILL_COMPARE_L3 : true;

  -- An invalidation makes matching lookups in L1 to L3 miss
  STALE_LOOKUPS  : true;

  -- An entry is not freed while a merge to it is in L3
  FREE_GUARD     : true;

  -- An entry is freed only once its last flit has left the sequencer's
  -- read register for L4, so that a lookup of its page still merges
  FREE_AFTER_READ : true;

  -- L4 write data is bypassed to the sequencer
  WRITE_BYPASS   : true;

  -- Macro choice for a held flit, see the slot allocation below
  WRITE_MACRO_RULE : true;

  -- An entry marked stale while it replays walks again
  STALE_REWALK   : true;

  -- The specification's sequencer: a flit leaves the list only as it enters
  -- L4, a flit that loses L4 is read again, the sequencer never reads the
  -- macro that L4 writes, and no write data is bypassed
  DESIGN_SEQUENCER : false;

type
  page_t         : 0..PAGES-1;
  entry_t        : 0..ENTRIES-1;
  macro_t        : 0..MACROS-1;
  slot_t         : 0..SLOTS-1;
  request_t      : 0..REQUESTS-1;
  count_t        : 0..REQUESTS;
  version_t      : 0..VERSIONS-1;
  free_count_t   : 0..SLOTS;

  request_state_t : enum { R_IDLE, R_PIPE, R_HELD, R_LEFT };

  stage_rec : record
    valid   : boolean;
    request : request_t;
    hit     : boolean;
    version : version_t;
  end;

  replay_rec : record
    valid   : boolean;
    entry   : entry_t;
    request : request_t;
    version : version_t;
  end;

  l4_kind_t : enum { L4_NONE, L4_HIT, L4_WRITE, L4_REPLAY };

  l4_rec : record
    kind    : l4_kind_t;
    request : request_t;
    version : version_t;
    slot    : slot_t;
  end;

  entry_state_t : enum { E_FREE, E_WALK, E_REPLAY };

  entry_rec : record
    state       : entry_state_t;
    page        : page_t;
    stale       : boolean;
    walk_needed : boolean;
    version     : version_t;
    count       : count_t;
    list        : array [request_t] of slot_t;
  end;

  slot_rec : record
    busy       : boolean;
    written    : boolean;
    request    : request_t;
    translated : boolean;
    version    : version_t;
  end;

  walk_state_t : enum { W_IDLE, W_REQUESTED, W_READ };

  walk_rec : record
    state   : walk_state_t;
    stale   : boolean;
    version : version_t;
  end;

  tlb_rec : record
    valid   : boolean;
    version : version_t;
  end;

  walker_input_t   : 0..2*ENTRIES;
  software_input_t : 0..2*SOFTWARE_PAGES;

var
  request_state : array [request_t] of request_state_t;
  request_page  : array [request_t] of page_t;
  next_request  : count_t;

  l1            : stage_rec;
  l2            : stage_rec;
  l3            : stage_rec;
  l4            : l4_rec;
  replay        : replay_rec;

  tlb           : array [page_t] of tlb_rec;
  entry         : array [entry_t] of entry_rec;
  slot          : array [slot_t] of slot_rec;
  walk          : array [entry_t] of walk_rec;

  stall_q       : boolean;
  replay_turn   : boolean;
  l3_waits      : 0..2;

  table_version : array [page_t] of version_t;
  table_live    : array [page_t] of version_t;
  remaps_left   : 0..1;
  inv_left      : 0..1;
  inv_busy      : boolean;
  inv_page      : page_t;
  inv_version   : version_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================
function macro_of(s : slot_t) : macro_t;
begin
  return s / MACRO_SLOTS;
end;

function free_entries() : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots() : free_count_t;
var
  n : free_count_t;
begin
  n := 0;
  for s : slot_t do
    if !slot[s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function live_entry(p : page_t) : boolean;
begin
  return exists e : entry_t do entry[e].state != E_FREE & entry[e].page = p end;
end;

function done() : boolean;
begin
  return next_request = REQUESTS
       & (forall r : request_t do request_state[r] = R_LEFT end)
       & !inv_busy;
end;

procedure clear_stage(var stage : stage_rec);
begin
  stage.valid := false;
  undefine stage.request;
  undefine stage.hit;
  undefine stage.version;
end;

procedure clear_l4();
begin
  l4.kind := L4_NONE;
  undefine l4.request;
  undefine l4.version;
  undefine l4.slot;
end;

-- Data and order are checked as a flit leaves the L4 output register.
procedure leave(r : request_t; v : version_t);
var
  p : page_t;
begin
  p := request_page[r];
  if v < table_live[p] then
    error "request leaves with a translation removed by a completed invalidation";
  end;
  for q : request_t do
    if q < r & (request_state[q] = R_PIPE | request_state[q] = R_HELD)
       & request_page[q] = p then
      error "request of one page passes an earlier one";
    end;
  end;
  request_state[r] := R_LEFT;
  undefine request_page[r];
end;

procedure release_slot(s : slot_t);
begin
  slot[s].busy := false;
  undefine slot[s].written;
  undefine slot[s].request;
  undefine slot[s].translated;
  undefine slot[s].version;
end;

procedure pop_list(e : entry_t);
begin
  for i : request_t do
    if i + 1 < entry[e].count then
      entry[e].list[i] := entry[e].list[i + 1];
    end;
  end;
  undefine entry[e].list[entry[e].count - 1];
  entry[e].count := entry[e].count - 1;
end;

procedure mark_stale_lookup(var stage : stage_rec; p : page_t);
begin
  if stage.valid then
    cover "invalidation makes a hit in L1 to L3 miss" request_page[stage.request] = p & stage.hit;
    if request_page[stage.request] = p & stage.hit then
      stage.hit := false;
      undefine stage.version;
    end;
  end;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================
-- Every input of one cycle is chosen at once: a fabric request (page, or
-- none), a walker step (read or return for an entry, or none) and a
-- software step (remap or invalidate a page, or none).
ruleset arrive : 0..PAGES; walker : walker_input_t; software : software_input_t do
  rule "cycle"
    (arrive = PAGES | next_request < REQUESTS)
    & (software = 0 | (software <= SOFTWARE_PAGES & remaps_left > 0 & !inv_busy)
                    | (software > SOFTWARE_PAGES & inv_left > 0 & !inv_busy))
  ==>
  var
    write_slot       : slot_t;
    write_active     : boolean;
    seq_entry        : entry_t;
    seq_wants        : boolean;
    seq_reads        : boolean;
    old_tlb          : array [page_t] of tlb_rec;
    seq_granted      : boolean;
    seq_macro        : macro_t;
    seq_reads_macro  : boolean;
    head             : slot_t;
    r                : request_t;
    l3_proceeds      : boolean;
    l3_wants         : boolean;
    l3_granted       : boolean;
    merge_entry      : entry_t;
    merges           : boolean;
    emptied          : boolean;
    popped           : boolean;
    pop_entry        : entry_t;
    chosen_entry     : entry_t;
    chosen_slot      : slot_t;
    found            : boolean;
    next_l4          : l4_rec;
    fill             : boolean;
    fill_entry       : entry_t;
    port_busy        : boolean;
    old_free_entries : 0..ENTRIES;
    old_free_slots   : free_count_t;
    p                : page_t;
    v                : version_t;
  begin
    old_tlb := tlb;
    merges := false;
    old_free_entries := free_entries();
    old_free_slots := free_slots();
    next_l4.kind := L4_NONE;

    ---------------------------------------------------------------- L4 output
    write_active := false;
    switch l4.kind
    case L4_HIT, L4_REPLAY:
      leave(l4.request, l4.version);
    case L4_WRITE:
      if !slot[l4.slot].busy | slot[l4.slot].written then
        error "held flit written to a slot that is not reserved";
      end;
      slot[l4.slot].written := true;
      write_slot := l4.slot;
      write_active := true;
    else
    end;

    ---------------------------------------------------------------- sequencer request
    seq_wants := replay.valid;

    ---------------------------------------------------------------- L3 request
    l3_wants := l3.valid & !stall_q;

    ---------------------------------------------------------------- L4 arbitration
    if seq_wants & l3_wants then
      seq_granted := replay_turn;
      l3_granted := !replay_turn;
      replay_turn := !replay_turn;
    else
      seq_granted := seq_wants;
      l3_granted := l3_wants;
      if seq_wants then
        replay_turn := false;
      end;
      if l3_wants then
        replay_turn := true;
      end;
    end;

    cover "L3 loses L4 to a replay" l3_wants & !l3_granted;
    cover "L3 held by the registered stall flag" l3.valid & stall_q;
    if l3_wants & !l3_granted then
      if l3_waits < 2 then
        l3_waits := l3_waits + 1;
      end;
    else
      l3_waits := 0;
    end;

    ---------------------------------------------------------------- replay into L4
    popped := false;
    if seq_granted then
      next_l4.kind := L4_REPLAY;
      next_l4.request := replay.request;
      next_l4.version := replay.version;
      if DESIGN_SEQUENCER then
        pop_entry := replay.entry;
        popped := true;
        head := entry[pop_entry].list[0];
        request_state[slot[head].request] := R_PIPE;
        release_slot(head);
        pop_list(pop_entry);
      end;
    end;
    if DESIGN_SEQUENCER | seq_granted then
      replay.valid := false;
      undefine replay.entry;
      undefine replay.request;
      undefine replay.version;
    end;

    ---------------------------------------------------------------- sequencer read
    -- The sequencer reads the head slot of the first replaying entry into
    -- its read register, one cycle ahead of L4.
    seq_reads_macro := false;
    seq_reads := false;
    if !replay.valid then
      for e : entry_t do
        if !seq_reads & entry[e].state = E_REPLAY & entry[e].count > 0 then
          seq_reads := true;
          seq_entry := e;
        end;
      end;
    end;

    -- The sequencer skips a cycle in which L4 writes the macro that holds
    -- its head slot, because each macro has a single port.
    if (WRITE_MACRO_RULE | DESIGN_SEQUENCER) & seq_reads & write_active then
      head := entry[seq_entry].list[0];
      cover "L4 writes the slot that the sequencer reads next" head = write_slot;
      if (head != write_slot | DESIGN_SEQUENCER) & macro_of(head) = macro_of(write_slot) then
        seq_reads := false;
        cover "sequencer skips a cycle for an L4 write to its macro" true;
      end;
    end;

    if seq_reads then
      head := entry[seq_entry].list[0];
      r := slot[head].request;
      if write_active & head = write_slot then
        if !WRITE_BYPASS then
          error "sequencer reads a slot on the edge on which it is written";
        end;
      else
        if !slot[head].written then
          error "sequencer reads a slot that holds no flit";
        end;
        seq_reads_macro := true;
        seq_macro := macro_of(head);
        if write_active & macro_of(write_slot) = seq_macro then
          error "write and read in one buffer macro in one cycle";
        end;
      end;

      replay.valid := true;
      replay.entry := seq_entry;
      replay.request := r;
      if slot[head].translated & !entry[seq_entry].stale then
        replay.version := slot[head].version;
      else
        replay.version := entry[seq_entry].version;
      end;

      if !DESIGN_SEQUENCER then
        request_state[r] := R_PIPE;
        release_slot(head);
        pop_list(seq_entry);
        pop_entry := seq_entry;
        popped := true;
      end;
    end;
    emptied := false;
    if popped then
      emptied := entry[pop_entry].count = 0;
    end;

    ---------------------------------------------------------------- L3 decision
    l3_proceeds := l3_granted;
    if l3_granted then
      r := l3.request;
      p := request_page[r];

      merges := false;
      for e : entry_t do
        if entry[e].state != E_FREE & entry[e].page = p then
          merges := true;
          merge_entry := e;
        end;
      end;

      if !merges & l3.hit then
        next_l4.kind := L4_HIT;
        next_l4.request := r;
        next_l4.version := l3.version;
      else
        -- The slot comes from the macro that the sequencer does not read in
        -- this cycle. WRITE_MACRO_RULE also keeps it off the macro of the
        -- slot that the sequencer reads next, because the write happens in
        -- the following cycle.
        found := false;
        for s : slot_t do
          if !found & !slot[s].busy then
            if !(seq_reads_macro & macro_of(s) = seq_macro) then
              found := true;
              chosen_slot := s;
            end;
          end;
        end;
        if !found then
          for s : slot_t do
            if !found & !slot[s].busy then
              found := true;
              chosen_slot := s;
            end;
          end;
          cover "held flit written to the read macro, the other full" found;
        end;
        if !found then
          error "held flit with no free buffer slot";
        end;

        slot[chosen_slot].busy := true;
        slot[chosen_slot].written := false;
        slot[chosen_slot].request := r;
        slot[chosen_slot].translated := l3.hit;
        if l3.hit then
          slot[chosen_slot].version := l3.version;
        end;

        if merges then
          chosen_entry := merge_entry;
        else
          found := false;
          for e : entry_t do
            if !found & entry[e].state = E_FREE then
              found := true;
              chosen_entry := e;
            end;
          end;
          if !found then
            error "miss with no free tracker entry";
          end;
          if old_tlb[p].valid then
            error "L3 starts a walk for a page that the TLB holds";
          end;
          entry[chosen_entry].state := E_WALK;
          entry[chosen_entry].page := p;
          entry[chosen_entry].stale := false;
          entry[chosen_entry].walk_needed := true;
          entry[chosen_entry].count := 0;
        end;
        entry[chosen_entry].list[entry[chosen_entry].count] := chosen_slot;
        entry[chosen_entry].count := entry[chosen_entry].count + 1;

        request_state[r] := R_HELD;
        next_l4.kind := L4_WRITE;
        next_l4.request := r;
        next_l4.slot := chosen_slot;
        if l3.hit then
          next_l4.version := l3.version;
        end;
      end;
    end;

    ---------------------------------------------------------------- entry release
    -- An entry with an empty list is freed when its last flit is read, or
    -- with FREE_AFTER_READ when that flit moves on to L4. FREE_GUARD keeps
    -- it when the lookup in L3 merges to it in the same cycle.
    for e : entry_t do
      if entry[e].state = E_REPLAY & entry[e].count = 0
         & (FREE_AFTER_READ -> !(replay.valid & replay.entry = e))
         & (FREE_AFTER_READ | (emptied & pop_entry = e))
         & !(FREE_GUARD & l3_proceeds & merges & merge_entry = e) then
        entry[e].state := E_FREE;
        undefine entry[e].page;
        undefine entry[e].stale;
        undefine entry[e].walk_needed;
        undefine entry[e].version;
        undefine entry[e].list;
        entry[e].count := 0;
      end;
    end;

    ---------------------------------------------------------------- walker
    fill := false;
    if walker > 0 & walker <= ENTRIES then
      if walk[walker - 1].state = W_REQUESTED then
        walk[walker - 1].state := W_READ;
        walk[walker - 1].version := table_version[entry[walker - 1].page];
      end;
    elsif walker > ENTRIES then
      fill_entry := walker - ENTRIES - 1;
      if walk[fill_entry].state = W_READ then
        if entry[fill_entry].state != E_WALK then
          error "walk result for an entry that is not walking";
        end;
        if walk[fill_entry].stale then
          entry[fill_entry].walk_needed := true;
        else
          fill := true;
          p := entry[fill_entry].page;
          v := walk[fill_entry].version;
          tlb[p].valid := true;
          tlb[p].version := v;
          entry[fill_entry].state := E_REPLAY;
          entry[fill_entry].version := v;
        end;
        walk[fill_entry].state := W_IDLE;
        undefine walk[fill_entry].stale;
        undefine walk[fill_entry].version;
      end;
    end;

    for e : entry_t do
      if entry[e].state = E_WALK & entry[e].walk_needed & walk[e].state = W_IDLE then
        walk[e].state := W_REQUESTED;
        walk[e].stale := false;
        entry[e].walk_needed := false;
      end;
    end;

    ---------------------------------------------------------------- fill compare
    if fill & FILL_COMPARE then
      if l1.valid then
        if request_page[l1.request] = p then
          l1.hit := true;
          l1.version := v;
        end;
      end;
      if l2.valid then
        if request_page[l2.request] = p then
          l2.hit := true;
          l2.version := v;
        end;
      end;
    end;
    if fill & FILL_COMPARE_L3 & !l3_proceeds then
      if l3.valid then
        if request_page[l3.request] = p then
          cover "fill turns a miss waiting in L3 into a hit" !l3.hit;
          l3.hit := true;
          l3.version := v;
        end;
      end;
    end;

    ---------------------------------------------------------------- pipeline advance
    port_busy := fill | software > SOFTWARE_PAGES;
    if l3_proceeds | !l3.valid then
      l3 := l2;
      if l1.valid then
        l2 := l1;
        if !(FILL_COMPARE & fill & request_page[l1.request] = p) then
          l2.hit := old_tlb[request_page[l1.request]].valid;
          if l2.hit then
            l2.version := old_tlb[request_page[l1.request]].version;
          else
            undefine l2.version;
          end;
        end;
      else
        clear_stage(l2);
      end;
      clear_stage(l1);
      if arrive < PAGES & !port_busy then
        l1.valid := true;
        l1.request := next_request;
        l1.hit := false;
        request_state[next_request] := R_PIPE;
        request_page[next_request] := arrive;
        next_request := next_request + 1;
      end;
    end;

    l4 := next_l4;

    ---------------------------------------------------------------- software
    if software > 0 & software <= SOFTWARE_PAGES then
      p := software - 1;
      if table_version[p] < VERSIONS - 1 then
        table_version[p] := table_version[p] + 1;
      end;
      remaps_left := 0;
    elsif software > SOFTWARE_PAGES then
      p := software - SOFTWARE_PAGES - 1;
      inv_left := 0;
      inv_busy := true;
      inv_page := p;
      inv_version := table_version[p];
      tlb[p].valid := false;
      undefine tlb[p].version;
      if STALE_LOOKUPS then
        mark_stale_lookup(l1, p);
        mark_stale_lookup(l2, p);
        mark_stale_lookup(l3, p);
      end;
      for e : entry_t do
        if entry[e].state != E_FREE & entry[e].page = p then
          entry[e].stale := true;
          if walk[e].state != W_IDLE then
            walk[e].stale := true;
          end;
          cover "invalidation marks an entry holding translated flits"
            exists i : request_t do i < entry[e].count & slot[entry[e].list[i]].translated end;
          if STALE_REWALK & entry[e].state = E_REPLAY then
            cover "invalidation sends a replaying entry back to walk" true;
            if DESIGN_SEQUENCER & replay.valid then
              if replay.entry = e then
                replay.valid := false;
                undefine replay.entry;
                undefine replay.request;
                undefine replay.version;
              end;
            end;
            entry[e].state := E_WALK;
            entry[e].walk_needed := true;
            undefine entry[e].version;
          end;
        end;
      end;
    elsif inv_busy then
      -- Done once no flit of the page is in the replay register or L4
      if !((l4.kind = L4_HIT | l4.kind = L4_REPLAY) & request_page[l4.request] = inv_page)
         & !(replay.valid & request_page[replay.request] = inv_page) then
        table_live[inv_page] := inv_version;
        inv_busy := false;
        undefine inv_page;
        undefine inv_version;
      end;
    end;

    ---------------------------------------------------------------- registered stall flags
    -- Taken from the counts at the start of this cycle, so one entry and
    -- one slot stay in reserve for the allocation that the flag misses.
    stall_q := old_free_entries < 2 | old_free_slots < 2;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "start"
begin
  for r : request_t do
    request_state[r] := R_IDLE;
    undefine request_page[r];
  end;
  next_request := 0;

  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  clear_l4();
  replay.valid := false;
  undefine replay.entry;
  undefine replay.request;
  undefine replay.version;

  for p : page_t do
    tlb[p].valid := false;
    undefine tlb[p].version;
    table_version[p] := 0;
    table_live[p] := 0;
  end;

  for e : entry_t do
    entry[e].state := E_FREE;
    undefine entry[e].page;
    undefine entry[e].stale;
    undefine entry[e].walk_needed;
    undefine entry[e].version;
    undefine entry[e].list;
    entry[e].count := 0;
    walk[e].state := W_IDLE;
    undefine walk[e].stale;
    undefine walk[e].version;
  end;

  for s : slot_t do
    slot[s].busy := false;
    undefine slot[s].written;
    undefine slot[s].request;
    undefine slot[s].translated;
    undefine slot[s].version;
  end;

  stall_q := false;
  replay_turn := false;
  l3_waits := 0;
  remaps_left := 1;
  inv_left := 1;
  inv_busy := false;
  undefine inv_page;
  undefine inv_version;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "one live entry per page"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & entry[e1].state != E_FREE & entry[e2].state != E_FREE)
    -> entry[e1].page != entry[e2].page
  end end;

invariant "one walk per page"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & walk[e1].state != W_IDLE & walk[e2].state != W_IDLE)
    -> entry[e1].page != entry[e2].page
  end end;

invariant "a held request sits in a live entry"
  forall r : request_t do
    request_state[r] = R_HELD ->
      exists e : entry_t do
        entry[e].state != E_FREE &
        exists i : request_t do
          i < entry[e].count & slot[entry[e].list[i]].request = r
        end
      end
  end;

invariant "a hit waits at most one cycle for a replay"
  l3_waits <= 1;

liveness "every request leaves"
  done();
