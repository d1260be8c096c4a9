-- -----------------------------------------------------------------------------
-- refill.m : miss slots, flush, refetch and the preload walker's fill
-- -----------------------------------------------------------------------------
--
-- Two ports with one queue entry each, two lines in one set of two ways, two
-- miss slots sharing one fill buffer, one data parity fault, one store and
-- one walk.  Way 1 is locked and is the walker's descriptor way, so a miss
-- always chooses way 0.  The walker's line starts valid in way 0, where a
-- miss fetched it, or in way 1 after an earlier walk, or the other line
-- starts in way 1 from the walk of an older descriptor.
--
-- A lookup reads tags, valid bits and data in one rule and reaches the
-- refill engine in a later one.  Installs in between are recorded in the
-- lookup, as the tag pipe's checks up to the refill intake do.  A store and
-- its snoop take effect in one rule.  Data carries only whether a store to
-- its line came after it was read.
--
-- Left out: edge timing, and with it the hand-off of the install checks
-- from the tag pipe to the refill engine, the order of the miss queue (any
-- queued slot may take the buffer), the second pipe, tag parity, WINDOW,
-- INVALIDATE, LOCK writes, ENABLE, AXI error responses and more than one
-- descriptor line.  A slot stays Recent until no lookup that read the tags
-- before its install is still in flight, which stands for the 7 cycles.

const
  PORT_COUNT:   2;
  SLOT_COUNT:   2;
  WAY_COUNT:    2;
  UNLOCKED_WAY: 0;
  LOCKED_WAY:   1;

  -- Rules of the RTL as frozen, kept so that their counterexamples can be
  -- run again.  The first frees a queued refetch whose last waiting bit a
  -- flush clears.  The second cancels a walker fill's clear of its line's
  -- other way when a later miss reserves that way, instead of when an
  -- install writes it.
  FLUSH_FREES_REFETCH:       false;
  RESERVATION_CANCELS_CLEAR: false;

  -- Under the second rule the line in two ways is found first.  Turning
  -- this check off lets the run go on to the install that the clear
  -- removes.
  CHECK_TWO_WAYS: true;

  -- The RTL ends the check of a refetch's or walker fill's own install
  -- against later installs at tag pipe stage 5, and only the clears are
  -- checked after it.  This runs that split instead of the rule of the
  -- specification, which checks every install before the fill's own.
  INSTALL_CHECK_AT_STAGE_5: false;

