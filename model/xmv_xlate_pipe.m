-- Hulun-XMV translation pipeline model, one rule per clock edge

-- Page tables are not stored. An entry or walk answer that began before the
-- last sweep is marked old instead, and no lookup may return it, because its
-- mapping may have changed since. The source unit appears only through its
-- misses and its requests on the walk port, where it goes first.

const
  RECORDS : 2;
  SETS : 2;
  WAYS : 2;
  SET0_KEYS : 3;

  -- Checked mutations of the design rules, listed in the make fragment.
  MUTANT : 0;

type
  EntryId : 0..RECORDS-1;
  EntryCount : 0..RECORDS;
  SetId : 0..SETS-1;
  WayId : 0..WAYS-1;
  PageId : 0..1;
  Set0Key : scalarset(SET0_KEYS);

  Key : record
    set : SetId;
    name : Set0Key;
  end;

  CacheState : enum { INVALID, GARBAGE, VALID };

  CacheEntry : record
    state : CacheState;
    key : Key;
    old : boolean;
  end;

  Outcome : enum { DONE, FAULTED, SKIPPED };

  Operation : record
    pages : 1..2;
    key : array [PageId] of Key;
    source_walked : array [PageId] of boolean;
    passed : boolean;
    decided : boolean;
    outcome : Outcome;
  end;

  Slot : record
    valid : boolean;
    entry : EntryId;
    page : PageId;
    active : boolean;
    hit : boolean;
    way : WayId;
    old : boolean;
    fault : boolean;
    source_miss : boolean;
  end;

  Mode : enum { MODE_SWEEP, MODE_RUN, MODE_DRAIN };
  Response : enum { RESPONSE_NONE, RESPONSE_SOURCE, RESPONSE_FRAME, RESPONSE_FAULT };
  PortState : enum { PORT_EMPTY, PORT_SOURCE, PORT_DESTINATION };

var
  cache : array [SetId] of array [WayId] of CacheEntry;
  lru : array [SetId] of WayId;
  lru_update : boolean;
  lru_update_set : SetId;
  lru_update_way : WayId;
  lru_update_previous : boolean;

  operation : array [EntryId] of Operation;
  head : EntryId;
  count : EntryCount;
  arrived : boolean;

  sequence : EntryCount;
  sequence_page : PageId;
  slot1 : Slot;
  slot2 : Slot;
  slot3 : Slot;
  decide_slot : Slot;
  page0_passed : boolean;

  walk_busy : boolean;
  walk_request : boolean;
  refill_key : Key;
  refill_way : WayId;
  refill_old : boolean;
  fault_valid : boolean;
  fault_owner : EntryId;
  fault_page : PageId;
  source_busy : boolean;
  source_request : boolean;
  port : PortState;
  response_register : Response;

  mode : Mode;
  sweep_active : boolean;
  purge_sweep : boolean;
  sweep_set : SetId;
  purge_requested : boolean;
  halted : boolean;

-- keys and entries

function same_key(a : Key; b : Key) : boolean;
begin
  if a.set != b.set then
    return false;
  endif;
  return a.set = 1 | a.name = b.name;
end;

function entry_at(k : EntryCount) : EntryId;
begin
  return (head + k) % RECORDS;
end;

function live(e : EntryId) : boolean;
begin
  return (e + RECORDS - head) % RECORDS < count;
end;

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

-- A page-0 exception, or the halt, ends the operation. Page 1 then decides it.
function raises(s : Slot) : boolean;
begin
  if !s.valid | halted then
    return false;
  endif;
  if s.page = 0 then
    return s.fault;
  endif;
  return page0_passed & s.fault;
end;

-- after reset every macro word is unknown and the sweep runs

startstate "reset"
begin
  for s : SetId do
    for w : WayId do
      undefine cache[s][w];
      cache[s][w].state := GARBAGE;
    endfor;
  endfor;
  undefine lru;
  lru_update := false;
  undefine lru_update_set;
  undefine lru_update_way;
  lru_update_previous := false;
  undefine operation;
  head := 0;
  count := 0;
  arrived := false;
  sequence := 0;
  sequence_page := 0;
  clear_slot(slot1);
  clear_slot(slot2);
  clear_slot(slot3);
  clear_slot(decide_slot);
  page0_passed := false;
  walk_busy := false;
  walk_request := false;
  undefine refill_key;
  undefine refill_way;
  undefine refill_old;
  fault_valid := false;
  undefine fault_owner;
  undefine fault_page;
  source_busy := false;
  source_request := false;
  port := PORT_EMPTY;
  response_register := RESPONSE_NONE;
  mode := MODE_SWEEP;
  sweep_active := true;
  purge_sweep := false;
  sweep_set := 0;
  purge_requested := false;
  halted := false;
