-- Hulun-XMV message model: queue, translation, walker, fetch, fabric and store

-- An operation copies whole lines, source line u to destination line u, and
-- line u of an operand lies on its page u, which the operation enters at offset
-- u. A page frame holds one line. The frame or the fault of a page is chosen
-- when its lookup hits or its walk returns, so every collision is reachable.
--
-- Two relabelings keep the state space small without changing behaviour: the
-- oldest operation is always record 0, and the slot that the ring allocates
-- next is always slot 0.

const
  RECORDS : 2;
  SLOTS : 2;
  BEATS : 2;
  FRAMES : 2;
  UNKNOWN : 2;

  -- Checked mutations of the design rules, listed in the make fragment. 0 is
  -- the design as specified.
  MUTANT : 0;

type
  RecordId : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  SlotId : 0..SLOTS-1;
  Result : 0..FRAMES;
  LineAddress : 0..FRAMES-1;
  Value : 0..1;
  ReferenceValue : 0..UNKNOWN;
  Unit : 0..1;
  UnitCount : 0..2;
  PageId : 0..1;
  BeatCount : 0..BEATS;
  Position : 0..RECORDS*2;
  Operand : enum { SOURCE, DESTINATION };
  PageState : enum { UNUSED, LOOKUP, MISSED, WALKING, PASSED, FAILED };
  OperationState : enum { ACTIVE, FAULTED, SKIPPED };
  PurgeState : enum { PURGE_IDLE, PURGE_DRAIN, PURGE_SWEEP };

  Operation : record
    units : UnitCount;
    length_error : boolean;
    page : array [Operand] of array [PageId] of PageState;
    frame : array [Operand] of array [PageId] of LineAddress;
    state : OperationState;
    cut : UnitCount;
    fault_operand : Operand;
    fetched : array [Unit] of boolean;
    slot : array [Unit] of SlotId;
    formed : array [Unit] of BeatCount;
    stored : array [Unit] of BeatCount;
  end;

  LineSlot : record
    busy : boolean;
    owner : RecordId;
    unit : Unit;
    written : BeatCount;
    value : Value;
  end;

  FetchRequest : record
    valid : boolean;
    slot : SlotId;
    owner : RecordId;
    unit : Unit;
  end;

  FabricRead : record
    active : boolean;
    value : Value;
    sent : BeatCount;
  end;

  WalkerRequest : record
    busy : boolean;
    owner : RecordId;
    page : PageId;
  end;

  StoreBeat : record
    valid : boolean;
    value : Value;
    owner : RecordId;
    unit : Unit;
    beat : BeatCount;
  end;

var
  memory : array [LineAddress] of Value;
  operation : array [RecordId] of Operation;
  count : RecordCount;
  slots : array [SlotId] of LineSlot;
  fetch_request : FetchRequest;
  fabric : array [SlotId] of FabricRead;
  walker : array [Operand] of WalkerRequest;
  store : StoreBeat;
  completion_valid : boolean;
  halted : boolean;
  resume_pending : boolean;
  purge : PurgeState;

  -- observers
  reference : array [LineAddress] of ReferenceValue;
  seen_exception : boolean;

-- queue order: record 0 is the oldest

function live(r : RecordId) : boolean;
begin
  return r < count;
end;

function older(x : RecordId; r : RecordId) : boolean;
begin
  return x < r;
end;

-- operand geometry

function touched(r : RecordId; o : Operand; p : PageId) : boolean;
begin
  if operation[r].length_error then
    return false;
  endif;
  return p < operation[r].units;
end;

function line_of(r : RecordId; o : Operand; u : Unit) : LineAddress;
begin
  return operation[r].frame[o][u];
end;

-- units that the operation stores, as far as the engine knows
function store_limit(r : RecordId) : UnitCount;
begin
  if operation[r].state = SKIPPED then
    return 0;
  elsif operation[r].state = FAULTED then
    return operation[r].cut;
  endif;
  return operation[r].units;
end;

