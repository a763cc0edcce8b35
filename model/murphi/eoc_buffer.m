-- buffer controller of one region, cycle by cycle

const
  SLOTS: 4;
  GROUPS: 4;
  GROUP_CROSSINGS: 2;
  EPOCHS: 4;
  CROSSINGS: GROUPS * GROUP_CROSSINGS * EPOCHS;
  GROUP_NUMBERS: GROUPS * EPOCHS;
  CONTEXTS: 2;
  WINDOW: 2;
  LATENCY: 5;

  -- false removes the group-number comparison on index reads
  GROUP_CHECK: true;

  -- bounded response, in crossings from the trigger
  SCAN_LIMIT: 2 + CONTEXTS * SLOTS / 2;

type
  Slot: 0..SLOTS-1;
  Crossing: 0..CROSSINGS-1;
  GroupNumber: 0..GROUP_NUMBERS-1;
  IndexEntry: 0..GROUPS-1;
  Phase: 0..3;
  Context: 0..CONTEXTS-1;

  Hit: record
    offset: 0..GROUP_CROSSINGS-1;
  end;

  -- the entry's position gives the low bits of its group number, so the stored
  -- group number stands for the group tag of the design
  Entry: record
    start: Slot;
    group: GroupNumber;
    drop: boolean;
  end;

  ContextState: enum { IDLE, SCAN };

  -- ghost fields expect and seen follow the marked hit
  ContextRecord: record
    state: ContextState;
    trigger: Crossing;
    hold: GroupNumber;
    first: GroupNumber;
    boundary: Slot;
    finish: Slot;
    read: Slot;
    overflow: boolean;
    expect: boolean;
    seen: boolean;
  end;

  -- ghost: one hit chosen by the environment is followed from input to expiry
  MarkState: enum { NONE, FLIGHT, WRITTEN, DROPPED, GONE };

-- Crossings and group numbers are kept relative to the current group (group 0),
-- and slot addresses relative to the expiry pointer (slot 0). Both are shifted
-- whenever the group or the expiry pointer moves, which folds the free-running
-- counters out of the state space without changing any comparison.
var
  now: 0..GROUP_CROSSINGS-1;
  phase: Phase;
  triggered: boolean;

  input_valid: boolean;
  input_marked: boolean;
  pend_valid: boolean;
  pend_stamp: Crossing;
  pend_marked: boolean;

  buffer: array [Slot] of Hit;
  write_pointer: Slot;
  expiry_group: GroupNumber;
  index: array [IndexEntry] of Entry;

  contexts: array [Context] of ContextRecord;

  mark: MarkState;
  mark_stamp: Crossing;
  mark_slot: Slot;

-- ring arithmetic

function slot_in(x: Slot; low: Slot; high: Slot): boolean;
begin
  return (x - low + SLOTS) % SLOTS < (high - low + SLOTS) % SLOTS;
end;

function group_of(c: Crossing): GroupNumber;
begin
  return c / GROUP_CROSSINGS;
end;

function entry_of(g: GroupNumber): IndexEntry;
begin
  return g % GROUPS;
end;

function next_group(g: GroupNumber): GroupNumber;
begin
  return (g + 1) % GROUP_NUMBERS;
end;

-- true when group a is older than group b
function group_before(a: GroupNumber; b: GroupNumber): boolean;
var d: GroupNumber;
begin
  d := (b - a + GROUP_NUMBERS) % GROUP_NUMBERS;
  return d > 0 & d < GROUP_NUMBERS / 2;
end;

function age(c: Crossing): Crossing;
begin
  return (now - c + CROSSINGS) % CROSSINGS;
end;

function window_start(k: Context): Crossing;
begin
  return (contexts[k].trigger - LATENCY + CROSSINGS) % CROSSINGS;
end;

function in_window(k: Context; c: Crossing): boolean;
begin
  return (c - window_start(k) + CROSSINGS) % CROSSINGS < WINDOW;
end;

-- entries open in phase 1 of a group's first crossing, before a setup in the same cycle
function opened(g: GroupNumber): boolean;
begin
  return group_before(g, 0) | (g = 0 & (now > 0 | phase >= 1));
end;

