-- Exchange tracking model

const
  QUEUE_DEPTH: 2;
  FRAMES_PER_SEQUENCE: 2;
  SEQUENCES_PER_EXCHANGE: 2;
  EXCHANGES: 2;

  -- Flipping a switch brings back an earlier counterexample.
  RECORD_INJECTED_ABORT: true;
  COUNT_OUTSTANDING_ABORTS: true;
  KEEP_ORPHAN_ENTRY: false;
  TRACK_RESPONDER_DURING_ABORT: true;
  PASS_UNMATCHED_ANSWER: true;
  CAPACITY_EVICTION: true;

type
  Side: enum { ORIGINATOR, RESPONDER };
  Kind: enum { DATA, ABTS, BA_ACC, BA_RJT };
  Count: 0..FRAMES_PER_SEQUENCE;
  SequenceNumber: 0..SEQUENCES_PER_EXCHANGE;
  Instance: 1..EXCHANGES;
  Slot: 0..QUEUE_DEPTH - 1;
  Fill: 0..QUEUE_DEPTH;
  AbortCount: 0..2;

  -- ghost fields: bad, instance, injected
  Frame: record
    kind: Kind;
    first_sequence: boolean;
    last_sequence: boolean;
    end_sequence: boolean;
    initiative: boolean;
    count: Count;
    bad: boolean;
    instance: Instance;
    injected: boolean;
  end;

  -- frames up to passed have gone through the tracker
  Link: record
    frames: array [Slot] of Frame;
    length: Fill;
    passed: Fill;
  end;

  PortState: enum { IDLE, OPEN, ABORTING, DONE };

  Port: record
    state: PortState;
    instance: Instance;
    initiative: boolean;
    sequence_open: boolean;
    count: Count;
    first_sequence: boolean;
    aborted: boolean;
  end;

  -- abstract table entry of the exchange
  Entry: record
    valid: boolean;
    partial: boolean;
    holder: Side;
    sequence_open: boolean;
    count: Count;
    aborts: AbortCount;
    own_abort: boolean;
    responder_ended: boolean;
    orphan: boolean;
  end;

  -- how the tracker sees a frame with a bad CRC
  Corruption: enum { CLEAN, BAD_STANDS, BAD_RESTORED, BAD_KEY };

var
  ab: Link;
  ba: Link;
  originator: Port;
  responder: Port;
  entry: Entry;
  exchanges_started: 0..EXCHANGES;
  sequences_ended: array [Instance] of SequenceNumber;
  abort_pending: boolean;
  abort_instance: Instance;
  tracker_lost: array [Instance] of boolean;
  record_lost: boolean;

-- queue operations

procedure push(var l: Link; f: Frame);
begin
  l.frames[l.length] := f;
  l.length := l.length + 1;
end;

procedure pop(var l: Link);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < l.length then
      l.frames[i] := l.frames[i + 1];
    end;
  end;
  undefine l.frames[l.length - 1];
  l.length := l.length - 1;
  l.passed := l.passed - 1;
end;

-- insert behind the frames that have already passed
procedure insert_passed(var l: Link; f: Frame);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if QUEUE_DEPTH - 1 - i > l.passed & QUEUE_DEPTH - 1 - i <= l.length then
      l.frames[QUEUE_DEPTH - 1 - i] := l.frames[QUEUE_DEPTH - 2 - i];
    end;
  end;
  l.frames[l.passed] := f;
  l.length := l.length + 1;
  l.passed := l.passed + 1;
end;

function quiet(): boolean;
begin
  return ab.length = 0 & ba.length = 0 & !abort_pending;
end;

function other(s: Side): Side;
begin
  if s = ORIGINATOR then return RESPONDER; else return ORIGINATOR; end;
end;

procedure make_control(var f: Frame; k: Kind; i: Instance);
begin
  undefine f;
  f.kind := k;
  f.bad := false;
  f.instance := i;
  f.injected := false;
end;

-- tracker

procedure free_entry();
begin
  undefine entry;
  entry.valid := false;
end;

-- learn the sequence state from a data frame of sender s
procedure adopt(s: Side; f: Frame);
begin
  entry.partial := true;
  if f.end_sequence then
    entry.sequence_open := false;
    undefine entry.count;
    if f.initiative then entry.holder := other(s); else entry.holder := s; end;
  else
    entry.sequence_open := true;
    entry.count := f.count + 1;
    entry.holder := s;
  end;
end;