-- every page entered at or below the unit's offset has passed its checks
function needed(r : RecordId; u : Unit) : boolean;
begin
  for p : PageId do
    if p <= u then
      for o : Operand do
        if touched(r, o, p) & operation[r].page[o][p] != PASSED then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- line hold: an older operation may still store to this line
function line_held(r : RecordId; line : LineAddress) : boolean;
begin
  if MUTANT = 8 then
    return false;
  endif;
  for x : RecordId do
    if older(x, r) & operation[x].state != SKIPPED then
      for p : PageId do
        if touched(x, DESTINATION, p) & p < store_limit(x) then
          if operation[x].page[DESTINATION][p] != PASSED then
            if MUTANT != 2 then
              return true;
            endif;
          elsif operation[x].stored[p] < BEATS & line_of(x, DESTINATION, p) = line then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- oldest outstanding translation work of one unit
function oldest_in_state(r : RecordId; o : Operand; p : PageId; s : PageState) : boolean;
begin
  for x : RecordId do
    if older(x, r) & (operation[x].page[o][0] = s | operation[x].page[o][1] = s) then
      return false;
    endif;
  endfor;
  return p = 0 | operation[r].page[o][0] != s;
end;

-- next line to fetch and next beat to store, as record * 2 + unit, or RECORDS * 2

function fetch_head() : Position;
begin
  for x : RecordId do
    if live(x) then
      for u : Unit do
        if u < store_limit(x) then
          if !operation[x].fetched[u] then
            if needed(x, u) then
              return x * 2 + u;
            elsif MUTANT != 1 & MUTANT != 6 then
              return RECORDS * 2;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return RECORDS * 2;
end;

function store_head() : Position;
var
  s : SlotId;
begin
  for x : RecordId do
    if live(x) then
      for u : Unit do
        if u < store_limit(x) then
          if operation[x].formed[u] < BEATS then
            if !needed(x, u) | !operation[x].fetched[u] then
              return RECORDS * 2;
            endif;
            s := operation[x].slot[u];
            if slots[s].busy & slots[s].owner = x & slots[s].unit = u
               & slots[s].written > operation[x].formed[u] then
              return x * 2 + u;
            endif;
            return RECORDS * 2;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return RECORDS * 2;
end;

function walking(r : RecordId) : boolean;
begin
  for o : Operand do
    for p : PageId do
      if operation[r].page[o][p] = WALKING then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- all stores accepted and the outcome known
function finished(r : RecordId) : boolean;
begin
  if walking(r) then
    return false;
  endif;
  if operation[r].state = ACTIVE then
    for o : Operand do
      for p : PageId do
        if touched(r, o, p) & operation[r].page[o][p] != PASSED then
          return false;
        endif;
      endfor;
    endfor;
  endif;
  for u : Unit do
    if u < store_limit(r) then
      if MUTANT = 4 then
        if operation[r].formed[u] < BEATS then
          return false;
        endif;
      elsif operation[r].stored[u] < BEATS then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- fetch of this line accepted by the fabric
function fetch_done(r : RecordId; u : Unit) : boolean;
begin
  return operation[r].fetched[u]
         & !(fetch_request.valid & fetch_request.owner = r & fetch_request.unit = u);
end;

-- exception handling

procedure cancel_lookups(r : RecordId);
begin
  for o : Operand do
    for p : PageId do
      if operation[r].page[o][p] = LOOKUP | operation[r].page[o][p] = MISSED then
        operation[r].page[o][p] := UNUSED;
      endif;
    endfor;
  endfor;
end;

procedure skip(r : RecordId);
begin
  for u : Unit do
    if u < operation[r].units then
      assert !operation[r].fetched[u] "operation not executed after an exception has fetched a line";
    endif;
  endfor;
  operation[r].state := SKIPPED;
  undefine operation[r].cut;
  undefine operation[r].fault_operand;
  cancel_lookups(r);
end;

