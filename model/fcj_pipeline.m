-- Context engine and counter pipelines

const
  WAYS: 2;
  KEYS: 3;
  VERSIONS: 2;
  COUNTERS: 2;
  COUNT_RANGE: 3;
  WAIT_LIMIT: 3;

  -- The two units share only the round, so a run steps one of them.
  STEP_COUNTERS: false;

  -- Flipping a switch brings back an earlier counterexample.
  SEARCH_KEPT_VICTIMS: true;
  HOLD_LOOKUP_FOR_RESTORE: true;
  BYPASS_SLOT2_WRITE: true;
  BYPASS_AB_TO_BA: true;
  BYPASS_TO_SLOT2_READ: true;
  COUNTER_BYPASS: true;
  COUNTER_CLEAR_BYPASS: true;
  DEBUG_AFTER_ONE_ROUND: true;

type
  Slot: 0..4;
  Way: 0..WAYS - 1;
  Key: 0..KEYS - 1;
  Version: 0..VERSIONS - 1;
  Direction: enum { AB, BA };

  Entry: record
    valid: boolean;
    key: Key;
    version: Version;
  end;

  -- a set as the write-back stores it: every way and the LRU pointer
  Set: record
    ways: array [Way] of Entry;
    lru: Way;
  end;

  -- entry evicted by a miss, kept until the frame's CRC verdict
  Kept: record
    valid: boolean;
    victim: Entry;
    way: Way;
    placed: Entry;
    restore: boolean;
  end;

  KeptPair: array [Direction] of Kept;

  Request: record
    waiting: boolean;
    key: Key;
  end;

  -- read captured at the read edge, key of the lookup
  Read: record
    active: boolean;
    key: Key;
    data: Set;
  end;

  Formed: record
    active: boolean;
    data: Set;
  end;

  Slot2Kind: enum { IDLE, RESTORE_READ, DEBUG_READ, RESTORE_WRITE, DEBUG_WRITE };

  Slot2: record
    kind: Slot2Kind;
    direction: Direction;
    way: Way;
    data: Set;
  end;

  Debug: record
    waiting: boolean;
    write: boolean;
    way: Way;
  end;

  Rounds: 0..WAIT_LIMIT;

  -- counters
  Index: 0..COUNTERS - 1;
  Value: 0..COUNT_RANGE - 1;

  Update: record
    waiting: boolean;
    index: Index;
  end;

  CounterRead: record
    active: boolean;
    index: Index;
    data: Value;
  end;

  CounterFormed: record
    active: boolean;
    index: Index;
    value: Value;
  end;

  AccessKind: enum { NO_ACCESS, READ_ONLY, READ_CLEAR };

  Access: record
    kind: AccessKind;
    index: Index;
    state: enum { WAITING, READING, CLEAR_DUE };
  end;

var
  slot: Slot;

  -- context engine
  table: Set;
  kept: KeptPair;
  request: array [Direction] of Request;
  read: array [Direction] of Read;
  formed: array [Direction] of Formed;
  verdict_due: array [Direction] of boolean;
  slot2: Slot2;
  slot2_read: Read;
  restore_write_due: boolean;
  restore_write: Slot2;
  debug: Debug;
  clearing: boolean;
  clear_request: boolean;
  clear_used: boolean;
  waited: array [Direction] of Rounds;
  debug_waited: Rounds;

  -- reference: the same policy applied at once, in request order
  model_table: Set;
  model_kept: KeptPair;

  -- counters
  counter: array [Index] of Value;
  update: array [Direction] of Update;
  counter_read: array [Direction] of CounterRead;
  counter_formed: array [Direction] of CounterFormed;
  access: Access;
  access_read: CounterRead;
  cleared_in_round: boolean;
  clear_due_index: Index;
  model_counter: array [Index] of Value;

-- entries and sets

