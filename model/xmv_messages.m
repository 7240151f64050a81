-- Hulun-XMV message model: queue, translation, walker, fetch, fabric and store

-- A page frame holds one line, and the frame or fault of a page is chosen when
-- its lookup hits or its walk answers, so every collision between the lines of
-- the two operations is reached. The oldest operation is always record 0 and
-- the next slot of the ring always slot 0, which relabels states and changes
-- no behaviour.

const
  RECORDS : 2;
  SLOTS : 2;
  BEATS : 2;
  FRAMES : 2;

  -- The control run leaves data out and includes exceptions. The data run
  -- carries a value per line, checks memory against in-order execution, and
  -- has no faults, length errors, empty or split operations, and a completion
  -- port that is always ready. Purge is checked in the pipeline model.
  CHECK_DATA : false;

  -- Checked mutations of the design rules and two alternative designs, listed
  -- in the make fragment. 0 is the design as specified.
  MUTANT : 0;

type
  RecordId : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  SlotId : 0..SLOTS-1;
  LineAddress : scalarset(FRAMES);
  Unit : 0..1;
  UnitCount : 0..2;
  PageId : 0..1;
  BeatCount : 0..BEATS;
  Offset : 0..2*BEATS;
  Position : 0..RECORDS*2;
  Kind : enum { EMPTY, ONE_LINE, TWO_LINES, SPLIT, LENGTH_ERROR };
  Operand : enum { SOURCE, DESTINATION };
  PageState : enum { UNUSED, LOOKUP, WALKING, PASSED, FAILED };
  OperationState : enum { ACTIVE, FAULTED, SKIPPED };

  ReferenceValue : record
    known : boolean;
    value : LineAddress;
  end;

  Operation : record
    kind : Kind;
    page : array [Operand] of array [PageId] of PageState;
    frame : array [Operand] of array [PageId] of LineAddress;
    state : OperationState;
    decided : boolean;
    cut : Offset;
    fault_operand : Operand;
    fault_page : PageId;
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
    value : LineAddress;
  end;

  FetchRequest : record
    valid : boolean;
    slot : SlotId;
    owner : RecordId;
    unit : Unit;
  end;

  FabricRead : record
    active : boolean;
    value : LineAddress;
    sent : BeatCount;
  end;

  WalkerRequest : record
    busy : boolean;
    orphan : boolean;
    owner : RecordId;
    page : PageId;
  end;

  StoreBeat : record
    valid : boolean;
    value : LineAddress;
    owner : RecordId;
    unit : Unit;
    beat : BeatCount;
  end;

var
  memory : array [LineAddress] of LineAddress;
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

  -- observers
  reference : array [LineAddress] of ReferenceValue;
  seen_exception : boolean;

-- queue order, record 0 being the oldest

function live(r : RecordId) : boolean;
begin
  return r < count;
end;

function older(x : RecordId; r : RecordId) : boolean;
begin
  return x < r;
end;

-- operation geometry

function units(r : RecordId) : UnitCount;
begin
  switch operation[r].kind
  case ONE_LINE, SPLIT:
    return 1;
  case TWO_LINES:
    return 2;
  else
    return 0;
  endswitch;
end;

function touched(r : RecordId; o : Operand; p : PageId) : boolean;
begin
  if units(r) = 0 then
    return false;
  endif;
  return p = 0 | operation[r].kind = TWO_LINES | operation[r].kind = SPLIT & o = DESTINATION;
end;

-- offset at which the operation enters a page
function entry(r : RecordId; o : Operand; p : PageId) : Offset;
begin
  if p = 0 then
    return 0;
  elsif operation[r].kind = SPLIT then
    return 1;
  endif;
  return BEATS;
end;

function destination_page(r : RecordId; u : Unit; j : BeatCount) : PageId;
begin
  if operation[r].kind = SPLIT then
    if j > 0 then
      return 1;
    endif;
    return 0;
  endif;
  return u;
end;