procedure take_exception(r : RecordId; o : Operand; p : PageId);
begin
  operation[r].state := FAULTED;
  operation[r].cut := p;
  operation[r].fault_operand := o;
  cancel_lookups(r);
  halted := true;
  if MUTANT != 9 then
    for x : RecordId do
      if live(x) & older(r, x) & operation[x].state != SKIPPED then
        skip(x);
      endif;
    endfor;
  endif;
end;

-- priority decision: lowest offset, then source before destination
procedure decide(r : RecordId);
begin
  if operation[r].state != ACTIVE then
    return;
  endif;
  for p : PageId do
    for o : Operand do
      if touched(r, o, p) then
        if operation[r].page[o][p] = FAILED then
          take_exception(r, o, p);
          return;
        elsif operation[r].page[o][p] != PASSED & MUTANT != 5 then
          return;
        endif;
      endif;
    endfor;
  endfor;
end;

-- lookup or walk result: a frame, or FRAMES for a translation or key fault
procedure translated(r : RecordId; o : Operand; p : PageId; result : Result);
begin
  if result = FRAMES then
    operation[r].page[o][p] := FAILED;
  else
    operation[r].page[o][p] := PASSED;
    operation[r].frame[o][p] := result;
  endif;
  decide(r);
end;

-- relabeling

procedure rotate_slots();
var
  first : LineSlot;
  first_read : FabricRead;
begin
  first := slots[0];
  first_read := fabric[0];
  for s : SlotId do
    if s < SLOTS - 1 then
      slots[s] := slots[s + 1];
      fabric[s] := fabric[s + 1];
    endif;
  endfor;
  slots[SLOTS - 1] := first;
  fabric[SLOTS - 1] := first_read;
  for r : RecordId do
    if live(r) then
      for u : Unit do
        if operation[r].fetched[u] & !isundefined(operation[r].slot[u]) then
          operation[r].slot[u] := (operation[r].slot[u] + SLOTS - 1) % SLOTS;
        endif;
      endfor;
    endif;
  endfor;
  if fetch_request.valid then
    fetch_request.slot := (fetch_request.slot + SLOTS - 1) % SLOTS;
  endif;
end;

procedure retire_oldest();
begin
  for s : SlotId do
    assert !(slots[s].busy & slots[s].owner = 0) "operation retired while it holds a slot";
  endfor;
  for o : Operand do
    assert !(walker[o].busy & walker[o].owner = 0) "operation retired while its walk is in flight";
  endfor;
  assert !(fetch_request.valid & fetch_request.owner = 0) "operation retired while its fetch is pending";
  assert !(store.valid & store.owner = 0) "completion before its last store beat is accepted";
  for r : RecordId do
    if r < RECORDS - 1 then
      operation[r] := operation[r + 1];
    endif;
  endfor;
  undefine operation[RECORDS - 1];
  count := count - 1;
  for s : SlotId do
    if slots[s].busy then
      slots[s].owner := slots[s].owner - 1;
    endif;
  endfor;
  for o : Operand do
    if walker[o].busy then
      walker[o].owner := walker[o].owner - 1;
    endif;
  endfor;
  if fetch_request.valid then
    fetch_request.owner := fetch_request.owner - 1;
  endif;
  if store.valid then
    store.owner := store.owner - 1;
  endif;
end;

-- in-order execution of a completed operation, for the data check
procedure execute_reference(r : RecordId);
var
  value : array [Unit] of ReferenceValue;
begin
  for u : Unit do
    if u < store_limit(r) then
      value[u] := reference[line_of(r, SOURCE, u)];
      if u = 1 & line_of(r, SOURCE, 1) = line_of(r, DESTINATION, 0) then
        value[u] := UNKNOWN;
      endif;
    endif;
  endfor;
  for u : Unit do
    if u < store_limit(r) then
      reference[line_of(r, DESTINATION, u)] := value[u];
    endif;
  endfor;
end;

-- start: each line holds its own address, everything else idle