type
  Port: scalarset(PORT_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Way:  0..WAY_COUNT-1;
  Line: enum { WALKED, OTHER };

  Outcome: enum {
    OUT_HIT,       -- port lookup, group read from way
    OUT_MISS,      -- port lookup, victim in way
    OUT_REFETCH,   -- port lookup, data parity error in way
    OUT_DONE,      -- walker line already in the locked way
    OUT_WALK       -- walker fill of the locked way, clearing way if kill
  };

  -- a lookup between its tag read and the refill intake
  Lookup: record
    outcome:   Outcome;
    way:       Way;
    kill:      boolean;
    old:       boolean;
    stale:     boolean;
    early:     boolean;
    installed: array [Way] of boolean;
    passed:    boolean;
    allocate:  boolean;
  end;

  EntryState: enum {
    ENTRY_FREE,
    ENTRY_UNISSUED,
    ENTRY_LOOKUP,
    ENTRY_WAIT,
    ENTRY_READY
  };

  QueueEntry: record
    state:  EntryState;
    line:   Line;
    lookup: Lookup;
    slot:   Slot;
    old:    boolean;
  end;

  WalkerState: enum {
    WALKER_IDLE,
    WALKER_ISSUE,
    WALKER_LOOKUP,
    WALKER_WAIT
  };

  Walker: record
    state:  WalkerState;
    lookup: Lookup;
    slot:   Slot;
  end;

  SlotState: enum {
    SLOT_FREE,
    SLOT_QUEUED,
    SLOT_ISSUE,
    SLOT_READ,
    SLOT_READY,
    SLOT_OFFERED,
    SLOT_SERVICE,
    SLOT_COMMITTED,
    SLOT_RECENT
  };

  Kind: enum { KIND_NORMAL, KIND_REFETCH, KIND_WALKER };

  MissSlot: record
    state:      SlotState;
    line:       Line;
    kind:       Kind;
    way:        Way;
    install_ok: boolean;
    kill:       boolean;
    kill_way:   Way;
    waiters:    array [Port] of boolean;
    stale:      boolean;
    old:        boolean;
  end;

  CacheWay: record
    valid: boolean;
    line:  Line;
    old:   boolean;
    bad:   boolean;
  end;

var
  entries:     array [Port] of QueueEntry;
  walker:      Walker;
  walks_left:  0..1;
  slots:       array [Slot] of MissSlot;
  read_old:    boolean;
  cache:       array [Way] of CacheWay;
  faults_left: 0..1;
  stores_left: 0..1;
  locked_held: boolean;
  quiet:       boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure start_lookup(var lookup: Lookup);
begin
  lookup.kill := false;
  lookup.stale := false;
  lookup.early := false;
  lookup.passed := false;
  for w: Way do
    lookup.installed[w] := false;
  endfor;
end;

procedure clear_entry(var entry: QueueEntry);
begin
  entry.state := ENTRY_FREE;
  undefine entry.line;
  undefine entry.lookup;
  undefine entry.slot;
  undefine entry.old;
end;

procedure clear_way(w: Way);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].old;
  undefine cache[w].bad;
end;

procedure clear_slot(s: Slot);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].line;
  undefine slots[s].kind;
  undefine slots[s].way;
  undefine slots[s].install_ok;
  undefine slots[s].kill;
  undefine slots[s].kill_way;
  undefine slots[s].stale;
  undefine slots[s].old;
  for p: Port do
    slots[s].waiters[p] := false;
  endfor;
end;

-- a slot that a sequencer has not yet installed holds a reservation
function reserving(s: Slot): boolean;
begin
  return slots[s].state = SLOT_QUEUED | slots[s].state = SLOT_ISSUE
       | slots[s].state = SLOT_READ | slots[s].state = SLOT_READY
       | slots[s].state = SLOT_OFFERED | slots[s].state = SLOT_SERVICE
       | slots[s].state = SLOT_COMMITTED;
end;

function buffer_free(): boolean;
begin
  return forall s: Slot do
    slots[s].state != SLOT_ISSUE & slots[s].state != SLOT_READ
    & slots[s].state != SLOT_READY & slots[s].state != SLOT_OFFERED
    & slots[s].state != SLOT_SERVICE & slots[s].state != SLOT_COMMITTED
  endforall;
end;

-- joins end at the offer to the sequencer
function joinable(s: Slot; l: Line): boolean;
begin
  if slots[s].state != SLOT_QUEUED & slots[s].state != SLOT_ISSUE
     & slots[s].state != SLOT_READ & slots[s].state != SLOT_READY then
    return false;
  endif;
  return slots[s].line = l;
end;

function blocked(s: Slot; l: Line): boolean;
begin
  if slots[s].state != SLOT_OFFERED & slots[s].state != SLOT_SERVICE
     & slots[s].state != SLOT_COMMITTED & slots[s].state != SLOT_RECENT then
    return false;
  endif;
  return slots[s].line = l;
end;

function has_waiters(s: Slot): boolean;
begin
  return exists p: Port do slots[s].waiters[p] endexists;
end;

function early_lookup(l: Line): boolean;
begin
  for p: Port do
    if entries[p].state = ENTRY_LOOKUP then
      if entries[p].line = l & entries[p].lookup.early then
        return true;
      endif;
    endif;
  endfor;
  if walker.state = WALKER_LOOKUP then
    if l = WALKED & walker.lookup.early then
      return true;
    endif;
  endif;
  return false;