procedure new_entry(var e: Entry);
begin
  undefine e;
  e.valid := true;
  e.partial := false;
  e.aborts := 0;
  e.own_abort := false;
  e.responder_ended := false;
  e.orphan := false;
end;

-- the frame's place in its sequence as the entry expects it
function in_sequence(s: Side; f: Frame): boolean;
begin
  if isundefined(entry.holder) then return true; end;
  if entry.holder != s then return false; end;
  if entry.sequence_open then
    return f.count = entry.count;
  else
    return f.count = 0;
  end;
end;

procedure step_sequence(s: Side; f: Frame);
begin
  if f.end_sequence then
    entry.sequence_open := false;
    undefine entry.count;
    if f.initiative then entry.holder := other(s); else entry.holder := s; end;
  else
    entry.sequence_open := true;
    entry.count := f.count + 1;
    entry.holder := s;
  end;
end;

procedure unexpected(i: Instance);
begin
  -- a frame after a lost update is reported, as the receiver sees the same gap
  if !tracker_lost[i] then
    error "frame not expected by the tracked state";
  end;
end;

-- one lookup and write-back; act is the rule's ABTS decision
procedure track_data(s: Side; f: Frame; act: boolean);
var ending: boolean;
begin
  ending := f.end_sequence & f.last_sequence;

  if s = ORIGINATOR & f.first_sequence & f.count = 0 then
    if entry.valid then
      if entry.aborts > 0 then record_lost := true; end;
    end;
    new_entry(entry);
    step_sequence(s, f);
  elsif !entry.valid then
    new_entry(entry);
    adopt(s, f);
  elsif entry.partial & isundefined(entry.holder) then
    adopt(s, f);
  else
    if entry.orphan & s = RESPONDER then
      unexpected(f.instance);
    elsif entry.aborts > 0 & s = ORIGINATOR & entry.own_abort & !entry.partial then
      unexpected(f.instance);
    elsif entry.aborts > 0 & s = RESPONDER & !TRACK_RESPONDER_DURING_ABORT then
      unexpected(f.instance);
    elsif !in_sequence(s, f) then
      unexpected(f.instance);
    end;
    if in_sequence(s, f) then
      step_sequence(s, f);
    else
      adopt(s, f);
    end;
  end;

  if act & RECORD_INJECTED_ABORT then
    entry.aborts := entry.aborts + 1;
  end;

  if ending & entry.aborts = 0 then
    free_entry();
  end;
end;

procedure track_abts(f: Frame);
begin
  if !entry.valid then
    new_entry(entry);
    entry.partial := true;
    undefine entry.holder;
    entry.sequence_open := false;
  end;
  if !entry.own_abort then
    if COUNT_OUTSTANDING_ABORTS then
      entry.aborts := entry.aborts + 1;
    else
      entry.aborts := 1;
    end;
    entry.own_abort := true;
  end;
end;

procedure track_answer(f: Frame);
begin
  -- a restore, an eviction or a new exchange on the key can drop the abort's record
  if !entry.valid | entry.aborts = 0 then
    if !PASS_UNMATCHED_ANSWER | !record_lost then
      error "answer without a recorded abort";
    end;
    return;
  end;

  entry.aborts := entry.aborts - 1;
  if f.kind = BA_ACC then
    entry.responder_ended := true;
  end;
  if entry.aborts = 0 then
    if entry.responder_ended & (entry.own_abort | !KEEP_ORPHAN_ENTRY) then
      free_entry();
    elsif entry.responder_ended then
      -- the originator never asked, so its frames keep coming
      entry.orphan := true;
      entry.own_abort := false;
    else
      entry.own_abort := false;
    end;
  end;
end;

procedure track(s: Side; f: Frame; c: Corruption; act: boolean);
var saved: Entry;
begin
  saved := entry;
  if c != CLEAN then
    record_lost := true;
  end;
  if c = BAD_KEY then
    -- the lookup goes to another key; only a restore of this entry follows
    tracker_lost[f.instance] := true;
    return;
  end;
  switch f.kind
  case DATA: track_data(s, f, act);
  case ABTS: track_abts(f);
  else track_answer(f);
  end;
  if c = BAD_RESTORED & !saved.valid then
    -- a miss that evicted a live entry: the victim goes back over the new entry
    entry := saved;
    tracker_lost[f.instance] := true;
  end;
end;

-- ports

