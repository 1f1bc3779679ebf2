-- One set of two ways and three pixels. Pixel 0 sends three fragments, so
-- that a chain can be appended to while its head is popped, and the others
-- two. One rule firing is one clock cycle. Left out: other sets (so the set
-- compare of the bypass is always true), the lookup input queue beyond its
-- head, the held-buffer read latency (the read and the wake register load
-- share one edge), the stat and drop outputs, and a gather deeper than one
-- credit.

const
  PIXELS: 3;
  FRAGMENTS: 3;                -- pixel 0; the others send two
  WAYS: 2;
  HELD: 2;
  QUEUE: 2;
  CREDITS: 1;

type
  pixel_t: 0..PIXELS-1;
  payload_t: 0..FRAGMENTS-1;
  count_t: 0..FRAGMENTS;
  way_t: 0..WAYS-1;
  entry_t: 0..HELD-1;

  fragment_t: record
    pixel: pixel_t;
    payload: payload_t;
  end;

  way_entry_t: record
    busy: boolean;
    pixel: pixel_t;
    chained: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  row_t: array [way_t] of way_entry_t;

  operation_t: enum { LOOKUP, RETRY, RELEASE };

  -- T2 action
  action_t: enum { APPEND, LAUNCH, ENQUEUE, FAIL, POP, FREE };

  front_t: record              -- T0 and T1
    valid: boolean;
    operation: operation_t;
    fragment: fragment_t;      -- a release uses the pixel only
    entry: entry_t;            -- held-buffer reservation
    rdata: row_t;              -- T1 only
  end;

  back_t: record               -- T2
    valid: boolean;
    operation: operation_t;
    action: action_t;
    fragment: fragment_t;
    entry: entry_t;
    writes: boolean;
    row: row_t;
    linked: boolean;           -- APPEND to a non-empty chain
    after: entry_t;            -- APPEND: old tail; POP: popped head
    failed: boolean;           -- ENQUEUE of a lookup that found the set full
  end;

var
  sent: array [pixel_t] of count_t;
  launched: array [pixel_t] of count_t;
  input: record valid: boolean; fragment: fragment_t; end;

  -- tag pipeline
  ram: row_t;
  t0: front_t;
  t1: front_t;
  t2: back_t;
  written: record valid: boolean; row: row_t; end;   -- update written at the last edge

  -- held buffer and lists
  held: array [entry_t] of fragment_t;
  link: array [entry_t] of entry_t;
  free: array [entry_t] of boolean;
  ready: record count: 0..HELD; head: entry_t; tail: entry_t; end;

  -- retry queue
  queue_count: 0..QUEUE;
  queue: array [0..QUEUE-1] of fragment_t;
  armed: boolean;              -- a release cleared a busy way since the head last failed

  -- wake port and shader
  credits: 0..CREDITS;
  gather_count: 0..CREDITS;
  gather: array [0..CREDITS-1] of fragment_t;
  shader: array [pixel_t] of record valid: boolean; payload: payload_t; end;

-- HELPERS
function quota(pixel: pixel_t): count_t;
begin
  return pixel = 0 ? FRAGMENTS : 2;
end;

function hit_way(row: row_t; pixel: pixel_t): 0..WAYS;
begin
  for w: way_t do
    if row[w].busy & row[w].pixel = pixel then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(row: row_t): 0..WAYS;
begin
  for w: way_t do
    if !row[w].busy then
      return w;
    end;
  end;
  return WAYS;
end;

procedure clear_way(var entry: way_entry_t);
begin
  entry.busy := false;
  entry.chained := false;
  undefine entry.pixel;
  undefine entry.head;
  undefine entry.tail;
end;

function queued(pixel: pixel_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].pixel = pixel then
      return true;
    end;
  end;
  return false;
end;

function retry_in_flight(): boolean;
begin
  return t0.valid & t0.operation = RETRY | t1.valid & t1.operation = RETRY
         | t2.valid & t2.operation = RETRY;
end;

function lookups_in_flight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if t0.valid & t0.operation = LOOKUP then count := count + 1; end;
  if t1.valid & t1.operation = LOOKUP then count := count + 1; end;
  if t2.valid & t2.operation = LOOKUP then count := count + 1; end;
  return count;
end;

function free_entry(): 0..HELD;
begin
  for e: entry_t do
    if free[e] then
      return e;
    end;
  end;
  return HELD;
end;