end;

function drained(): boolean;
begin
  return (forall p: Port do entries[p].state = ENTRY_FREE endforall)
       & (forall s: Slot do slots[s].state = SLOT_FREE endforall)
       & walker.state = WALKER_IDLE;
end;

procedure free_slot(s: Slot);
begin
  if walker.state = WALKER_WAIT then
    if walker.slot = s then
      walker.state := WALKER_IDLE;
      undefine walker.slot;
    endif;
  endif;
  clear_slot(s);
end;

-- a new reservation takes the way from every older fill of it that has not
-- been committed
procedure reserve(s: Slot; l: Line; kind: Kind; w: Way; install: boolean;
                  kill: boolean; kill_way: Way);
begin
  if install then
    for t: Slot do
      if reserving(t) then
        if slots[t].way = w & slots[t].state != SLOT_COMMITTED then
          slots[t].install_ok := false;
        endif;
        if RESERVATION_CANCELS_CLEAR & slots[t].kill then
          if slots[t].kill_way = w then
            slots[t].kill := false;
          endif;
        endif;
      endif;
    endfor;
  endif;

  slots[s].state := SLOT_QUEUED;
  slots[s].line := l;
  slots[s].kind := kind;
  slots[s].way := w;
  slots[s].install_ok := install;
  slots[s].kill := kill;
  if kill then
    slots[s].kill_way := kill_way;
  endif;
  slots[s].stale := false;
end;

procedure join(s: Slot; p: Port);
begin
  slots[s].waiters[p] := true;
  entries[p].state := ENTRY_WAIT;
  entries[p].slot := s;
  undefine entries[p].lookup;
end;

procedure replay(p: Port);
begin
  entries[p].state := ENTRY_UNISSUED;
  undefine entries[p].lookup;
end;

procedure retry_walk();
begin
  walker.state := WALKER_ISSUE;
  undefine walker.lookup;
end;

-- -----------------------------------------------------------------------------
-- Fetch ports
-- -----------------------------------------------------------------------------

ruleset p: Port; l: Line do
  rule "request"
    !quiet & entries[p].state = ENTRY_FREE
  ==>
  begin
    entries[p].state := ENTRY_UNISSUED;
    entries[p].line := l;
  end;
endruleset;