end;

-- register writes, taken at the next edge

rule "write PURGE"
  !purge_requested & mode != MODE_DRAIN
==>
begin
  purge_requested := true;
end;

-- operation from the pins, in the queue from the next edge on
--
-- Shapes 1 and 2 have one page, on set 0 (key first) or on set 1. Shapes 3 and
-- 4 have two, on sets 0 and 1 or on sets 1 and 0.

ruleset shape : 1..4; first : Set0Key do
rule "operation arrives"
  !arrived & count < RECORDS
  & (mode = MODE_RUN & !purge_requested | MUTANT = 4 & mode = MODE_SWEEP)
==>
var
  e : EntryId;
begin
  arrived := true;
  e := entry_at(count);
  count := count + 1;
  undefine operation[e];
  if shape <= 2 then
    operation[e].pages := 1;
  else
    operation[e].pages := 2;
  endif;
  for p : PageId do
    operation[e].source_walked[p] := false;
    if p < operation[e].pages then
      if (shape = 2 | shape = 4) = (p = 0) then
        operation[e].key[p].set := 1;
      else
        operation[e].key[p].set := 0;
        operation[e].key[p].name := first;
      endif;
    endif;
  endfor;
  operation[e].passed := false;
  operation[e].decided := false;
end;
endruleset;

-- one clock edge
--
-- The walker answers at any time after it has taken a request, and its answer
-- is sampled at the pins, then used at the next edge. The source unit may miss
-- once on each page that it looks up.

function source_taken() : boolean;
begin
  return source_busy & !source_request & port != PORT_SOURCE & response_register != RESPONSE_SOURCE;
end;

function walk_taken() : boolean;
begin
  return walk_busy & !walk_request & port != PORT_DESTINATION
         & response_register != RESPONSE_FRAME & response_register != RESPONSE_FAULT
         & !(MUTANT = 10 & fault_valid & fault_page = 0);
end;

ruleset ready : boolean; response : Response; source_miss : boolean do
rule "clock"
  (response != RESPONSE_SOURCE | source_taken())
  & (response != RESPONSE_FRAME & response != RESPONSE_FAULT | walk_taken()
     | MUTANT = 6 & walk_busy & response_register = RESPONSE_NONE)
  & !(MUTANT = 11 & halted & response = RESPONSE_FAULT)
  & !(MUTANT = 3 & response = RESPONSE_FAULT)
  & (!source_miss | slot2.valid & slot2.active & !operation[slot2.entry].source_walked[slot2.page])
==>
var
  live_miss : boolean;
  raise : boolean;
  issue : boolean;
  refill_write : boolean;
  refill_set : SetId;
  e : EntryId;
  p : PageId;
  k : Key;
  read : Slot;
  next_slot3 : Slot;
  fault_match : boolean;
  was_sweeping : boolean;
  decision : boolean;
  sampled_way : WayId;