function destination_line(r : RecordId; u : Unit; j : BeatCount) : LineAddress;
begin
  return operation[r].frame[DESTINATION][destination_page(r, u, j)];
end;

function source_line(r : RecordId; u : Unit) : LineAddress;
begin
  return operation[r].frame[SOURCE][u];
end;

-- beats that the operation stores, as far as the engine knows
function store_limit(r : RecordId) : Offset;
begin
  if operation[r].state = SKIPPED then
    return 0;
  elsif operation[r].state = FAULTED then
    return operation[r].cut;
  endif;
  return units(r) * BEATS;
end;

-- beats of one line that the operation stores
function line_limit(r : RecordId; u : Unit) : BeatCount;
begin
  if store_limit(r) <= u * BEATS then
    return 0;
  elsif store_limit(r) >= (u + 1) * BEATS then
    return BEATS;
  endif;
  return store_limit(r) - u * BEATS;
end;

-- every page entered at or below the offset has passed its checks
function checked_to(r : RecordId; offset : Offset) : boolean;
begin
  for p : PageId do
    for o : Operand do
      if touched(r, o, p) & entry(r, o, p) <= offset & operation[r].page[o][p] != PASSED then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function formed_beats(r : RecordId) : Offset;
begin
  return operation[r].formed[0] + operation[r].formed[1];
end;

-- variants of the design

function lookups_block() : boolean;
begin
  return MUTANT != 1 & MUTANT != 2 & MUTANT != 6 & MUTANT != 11 & MUTANT != 19 & MUTANT != 20;
end;

function pointer_waits_for_decision() : boolean;
begin
  return MUTANT != 1 & MUTANT != 2 & MUTANT != 6 & MUTANT != 11 & MUTANT != 20;
end;

-- whether an entered destination page that is not yet translated matches every line
function hold_untranslated(x : RecordId; p : PageId) : boolean;
begin
  return MUTANT = 6 | MUTANT = 20 | MUTANT = 11 & formed_beats(x) >= entry(x, DESTINATION, p);
end;

-- line hold, while an older operation may still store to this line
function line_held(r : RecordId; line : LineAddress) : boolean;
begin
  if MUTANT = 8 then
    return false;
  endif;
  for x : RecordId do
    if older(x, r) & operation[x].state != SKIPPED then
      for p : PageId do
        if touched(x, DESTINATION, p) & entry(x, DESTINATION, p) < store_limit(x) then
          if operation[x].page[DESTINATION][p] != PASSED then
            if hold_untranslated(x, p) then
              return true;
            endif;
          else
            for u : Unit do
              for j : BeatCount do
                if j < line_limit(x, u) & j >= operation[x].stored[u] then
                  if destination_page(x, u, j) = p & destination_line(x, u, j) = line then
                    return true;
                  endif;
                endif;
              endfor;
            endfor;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- next page to look up, as record * 2 + page or else RECORDS * 2
function next_lookup() : Position;
begin
  for x : RecordId do
    if live(x) then
      for p : PageId do
        if operation[x].page[SOURCE][p] = LOOKUP | operation[x].page[DESTINATION][p] = LOOKUP then
          return x * 2 + p;
        endif;
      endfor;
    endif;
  endfor;
  return RECORDS * 2;
end;

-- Both units look up a page in the same cycle, so the other unit's lookup of
-- that page still goes ahead while the first unit's walk is out.
function lookup_ready(o : Operand) : boolean;
var
  position : Position;
begin
  position := next_lookup();
  if position = RECORDS * 2 then
    return false;
  endif;
  for w : Operand do
    if walker[w].busy & lookups_block() then
      if walker[w].orphan | walker[w].owner * 2 + walker[w].page != position then
        return false;
      endif;
    endif;
  endfor;
  return operation[position / 2].page[o][position % 2] = LOOKUP;
end;

-- next line to fetch and next beat to store, as record * 2 + unit or else RECORDS * 2