function entry_valid(g: GroupNumber): boolean;
begin
  return !GROUP_CHECK | index[entry_of(g)].group = g;
end;

-- a group expires once its last crossing is more than L + 1 crossings old
function expiry_due(): boolean;
begin
  return age(expiry_group * GROUP_CROSSINGS + GROUP_CROSSINGS - 1) > LATENCY + 1
    & age(expiry_group * GROUP_CROSSINGS + GROUP_CROSSINGS - 1) < CROSSINGS / 2;
end;

function held(g: GroupNumber): boolean;
begin
  return exists k: Context do contexts[k].state = SCAN & contexts[k].hold = g end;
end;

function any_reader(): boolean;
begin
  return exists k: Context do contexts[k].state = SCAN end;
end;

function oldest_reader(): Context;
var best: Context;
var found: boolean;
begin
  found := false;
  best := 0;
  for k: Context do
    if contexts[k].state = SCAN then
      if !found | age(contexts[k].trigger) > age(contexts[best].trigger) then
        best := k;
        found := true;
      end;
    end;
  end;
  return best;
end;

procedure end_scan(k: Context);
begin
  assert !contexts[k].expect | contexts[k].overflow | contexts[k].seen
    "hit of the window lost without a flag";
  undefine contexts[k];
  contexts[k].state := IDLE;
end;

-- SRAM slots

procedure write_slot();
var g: GroupNumber;
begin
  if pend_valid then
    if write_pointer = SLOTS - 1 then
      g := group_of(pend_stamp);
      index[entry_of(g)].drop := true;
      if pend_marked then
        mark := DROPPED;
      end;
    else
      for k: Context do
        if contexts[k].state = SCAN then
          assert !slot_in(write_pointer, contexts[k].read, contexts[k].finish)
            "write into a slot being scanned";
        end;
      end;
      buffer[write_pointer].offset := pend_stamp % GROUP_CROSSINGS;
      if pend_marked then
        mark := WRITTEN;
        mark_slot := write_pointer;
      end;
      write_pointer := write_pointer + 1;
    end;
    pend_valid := false;
    undefine pend_stamp;
    undefine pend_marked;
  end;
end;

procedure read_slot();
var k: Context;
var c: Crossing;
var g: GroupNumber;
begin
  if any_reader() then
    k := oldest_reader();
    assert contexts[k].read < write_pointer "read of a free slot";
    if slot_in(contexts[k].read, contexts[k].boundary, contexts[k].finish) then
      g := next_group(contexts[k].first);
    else
      g := contexts[k].first;
    end;
    c := (g * GROUP_CROSSINGS + buffer[contexts[k].read].offset) % CROSSINGS;
    if in_window(k, c) & mark = WRITTEN & mark_slot = contexts[k].read then
      assert in_window(k, mark_stamp) "reported hit outside its window";
      contexts[k].seen := true;
    end;
    contexts[k].read := (contexts[k].read + 1) % SLOTS;
    if contexts[k].read = contexts[k].finish then
      for j: Context do
        if j != k & contexts[j].state = SCAN then
          assert age(contexts[j].trigger) < age(contexts[k].trigger) "scan ends before an older one";
        end;
      end;
      end_scan(k);
    end;
  end;
end;

-- context setup in the crossing after the trigger