procedure clear_front(var stage: front_t);
begin
  stage.valid := false;
  undefine stage.operation;
  undefine stage.fragment;
  undefine stage.entry;
  undefine stage.rdata;
end;

procedure clear_back(var stage: back_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure wake_out(fragment: fragment_t);
begin
  assert fragment.payload = launched[fragment.pixel] "order: fragment launched out of arrival order";
  assert fragment.payload < sent[fragment.pixel] "data: launched fragment never arrived";
  assert credits > 0 & gather_count < CREDITS "wake port without a credit";
  launched[fragment.pixel] := launched[fragment.pixel] + 1;
  credits := credits - 1;
  gather[gather_count] := fragment;
  gather_count := gather_count + 1;
end;

-- T1: COMPARE AND HIT SELECT
-- The row is taken from T2 first, then from the update written at the last
-- edge, then from the RAM, because a read on the edge that writes the same
-- row returns the old row.
procedure compare(stage: front_t; var result: back_t);
var
  row: row_t;
  w: 0..WAYS;
  head: entry_t;
begin
  clear_back(result);
  if !stage.valid then
    return;
  end;

  row := stage.rdata;
  if written.valid then
    cover "row taken from the last write" !(t2.valid & t2.writes);
    row := written.row;
  end;
  if t2.valid & t2.writes then
    cover "row taken from T2" true;
    row := t2.row;
  end;

  result.valid := true;
  result.operation := stage.operation;
  result.fragment := stage.fragment;
  result.writes := false;
  result.linked := false;
  result.failed := false;
  if stage.operation != RELEASE then
    result.entry := stage.entry;
  end;

  -- release
  if stage.operation = RELEASE then
    w := hit_way(row, stage.fragment.pixel);
    if w = WAYS then
      error "release of a pixel that is not busy";
    end;
    result.writes := true;
    if row[w].chained then
      head := row[w].head;
      result.action := POP;
      result.after := head;
      if head = row[w].tail then
        row[w].chained := false;
        undefine row[w].head;
        undefine row[w].tail;
      elsif t2.valid & t2.action = APPEND & t2.linked & t2.after = head then
        cover "link bypass" true;
        row[w].head := t2.entry;   -- link bypass
      else
        row[w].head := link[head];
      end;
    else
      result.action := FREE;
      clear_way(row[w]);
    end;
    result.row := row;
    return;
  end;

  -- a new lookup stays behind queued fragments of its pixel and its set
  if stage.operation = LOOKUP
     & (queue_count > 0 | queued(stage.fragment.pixel)
        | t2.valid & t2.action = ENQUEUE & t2.fragment.pixel = stage.fragment.pixel) then
    cover "lookup joins the queue behind its own pixel" queued(stage.fragment.pixel);
    cover "lookup follows a queue-bound lookup in T2" !queued(stage.fragment.pixel)
      & t2.valid & t2.action = ENQUEUE & t2.fragment.pixel = stage.fragment.pixel;
    result.action := ENQUEUE;
    return;
  end;

  -- hit on a busy pixel
  w := hit_way(row, stage.fragment.pixel);
  if w < WAYS then
    result.action := APPEND;
    result.writes := true;
    if row[w].chained then
      result.linked := true;
      result.after := row[w].tail;
    else
      row[w].chained := true;
      row[w].head := stage.entry;
    end;
    row[w].tail := stage.entry;
    result.row := row;
    return;
  end;

  -- miss
  w := free_way(row);
  if w < WAYS then
    result.action := LAUNCH;
    result.writes := true;
    row[w].busy := true;
    row[w].pixel := stage.fragment.pixel;
    row[w].chained := false;
    result.row := row;
    return;
  end;

  -- set full
  cover "retry fails" stage.operation = RETRY;
  if stage.operation = LOOKUP then
    result.action := ENQUEUE;
    result.failed := true;
  else
    result.action := FAIL;
  end;
end;

-- STARTSTATE
startstate "reset"
begin
  for p: pixel_t do
    sent[p] := 0;
    launched[p] := 0;
    shader[p].valid := false;
    undefine shader[p].payload;
  end;
  input.valid := false;
  undefine input.fragment;
  for w: way_t do
    clear_way(ram[w]);
  end;
  clear_front(t0);
  clear_front(t1);
  clear_back(t2);
  written.valid := false;
  undefine written.row;
  undefine held;
  undefine link;
  for e: entry_t do
    free[e] := true;
  end;
  ready.count := 0;
  undefine ready.head;
  undefine ready.tail;
  queue_count := 0;
  undefine queue;
  armed := false;
  credits := CREDITS;
  gather_count := 0;
  undefine gather;
end;

-- CLOCK CYCLE
-- release: pixel whose release the shader sends (PIXELS for none)
-- arrival: pixel whose next fragment reaches the bank input (PIXELS for none)
-- delivery: gather slot handed to the shader, returning a credit (CREDITS for none)
ruleset release: 0..PIXELS; arrival: 0..PIXELS; delivery: 0..CREDITS do
  rule "cycle"
    (release = PIXELS | shader[release].valid)
    & (arrival = PIXELS | sent[arrival] < quota(arrival))
    & (delivery = CREDITS | delivery < gather_count)
  ==>
  var
    next_t2: back_t;
    old_ram: row_t;
    admit: 0..3;               -- 0 none, 1 release, 2 retry, 3 lookup
    entry: 0..HELD;
    port_busy: boolean;
    wake_used: boolean;
    popped_now: boolean;
    push: boolean;
    pushed: entry_t;
    popped: entry_t;
    fragment: fragment_t;
  begin
    -- admission, from the registered state
    entry := free_entry();
    admit := 0;
    if release < PIXELS then
      admit := 1;
    elsif queue_count > 0 & armed & !retry_in_flight() & entry < HELD then
      admit := 2;
    elsif input.valid & entry < HELD & queue_count + lookups_in_flight() < QUEUE then
      admit := 3;
    end;
    cover "full held buffer holds a lookup back" admit = 0 & input.valid & entry = HELD;
    cover "full retry queue holds a lookup back" admit = 0 & input.valid & entry < HELD;

    -- T1
    compare(t1, next_t2);

    -- T2
    old_ram := ram;
    port_busy := false;
    wake_used := false;
    push := false;
    if t2.valid & t2.writes then
      ram := t2.row;
      written.valid := true;
      written.row := t2.row;
    else
      written.valid := false;
      undefine written.row;
    end;

    if t2.valid then
      switch t2.action
      case APPEND:
        held[t2.entry] := t2.fragment;
        port_busy := true;
        if t2.linked then
          link[t2.after] := t2.entry;
        end;
      case LAUNCH:
        if credits > 0 then
          wake_out(t2.fragment);
          wake_used := true;
          free[t2.entry] := true;
        else
          cover "miss waits for a wake credit" true;
          held[t2.entry] := t2.fragment;
          port_busy := true;
          push := true;
          pushed := t2.entry;
        end;
      case ENQUEUE:
        assert queue_count < QUEUE "retry queue overflow";
        if t2.failed & queue_count = 0 then
          armed := false;
        end;
        queue[queue_count] := t2.fragment;
        queue_count := queue_count + 1;
        free[t2.entry] := true;
      case FAIL:
        armed := false;
        free[t2.entry] := true;
      case POP:
        push := true;
        pushed := t2.after;
      case FREE:
        armed := true;
      end;

      -- a successful retry leaves the queue
      if t2.operation = RETRY & (t2.action = APPEND | t2.action = LAUNCH) then
        cover "retry appends to a chain" t2.action = APPEND;
        cover "retry takes a way" t2.action = LAUNCH;
        for i: 0..QUEUE-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- ready list head to the wake port; writes own the held-buffer port
    popped_now := false;
    if ready.count > 0 & !port_busy & !wake_used & credits > 0 then
      popped_now := true;
      popped := ready.head;
      wake_out(held[popped]);
      undefine held[popped];
      free[popped] := true;
      if ready.count = 1 then
        undefine ready.head;
        undefine ready.tail;
      else
        ready.head := link[popped];
      end;
      undefine link[popped];
      ready.count := ready.count - 1;
    end;
    if push then
      cover "ready list pushed and popped in one cycle" popped_now;
      if ready.count = 0 then
        ready.head := pushed;
      else
        link[ready.tail] := pushed;
      end;
      ready.tail := pushed;
      ready.count := ready.count + 1;
    end;

    -- T0 to T1, then into T0
    t2 := next_t2;
    t1 := t0;
    if t1.valid then
      t1.rdata := old_ram;
    end;
    clear_front(t0);
    switch admit
    case 1:
      t0.valid := true;
      t0.operation := RELEASE;
      t0.fragment.pixel := release;
    case 2:
      t0.valid := true;
      t0.operation := RETRY;
      t0.fragment := queue[0];
      t0.entry := entry;
      free[entry] := false;
    case 3:
      t0.valid := true;
      t0.operation := LOOKUP;
      t0.fragment := input.fragment;
      t0.entry := entry;
      free[entry] := false;
      input.valid := false;
      undefine input.fragment;
    end;

    -- shader and rasterizer
    if release < PIXELS then
      shader[release].valid := false;
      undefine shader[release].payload;
    end;
    if delivery < CREDITS then
      fragment := gather[delivery];
      if shader[fragment.pixel].valid then
        error "ownership: pixel launched twice before its release";
      end;
      shader[fragment.pixel].valid := true;
      shader[fragment.pixel].payload := fragment.payload;
      for i: 0..CREDITS-1 do
        if i >= delivery & i + 1 < gather_count then
          gather[i] := gather[i + 1];
        end;
      end;
      gather_count := gather_count - 1;
      undefine gather[gather_count];
      credits := credits + 1;
    end;
    if arrival < PIXELS & !input.valid then
      input.valid := true;
      input.fragment.pixel := arrival;
      input.fragment.payload := sent[arrival];
      sent[arrival] := sent[arrival] + 1;
    end;
  end;
end;

-- WORK LEFT
function pending(): boolean;
begin
  for p: pixel_t do
    if launched[p] < quota(p) | shader[p].valid then
      return true;
    end;
  end;
  return gather_count > 0 | t0.valid | t1.valid | t2.valid;
end;

-- A finished run starts again, so that only a state with work left can
-- stutter and be reported as a deadlock.
rule "finished"
  !pending()
==>
begin
  for p: pixel_t do
    sent[p] := 0;
    launched[p] := 0;
  end;
  armed := false;
  written.valid := false;
  undefine written.row;
end;

-- PROPERTIES
function releases_in_flight(p: pixel_t): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if t0.valid & t0.operation = RELEASE & t0.fragment.pixel = p then count := count + 1; end;
  if t1.valid & t1.operation = RELEASE & t1.fragment.pixel = p then count := count + 1; end;
  if t2.valid & t2.operation = RELEASE & t2.fragment.pixel = p then count := count + 1; end;
  return count;
end;

function owners(p: pixel_t): 0..CREDITS+4;
var
  count: 0..CREDITS+4;
begin
  count := releases_in_flight(p);
  if shader[p].valid then count := count + 1; end;
  for i: 0..CREDITS-1 do
    if i < gather_count & gather[i].pixel = p then count := count + 1; end;
  end;
  return count;
end;

function waiting(p: pixel_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if input.valid & input.fragment.pixel = p then count := count + 1; end;
  if t0.valid & t0.operation = LOOKUP & t0.fragment.pixel = p then count := count + 1; end;
  if t1.valid & t1.operation = LOOKUP & t1.fragment.pixel = p then count := count + 1; end;
  if t2.valid & t2.operation = LOOKUP & t2.fragment.pixel = p then count := count + 1; end;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].pixel = p then count := count + 1; end;
  end;
  for e: entry_t do
    if !isundefined(held[e].pixel) & held[e].pixel = p then count := count + 1; end;
  end;
  return count;
end;

function reserved(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if t0.valid & t0.operation != RELEASE then count := count + 1; end;
  if t1.valid & t1.operation != RELEASE then count := count + 1; end;
  if t2.valid & t2.operation != RELEASE then count := count + 1; end;
  return count;
end;

function entries(): 0..2*HELD;
var
  count: 0..2*HELD;
begin
  count := 0;
  for e: entry_t do
    if free[e] then count := count + 1; end;
    if !isundefined(held[e].pixel) then count := count + 1; end;
  end;
  return count;
end;

invariant "ownership: one launched, unreleased fragment per pixel"
  forall p: pixel_t do owners(p) <= 1 endforall;

invariant "ownership: one way per pixel"
  forall v: way_t do
    forall w: way_t do
      (v < w & ram[v].busy & ram[w].busy) -> ram[v].pixel != ram[w].pixel
    endforall
  endforall;

invariant "data: every arrived fragment is in exactly one place"
  forall p: pixel_t do sent[p] = launched[p] + waiting(p) endforall;

invariant "data: every held entry is free, reserved or written"
  reserved() + entries() = HELD;

invariant "data: a free entry holds nothing"
  forall e: entry_t do free[e] -> isundefined(held[e].pixel) endforall;

invariant "wake credits are conserved"
  credits + gather_count = CREDITS;

liveness "every fragment launches"
  !pending();
