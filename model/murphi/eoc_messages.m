-- trigger, start-word, hit and frame messages between the top and the quadrants

const
  QUADS: 2;
  QUEUE_DEPTH: 3;
  CONTEXTS: 2;
  MAX_HITS: 2;
  FIFO_DEPTH: 2;
  WIRE_DEPTH: 1;
  TAGS: 4;

  -- fault switches, all true for the design as specified
  BUILDER_USES_LIVE: true;
  FLUSH_COVERS_WIRE: true;
  KEEP_DONE_SECTIONS: true;

type
  Quad: 0..QUADS-1;
  Tag: 0..TAGS-1;
  Count: 0..MAX_HITS;
  Context: 0..CONTEXTS-1;
  Mask: array [Quad] of boolean;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Entry: record
    number: Tag;
    live: Mask;
    truncated: Mask;
  end;

  -- ghost field stale: the word was past the clamp when its quadrant was isolated
  Word: record
    start: boolean;
    tag: Tag;
    count: Count;
    overflow: boolean;
    stale: boolean;
  end;

  Mode: enum { OFF, WARM, LIVE };
  ContextState: enum { IDLE, SCAN, READY };

  ContextRecord: record
    state: ContextState;
    tag: Tag;
    count: Count;
  end;

  Order: record
    tag: Tag;
    overflow: boolean;
    context: Context;
  end;

  Quadrant: record
    isolate: boolean;
    reset: boolean;
    mode: Mode;
    order: array [QueueIndex] of Order;
    orders: QueueCount;
    contexts: array [Context] of ContextRecord;
    started: boolean;
    remaining: Count;
    wire: array [0..WIRE_DEPTH-1] of Word;
    wires: 0..WIRE_DEPTH;
    fifo: array [0..FIFO_DEPTH-1] of Word;
    fifos: 0..FIFO_DEPTH;
    flush: boolean;
  end;

  BuilderState: enum { IDLE_FRAME, WAIT_START, HITS, TRAILER };

var
  quad: array [Quad] of Quadrant;
  queue: array [QueueIndex] of Entry;
  queued: QueueCount;
  builder: BuilderState;
  section: Quad;
  present: Mask;
  left: Count;
  complete: Mask;
  environment: boolean;

function enabled(q: Quad): boolean;
begin
  return !quad[q].isolate & !quad[q].reset;
end;

function sent(e: Entry; q: Quad): boolean;
begin
  return e.live[q] | e.truncated[q];
end;

function in_flight(q: Quad): 0..FIFO_DEPTH + WIRE_DEPTH;
begin
  return quad[q].wires + quad[q].fifos;
end;

-- trigger queue

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;
end;

-- quadrant side

procedure pop_order(q: Quad);
begin
  for i: 0..QUEUE_DEPTH-2 do
    quad[q].order[i] := quad[q].order[i+1];
  end;
  undefine quad[q].order[QUEUE_DEPTH-1];
  quad[q].orders := quad[q].orders - 1;
  quad[q].started := false;
  undefine quad[q].remaining;
end;

procedure clear_quadrant(q: Quad);
begin
  undefine quad[q].order;
  quad[q].orders := 0;
  for c: Context do
    undefine quad[q].contexts[c];
    quad[q].contexts[c].state := IDLE;
  end;
  quad[q].started := false;
  undefine quad[q].remaining;
end;

procedure deliver_trigger(q: Quad; tag: Tag);
var found: boolean;
begin
  assert quad[q].orders < QUEUE_DEPTH "order queue overflow";
  found := false;
  quad[q].order[quad[q].orders].tag := tag;
  quad[q].order[quad[q].orders].overflow := true;
  for c: Context do
    if !found & quad[q].contexts[c].state = IDLE then
      found := true;
      quad[q].contexts[c].state := SCAN;
      quad[q].contexts[c].tag := tag;
      quad[q].order[quad[q].orders].overflow := false;
      quad[q].order[quad[q].orders].context := c;
    end;
  end;
  quad[q].orders := quad[q].orders + 1;
end;

procedure send_word(q: Quad; w: Word);
begin
  assert quad[q].wires < WIRE_DEPTH "wire overflow";
  quad[q].wire[quad[q].wires] := w;
  quad[q].wires := quad[q].wires + 1;
end;

-- isolation

procedure isolate_quadrant(q: Quad);
begin
  quad[q].mode := OFF;
  clear_quadrant(q);
  for i: 0..WIRE_DEPTH-1 do
    if i < quad[q].wires then
      quad[q].wire[i].stale := true;
    end;
  end;
  undefine quad[q].fifo;
  quad[q].fifos := 0;
  quad[q].flush := true;

  for i: QueueIndex do
    if i < queued & queue[i].live[q] then
      if !(KEEP_DONE_SECTIONS & i = 0 & builder != IDLE_FRAME & complete[q]) then
        queue[i].live[q] := false;
        queue[i].truncated[q] := true;
      end;
    end;
  end;
end;