function other_way(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

procedure empty_set(var s: Set);
begin
  for w: Way do
    undefine s.ways[w];
    s.ways[w].valid := false;
  end;
  s.lru := 0;
end;

procedure no_kept(var k: Kept);
begin
  undefine k;
  k.valid := false;
end;

function find(s: Set; k: Key): Way;
begin
  for w: Way do
    if s.ways[w].valid then
      if s.ways[w].key = k then return w; end;
    end;
  end;
  error "find without a hit";
end;

function present(s: Set; k: Key): boolean;
begin
  for w: Way do
    if s.ways[w].valid then
      if s.ways[w].key = k then return true; end;
    end;
  end;
  return false;
end;

function in_kept(kp: KeptPair; k: Key): boolean;
begin
  for d: Direction do
    if kp[d].valid then
      if kp[d].victim.key = k then return true; end;
    end;
  end;
  return false;
end;

-- invalid way first, else the LRU way
function allocation_way(s: Set): Way;
begin
  for w: Way do
    if !s.ways[w].valid then return w; end;
  end;
  return s.lru;
end;

function next_version(v: Version): Version;
begin
  return (v + 1) % VERSIONS;
end;

-- one lookup of key k by direction d on set view s; both pipeline and reference call it
procedure lookup(var s: Set; var kp: KeptPair; d: Direction; k: Key);
var w: Way;
var found: boolean;
begin
  if present(s, k) then
    w := find(s, k);
    s.ways[w].version := next_version(s.ways[w].version);
    s.lru := other_way(w);
    return;
  end;

  found := false;
  if SEARCH_KEPT_VICTIMS then
    for e: Direction do
      if kp[e].valid & !found then
        if kp[e].victim.key = k then
          kp[e].victim.version := next_version(kp[e].victim.version);
          found := true;
        end;
      end;
    end;
  end;
  if found then return; end;

  if in_kept(kp, k) then
    error "lookup misses an exchange held as a kept victim";
  end;

  w := allocation_way(s);
  if s.ways[w].valid then
    if kp[d].valid then
      error "kept victim overwritten before its verdict";
    end;
    kp[d].valid := true;
    kp[d].victim := s.ways[w];
    kp[d].way := w;
    kp[d].restore := false;
    kp[d].placed.valid := true;
    kp[d].placed.key := k;
    kp[d].placed.version := 0;
  end;
  s.ways[w].valid := true;
  s.ways[w].key := k;
  s.ways[w].version := 0;
  s.lru := other_way(w);
end;

-- bad verdict without the victim search: the victim goes back into its own way
procedure restore_in_place(var s: Set; var kp: KeptPair; d: Direction);
begin
  s.ways[kp[d].way] := kp[d].victim;
  no_kept(kp[d]);
end;

-- bad verdict with kept victims searched: the frame's own entry is undone only if
-- nothing has touched it since, otherwise the victim takes another way
procedure restore_checked(var s: Set; var kp: KeptPair; d: Direction);
var w: Way;
begin
  w := kp[d].way;
  if s.ways[w] = kp[d].placed then
    s.ways[w] := kp[d].victim;
  elsif s.ways[w].valid & s.ways[w].key = kp[d].placed.key then
    s.ways[other_way(w)] := kp[d].victim;
  else
    s.ways[allocation_way(s)] := kp[d].victim;
  end;
  no_kept(kp[d]);
end;

procedure restore(var s: Set; var kp: KeptPair; d: Direction);
begin
  if SEARCH_KEPT_VICTIMS then
    restore_checked(s, kp, d);
  else
    restore_in_place(s, kp, d);
  end;
end;

procedure debug_invalidate(var s: Set; w: Way);
begin
  undefine s.ways[w];
  s.ways[w].valid := false;
end;

procedure check_not_restoring(kp: KeptPair; d: Direction);
begin
  if kp[d].valid then
    if kp[d].restore then
      error "verdict of a later frame reaches a victim whose restore is pending";
    end;
  end;
end;

-- a good verdict drops the victim, as a normal eviction
procedure good_verdict(var kp: KeptPair; d: Direction);
begin
  check_not_restoring(kp, d);
  if kp[d].valid then
    no_kept(kp[d]);
  end;
end;

procedure bad_verdict(var kp: KeptPair; d: Direction);
begin
  check_not_restoring(kp, d);
  if kp[d].valid then
    kp[d].restore := true;
  end;
end;

function restore_wanted(kp: KeptPair): boolean;
begin
  return (kp[AB].valid & kp[AB].restore) | (kp[BA].valid & kp[BA].restore);
end;

function restore_direction(kp: KeptPair): Direction;
begin
  if kp[AB].valid & kp[AB].restore then return AB; end;
  return BA;
end;

-- slot 2 writes are ordered before the lookups of their own round
procedure apply_slot2_write(var s: Set; op: Slot2);
begin
  switch op.kind
  case RESTORE_WRITE:
    s := op.data;
  case DEBUG_WRITE:
    debug_invalidate(s, op.way);
  else
  end;
end;

-- the set a compare works on: captured ways, then whatever is newer in flight
procedure view_for(d: Direction; var s: Set);
begin
  s := read[d].data;
  if BYPASS_SLOT2_WRITE then
    apply_slot2_write(s, slot2);
  end;
  if d = BA & formed[AB].active & BYPASS_AB_TO_BA then
    s := formed[AB].data;
  end;
end;

procedure compare(d: Direction);
var s: Set;
begin
  view_for(d, s);
  if s != model_table then
    error "lookup does not see every earlier update";
  end;

  lookup(s, kept, d, read[d].key);
  lookup(model_table, model_kept, d, read[d].key);
  if s != model_table | kept != model_kept then
    error "write-back differs from the reference";
  end;

  formed[d].active := true;
  formed[d].data := s;
  undefine read[d];
  read[d].active := false;
  verdict_due[d] := true;
end;

procedure write_back(d: Direction);
begin
  if formed[d].active then
    table := formed[d].data;
    undefine formed[d];
    formed[d].active := false;
  end;
end;

procedure count_wait(var r: Rounds; waiting: boolean);
begin
  if !waiting then
    r := 0;
  elsif r = WAIT_LIMIT then
    error "request waits longer than the limit";
  else
    r := r + 1;
  end;
end;

-- rounds spent in a clear are not counted, as the clear holds every lookup by design
procedure end_round();
begin
  if clearing | clear_request then return; end;
  for d: Direction do
    count_wait(waited[d], request[d].waiting);
  end;
  count_wait(debug_waited, debug.waiting);
end;

procedure accept(d: Direction);
begin
  if request[d].waiting & !clearing &
     !(HOLD_LOOKUP_FOR_RESTORE & kept[d].valid & kept[d].restore) then
    read[d].active := true;
    read[d].key := request[d].key;
    read[d].data := table;
    undefine request[d];
    request[d].waiting := false;
    waited[d] := 0;
  end;
end;

-- Slot 2 takes a due restore write first, because the lookups of its round take it
-- from the bypass. A debug access that has waited a round goes before a restore read.
procedure start_slot2();
var debug_first: boolean;
begin
  undefine slot2;
  slot2.kind := IDLE;
  if clearing then return; end;
  debug_first := DEBUG_AFTER_ONE_ROUND & debug.waiting & debug_waited > 0;

  if restore_write_due then
    slot2 := restore_write;
    undefine restore_write;
    restore_write_due := false;
  elsif restore_wanted(kept) & SEARCH_KEPT_VICTIMS & !debug_first then
    slot2.kind := RESTORE_READ;
    slot2.direction := restore_direction(kept);
  elsif restore_wanted(kept) & !SEARCH_KEPT_VICTIMS & !debug_first then
    -- without the victim search the victim is written straight back into its way
    slot2.kind := RESTORE_WRITE;
    slot2.direction := restore_direction(kept);
    slot2.data := table;
    if formed[AB].active | formed[BA].active then
      error "restore write would pass an update in flight";
    end;
    restore_in_place(slot2.data, kept, slot2.direction);
    restore_in_place(model_table, model_kept, slot2.direction);
  elsif debug.waiting & debug.write then
    slot2.kind := DEBUG_WRITE;
    slot2.way := debug.way;
    debug_invalidate(model_table, debug.way);
    debug.waiting := false;
    debug_waited := 0;
    undefine debug.way;
  elsif debug.waiting then
    slot2.kind := DEBUG_READ;
  end;

  if slot2.kind = RESTORE_READ | slot2.kind = DEBUG_READ then
    slot2_read.active := true;
    slot2_read.data := table;
  end;
end;

-- slot 4: the slot 2 read sees both write-backs through the bypass
procedure finish_slot2_read();
var s: Set;
begin
  if !slot2_read.active then return; end;
  -- the AB write-back has reached the array by now, the BA one is still in flight
  s := slot2_read.data;
  if BYPASS_TO_SLOT2_READ then
    s := table;
    if formed[BA].active then s := formed[BA].data; end;
  end;
  if s != model_table then
    error "slot 2 read does not see every earlier update";
  end;

  if slot2.kind = RESTORE_READ then
    restore(s, kept, slot2.direction);
    restore(model_table, model_kept, slot2.direction);
    if s != model_table | kept != model_kept then
      error "restore differs from the reference";
    end;
    restore_write_due := true;
    restore_write.kind := RESTORE_WRITE;
    restore_write.direction := slot2.direction;
    restore_write.data := s;
  else
    debug.waiting := false;
    debug_waited := 0;
  end;
  undefine slot2_read;
  slot2_read.active := false;
end;

procedure context_cycle();
begin
  switch slot
  case 0:
    end_round();
    if clear_request then
      clearing := true;
      clear_request := false;
    end;
    if clearing then
      -- one set in the model, so the clear takes one cycle
      empty_set(table);
      empty_set(model_table);
      for d: Direction do
        no_kept(kept[d]);
        no_kept(model_kept[d]);
      end;
      restore_write_due := false;
      undefine restore_write;
    else
      accept(AB);
    end;
  case 1:
    clearing := false;
    accept(BA);
  case 2:
    start_slot2();
    if read[AB].active then compare(AB); end;
    if slot2.kind = RESTORE_WRITE | slot2.kind = DEBUG_WRITE then
      apply_slot2_write(table, slot2);
    end;
  case 3:
    if read[BA].active then compare(BA); end;
    write_back(AB);
    if slot2.kind = RESTORE_WRITE | slot2.kind = DEBUG_WRITE then
      undefine slot2;
      slot2.kind := IDLE;
    end;
  case 4:
    finish_slot2_read();
    write_back(BA);
    undefine slot2;
    slot2.kind := IDLE;
  end;
end;

-- counters: reads in slots 0 and 1, the access in slot 2, writes in slots 3 and 4

procedure counter_accept(d: Direction);
begin
  if update[d].waiting then
    counter_read[d].active := true;
    counter_read[d].index := update[d].index;
    counter_read[d].data := counter[update[d].index];
    undefine update[d];
    update[d].waiting := false;
  end;
end;

procedure counter_modify(d: Direction);
var v: Value;
var i: Index;
begin
  if !counter_read[d].active then return; end;
  i := counter_read[d].index;
  v := counter_read[d].data;

  -- a clear that is due, or was written after this read, wins over the array
  if COUNTER_CLEAR_BYPASS & access.kind = READ_CLEAR & access.state = CLEAR_DUE then
    if access.index = i then v := 0; end;
  end;
  if COUNTER_CLEAR_BYPASS & cleared_in_round then
    if clear_due_index = i then v := 0; end;
  end;
  if COUNTER_BYPASS & d = BA & counter_formed[AB].active then
    if counter_formed[AB].index = i then v := counter_formed[AB].value; end;
  end;

  if v != model_counter[i] then
    error "counter update misses an earlier update or clear";
  end;
  model_counter[i] := (model_counter[i] + 1) % COUNT_RANGE;

  counter_formed[d].active := true;
  counter_formed[d].index := i;
  counter_formed[d].value := (v + 1) % COUNT_RANGE;
  undefine counter_read[d];
  counter_read[d].active := false;
end;

procedure counter_write(d: Direction);
begin
  if counter_formed[d].active then
    counter[counter_formed[d].index] := counter_formed[d].value;
    undefine counter_formed[d];
    counter_formed[d].active := false;
  end;
end;

procedure counter_slot2();
begin
  if access.kind = READ_CLEAR & access.state = CLEAR_DUE then
    counter[access.index] := 0;
    cleared_in_round := true;
    clear_due_index := access.index;
    undefine access;
    access.kind := NO_ACCESS;
  elsif access.kind != NO_ACCESS & access.state = WAITING then
    access_read.active := true;
    access_read.index := access.index;
    access_read.data := counter[access.index];
    access.state := READING;
  end;
end;

procedure counter_finish_access();
var v: Value;
var i: Index;
begin
  if !access_read.active then return; end;
  i := access_read.index;
  v := access_read.data;
  if COUNTER_BYPASS then
    v := counter[i];
    if counter_formed[BA].active & counter_formed[BA].index = i then v := counter_formed[BA].value; end;
  end;
  if v != model_counter[i] then
    error "counter read misses an earlier update";
  end;
  if access.kind = READ_CLEAR then
    model_counter[i] := 0;
    access.state := CLEAR_DUE;
  else
    undefine access;
    access.kind := NO_ACCESS;
  end;
  undefine access_read;
  access_read.active := false;
end;

procedure counter_cycle();
begin
  switch slot
  case 0:
    cleared_in_round := false;
    undefine clear_due_index;
    counter_accept(AB);
  case 1:
    counter_accept(BA);
  case 2:
    counter_modify(AB);
    counter_slot2();
  case 3:
    counter_modify(BA);
    counter_write(AB);
  case 4:
    counter_finish_access();
    counter_write(BA);
  end;
end;

startstate
begin
  slot := 0;

  undefine table;
  empty_set(table);
  empty_set(model_table);
  for d: Direction do
    no_kept(kept[d]);
    no_kept(model_kept[d]);
    undefine request[d];
    request[d].waiting := false;
    undefine read[d];
    read[d].active := false;
    undefine formed[d];
    formed[d].active := false;
    verdict_due[d] := false;
    undefine update[d];
    update[d].waiting := false;
    undefine counter_read[d];
    counter_read[d].active := false;
    undefine counter_formed[d];
    counter_formed[d].active := false;
  end;
  undefine slot2;
  slot2.kind := IDLE;
  undefine slot2_read;
  slot2_read.active := false;
  restore_write_due := false;
  undefine restore_write;
  undefine debug;
  debug.waiting := false;
  for d: Direction do waited[d] := 0; end;
  debug_waited := 0;
  clearing := !STEP_COUNTERS;
  clear_request := false;
  clear_used := false;

  for i: Index do
    counter[i] := 0;
    model_counter[i] := 0;
  end;
  undefine access;
  access.kind := NO_ACCESS;
  undefine access_read;
  access_read.active := false;
  cleared_in_round := false;
  undefine clear_due_index;
end;

-- one core cycle; the inputs arrive during the cycle and the slot work ends at its edge
ruleset ab_key: 0..KEYS; ba_key: 0..KEYS; ab_verdict: 0..2; ba_verdict: 0..2; debug_op: 0..WAYS + 1
do
rule "context cycle"
  !STEP_COUNTERS &
  (ab_key < KEYS -> slot = 4 & !request[AB].waiting & !read[AB].active & !formed[AB].active &
                    !verdict_due[AB] & !clearing) &
  (ba_key < KEYS -> slot = 0 & !request[BA].waiting & !read[BA].active & !formed[BA].active &
                    !verdict_due[BA] & !clearing) &
  (ab_verdict > 0 -> (slot = 1 | slot = 3) & verdict_due[AB]) &
  (ba_verdict > 0 -> (slot = 1 | slot = 3) & verdict_due[BA]) &
  (debug_op < WAYS + 1 -> slot = 1 & !debug.waiting)
==>
begin
  -- verdicts
  if ab_verdict = 1 then good_verdict(kept, AB); good_verdict(model_kept, AB); end;
  if ab_verdict = 2 then bad_verdict(kept, AB); bad_verdict(model_kept, AB); end;
  if ab_verdict > 0 then verdict_due[AB] := false; end;
  if ba_verdict = 1 then good_verdict(kept, BA); good_verdict(model_kept, BA); end;
  if ba_verdict = 2 then bad_verdict(kept, BA); bad_verdict(model_kept, BA); end;
  if ba_verdict > 0 then verdict_due[BA] := false; end;

  -- requests
  if ab_key < KEYS then request[AB].waiting := true; request[AB].key := ab_key; end;
  if ba_key < KEYS then request[BA].waiting := true; request[BA].key := ba_key; end;

  -- debug: invalidate a way, or read the set
  if debug_op < WAYS then
    debug.waiting := true;
    debug.write := true;
    debug.way := debug_op;
  elsif debug_op = WAYS then
    debug.waiting := true;
    debug.write := false;
  end;

  context_cycle();
  slot := (slot + 1) % 5;
end;
end;

-- one clear per run, since back-to-back clears hold the lookups by design
rule "configuration asks for a table clear"
  !STEP_COUNTERS & slot = 4 & !clear_request & !clearing & !clear_used
==>
begin
  clear_request := true;
  clear_used := true;
end;

ruleset ab_index: 0..COUNTERS; ba_index: 0..COUNTERS; access_op: 0..2 * COUNTERS
do
rule "counter cycle"
  STEP_COUNTERS &
  (ab_index < COUNTERS -> !update[AB].waiting) &
  (ba_index < COUNTERS -> !update[BA].waiting) &
  (access_op < 2 * COUNTERS -> access.kind = NO_ACCESS)
==>
begin
  if ab_index < COUNTERS then update[AB].waiting := true; update[AB].index := ab_index; end;
  if ba_index < COUNTERS then update[BA].waiting := true; update[BA].index := ba_index; end;
  if access_op < 2 * COUNTERS then
    access.index := access_op % COUNTERS;
    access.state := WAITING;
    if access_op < COUNTERS then access.kind := READ_ONLY; else access.kind := READ_CLEAR; end;
  end;

  counter_cycle();
  slot := (slot + 1) % 5;
end;
end;

-- checks

invariant "no duplicate tags in a set"
  forall w: Way do forall v: Way do
    (w != v & table.ways[w].valid & table.ways[v].valid) -> table.ways[w].key != table.ways[v].key
  end end;

invariant "no exchange both in the table and kept"
  forall d: Direction do
    kept[d].valid -> !present(table, kept[d].victim.key) | formed[AB].active | formed[BA].active |
                     restore_write_due | slot2.kind = RESTORE_WRITE
  end;

invariant "table matches the reference between rounds"
  (slot = 0 & !restore_write_due & !clearing) -> (table = model_table & kept = model_kept);

liveness "counter updates and accesses drain"
  !update[AB].waiting & !update[BA].waiting & access.kind = NO_ACCESS;