function fetch_head() : Position;
begin
  for x : RecordId do
    if live(x) then
      for u : Unit do
        if line_limit(x, u) > 0 & !operation[x].fetched[u] then
          if operation[x].decided | u = 0 & checked_to(x, 0)
             | MUTANT = 13 & operation[x].page[SOURCE][u] = PASSED then
            return x * 2 + u;
          elsif MUTANT != 1 & MUTANT != 6 then
            return RECORDS * 2;
          endif;
        endif;
      endfor;
      if !operation[x].decided & pointer_waits_for_decision() then
        return RECORDS * 2;
      endif;
    endif;
  endfor;
  return RECORDS * 2;
end;

function store_head() : Position;
var
  s : SlotId;
  blocked : boolean;
begin
  for x : RecordId do
    if live(x) then
      blocked := false;
      for u : Unit do
        if !blocked & operation[x].formed[u] < line_limit(x, u) then
          if (checked_to(x, u * BEATS + operation[x].formed[u]) | MUTANT = 14)
             & operation[x].fetched[u] then
            s := operation[x].slot[u];
            if slots[s].busy & slots[s].owner = x & slots[s].unit = u
               & slots[s].written > operation[x].formed[u] then
              return x * 2 + u;
            endif;
          endif;
          if MUTANT != 15 then
            return RECORDS * 2;
          endif;
          blocked := true;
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

-- all stores accepted, all slots released and the outcome known
function finished(r : RecordId) : boolean;
begin
  if walking(r) & (MUTANT != 12 | operation[r].state = ACTIVE) then
    return false;
  endif;
  if !operation[r].decided then
    return false;
  endif;
  for u : Unit do
    if operation[r].fetched[u] & !isundefined(operation[r].slot[u]) then
      return false;
    endif;
    if MUTANT = 4 then
      if operation[r].formed[u] < line_limit(r, u) then
        return false;
      endif;
    elsif operation[r].stored[u] < line_limit(r, u) then
      return false;
    endif;
  endfor;
  return true;
end;

-- slot release once its beats are formed and every fabric beat has landed
procedure release_slot(r : RecordId; u : Unit);
var
  s : SlotId;
begin
  if operation[r].fetched[u] & !isundefined(operation[r].slot[u]) then
    s := operation[r].slot[u];
    if operation[r].formed[u] >= line_limit(r, u)
       & (slots[s].written = BEATS | MUTANT = 3) then
      if MUTANT != 18 then
        undefine slots[s];
        slots[s].busy := false;
      endif;
      undefine operation[r].slot[u];
    endif;
  endif;
end;

-- exception handling

procedure cancel_lookups(r : RecordId);
begin
  for o : Operand do
    for p : PageId do
      if operation[r].page[o][p] = LOOKUP then
        operation[r].page[o][p] := UNUSED;
      endif;
    endfor;
  endfor;
end;

procedure skip(r : RecordId);
begin
  for u : Unit do
    assert !operation[r].fetched[u] "operation not executed after an exception has fetched a line";
  endfor;
  operation[r].state := SKIPPED;
  operation[r].decided := true;
  undefine operation[r].cut;
  undefine operation[r].fault_operand;
  undefine operation[r].fault_page;
  cancel_lookups(r);
end;

procedure take_exception(r : RecordId; o : Operand; p : PageId);
begin
  operation[r].state := FAULTED;
  operation[r].decided := true;
  operation[r].cut := entry(r, o, p);
  operation[r].fault_operand := o;
  operation[r].fault_page := p;
  cancel_lookups(r);
  for u : Unit do
    release_slot(r, u);
  endfor;
  halted := true;
  if MUTANT != 9 then
    for x : RecordId do
      if live(x) & older(r, x) & operation[x].state != SKIPPED then
        skip(x);
      endif;
    endfor;
  endif;
end;

-- priority decision by lowest offset, then source before destination
procedure decide(r : RecordId);
var
  pending : boolean;