startstate "reset"
begin
  for l : LineAddress do
    memory[l] := l;
    reference[l] := l;
  endfor;
  undefine operation;
  count := 0;
  for s : SlotId do
    undefine slots[s];
    slots[s].busy := false;
    undefine fabric[s];
    fabric[s].active := false;
  endfor;
  undefine fetch_request;
  fetch_request.valid := false;
  for o : Operand do
    undefine walker[o];
    walker[o].busy := false;
  endfor;
  undefine store;
  store.valid := false;
  completion_valid := false;
  halted := false;
  resume_pending := false;
  purge := PURGE_IDLE;
  seen_exception := false;
end;

-- operation accepted from the core (length 3 stands for a length error)

ruleset length : 0..3 do
rule "accept operation"
  count < RECORDS & purge = PURGE_IDLE
==>
var
  r : RecordId;
begin
  r := count;
  count := count + 1;
  alias op : operation[r] do
    op.length_error := length = 3;
    if length = 3 then
      op.units := 0;
    else
      op.units := length;
    endif;
    for o : Operand do
      for p : PageId do
        if touched(r, o, p) then
          op.page[o][p] := LOOKUP;
        else
          op.page[o][p] := UNUSED;
        endif;
      endfor;
    endfor;
    op.state := ACTIVE;
    for u : Unit do
      op.fetched[u] := false;
      op.formed[u] := 0;
      op.stored[u] := 0;
    endfor;
    if halted then
      skip(r);
    elsif op.length_error then
      take_exception(r, SOURCE, 0);
    endif;
  endalias;
end;
endruleset;

-- translation units: lookups in operation order, page 0 before page 1

ruleset r : RecordId; o : Operand; p : PageId do
ruleset result : Result do
rule "lookup hit"
  live(r) & operation[r].page[o][p] = LOOKUP & oldest_in_state(r, o, p, LOOKUP)
==>
begin
  translated(r, o, p, result);
end;
endruleset;

rule "lookup miss"
  live(r) & operation[r].page[o][p] = LOOKUP & oldest_in_state(r, o, p, LOOKUP)
==>
begin
  operation[r].page[o][p] := MISSED;
end;

rule "walk request"
  live(r) & operation[r].page[o][p] = MISSED & oldest_in_state(r, o, p, MISSED)
  & !walker[o].busy
==>
begin
  operation[r].page[o][p] := WALKING;
  walker[o].busy := true;
  walker[o].owner := r;
  walker[o].page := p;
end;
endruleset;

-- walker answers each unit's request, the two units in either order

ruleset o : Operand; result : Result do
rule "walk response"
  walker[o].busy
==>
var
  r : RecordId;
  p : PageId;
begin
  r := walker[o].owner;
  p := walker[o].page;
  undefine walker[o];
  walker[o].busy := false;
  assert live(r) & operation[r].page[o][p] = WALKING "walk response that no lookup waits for";
  if operation[r].state = ACTIVE then
    translated(r, o, p, result);
  else
    operation[r].page[o][p] := UNUSED;
  endif;
end;
endruleset;

-- fetch unit: slots in operation order from a ring, behind the line hold

function fetch_slot() : SlotId;
begin
  if (MUTANT = 1 | MUTANT = 6) & slots[0].busy then
    return 1;
  endif;
  return 0;
end;

function fetch_ready() : boolean;
var
  position : Position;
  r : RecordId;
begin
  position := fetch_head();
  if position = RECORDS * 2 | slots[fetch_slot()].busy then
    return false;
  endif;
  r := position / 2;
  return !line_held(r, line_of(r, SOURCE, position % 2));
end;

rule "fetch request"
  !fetch_request.valid & fetch_ready()
==>
var
  position : Position;
  r : RecordId;
  u : Unit;
  s : SlotId;