ruleset p: Port do
  rule "lookup"
    entries[p].state = ENTRY_UNISSUED
  ==>
  var
    hit:     boolean;
    hit_way: Way;
  begin
    alias entry: entries[p] do
      hit := false;
      for w: Way do
        if cache[w].valid then
          if cache[w].line = entry.line then
            hit := true;
            hit_way := w;
          endif;
        endif;
      endfor;

      entry.state := ENTRY_LOOKUP;
      start_lookup(entry.lookup);
      if !hit then
        entry.lookup.outcome := OUT_MISS;
        entry.lookup.way := UNLOCKED_WAY;
      elsif cache[hit_way].bad then
        entry.lookup.outcome := OUT_REFETCH;
        entry.lookup.way := hit_way;
      else
        entry.lookup.outcome := OUT_HIT;
        entry.lookup.old := cache[hit_way].old;
      endif;
    endalias;
  end;

  rule "stage 5"
    INSTALL_CHECK_AT_STAGE_5
    & entries[p].state = ENTRY_LOOKUP & entries[p].lookup.outcome = OUT_REFETCH
    & !entries[p].lookup.passed
  ==>
  begin
    alias lookup: entries[p].lookup do
      lookup.passed := true;
      lookup.allocate := !lookup.installed[lookup.way];
    endalias;
  end;

  -- cycle 5 for a hit, refill intake for a miss or a refetch
  rule "lookup ends"
    entries[p].state = ENTRY_LOOKUP
    & ((INSTALL_CHECK_AT_STAGE_5 & entries[p].lookup.outcome = OUT_REFETCH)
       -> entries[p].lookup.passed)
  ==>
  var
    done:   boolean;
    clash:  boolean;
    beside: boolean;
    w:      Way;
  begin
    alias entry: entries[p] do
    alias lookup: entries[p].lookup do
      done := false;
      if lookup.stale then
        replay(p);
        done := true;
      elsif lookup.outcome = OUT_HIT then
        entry.state := ENTRY_READY;
        entry.old := lookup.old;
        undefine entry.lookup;
        done := true;
      endif;

      -- join a slot of the line until it is offered
      for s: Slot do
        if !done & joinable(s, entry.line) then
          join(s, p);
          done := true;
        endif;
      endfor;

      -- a miss is replayed while the line's slot installs or is Recent; a
      -- refetch only when that slot installs the line into another way
      clash := false;
      beside := false;
      for s: Slot do
        if !done & blocked(s, entry.line) then
          if lookup.outcome = OUT_MISS then
            clash := true;
          elsif slots[s].install_ok & slots[s].way != lookup.way then
            clash := true;
          elsif slots[s].state != SLOT_RECENT then
            beside := true;
          endif;
        endif;
      endfor;
      if !done & clash then
        replay(p);
        done := true;
      endif;

      -- take a free slot; a refetch then invalidates its way, unless an
      -- install has written the way since the tag read
      for s: Slot do
        if !done & slots[s].state = SLOT_FREE then
          w := lookup.way;
          if lookup.outcome = OUT_MISS then
            reserve(s, entry.line, KIND_NORMAL, w, true, false, w);
          else
            if INSTALL_CHECK_AT_STAGE_5 then
              reserve(s, entry.line, KIND_REFETCH, w, lookup.allocate, false, w);
            else
              reserve(s, entry.line, KIND_REFETCH, w, !lookup.installed[w], false, w);
            endif;
            if beside then
              cover "refetch takes a slot beside its line's offered slot" true;
            endif;
            if !lookup.installed[w] then
              clear_way(w);
            endif;
          endif;
          join(s, p);
          done := true;
        endif;
      endfor;

      -- every slot busy: the line stays valid and the lookup is replayed
      if !done then
        replay(p);
      endif;
    endalias;
    endalias;
  end;

  rule "deliver"
    entries[p].state = ENTRY_READY
  ==>
  begin
    assert !entries[p].old "delivery older than a snooped store";
    clear_entry(entries[p]);
  end;

  -- cancels the port's lookup, waiting bits and group; a queued slot left
  -- with no waiting bit is freed unless it is a walker fill or a refetch
  rule "flush"
    !quiet & entries[p].state != ENTRY_FREE
  ==>
  begin
    clear_entry(entries[p]);
    for s: Slot do
      if slots[s].waiters[p] then
        slots[s].waiters[p] := false;
        if slots[s].state = SLOT_QUEUED & !has_waiters(s) then
          if slots[s].kind = KIND_NORMAL then
            free_slot(s);
            cover "queued miss freed by a flush" true;
          elsif slots[s].kind = KIND_REFETCH then
            if FLUSH_FREES_REFETCH then
              free_slot(s);
            else
              cover "queued refetch kept through a flush" true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Preload walker
-- -----------------------------------------------------------------------------

rule "walk"
  !quiet & walks_left > 0 & walker.state = WALKER_IDLE
==>
begin
  walks_left := walks_left - 1;
  walker.state := WALKER_ISSUE;
end;

rule "walker lookup"
  walker.state = WALKER_ISSUE
==>
begin
  walker.state := WALKER_LOOKUP;
  start_lookup(walker.lookup);
  walker.lookup.outcome := OUT_WALK;
  walker.lookup.way := UNLOCKED_WAY;
  if cache[LOCKED_WAY].valid & cache[LOCKED_WAY].line = WALKED then
    walker.lookup.outcome := OUT_DONE;
  elsif cache[UNLOCKED_WAY].valid & cache[UNLOCKED_WAY].line = WALKED then
    walker.lookup.kill := true;
  endif;