procedure start_instance(var p: Port; i: Instance; holder: boolean);
begin
  p.state := OPEN;
  p.instance := i;
  p.initiative := holder;
  p.sequence_open := false;
  undefine p.count;
  p.first_sequence := holder;
  p.aborted := false;
end;

procedure end_port(var p: Port);
begin
  p.state := DONE;
  p.initiative := false;
  p.sequence_open := false;
  undefine p.count;
  p.first_sequence := false;
end;

-- build the next data frame of port p
procedure send_data(var p: Port; var l: Link; ending: boolean; pass: boolean; last: boolean);
var f: Frame;
begin
  undefine f;
  f.kind := DATA;
  f.bad := false;
  f.injected := false;
  f.instance := p.instance;
  f.first_sequence := p.first_sequence;
  if !p.sequence_open then
    p.sequence_open := true;
    p.count := 0;
  end;
  f.count := p.count;
  f.end_sequence := ending;
  f.initiative := ending & pass & !last;
  f.last_sequence := ending & last;
  push(l, f);

  if ending then
    p.sequence_open := false;
    undefine p.count;
    p.first_sequence := false;
    sequences_ended[p.instance] := sequences_ended[p.instance] + 1;
    if last then
      end_port(p);
    elsif pass then
      p.initiative := false;
    end;
  else
    p.count := p.count + 1;
  end;
end;

procedure receive_data(var p: Port; f: Frame);
begin
  if p.state = OPEN & p.instance = f.instance then
    if f.end_sequence & f.last_sequence then
      end_port(p);
    elsif f.end_sequence & f.initiative then
      p.initiative := true;
    end;
  end;
end;

startstate
begin
  undefine ab;
  ab.length := 0;
  ab.passed := 0;
  undefine ba;
  ba.length := 0;
  ba.passed := 0;
  undefine originator;
  originator.state := IDLE;
  originator.aborted := false;
  undefine responder;
  responder.state := IDLE;
  free_entry();
  exchanges_started := 0;
  for i: Instance do sequences_ended[i] := 0; end;
  abort_pending := false;
  undefine abort_instance;
  for i: Instance do tracker_lost[i] := false; end;
  record_lost := false;
end;

-- originator

rule "originator opens an exchange"
  (originator.state = IDLE | originator.state = DONE) &
  exchanges_started < EXCHANGES &
  (!originator.aborted | quiet())
==>
begin
  exchanges_started := exchanges_started + 1;
  start_instance(originator, exchanges_started, true);
end;

ruleset ending: boolean; pass: boolean; last: boolean do
rule "originator sends a data frame"
  originator.state = OPEN & originator.initiative & ab.length < QUEUE_DEPTH &
  (ending | (originator.sequence_open & originator.count + 1 < FRAMES_PER_SEQUENCE) |
            (!originator.sequence_open & 1 < FRAMES_PER_SEQUENCE)) &
  (!ending -> !pass & !last) &
  (last | sequences_ended[originator.instance] + 1 < SEQUENCES_PER_EXCHANGE) &
  (last -> !pass)
==>
begin
  send_data(originator, ab, ending, pass, last);
end;
end;

rule "originator aborts"
  originator.state = OPEN & ab.length < QUEUE_DEPTH
==>
var f: Frame;
begin
  make_control(f, ABTS, originator.instance);
  push(ab, f);
  originator.state := ABORTING;
  originator.aborted := true;
  originator.initiative := false;
  originator.sequence_open := false;
  undefine originator.count;
end;

-- a timeout: nothing has come back
rule "originator repeats its abort"
  originator.state = ABORTING & quiet()
==>
var f: Frame;
begin
  make_control(f, ABTS, originator.instance);
  push(ab, f);
end;

ruleset give_up: boolean do
rule "originator receives"
  ba.passed > 0
==>
var f: Frame;
begin
  f := ba.frames[0];
  pop(ba);
  if !f.bad then
    switch f.kind
    case DATA:
      receive_data(originator, f);
    case BA_ACC:
      if originator.state = ABORTING & originator.instance = f.instance then
        end_port(originator);
      end;
    case BA_RJT:
      -- giving up retires the key, since the responder may still hold the exchange
      if originator.state = ABORTING & originator.instance = f.instance & give_up then
        end_port(originator);
        exchanges_started := EXCHANGES;
      end;
    case ABTS:
      error "abort sent toward the originator";
    end;
  end;
end;
end;

-- responder