begin
  position := fetch_head();
  r := position / 2;
  u := position % 2;
  s := fetch_slot();
  assert !fabric[s].active "slot allocated while beats of its last line are outstanding";
  if MUTANT != 6 then
    for x : RecordId do
      if older(x, r) then
        for v : Unit do
          if v < store_limit(x) then
            assert operation[x].fetched[v] "slot allocated ahead of an older operation";
          endif;
        endfor;
      endif;
    endfor;
  endif;
  slots[s].busy := true;
  slots[s].owner := r;
  slots[s].unit := u;
  slots[s].written := 0;
  operation[r].fetched[u] := true;
  operation[r].slot[u] := s;
  fetch_request.valid := true;
  fetch_request.slot := s;
  fetch_request.owner := r;
  fetch_request.unit := u;
  for k : SlotId do
    if k <= s then
      rotate_slots();
    endif;
  endfor;
end;

-- fabric: reads memory when it takes the request, returns beats in order

rule "fabric accepts fetch"
  fetch_request.valid
==>
var
  r : RecordId;
  u : Unit;
  line : LineAddress;
begin
  r := fetch_request.owner;
  u := fetch_request.unit;
  line := line_of(r, SOURCE, u);
  assert !fabric[fetch_request.slot].active "fetch request for a slot whose beats are outstanding";
  assert needed(r, u) "fetch before its pages have passed their checks";
  for x : RecordId do
    if older(x, r) then
      for v : Unit do
        if v < store_limit(x) & operation[x].stored[v] < BEATS then
          if operation[x].page[DESTINATION][v] = PASSED then
            assert line_of(x, DESTINATION, v) != line
              "fetch accepted while an older store to its line is pending";
          endif;
        endif;
      endfor;
    endif;
  endfor;
  fabric[fetch_request.slot].active := true;
  fabric[fetch_request.slot].value := memory[line];
  fabric[fetch_request.slot].sent := 0;
  undefine fetch_request;
  fetch_request.valid := false;
end;

ruleset s : SlotId do
rule "fabric read beat"
  fabric[s].active
==>
begin
  assert slots[s].busy "fabric beat for a free slot";
  assert slots[s].written = fabric[s].sent "fabric beat that its slot does not expect";
  slots[s].value := fabric[s].value;
  slots[s].written := slots[s].written + 1;
  fabric[s].sent := fabric[s].sent + 1;
  if fabric[s].sent = BEATS then
    undefine fabric[s];
    fabric[s].active := false;
  endif;
end;
endruleset;

-- beat path and merger: destination beats in operation order

rule "form store beat"
  !store.valid & store_head() < RECORDS * 2
==>
var
  position : Position;
  r : RecordId;
  u : Unit;
  s : SlotId;
begin
  position := store_head();
  r := position / 2;
  u := position % 2;
  s := operation[r].slot[u];
  store.valid := true;
  store.value := slots[s].value;
  if MUTANT = 10 & slots[(s + 1) % SLOTS].busy then
    store.value := slots[(s + 1) % SLOTS].value;
  endif;
  store.owner := r;
  store.unit := u;
  store.beat := operation[r].formed[u];
  operation[r].formed[u] := operation[r].formed[u] + 1;
  if operation[r].formed[u] = BEATS
     | MUTANT = 3 & operation[r].formed[u] = slots[s].written then
    undefine slots[s];
    slots[s].busy := false;
  endif;
  if operation[r].formed[u] = BEATS then
    undefine operation[r].slot[u];
  endif;
end;

-- store port: memory changes when st_ready takes the beat

rule "store accepted"
  store.valid
==>
var
  r : RecordId;
  u : Unit;
  line : LineAddress;
begin
  r := store.owner;
  u := store.unit;
  assert live(r) & operation[r].state != SKIPPED "store beat of an operation that is not executed";
  assert needed(r, u) "store before its pages have passed their checks";
  line := line_of(r, DESTINATION, u);
  for x : RecordId do
    if older(x, r) then
      for v : Unit do
        if v < store_limit(x) then
          assert operation[x].stored[v] = BEATS "store beat ahead of an older operation";
        endif;
      endfor;
    elsif live(x) & older(r, x) then
      for v : Unit do
        if v < operation[x].units then
          if fetch_done(x, v) then
            assert line_of(x, SOURCE, v) != line "younger fetch read a line before an older store";
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for v : Unit do
    if v < u then
      assert operation[r].stored[v] = BEATS "store beat ahead of an earlier line";
    endif;
  endfor;
  assert store.beat = operation[r].stored[u] "store beats of a line out of order";
  memory[line] := store.value;
  operation[r].stored[u] := operation[r].stored[u] + 1;
  undefine store;
  store.valid := false;