-- frame builder

function next_section(after: Quad; first: boolean): Quad;
var result: Quad;
var found: boolean;
begin
  found := false;
  result := 0;
  for q: Quad do
    if !found & present[q] & (first | q > after) then
      found := true;
      result := q;
    end;
  end;
  return result;
end;

function has_section(after: Quad; first: boolean): boolean;
var found: boolean;
begin
  found := false;
  for q: Quad do
    if present[q] & (first | q > after) then
      found := true;
    end;
  end;
  return found;
end;

procedure advance_section();
begin
  if has_section(section, false) then
    section := next_section(section, false);
    builder := WAIT_START;
  else
    builder := TRAILER;
  end;
  undefine left;
end;

procedure pop_fifo(q: Quad);
begin
  for i: 0..FIFO_DEPTH-2 do
    quad[q].fifo[i] := quad[q].fifo[i+1];
  end;
  undefine quad[q].fifo[FIFO_DEPTH-1];
  quad[q].fifos := quad[q].fifos - 1;
end;

-- Tags are kept relative to the oldest queued trigger, so that the model
-- does not count trigger numbers. Every tag moves down by one per frame.
procedure renumber();
begin
  for i: QueueIndex do
    if i < queued then
      queue[i].number := (queue[i].number + TAGS - 1) % TAGS;
    end;
  end;
  for q: Quad do
    for i: QueueIndex do
      if i < quad[q].orders then
        quad[q].order[i].tag := (quad[q].order[i].tag + TAGS - 1) % TAGS;
      end;
    end;
    for c: Context do
      if quad[q].contexts[c].state != IDLE then
        quad[q].contexts[c].tag := (quad[q].contexts[c].tag + TAGS - 1) % TAGS;
      end;
    end;
    for i: 0..WIRE_DEPTH-1 do
      if i < quad[q].wires then
        quad[q].wire[i].tag := (quad[q].wire[i].tag + TAGS - 1) % TAGS;
      end;
    end;
    for i: 0..FIFO_DEPTH-1 do
      if i < quad[q].fifos then
        quad[q].fifo[i].tag := (quad[q].fifo[i].tag + TAGS - 1) % TAGS;
      end;
    end;
  end;
end;

function section_live(): boolean;
begin
  return queue[0].live[section] | !BUILDER_USES_LIVE;
end;

startstate "reset"
begin
  for q: Quad do
    undefine quad[q];
    quad[q].isolate := true;
    quad[q].reset := false;
    quad[q].mode := OFF;
    clear_quadrant(q);
    quad[q].wires := 0;
    quad[q].fifos := 0;
    quad[q].flush := true;
  end;
  undefine queue;
  queued := 0;
  builder := IDLE_FRAME;
  undefine section;
  undefine present;
  undefine left;
  undefine complete;
  environment := true;
end;

-- environment: triggers and register writes

rule "trigger accepted"
  environment & queued < QUEUE_DEPTH
==>
begin
  queue[queued].number := queued;
  for q: Quad do
    queue[queued].live[q] := quad[q].mode = LIVE;
    queue[queued].truncated[q] := false;
    if quad[q].mode = LIVE then
      deliver_trigger(q, queued);
    end;
  end;
  queued := queued + 1;
end;

ruleset q: Quad do
  rule "isolation set"
    environment & !quad[q].isolate
  ==>
  begin
    if enabled(q) then
      isolate_quadrant(q);
    end;
    quad[q].isolate := true;
  end;

  rule "isolation cleared"
    environment & quad[q].isolate
  ==>
  begin
    quad[q].isolate := false;
    if enabled(q) then
      quad[q].mode := WARM;
    end;
  end;

  rule "quadrant reset set"
    environment & !quad[q].reset
  ==>
  begin
    if enabled(q) then
      isolate_quadrant(q);
    end;
    quad[q].reset := true;
  end;

  rule "quadrant reset cleared"
    environment & quad[q].reset
  ==>
  begin
    quad[q].reset := false;
    if enabled(q) then
      quad[q].mode := WARM;
    end;
  end;
end;

rule "environment stops"
  environment
==>
begin
  environment := false;
end;

rule "all frames sent"
  !environment & queued = 0
==>
begin
end;

-- top timing: eligibility comes L + 1 crossings after enable, long after the flush

ruleset q: Quad do
  rule "flush ends"
    quad[q].mode != OFF & quad[q].flush & (quad[q].wires = 0 | !FLUSH_COVERS_WIRE)
  ==>
  begin
    quad[q].flush := false;
  end;

  rule "quadrant eligible"
    quad[q].mode = WARM & !quad[q].flush
  ==>
  begin
    quad[q].mode := LIVE;
  end;
end;

-- quadrant: scan, then drain in trigger order

ruleset q: Quad; c: Context; n: Count do
  rule "scan ends"
    quad[q].mode != OFF & quad[q].contexts[c].state = SCAN
  ==>
  begin
    quad[q].contexts[c].state := READY;
    quad[q].contexts[c].count := n;
  end;