end;

rule "walker stage 5"
  INSTALL_CHECK_AT_STAGE_5
  & walker.state = WALKER_LOOKUP & walker.lookup.outcome = OUT_WALK
  & !walker.lookup.passed
==>
begin
  walker.lookup.passed := true;
  walker.lookup.allocate := !walker.lookup.installed[LOCKED_WAY];
end;

-- a walker fill never joins; with a slot of its line it is looked up again
rule "walker lookup ends"
  walker.state = WALKER_LOOKUP
  & ((INSTALL_CHECK_AT_STAGE_5 & walker.lookup.outcome = OUT_WALK)
     -> walker.lookup.passed)
==>
var
  done: boolean;
  kill: boolean;
begin
  alias lookup: walker.lookup do
    done := false;
    if lookup.stale then
      retry_walk();
      done := true;
    elsif lookup.outcome = OUT_DONE then
      walker.state := WALKER_IDLE;
      undefine walker.lookup;
      done := true;
    endif;

    for s: Slot do
      if !done & (joinable(s, WALKED) | blocked(s, WALKED)) then
        if reserving(s) then
          if slots[s].kind = KIND_REFETCH then
            cover "walker line looked up again behind its refetch" true;
          endif;
        endif;
        retry_walk();
        done := true;
      endif;
    endfor;

    for s: Slot do
      if !done & slots[s].state = SLOT_FREE then
        kill := lookup.kill;
        if kill & !RESERVATION_CANCELS_CLEAR then
          if lookup.installed[lookup.way] then
            kill := false;
            cover "walker clear cancelled by an install before its slot" true;
          endif;
        endif;
        if INSTALL_CHECK_AT_STAGE_5 then
          reserve(s, WALKED, KIND_WALKER, LOCKED_WAY, lookup.allocate, kill, lookup.way);
        else
          reserve(s, WALKED, KIND_WALKER, LOCKED_WAY, !lookup.installed[LOCKED_WAY],
                  kill, lookup.way);
        endif;
        walker.state := WALKER_WAIT;
        walker.slot := s;
        undefine walker.lookup;
        done := true;
      endif;
    endfor;

    if !done then
      retry_walk();
    endif;
  endalias;
end;

-- -----------------------------------------------------------------------------
-- Miss slots, fill buffer and AXI
-- -----------------------------------------------------------------------------

