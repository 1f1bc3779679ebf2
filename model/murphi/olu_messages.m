-- Three pixels share one set of two ways. Each message is handled in one
-- step, so the bank pipeline is left out here and checked in the bank
-- pipeline model.

const
  PIXELS: 3;
  FRAGMENTS: 3;                -- per pixel
  WAYS: 2;
  HELD: 2;
  QUEUE: 2;
  INTAKE: 2;
  WAKE: 1;

type
  pixel_t: 0..PIXELS-1;
  payload_t: 0..FRAGMENTS-1;
  count_t: 0..FRAGMENTS;
  way_t: 0..WAYS-1;

  fragment_t: record
    pixel: pixel_t;
    payload: payload_t;
  end;

  fifo_t: record
    count: 0..HELD;
    slot: array [0..HELD-1] of fragment_t;
  end;

  way_entry_t: record
    busy: boolean;
    pixel: pixel_t;
    chain: fifo_t;
  end;

var
  sent: array [pixel_t] of count_t;
  launched: array [pixel_t] of count_t;

  intake_count: 0..INTAKE;
  intake: array [0..INTAKE-1] of fragment_t;

  ways: array [way_t] of way_entry_t;
  held_used: 0..HELD;
  ready: fifo_t;

  queue_count: 0..QUEUE;
  queue: array [0..QUEUE-1] of fragment_t;
  armed: boolean;              -- a release cleared a way since the head last failed

  wake_count: 0..WAKE;
  wake: array [0..WAKE-1] of fragment_t;

  shader: array [pixel_t] of record
    valid: boolean;
    payload: payload_t;
  end;
  releases: array [pixel_t] of boolean;

-- FIFO HELPERS
procedure fifo_push(var list: fifo_t; fragment: fragment_t);
begin
  assert list.count < HELD "fifo overflow";
  list.slot[list.count] := fragment;
  list.count := list.count + 1;
end;