procedure setup(k: Context);
var start: Crossing;
var g1: GroupNumber;
var g2: GroupNumber;
var bad1: boolean;
var bad2: boolean;
begin
  contexts[k].state := SCAN;
  contexts[k].trigger := (now - 1 + CROSSINGS) % CROSSINGS;
  start := window_start(k);
  g1 := group_of(start);
  g2 := group_of((start + WINDOW - 1) % CROSSINGS);
  assert opened(next_group(g2)) "window not complete at setup";

  bad1 := group_before(g1, expiry_group) | !entry_valid(g1);
  bad2 := group_before(g2, expiry_group) | !entry_valid(g2) | !entry_valid(next_group(g2));
  contexts[k].overflow := bad1 | bad2;
  contexts[k].first := g1;
  contexts[k].hold := g1;

  -- the hits of a group that expired or lost its index entry are not read
  if !bad1 then
    contexts[k].read := index[entry_of(g1)].start;
    contexts[k].boundary := index[entry_of(next_group(g1))].start;
    contexts[k].finish := index[entry_of(next_group(g2))].start;
    contexts[k].overflow := contexts[k].overflow | index[entry_of(g1)].drop | index[entry_of(g2)].drop;
  elsif g2 != g1 & !bad2 then
    contexts[k].hold := g2;
    contexts[k].read := index[entry_of(g2)].start;
    contexts[k].boundary := contexts[k].read;
    contexts[k].finish := index[entry_of(next_group(g2))].start;
    contexts[k].overflow := contexts[k].overflow | index[entry_of(g2)].drop;
  else
    contexts[k].read := 0;
    contexts[k].finish := 0;
  end;

  contexts[k].expect := mark = WRITTEN & in_window(k, mark_stamp);
  contexts[k].seen := false;
  if (mark = DROPPED | mark = GONE) & in_window(k, mark_stamp) then
    assert contexts[k].overflow "hit of the window dropped or expired without a flag";
  end;
  if mark = FLIGHT & !isundefined(mark_stamp) then
    assert !in_window(k, mark_stamp) "window not complete at setup";
  end;

  if contexts[k].read = contexts[k].finish then
    end_scan(k);
  end;
end;

function free_context(): boolean;
begin
  return exists k: Context do contexts[k].state = IDLE end;
end;

function first_free(): Context;
var result: Context;
var found: boolean;
begin
  found := false;
  result := 0;
  for k: Context do
    if !found & contexts[k].state = IDLE then
      result := k;
      found := true;
    end;
  end;
  return result;
end;

-- expiry pointer

function expiry_target(): GroupNumber;
var target: GroupNumber;
begin
  target := next_group(expiry_group);
  if GROUP_CHECK & index[entry_of(target)].group != target then
    -- the entry was reused, so expiry moves on to the group that owns it now
    target := index[entry_of(target)].group;
  end;
  return target;
end;

function expiry_allowed(): boolean;
var g: GroupNumber;
begin
  if !expiry_due() then
    return false;
  end;
  g := expiry_group;
  while g != expiry_target() do
    if held(g) then
      return false;
    end;
    g := next_group(g);
  end;
  return true;
end;

procedure shift_slots(d: Slot);
var old: array [Slot] of Hit;
begin
  old := buffer;
  for s: Slot do
    buffer[s] := old[(s + d) % SLOTS];
  end;
  write_pointer := (write_pointer - d + SLOTS) % SLOTS;
  for e: IndexEntry do
    if !isundefined(index[e].start) then
      index[e].start := (index[e].start - d + SLOTS) % SLOTS;
    end;
  end;
  for k: Context do
    if contexts[k].state = SCAN then
      contexts[k].read := (contexts[k].read - d + SLOTS) % SLOTS;
      contexts[k].boundary := (contexts[k].boundary - d + SLOTS) % SLOTS;
      contexts[k].finish := (contexts[k].finish - d + SLOTS) % SLOTS;
    end;
  end;
  if mark = WRITTEN then
    mark_slot := (mark_slot - d + SLOTS) % SLOTS;
  end;
end;

procedure expire();
var target: GroupNumber;
var pointer: Slot;
begin
  target := expiry_target();
  pointer := index[entry_of(next_group(expiry_group))].start;
  for s: Slot do
    if s < pointer then
      undefine buffer[s];
      if mark = WRITTEN & mark_slot = s then
        mark := GONE;
        undefine mark_slot;
      end;
    end;
  end;
  -- the design keeps expired entries, which are never read again
  if index[entry_of(expiry_group)].group = expiry_group then
    undefine index[entry_of(expiry_group)].start;
    undefine index[entry_of(expiry_group)].drop;
  end;
  expiry_group := target;
  shift_slots(pointer);
end;