begin
  if operation[r].kind = LENGTH_ERROR then
    take_exception(r, SOURCE, 0);
    return;
  endif;
  pending := false;
  for offset : Offset do
    for o : Operand do
      for p : PageId do
        if touched(r, o, p) & entry(r, o, p) = offset then
          if operation[r].page[o][p] = FAILED then
            take_exception(r, o, p);
            return;
          elsif operation[r].page[o][p] != PASSED then
            if MUTANT != 5 then
              return;
            endif;
            pending := true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  if !pending then
    operation[r].decided := true;
  endif;
end;

-- An exception takes effect only once every older operation has passed.
procedure decide_in_order();
begin
  for x : RecordId do
    if live(x) & !operation[x].decided then
      decide(x);
      if !operation[x].decided & MUTANT != 6 then
        return;
      endif;
    endif;
  endfor;
end;

-- lookup or walk result: a frame, or a translation or key fault

procedure page_passed(r : RecordId; o : Operand; p : PageId; frame : LineAddress);
begin
  operation[r].page[o][p] := PASSED;
  operation[r].frame[o][p] := frame;
  decide_in_order();
end;

procedure page_failed(r : RecordId; o : Operand; p : PageId);
begin
  operation[r].page[o][p] := FAILED;
  decide_in_order();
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
  assert !(store.valid & store.owner = 0) "completion before its last store beat is accepted";
  for o : Operand do
    if walker[o].busy & !walker[o].orphan then
      if walker[o].owner = 0 then
        walker[o].orphan := true;
        undefine walker[o].owner;
        undefine walker[o].page;
      endif;
    endif;
  endfor;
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
    if walker[o].busy & !walker[o].orphan then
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
    if line_limit(r, u) > 0 then
      value[u] := reference[source_line(r, u)];
      if u = 1 & source_line(r, 1) = destination_line(r, 0, 0) then
        undefine value[u];
        value[u].known := false;
      endif;
    endif;
  endfor;
  for u : Unit do
    if line_limit(r, u) > 0 then
      reference[destination_line(r, u, 0)] := value[u];
    endif;
  endfor;
end;

-- after reset each line holds its own address

startstate "reset"
begin
  for l : LineAddress do
    memory[l] := l;
    reference[l].known := true;
    reference[l].value := l;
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
  seen_exception := false;
end;

-- operation accepted from the core

ruleset kind : Kind do
rule "accept operation"
  count < RECORDS
  & !(CHECK_DATA & (kind = SPLIT | kind = LENGTH_ERROR | kind = EMPTY))
==>
var
  r : RecordId;
begin
  r := count;
  count := count + 1;
  alias op : operation[r] do
    op.kind := kind;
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
    op.decided := false;
    for u : Unit do
      op.fetched[u] := false;
      op.formed[u] := 0;
      op.stored[u] := 0;
    endfor;
    if halted then
      skip(r);
    else
      decide_in_order();
    endif;
  endalias;
end;
endruleset;

-- translation units look up in operation order, page 0 before page 1

ruleset o : Operand do
ruleset frame : LineAddress do
rule "lookup hit"
  lookup_ready(o)
==>
var
  position : Position;
begin
  position := next_lookup();
  page_passed(position / 2, o, position % 2, frame);
end;
endruleset;

rule "lookup hit with key fault"
  !CHECK_DATA & lookup_ready(o)
==>
var
  position : Position;
begin
  position := next_lookup();
  page_failed(position / 2, o, position % 2);
end;

rule "lookup miss"
  lookup_ready(o) & !walker[o].busy
==>
var
  position : Position;
begin
  position := next_lookup();
  operation[position / 2].page[o][position % 2] := WALKING;
  walker[o].busy := true;
  walker[o].orphan := false;
  walker[o].owner := position / 2;
  walker[o].page := position % 2;
end;
endruleset;

-- walker answers each unit's request, the two units in either order

function walk_owner(o : Operand) : RecordId;
begin
  assert !walker[o].orphan "walk response that no lookup waits for";
  return walker[o].owner;
end;

procedure walk_done(o : Operand);
begin
  undefine walker[o];
  walker[o].busy := false;
end;