ruleset s: Slot do
  rule "fill buffer"
    slots[s].state = SLOT_QUEUED & buffer_free()
  ==>
  begin
    slots[s].state := SLOT_ISSUE;
  end;

  -- read address presented and accepted
  rule "read issue"
    slots[s].state = SLOT_ISSUE
  ==>
  begin
    slots[s].state := SLOT_READ;
    slots[s].stale := false;
    read_old := false;
  end;

  rule "read return"
    slots[s].state = SLOT_READ
  ==>
  begin
    if slots[s].stale then
      slots[s].state := SLOT_ISSUE;
      slots[s].stale := false;
    else
      slots[s].state := SLOT_READY;
      slots[s].old := read_old;
    endif;
    undefine read_old;
  end;

  rule "offer"
    slots[s].state = SLOT_READY & (slots[s].install_ok | has_waiters(s))
  ==>
  begin
    slots[s].state := SLOT_OFFERED;
  end;

  rule "sequencer takes"
    slots[s].state = SLOT_OFFERED
  ==>
  begin
    slots[s].state := SLOT_SERVICE;
  end;

  -- slot edge -1; a stale slot reads again
  rule "commit"
    slots[s].state = SLOT_SERVICE
  ==>
  begin
    if slots[s].stale then
      slots[s].state := SLOT_ISSUE;
      slots[s].stale := false;
      undefine slots[s].old;
    else
      slots[s].state := SLOT_COMMITTED;
    endif;
  end;

  -- an offer stands only while the slot is still ready
  rule "drop"
    (slots[s].state = SLOT_READY | slots[s].state = SLOT_OFFERED)
    & !slots[s].install_ok & !has_waiters(s)
  ==>
  begin
    free_slot(s);
  end;

  -- install slot: tags, valid bit, the walker's clear and delivery at once
  rule "install"
    slots[s].state = SLOT_COMMITTED
  ==>
  var
    w: Way;
    l: Line;
  begin
    if slots[s].stale then
      slots[s].state := SLOT_ISSUE;
      slots[s].stale := false;
      undefine slots[s].old;
    else
      w := slots[s].way;
      l := slots[s].line;
      assert !slots[s].old "fill older than a snooped store";

      if slots[s].install_ok then
        cache[w].valid := true;
        cache[w].line := l;
        cache[w].old := false;
        cache[w].bad := false;
        if w = LOCKED_WAY & l = WALKED then
          if locked_held & slots[s].kind = KIND_REFETCH then
            cover "locked line restored by its refetch" true;
          endif;
          locked_held := true;
        endif;

        if slots[s].kill then
          if slots[s].kill_way != w then
            alias other: cache[slots[s].kill_way] do
              if other.valid then
                assert other.line = l "walker clear removes another line";
                cover "walker clear removes the line's other copy" true;
              endif;
            endalias;
            clear_way(slots[s].kill_way);
          endif;
        endif;

        -- lookups whose tags were read before this install
        for p: Port do
          if entries[p].state = ENTRY_LOOKUP then
            entries[p].lookup.installed[w] := true;
            if entries[p].line = l then
              entries[p].lookup.early := true;
            endif;
          endif;
        endfor;
        if walker.state = WALKER_LOOKUP then
          walker.lookup.installed[w] := true;
          if l = WALKED then
            walker.lookup.early := true;
          endif;
        endif;

        -- a refetch or walker fill of this way whose lookup came before
        -- this install only delivers
        if !INSTALL_CHECK_AT_STAGE_5 then
          for t: Slot do
            if t != s & reserving(t) then
              if slots[t].way = w & slots[t].kind != KIND_NORMAL
                 & slots[t].install_ok then
                slots[t].install_ok := false;
                cover "refetch or walker fill only delivers after an install into its way" true;
              endif;
            endif;
          endfor;
        endif;

        -- an install into the way that a walker fill is to clear keeps it
        if !RESERVATION_CANCELS_CLEAR then
          for t: Slot do
            if t != s & reserving(t) then
              if slots[t].kill then
                if slots[t].kill_way = w then
                  slots[t].kill := false;
                  cover "walker clear cancelled by an install after its slot" true;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endif;

      for p: Port do
        if slots[s].waiters[p] then
          assert entries[p].state = ENTRY_WAIT & entries[p].slot = s "fill delivery to an entry that is not waiting";
          assert entries[p].line = l "fill delivery of another line";
          entries[p].state := ENTRY_READY;
          entries[p].old := slots[s].old;
          undefine entries[p].slot;
        endif;
      endfor;

      if slots[s].install_ok then
        if walker.state = WALKER_WAIT then
          if walker.slot = s then
            walker.state := WALKER_IDLE;
            undefine walker.slot;
          endif;
        endif;
        slots[s].state := SLOT_RECENT;
        for p: Port do
          slots[s].waiters[p] := false;
        endfor;
        undefine slots[s].old;
        undefine slots[s].stale;
        undefine slots[s].kill;
        undefine slots[s].kill_way;
        undefine slots[s].kind;
      else
        free_slot(s);
      endif;
    endif;
  end;

  rule "release"
    slots[s].state = SLOT_RECENT & !early_lookup(slots[s].line)
  ==>
  begin
    free_slot(s);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Stores, snoops and faults
-- -----------------------------------------------------------------------------