begin
  arrived := false;
  was_sweeping := sweep_active;
  refill_write := response_register = RESPONSE_FRAME;
  undefine sampled_way;
  if walk_busy then
    sampled_way := lru[refill_key.set];
    if MUTANT = 14 then
      sampled_way := lru[SETS - 1 - refill_key.set];
    endif;
  endif;

  -- decision slot, combinational on its registers
  raise := raises(decide_slot);

  -- a live miss in slot 3 flushes the younger lookups and starts the walks
  live_miss := slot3.valid & (slot3.active & !slot3.hit & !slot3.fault | slot3.source_miss)
               & (!halted | MUTANT = 2 | MUTANT = 11) & (!raise | MUTANT = 8)
               & !(MUTANT = 3 & (walk_busy | source_busy));

  -- slot 1 reads both ways at this edge
  clear_slot(read);
  issue := !walk_busy & !source_busy | MUTANT = 3 & !refill_write;
  issue := issue & (sequence_page = 1 | sequence < count);
  if issue then
    e := entry_at(sequence);
    p := sequence_page;
    read.valid := true;
    read.entry := e;
    read.page := p;
    read.active := p < operation[e].pages & !halted;
    read.hit := false;
    read.old := false;
    read.fault := false;
    read.source_miss := false;
    if read.active then
      assert !(sweep_active | refill_write) "lookup read and a write on the same macro in one cycle";
      k := operation[e].key[p];
      for w : WayId do
        assert cache[k.set][w].state != GARBAGE "lookup read an entry not written since reset";
        if cache[k.set][w].state = VALID then
          if same_key(cache[k.set][w].key, k) then
            read.hit := true;
            read.way := w;
            read.old := cache[k.set][w].old;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- slot 2 to slot 3: tag compare, fault flag match, and the source unit's lookup
  clear_slot(next_slot3);
  fault_match := false;
  if slot2.valid then
    next_slot3 := slot2;
    if slot2.active & fault_valid then
      fault_match := same_key(refill_key, operation[slot2.entry].key[slot2.page]);
    endif;
    next_slot3.fault := fault_match;
    next_slot3.source_miss := source_miss;
  endif;

  -- decision, written into the entry at this edge
  decision := decide_slot.valid & (decide_slot.page = 0 | page0_passed | MUTANT = 12);
  if decision then
    e := decide_slot.entry;
    assert live(e) & !operation[e].decided "decision for an entry that holds no undecided operation";
    if decide_slot.active & decide_slot.hit & !decide_slot.fault then
      assert !decide_slot.old "lookup returned a translation from before the last sweep";
    endif;
    if decide_slot.page = 0 then
      if halted then
        operation[e].decided := true;
        operation[e].outcome := SKIPPED;
      elsif raise then
        operation[e].decided := true;
        operation[e].outcome := FAULTED;
      else
        operation[e].passed := true;
      endif;
      page0_passed := !halted & !raise;
    else
      operation[e].decided := true;
      if raise then
        operation[e].outcome := FAULTED;
      else
        operation[e].outcome := DONE;
      endif;
    endif;
  endif;
  halted := raise | halted;

  -- walk answer from the edge before: a frame is written into the way chosen
  -- from the LRU bits, a fault is kept beside the refill tag for the replay
  undefine refill_set;
  switch response_register
  case RESPONSE_SOURCE:
    source_busy := false;
  case RESPONSE_FRAME:
    assert !lru_update & !lru_update_previous "refill way taken from LRU bits that a hit is still changing";
    refill_set := refill_key.set;
    if MUTANT = 14 then
      refill_set := SETS - 1 - refill_key.set;
    endif;
    if refill_old then
      assert sweep_active & refill_set >= sweep_set "walk answer from before the last sweep written into the cache";
    endif;
    cache[refill_set][refill_way].state := VALID;
    cache[refill_set][refill_way].key := refill_key;
    cache[refill_set][refill_way].old := refill_old;
    walk_busy := false;
  case RESPONSE_FAULT:
    assert live(fault_owner) & !operation[fault_owner].decided "fault answer not used by the replay of its page";
    fault_valid := true;
    walk_busy := MUTANT = 10 & fault_page = 0;
  else
  endswitch;

  -- fault flag, used up by the lookup of its page
  if fault_match & !live_miss & MUTANT != 5 then
    assert fault_owner = slot2.entry & fault_page = slot2.page "fault answer used by the lookup of another page";
    fault_valid := false;
    undefine fault_owner;
    undefine fault_page;
  endif;

  -- LRU bits: the sweep, then a refill, then a hit from the edge before
  lru_update_previous := lru_update;
  if sweep_active then
    lru[sweep_set] := 0;
  elsif refill_write then
    lru[refill_set] := WAYS - 1 - refill_way;
  elsif lru_update then
    lru[lru_update_set] := lru_update_way;
  endif;
  lru_update := slot2.valid & slot2.active & slot2.hit;
  if lru_update then
    lru_update_set := operation[slot2.entry].key[slot2.page].set;
    lru_update_way := WAYS - 1 - slot2.way;
  else
    undefine lru_update_set;
    undefine lru_update_way;
  endif;

  -- invalidate sweep, one set an edge
  if sweep_active then
    for w : WayId do
      undefine cache[sweep_set][w];
      cache[sweep_set][w].state := INVALID;
    endfor;
    fault_valid := false;
    undefine fault_owner;
    undefine fault_page;
    if sweep_set = SETS - 1 | MUTANT = 9 | MUTANT = 13 & purge_sweep then
      sweep_active := false;
      purge_sweep := false;
      sweep_set := 0;
    else
      sweep_set := sweep_set + 1;
    endif;
  endif;

  -- walk request port, the source unit first, loaded from the requests of the
  -- edge before
  response_register := response;
  if port != PORT_EMPTY & ready then
    port := PORT_EMPTY;
  elsif port = PORT_EMPTY then
    if source_request then
      port := PORT_SOURCE;
      source_request := false;
    elsif walk_request then
      port := PORT_DESTINATION;
      walk_request := false;
    endif;
  endif;

  -- misses that start walks load the refill register
  if live_miss then
    if slot3.active & !slot3.hit & !slot3.fault then
      assert !walk_busy "second walk of the destination unit";
      assert !fault_valid "fault answer not used by the replay of its page";
      walk_busy := true;
      walk_request := true;
      refill_key := operation[slot3.entry].key[slot3.page];
      refill_old := false;
      fault_owner := slot3.entry;
      fault_page := slot3.page;
    endif;
    if slot3.source_miss then
      source_busy := true;
      source_request := true;
      operation[slot3.entry].source_walked[slot3.page] := true;
    endif;
  endif;
  if walk_busy & !live_miss then
    refill_way := sampled_way;
  else
    undefine refill_way;
  endif;

  -- pipeline registers and the issue pointer
  if live_miss then
    e := slot3.entry;
    clear_slot(decide_slot);
    if MUTANT = 1 then
      slot3 := next_slot3;
      slot2 := slot1;
      slot1 := read;
    else
      clear_slot(slot3);
      clear_slot(slot2);
      clear_slot(slot1);
    endif;
    if MUTANT != 7 then
      sequence := (e + RECORDS - head) % RECORDS;
      sequence_page := 0;
    endif;
  else
    decide_slot := slot3;
    slot3 := next_slot3;
    slot2 := slot1;
    slot1 := read;
    if issue then
      if sequence_page = 1 then
        sequence := sequence + 1;
      endif;
      sequence_page := 1 - sequence_page;
    endif;
  endif;

  -- sweep after reset, purge drain and sweep
  if mode = MODE_SWEEP & !sweep_active & !was_sweeping then
    if purge_requested then
      mode := MODE_DRAIN;
    else
      mode := MODE_RUN;
    endif;
  elsif mode = MODE_RUN & purge_requested then
    mode := MODE_DRAIN;
  elsif mode = MODE_DRAIN & count = 0 then
    mode := MODE_SWEEP;
    purge_requested := false;
    sweep_active := true;
    purge_sweep := true;
    sweep_set := 0;
    for s : SetId do
      for w : WayId do
        if cache[s][w].state = VALID then
          cache[s][w].old := true;
        endif;
      endfor;
    endfor;
    if walk_busy then
      refill_old := true;
    endif;
  endif;

  -- the oldest operation leaves once decided
  if count > 0 then
    if operation[head].decided then
      assert !(fault_valid & fault_owner = head) "fault answer not used by the replay of its page";
      undefine operation[head];
      head := (head + 1) % RECORDS;
      count := count - 1;
      if sequence > 0 then
        sequence := sequence - 1;
      endif;
    endif;
  endif;