ruleset o : Operand do
ruleset frame : LineAddress do
rule "walk response"
  walker[o].busy
==>
var
  r : RecordId;
  p : PageId;
begin
  r := walk_owner(o);
  p := walker[o].page;
  walk_done(o);
  if operation[r].state = ACTIVE then
    page_passed(r, o, p, frame);
  else
    operation[r].page[o][p] := UNUSED;
  endif;
end;
endruleset;

rule "walk response with fault"
  !CHECK_DATA & walker[o].busy
==>
var
  r : RecordId;
  p : PageId;
begin
  r := walk_owner(o);
  p := walker[o].page;
  walk_done(o);
  if operation[r].state = ACTIVE then
    page_failed(r, o, p);
  else
    operation[r].page[o][p] := UNUSED;
  endif;
end;
endruleset;

-- fetch unit, taking ring slots in operation order behind the line hold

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
  if position = RECORDS * 2 | slots[fetch_slot()].busy & MUTANT != 17 then
    return false;
  endif;
  r := position / 2;
  return operation[r].page[SOURCE][position % 2] = PASSED
         & !line_held(r, source_line(r, position % 2));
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
          if line_limit(x, v) > 0 then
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

-- fabric, which reads memory when it takes a request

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
  line := source_line(r, u);
  assert operation[r].state != SKIPPED & checked_to(r, u * BEATS)
    "fetch before its pages have passed their checks";
  for x : RecordId do
    if older(x, r) then
      for v : Unit do
        for j : BeatCount do
          if j < line_limit(x, v) & j >= operation[x].stored[v] then
            if operation[x].page[DESTINATION][destination_page(x, v, j)] = PASSED then
              assert destination_line(x, v, j) != line
                "fetch accepted while an older store to its line is pending";
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
  fabric[fetch_request.slot].active := true;
  if CHECK_DATA then
    fabric[fetch_request.slot].value := memory[line];
  endif;
  fabric[fetch_request.slot].sent := 0;
  undefine fetch_request;
  fetch_request.valid := false;
end;

ruleset s : SlotId do
rule "fabric read beat"
  fabric[s].active
==>
begin
  assert slots[s].busy & slots[s].written = fabric[s].sent "fabric beat that no slot expects";
  if CHECK_DATA then
    slots[s].value := fabric[s].value;
  endif;
  slots[s].written := slots[s].written + 1;
  fabric[s].sent := fabric[s].sent + 1;
  if fabric[s].sent = BEATS then
    undefine fabric[s];
    fabric[s].active := false;
  endif;
  release_slot(slots[s].owner, slots[s].unit);
end;
endruleset;

-- beat path and merger, forming destination beats in operation order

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
  if CHECK_DATA then
    store.value := slots[s].value;
    if MUTANT = 10 & slots[(s + 1) % SLOTS].busy & slots[(s + 1) % SLOTS].written > 0 then
      store.value := slots[(s + 1) % SLOTS].value;
    endif;
  endif;
  store.owner := r;
  store.unit := u;
  store.beat := operation[r].formed[u];
  operation[r].formed[u] := operation[r].formed[u] + 1;
  release_slot(r, u);
end;

-- store port, where memory changes as st_ready takes a beat

rule "store accepted"
  store.valid
==>
var
  r : RecordId;
  u : Unit;
  j : BeatCount;
  line : LineAddress;
begin
  r := store.owner;
  u := store.unit;
  j := store.beat;
  assert checked_to(r, u * BEATS + j) "store before its pages have passed their checks";
  line := destination_line(r, u, j);
  for x : RecordId do
    if older(x, r) then
      for v : Unit do
        assert operation[x].stored[v] = line_limit(x, v) "store beat ahead of an older operation";
      endfor;
    endif;
  endfor;
  if CHECK_DATA then
    memory[line] := store.value;
  endif;
  operation[r].stored[u] := operation[r].stored[u] + 1;
  undefine store;
  store.valid := false;
end;

-- completion in order, after the last store beat is accepted