ruleset ending: boolean; pass: boolean; last: boolean do
rule "responder sends a data frame"
  responder.state = OPEN & responder.initiative & ba.length < QUEUE_DEPTH &
  (ending | (responder.sequence_open & responder.count + 1 < FRAMES_PER_SEQUENCE) |
            (!responder.sequence_open & 1 < FRAMES_PER_SEQUENCE)) &
  (!ending -> !pass & !last) &
  (last | sequences_ended[responder.instance] + 1 < SEQUENCES_PER_EXCHANGE) &
  (last -> !pass)
==>
begin
  send_data(responder, ba, ending, pass, last);
end;
end;

ruleset accept: boolean do
rule "responder receives"
  ab.passed > 0 &
  (ab.frames[0].kind = ABTS & !ab.frames[0].bad -> ba.length < QUEUE_DEPTH)
==>
var f: Frame;
var answer: Frame;
begin
  f := ab.frames[0];
  pop(ab);
  if !f.bad then
    switch f.kind
    case DATA:
      if f.first_sequence & f.count = 0 then
        -- a new exchange on the key replaces whatever the responder held
        start_instance(responder, f.instance, false);
      end;
      receive_data(responder, f);
    case ABTS:
      if accept then
        make_control(answer, BA_ACC, f.instance);
        if responder.state = OPEN & responder.instance = f.instance then
          end_port(responder);
        end;
      else
        make_control(answer, BA_RJT, f.instance);
      end;
      push(ba, answer);
    else
      error "basic link service reply sent toward the responder";
    end;
  end;
end;
end;

-- block

ruleset corruption: Corruption; act: boolean do
rule "tracker takes a frame from link A"
  ab.passed < ab.length &
  (act -> ab.frames[ab.passed].kind = DATA & !abort_pending &
          (!entry.valid | entry.aborts = 0)) &
  (corruption = BAD_RESTORED -> !entry.valid)
==>
var f: Frame;
begin
  f := ab.frames[ab.passed];
  track(ORIGINATOR, f, corruption, act);
  if corruption != CLEAN then
    ab.frames[ab.passed].bad := true;
  end;
  -- with a corrupted key the abort goes to another exchange
  if act & corruption != BAD_KEY then
    abort_pending := true;
    abort_instance := f.instance;
  end;
  ab.passed := ab.passed + 1;
end;
end;

ruleset corruption: Corruption do
rule "tracker takes a frame from link B"
  ba.passed < ba.length &
  (corruption = BAD_RESTORED -> !entry.valid)
==>
var f: Frame;
begin
  f := ba.frames[ba.passed];
  track(RESPONDER, f, corruption, false);
  if corruption != CLEAN then
    ba.frames[ba.passed].bad := true;
  end;
  ba.passed := ba.passed + 1;
end;
end;

rule "editor sends the injected abort"
  abort_pending & ab.length < QUEUE_DEPTH
==>
var f: Frame;
begin
  make_control(f, ABTS, abort_instance);
  f.injected := true;
  insert_passed(ab, f);
  abort_pending := false;
  undefine abort_instance;
end;

rule "other exchanges evict the entry"
  CAPACITY_EVICTION & entry.valid
==>
begin
  if entry.aborts > 0 then record_lost := true; end;
  free_entry();
end;

-- A responder that lost the last frame keeps its exchange open until its own timeout.
rule "all exchanges finished"
  exchanges_started = EXCHANGES & quiet() & originator.state = DONE
==>
begin
end;

-- checks

invariant "one holder of the sequence initiative"
  !(originator.state = OPEN & responder.state = OPEN &
    originator.instance = responder.instance &
    originator.initiative & responder.initiative);

invariant "tracked holder matches the ports"
  (entry.valid & !entry.partial & entry.aborts = 0 & !entry.orphan &
   ab.length = 0 & ba.length = 0 & !abort_pending &
   originator.state = OPEN & responder.state = OPEN &
   originator.instance = responder.instance & !tracker_lost[originator.instance] &
   (originator.initiative | responder.initiative))
  ->
  ((entry.holder = ORIGINATOR) = originator.initiative);

invariant "injected abort recorded until answered"
  (ab.length > 0 & ab.frames[0].kind = ABTS & ab.frames[0].injected & !record_lost)
  -> entry.valid & entry.aborts > 0;

liveness "the originator finishes every exchange"
  originator.state = DONE & quiet();

liveness "no abort stays outstanding"
  !entry.valid | entry.aborts = 0 | record_lost;