-- memory written, then every copy of the line marked or cleared
ruleset l: Line do
  rule "store and snoop"
    !quiet & stores_left > 0
  ==>
  begin
    stores_left := 0;
    for w: Way do
      if cache[w].valid then
        if cache[w].line = l then
          clear_way(w);
        endif;
      endif;
    endfor;
    if l = WALKED then
      locked_held := false;
    endif;

    for p: Port do
      alias entry: entries[p] do
        if entry.state = ENTRY_READY then
          if entry.line = l then
            entry.state := ENTRY_UNISSUED;
            undefine entry.old;
          endif;
        elsif entry.state = ENTRY_LOOKUP then
          if entry.line = l then
            entry.lookup.stale := true;
            if entry.lookup.outcome = OUT_HIT then
              entry.lookup.old := true;
            endif;
          endif;
        endif;
      endalias;
    endfor;
    if walker.state = WALKER_LOOKUP & l = WALKED then
      walker.lookup.stale := true;
    endif;

    for s: Slot do
      if slots[s].state != SLOT_FREE then
        if slots[s].line = l then
          switch slots[s].state
          case SLOT_READ:
            slots[s].stale := true;
            read_old := true;
            if slots[s].kind = KIND_WALKER then
              cover "snoop of a walker fill's read" true;
            endif;
          case SLOT_READY, SLOT_OFFERED:
            slots[s].state := SLOT_ISSUE;
            undefine slots[s].old;
          case SLOT_SERVICE, SLOT_COMMITTED:
            slots[s].stale := true;
            slots[s].old := true;
          endswitch;
        endif;
      endif;
    endfor;
  end;
endruleset;

ruleset w: Way do
  rule "data parity fault"
    !quiet & faults_left > 0 & cache[w].valid
  ==>
  begin
    cache[w].bad := true;
    faults_left := 0;
  end;
endruleset;

-- no more requests, flushes, walks, stores or faults: everything must drain
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "idle"
  quiet & drained()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- the walked line in way 0 or in the locked way, or the other line in the
-- locked way
ruleset resident: 0..2 do
  startstate "walked line resident"
  begin
    for p: Port do
      clear_entry(entries[p]);
    endfor;
    walker.state := WALKER_IDLE;
    undefine walker.lookup;
    undefine walker.slot;
    walks_left := 1;
    for s: Slot do
      clear_slot(s);
    endfor;
    undefine read_old;

    for w: Way do
      clear_way(w);
    endfor;
    if resident = 2 then
      cache[LOCKED_WAY].valid := true;
      cache[LOCKED_WAY].line := OTHER;
    else
      cache[resident].valid := true;
      cache[resident].line := WALKED;
    endif;
    for w: Way do
      if cache[w].valid then
        cache[w].old := false;
        cache[w].bad := false;
      endif;
    endfor;

    faults_left := 1;
    stores_left := 1;
    locked_held := resident = LOCKED_WAY;
    quiet := false;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a line is valid in at most one way"
  CHECK_TWO_WAYS ->
  forall w1: Way do forall w2: Way do
    (w1 != w2 & cache[w1].valid & cache[w2].valid) -> cache[w1].line != cache[w2].line
  endforall endforall;

invariant "no valid way holds data older than a store"
  forall w: Way do
    cache[w].valid -> !cache[w].old
  endforall;

-- until a store removes it, the walked line stays in its locked way, or a
-- fill that will write it there again holds the way
invariant "a locked line is kept while locked"
  locked_held ->
    ((cache[LOCKED_WAY].valid & cache[LOCKED_WAY].line = WALKED)
     | exists s: Slot do
         reserving(s) & slots[s].line = WALKED & slots[s].way = LOCKED_WAY
         & slots[s].install_ok
       endexists);

invariant "waiting bits match waiting entries"
  forall s: Slot do forall p: Port do
    slots[s].waiters[p]
    -> (reserving(s) & entries[p].state = ENTRY_WAIT & entries[p].slot = s)
  endforall endforall
  & forall p: Port do
    entries[p].state = ENTRY_WAIT -> slots[entries[p].slot].waiters[p]
  endforall;

liveness "everything drains"
  drained();