ruleset r : RecordId do
rule "complete operation"
  live(r) & (r = 0 | MUTANT = 7) & !completion_valid & finished(r)
==>
begin
  assert r = 0 "completion out of order";
  if operation[r].state = FAULTED & operation[r].kind != LENGTH_ERROR then
    for p : PageId do
      for o : Operand do
        if touched(r, o, p)
           & (entry(r, o, p) < operation[r].cut
              | entry(r, o, p) = operation[r].cut & o = SOURCE
                & operation[r].fault_operand = DESTINATION) then
          assert operation[r].page[o][p] = PASSED "exception reported ahead of a higher-ranked page";
        endif;
      endfor;
    endfor;
  endif;
  if operation[r].state = SKIPPED then
    assert seen_exception "operation not executed without an older exception";
  else
    assert !seen_exception "operation executed after an older exception";
  endif;
  if operation[r].state != ACTIVE then
    seen_exception := true;
  endif;
  completion_valid := !CHECK_DATA;
  if CHECK_DATA then
    execute_reference(r);
  endif;
  retire_oldest();
  if CHECK_DATA & count = 0 then
    for l : LineAddress do
      if !reference[l].known then
        reference[l].known := true;
        reference[l].value := memory[l];
      endif;
    endfor;
  endif;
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
  halted := MUTANT = 16;
  resume_pending := false;
  seen_exception := false;
end;

-- ownership

invariant "slots and lines agree on ownership"
  (forall s : SlotId do
     slots[s].busy ->
       (live(slots[s].owner)
        & operation[slots[s].owner].fetched[slots[s].unit]
        & !isundefined(operation[slots[s].owner].slot[slots[s].unit])
        & operation[slots[s].owner].slot[slots[s].unit] = s)
   endforall)
  & (forall r : RecordId do
       live(r) ->
         forall u : Unit do
           (operation[r].fetched[u] & !isundefined(operation[r].slot[u])) ->
             (slots[operation[r].slot[u]].busy
              & slots[operation[r].slot[u]].owner = r
              & slots[operation[r].slot[u]].unit = u)
         endforall
     endforall);

-- data, as in-order execution leaves it once the engine is empty

invariant "memory matches in-order execution"
  count = 0 ->
    forall l : LineAddress do
      !reference[l].known | memory[l] = reference[l].value
    endforall;

-- Deadlock is a state in which no rule is enabled. Only acceptance and RESUME
-- can repeat, and acceptance needs a free record, so an operation that can
-- never finish always leads to such a state.

-- scenarios that must be reachable

function head_record() : RecordId;
begin
  return fetch_head() / 2;
end;

cover "fetch held by an older store to its line"
  fetch_head() < RECORDS * 2 & !fetch_request.valid & !slots[0].busy & head_record() = 1
  & operation[1].page[SOURCE][fetch_head() % 2] = PASSED
  & line_held(1, source_line(1, fetch_head() % 2))
  & forall p : PageId do
      (touched(0, DESTINATION, p) & entry(0, DESTINATION, p) < store_limit(0))
        -> operation[0].page[DESTINATION][p] = PASSED
    endforall;

cover "lines of two operations at the fabric"
  fabric[0].active & fabric[1].active & slots[0].owner != slots[1].owner;

cover "walks of both units in flight"
  walker[SOURCE].busy & walker[DESTINATION].busy;

cover "slot drained after its line was cut"
  CHECK_DATA
  | count > 0 & operation[0].state = FAULTED & operation[0].kind = SPLIT & operation[0].cut = 1
    & operation[0].stored[0] = 1 & slots[0].busy = false & slots[1].busy = false
    & operation[0].fetched[0];

cover "younger operation not executed"
  CHECK_DATA | count = 2 & operation[0].state = FAULTED & operation[1].state = SKIPPED;

cover "RESUME waits for operations"
  CHECK_DATA | resume_pending & count > 0;

cover "line left unpredictable by its own operation"
  !CHECK_DATA | exists l : LineAddress do !reference[l].known endexists;