end;

ruleset q: Quad do
  rule "quadrant sends"
    quad[q].mode != OFF & quad[q].orders > 0
    & quad[q].wires < WIRE_DEPTH & in_flight(q) < FIFO_DEPTH
    & (quad[q].order[0].overflow | quad[q].contexts[quad[q].order[0].context].state = READY)
  ==>
  var w: Word;
  var c: Context;
  begin
    w.tag := quad[q].order[0].tag;
    w.stale := false;
    if quad[q].order[0].overflow then
      w.start := true;
      w.count := 0;
      w.overflow := true;
      send_word(q, w);
      pop_order(q);
    else
      c := quad[q].order[0].context;
      assert quad[q].contexts[c].tag = w.tag "context serves another trigger";
      if !quad[q].started then
        w.start := true;
        w.count := quad[q].contexts[c].count;
        w.overflow := false;
        send_word(q, w);
        quad[q].started := true;
        quad[q].remaining := w.count;
      else
        w.start := false;
        undefine w.count;
        undefine w.overflow;
        send_word(q, w);
        quad[q].remaining := quad[q].remaining - 1;
      end;
      if quad[q].remaining = 0 then
        undefine quad[q].contexts[c];
        quad[q].contexts[c].state := IDLE;
        pop_order(q);
      end;
    end;
  end;

  -- words already past the clamp reach the receive fifo
  rule "word arrives"
    quad[q].wires > 0
  ==>
  var w: Word;
  var i: 0..WIRE_DEPTH;
  begin
    w := quad[q].wire[0];
    i := 0;
    while i + 1 < WIRE_DEPTH do
      quad[q].wire[i] := quad[q].wire[i+1];
      i := i + 1;
    end;
    undefine quad[q].wire[WIRE_DEPTH-1];
    quad[q].wires := quad[q].wires - 1;
    if quad[q].flush then
      assert w.stale "word of an enabled quadrant discarded by the flush";
    else
      assert !w.stale "word from before the isolation after the flush";
      assert quad[q].fifos < FIFO_DEPTH "receive fifo overflow";
      quad[q].fifo[quad[q].fifos] := w;
      quad[q].fifos := quad[q].fifos + 1;
    end;
  end;
end;

-- frame builder

rule "frame opens"
  builder = IDLE_FRAME & queued > 0
==>
begin
  assert queue[0].number = 0 "frame out of trigger order";
  for q: Quad do
    if BUILDER_USES_LIVE then
      present[q] := queue[0].live[q];
    else
      present[q] := sent(queue[0], q);
    end;
    complete[q] := false;
  end;
  if has_section(0, true) then
    section := next_section(0, true);
    builder := WAIT_START;
  else
    builder := TRAILER;
  end;
end;

rule "section of an isolated quadrant"
  builder = WAIT_START & !section_live()
==>
begin
  advance_section();
end;

rule "start word"
  builder = WAIT_START & section_live() & quad[section].fifos > 0
==>
var w: Word;
begin
  w := quad[section].fifo[0];
  pop_fifo(section);
  assert w.start "hit where a start word is expected";
  assert w.tag = queue[0].number "start word with the wrong tag";
  if w.count = 0 then
    complete[section] := true;
    advance_section();
  else
    left := w.count;
    builder := HITS;
  end;
end;

rule "filler"
  builder = HITS & !section_live()
==>
begin
  advance_section();
end;

rule "hit"
  builder = HITS & section_live() & quad[section].fifos > 0
==>
var w: Word;
begin
  w := quad[section].fifo[0];
  pop_fifo(section);
  assert !w.start "start word where a hit is expected";
  assert w.tag = queue[0].number "hit of another trigger";
  left := left - 1;
  if left = 0 then
    complete[section] := true;
    advance_section();
  end;
end;

rule "trailer"
  builder = TRAILER
==>
begin
  for q: Quad do
    assert !present[q] | sent(queue[0], q) "present but not sent";
    assert queue[0].truncated[q] = (sent(queue[0], q) & !complete[q]) "truncated mask wrong";
  end;
  pop_queue();
  renumber();
  builder := IDLE_FRAME;
  undefine section;
  undefine present;
  undefine left;
  undefine complete;
end;

-- ownership: a context serves one trigger at a time

invariant "one trigger per context"
  forall q: Quad do
    forall c: Context do
      quad[q].contexts[c].state = IDLE
      | (exists i: QueueIndex do
           i < quad[q].orders & !quad[q].order[i].overflow & quad[q].order[i].context = c
         end
         & !(exists i: QueueIndex do
               exists j: QueueIndex do
                 i < j & j < quad[q].orders
                 & !quad[q].order[i].overflow & !quad[q].order[j].overflow
                 & quad[q].order[i].context = c & quad[q].order[j].context = c
               end
             end))
    end
  end;

invariant "quadrant holds only queued triggers"
  forall q: Quad do
    quad[q].orders <= queued
  end;