end;

-- completion: in order, after the last store beat is accepted

ruleset r : RecordId do
rule "complete operation"
  live(r) & (r = 0 | MUTANT = 7) & !completion_valid & finished(r)
==>
begin
  assert r = 0 "completion out of order";
  if operation[r].state = FAULTED & !operation[r].length_error then
    for p : PageId do
      for o : Operand do
        if touched(r, o, p) & (p < operation[r].cut
                               | p = operation[r].cut & o = SOURCE
                                 & operation[r].fault_operand = DESTINATION) then
          assert operation[r].page[o][p] = PASSED "exception reported ahead of a higher-ranked page";
        endif;
      endfor;
    endfor;
    assert operation[r].page[operation[r].fault_operand][operation[r].cut] = FAILED
      "exception reported on a page that passed";
  endif;
  if operation[r].state = SKIPPED then
    assert seen_exception "operation not executed without an older exception";
  else
    assert !seen_exception "operation executed after an older exception";
  endif;
  if operation[r].state != ACTIVE then
    seen_exception := true;
  endif;
  execute_reference(r);
  completion_valid := true;
  retire_oldest();
end;
endruleset;

rule "completion accepted"
  completion_valid
==>
begin
  completion_valid := false;
end;

-- RESUME takes effect once the engine holds no operation

rule "write RESUME"
  halted & !resume_pending
==>
begin
  resume_pending := true;
end;

rule "resume takes effect"
  resume_pending & count = 0 & !completion_valid
==>
begin
  halted := false;
  resume_pending := false;
  seen_exception := false;
end;

-- purge: drain, then sweep with no operation inside

rule "write PURGE"
  purge = PURGE_IDLE
==>
begin
  purge := PURGE_DRAIN;
end;

rule "purge drained"
  purge = PURGE_DRAIN & !store.valid & forall r : RecordId do live(r) -> finished(r) endforall
==>
begin
  purge := PURGE_SWEEP;
end;

rule "sweep done"
  purge = PURGE_SWEEP
==>
begin
  assert !walker[SOURCE].busy & !walker[DESTINATION].busy "walk in flight during the sweep";
  purge := PURGE_IDLE;
end;

-- ownership

invariant "busy slot has exactly one owner"
  forall s : SlotId do
    slots[s].busy ->
      (live(slots[s].owner)
       & operation[slots[s].owner].fetched[slots[s].unit]
       & operation[slots[s].owner].slot[slots[s].unit] = s
       & operation[slots[s].owner].formed[slots[s].unit] < BEATS)
  endforall;

invariant "line in use has its slot"
  forall r : RecordId do
    live(r) ->
      forall u : Unit do
        (u < operation[r].units & operation[r].fetched[u] & operation[r].formed[u] < BEATS) ->
          (slots[operation[r].slot[u]].busy
           & slots[operation[r].slot[u]].owner = r
           & slots[operation[r].slot[u]].unit = u)
      endforall
  endforall;

invariant "fabric returns only to a busy slot"
  forall s : SlotId do
    fabric[s].active -> slots[s].busy
  endforall;

-- data: an empty engine leaves memory as in-order execution would

invariant "memory matches in-order execution"
  count = 0 ->
    forall l : LineAddress do
      reference[l] = UNKNOWN | memory[l] = reference[l]
    endforall;

-- deadlock: the engine can always drain once the core stops sending

liveness "engine drains"
  count = 0 & !store.valid & !completion_valid & !fetch_request.valid
  & purge = PURGE_IDLE & !halted;