procedure fifo_pop(var list: fifo_t);
begin
  for i: 0..HELD-2 do
    if i + 1 < list.count then
      list.slot[i] := list.slot[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.slot[list.count];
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

function hit_way(pixel: pixel_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].busy & ways[w].pixel = pixel then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(): 0..WAYS;
begin
  for w: way_t do
    if !ways[w].busy then
      return w;
    end;
  end;
  return WAYS;
end;

-- LAUNCH
procedure send_wake(fragment: fragment_t);
begin
  assert fragment.payload = launched[fragment.pixel] "order: fragment launched out of arrival order";
  assert fragment.payload < sent[fragment.pixel] "data: launched fragment never arrived";
  launched[fragment.pixel] := launched[fragment.pixel] + 1;
  wake[wake_count] := fragment;
  wake_count := wake_count + 1;
end;

procedure launch(fragment: fragment_t);
begin
  if wake_count < WAKE then
    send_wake(fragment);
  else
    cover "miss waits for the wake port" true;
    held_used := held_used + 1;
    fifo_push(ready, fragment);
  end;
end;

-- LOOKUP, NEW OR RETRIED
-- Returns false when the set has no way for the pixel.
function lookup(fragment: fragment_t): boolean;
var
  w: 0..WAYS;
begin
  w := hit_way(fragment.pixel);
  if w < WAYS then
    held_used := held_used + 1;
    fifo_push(ways[w].chain, fragment);
    return true;
  end;

  w := free_way();
  if w < WAYS then
    ways[w].busy := true;
    ways[w].pixel := fragment.pixel;
    launch(fragment);
    return true;
  end;

  return false;
end;

procedure enqueue(fragment: fragment_t);
begin
  assert queue_count < QUEUE "retry queue overflow";
  queue[queue_count] := fragment;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- STARTSTATE
startstate "reset"
begin
  for p: pixel_t do
    sent[p] := 0;
    launched[p] := 0;
    shader[p].valid := false;
    undefine shader[p].payload;
    releases[p] := false;
  end;
  intake_count := 0;
  undefine intake;
  for w: way_t do
    ways[w].busy := false;
    undefine ways[w].pixel;
    ways[w].chain.count := 0;
    undefine ways[w].chain.slot;
  end;
  held_used := 0;
  ready.count := 0;
  undefine ready.slot;
  queue_count := 0;
  undefine queue;
  armed := false;
  wake_count := 0;
  undefine wake;
end;

-- RASTERIZER
ruleset p: pixel_t do
  rule "fragment arrives"
    sent[p] < FRAGMENTS & intake_count < INTAKE
  ==>
  begin
    intake[intake_count].pixel := p;
    intake[intake_count].payload := sent[p];
    intake_count := intake_count + 1;
    sent[p] := sent[p] + 1;
  end;
end;

-- BANK
rule "lookup"
  intake_count > 0 & held_used < HELD & queue_count < QUEUE
==>
var
  fragment: fragment_t;
begin
  fragment := intake[0];
  for i: 0..INTAKE-2 do
    if i + 1 < intake_count then
      intake[i] := intake[i + 1];
    end;
  end;
  intake_count := intake_count - 1;
  undefine intake[intake_count];

  if queue_count > 0 then
    cover "lookup joins the queue behind its own pixel" queued(fragment.pixel);
    enqueue(fragment);
  elsif !lookup(fragment) then
    enqueue(fragment);
    armed := false;
  end;
end;

rule "retry"
  queue_count > 0 & armed & held_used < HELD
==>
begin
  if lookup(queue[0]) then
    cover "retry appends to a chain" hit_way(queue[0].pixel) < WAYS;
    dequeue();
  else
    armed := false;
  end;
end;

ruleset p: pixel_t do
  rule "release"
    releases[p]
  ==>
  var
    w: 0..WAYS;
  begin
    releases[p] := false;
    w := hit_way(p);
    if w = WAYS then
      error "release of a pixel that is not busy";
    end;
    if ways[w].chain.count > 0 then
      fifo_push(ready, ways[w].chain.slot[0]);
      fifo_pop(ways[w].chain);
    else
      ways[w].busy := false;
      undefine ways[w].pixel;
      armed := true;
    end;
  end;
end;

rule "wake from ready list"
  ready.count > 0 & wake_count < WAKE
==>
begin
  send_wake(ready.slot[0]);
  fifo_pop(ready);
  held_used := held_used - 1;
end;

-- SHADER
ruleset i: 0..WAKE-1 do
  rule "shader takes a launched fragment"
    i < wake_count
  ==>
  var
    fragment: fragment_t;
  begin
    fragment := wake[i];
    if shader[fragment.pixel].valid | releases[fragment.pixel] then
      error "ownership: pixel launched twice before its release";
    end;
    shader[fragment.pixel].valid := true;
    shader[fragment.pixel].payload := fragment.payload;
    for j: 0..WAKE-1 do
      if j >= i & j + 1 < wake_count then
        wake[j] := wake[j + 1];
      end;
    end;
    wake_count := wake_count - 1;
    undefine wake[wake_count];
  end;
end;

ruleset p: pixel_t do
  rule "shader releases"
    shader[p].valid
  ==>
  begin
    shader[p].valid := false;
    undefine shader[p].payload;
    releases[p] := true;
  end;
end;

-- WORK LEFT
function pending(): boolean;
begin
  for p: pixel_t do
    if launched[p] < FRAGMENTS | shader[p].valid | releases[p] then
      return true;
    end;
  end;
  return wake_count > 0;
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
end;

-- PROPERTIES
function owners(p: pixel_t): 0..WAKE+2;
var
  count: 0..WAKE+2;
begin
  count := 0;
  if shader[p].valid then count := count + 1; end;
  if releases[p] then count := count + 1; end;
  for i: 0..WAKE-1 do
    if i < wake_count & wake[i].pixel = p then count := count + 1; end;
  end;
  return count;
end;

function waiting(p: pixel_t): 0..FRAGMENTS;
var
  count: 0..INTAKE+QUEUE+HELD*(WAYS+1);
begin
  count := 0;
  for i: 0..INTAKE-1 do
    if i < intake_count & intake[i].pixel = p then count := count + 1; end;
  end;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].pixel = p then count := count + 1; end;
  end;
  for i: 0..HELD-1 do
    if i < ready.count & ready.slot[i].pixel = p then count := count + 1; end;
  end;
  for w: way_t do
    if ways[w].busy & ways[w].pixel = p then count := count + ways[w].chain.count; end;
  end;
  assert count <= FRAGMENTS "data: more fragments waiting than arrived";
  return count;
end;

function chained(): 0..HELD*WAYS;
var
  count: 0..HELD*WAYS;
begin
  count := 0;
  for w: way_t do
    if ways[w].busy then count := count + ways[w].chain.count; end;
  end;
  return count;
end;

invariant "ownership: one launched, unreleased fragment per pixel"
  forall p: pixel_t do owners(p) <= 1 endforall;

invariant "ownership: one way per pixel"
  forall v: way_t do
    forall w: way_t do
      (v < w & ways[v].busy & ways[w].busy) -> ways[v].pixel != ways[w].pixel
    endforall
  endforall;

invariant "data: every arrived fragment is in exactly one place"
  forall p: pixel_t do sent[p] = launched[p] + waiting(p) endforall;

invariant "data: held entries match chains and ready list"
  held_used = ready.count + chained();

invariant "order: queued fragments of a pixel wait in arrival order"
  forall i: 0..QUEUE-1 do
    forall j: 0..QUEUE-1 do
      (i < j & j < queue_count & queue[i].pixel = queue[j].pixel)
        -> queue[i].payload < queue[j].payload
    endforall
  endforall;

liveness "every fragment launches"
  !pending();