procedure shift_group();
var old: array [IndexEntry] of Entry;
begin
  for k: Context do
    if contexts[k].state = SCAN then
      contexts[k].trigger := (contexts[k].trigger - GROUP_CROSSINGS + CROSSINGS) % CROSSINGS;
      contexts[k].hold := (contexts[k].hold - 1 + GROUP_NUMBERS) % GROUP_NUMBERS;
      contexts[k].first := (contexts[k].first - 1 + GROUP_NUMBERS) % GROUP_NUMBERS;
    end;
  end;
  expiry_group := (expiry_group - 1 + GROUP_NUMBERS) % GROUP_NUMBERS;
  if pend_valid then
    pend_stamp := (pend_stamp - GROUP_CROSSINGS + CROSSINGS) % CROSSINGS;
  end;
  if !isundefined(mark_stamp) then
    mark_stamp := (mark_stamp - GROUP_CROSSINGS + CROSSINGS) % CROSSINGS;
  end;
  old := index;
  for e: IndexEntry do
    index[e] := old[(e + 1) % GROUPS];
    index[e].group := (index[e].group - 1 + GROUP_NUMBERS) % GROUP_NUMBERS;
  end;
end;

-- an empty buffer that has been running for longer than the index span
startstate "reset"
begin
  now := 0;
  phase := 0;
  triggered := false;
  input_valid := false;
  undefine input_marked;
  pend_valid := false;
  undefine pend_stamp;
  undefine pend_marked;
  undefine buffer;
  write_pointer := 0;
  for e: IndexEntry do
    index[e].start := 0;
    index[e].drop := false;
    index[e].group := (GROUP_NUMBERS - GROUPS + e) % GROUP_NUMBERS;
  end;
  expiry_group := (GROUP_NUMBERS - GROUPS + 1) % GROUP_NUMBERS;
  while expiry_due() & expiry_group != 0 do
    undefine index[entry_of(expiry_group)].start;
    undefine index[entry_of(expiry_group)].drop;
    expiry_group := next_group(expiry_group);
  end;
  for k: Context do
    undefine contexts[k];
    contexts[k].state := IDLE;
  end;
  mark := NONE;
  undefine mark_stamp;
  undefine mark_slot;
end;

ruleset hit: boolean; marked: boolean; trigger: boolean do
  rule "cycle"
    (hit | !marked)
    & (!hit | !input_valid)
    & (!marked | mark = NONE)
    & (!trigger | (!triggered & free_context()))
  ==>
  begin
    -- SRAM slot
    if phase = 0 | phase = 2 then
      write_slot();
    else
      read_slot();
    end;

    -- region writer, stamped with the count of the cycle in the input register
    if input_valid then
      assert !pend_valid "pend register overrun";
      pend_valid := true;
      pend_stamp := now;
      pend_marked := input_marked;
      if input_marked then
        mark_stamp := now;
      end;
    end;
    input_valid := hit;
    if hit then
      input_marked := marked;
      if marked then
        mark := FLIGHT;
      end;
    else
      undefine input_marked;
    end;

    -- index entry opens after the write of a hit waiting from the previous group
    if phase = 1 & now = 0 then
      index[0].start := write_pointer;
      index[0].group := 0;
      index[0].drop := false;
    end;

    if trigger then
      setup(first_free());
      triggered := true;
    end;

    if expiry_allowed() then
      expire();
    end;

    -- forget the marked hit once no later window can reach it
    if (mark = GONE | mark = DROPPED) & age(mark_stamp) > LATENCY + 2 then
      mark := NONE;
      undefine mark_stamp;
    end;

    -- next cycle
    if phase = 3 then
      phase := 0;
      triggered := false;
      if now = GROUP_CROSSINGS - 1 then
        now := 0;
        shift_group();
      else
        now := now + 1;
      end;
    else
      phase := phase + 1;
    end;
  end;
end;

-- ownership

invariant "expiry pointer never passes a held group"
  forall k: Context do
    contexts[k].state = IDLE
    | (!group_before(contexts[k].hold, expiry_group)
       & contexts[k].read < write_pointer
       & contexts[k].finish <= write_pointer)
  end;

-- deadlock freedom as bounded response

invariant "every scan ends"
  forall k: Context do
    contexts[k].state = IDLE | age(contexts[k].trigger) <= SCAN_LIMIT
  end;

invariant "expiry keeps up"
  age(expiry_group * GROUP_CROSSINGS) <= LATENCY + 2 + GROUP_CROSSINGS + SCAN_LIMIT;