end;
endruleset;

-- tables

invariant "no key in two ways of a set"
  forall s : SetId do
    !(cache[s][0].state = VALID & cache[s][1].state = VALID
      & same_key(cache[s][0].key, cache[s][1].key))
  endforall;

-- from every state the lookups can finish and the engine drain

liveness "lookups drain"
  count = 0 & mode = MODE_RUN & !purge_requested;

-- scenarios that must be reachable

cover "refill into a full set"
  response_register = RESPONSE_FRAME & refill_key.set = 0
  & cache[0][0].state = VALID & cache[0][1].state = VALID;

cover "miss flushes a younger lookup"
  slot3.valid & slot3.active & !slot3.hit & !slot3.fault & !halted & slot2.valid
  & slot2.entry != slot3.entry;

cover "fault answer used by the replay"
  fault_valid & slot2.valid & slot2.active
  & same_key(refill_key, operation[slot2.entry].key[slot2.page]);

cover "miss dropped after an older exception"
  slot3.valid & slot3.active & !slot3.hit & !slot3.fault & raises(decide_slot)
  & decide_slot.entry != slot3.entry;

cover "both units wait for the walk port"
  port = PORT_SOURCE & walk_request;

cover "younger operation decided while halted"
  decide_slot.valid & decide_slot.page = 0 & halted;

cover "purge sweep"
  sweep_active & mode = MODE_SWEEP & count = 0 & !purge_requested & exists s : SetId do
    exists w : WayId do cache[s][w].state = VALID endexists endexists;
