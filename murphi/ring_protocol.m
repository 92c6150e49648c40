-- Event ring protocol

const
  RING: 4;
  PTR_RANGE: 8;
  BINS: 2;
  WINDOW_MIN: 2;
  WINDOW_MAX: 3;
  SEGMENT_MAX: 2;
  FLIGHT_MAX: 2;

  -- Rule variants, 1 selects the rule as amended in the model checking section
  CLAMP_SHOT_TABLE: 1;
  WINDOW_AT_MARKER: 1;

type
  pointer_t: 0..PTR_RANGE-1;
  index_t: 0..RING-1;
  bin_t: 0..BINS-1;
  window_t: WINDOW_MIN..WINDOW_MAX;
  age_t: 0..WINDOW_MAX+1;
  table_t: 0..WINDOW_MAX;
  photons_t: 0..SEGMENT_MAX;
  flight_t: 0..FLIGHT_MAX;
  count_t: -FLIGHT_MAX..RING+FLIGHT_MAX;
  phase_t: enum { RUN, BARRIER, SWEEP };
  owner_t: enum { FREE, LIVE, DEPARTING };

  segment_t: record
    photons: photons_t;
    bin: array [1..SEGMENT_MAX] of bin_t;
    marker: boolean;
    window: window_t;
  end;

  photon_t: record
    bin: bin_t;
    age: age_t;
  end;

var
  head: pointer_t;
  live: pointer_t;
  tail: pointer_t;
  ring: array [index_t] of bin_t;
  owner: array [index_t] of owner_t;
  shot_start: array [table_t] of pointer_t;

  segment_valid: boolean;
  segment: segment_t;
  phase: phase_t;
  shot_window: window_t;

  increments: array [bin_t] of flight_t;
  decrements: array [bin_t] of flight_t;
  histogram: array [bin_t] of count_t;

  -- Reference: the photons the window keeps, oldest first
  kept_count: 0..RING;
  kept: array [1..RING] of photon_t;
  dropped_balance: -SEGMENT_MAX..SEGMENT_MAX;

function distance(origin: pointer_t; target: pointer_t): pointer_t;
begin
  return (target - origin + PTR_RANGE) % PTR_RANGE;
end;

function slot(pointer: pointer_t): index_t;
begin
  return pointer % RING;
end;

function in_flight(): 0..2*BINS*FLIGHT_MAX;
var total: 0..2*BINS*FLIGHT_MAX;
begin
  total := 0;
  for b: bin_t do
    total := total + increments[b] + decrements[b];
  end;
  return total;
end;

-- Take start as later than live when it lies at most RING entries ahead
function later(start: pointer_t): boolean;
var ahead: pointer_t;
begin
  ahead := distance(live, start);
  return ahead > 0 & ahead <= RING;
end;

procedure clamp_table();
begin
  for k: table_t do
    if !isundefined(shot_start[k]) then
      if distance(shot_start[k], live) > 0 & distance(shot_start[k], live) <= RING then
        shot_start[k] := live;
      end;
    end;
  end;
end;

procedure advance_live(target: pointer_t);
begin
  while live != target do
    assert owner[slot(live)] = LIVE "live moves over an entry that is not live";
    owner[slot(live)] := DEPARTING;
    live := (live + 1) % PTR_RANGE;
  end;
  if CLAMP_SHOT_TABLE = 1 then
    clamp_table();
  end;
end;

-- Move live to the start of the shot of the given age when that is later
procedure depart_from(age: table_t);
begin
  if !isundefined(shot_start[age]) then
    if later(shot_start[age]) then
      advance_live(shot_start[age]);
    end;
  end;
end;

-- Drop reference photons older than the given age
procedure forget_older(age: age_t);
var count: 0..RING;
begin
  count := 0;
  for i: 1..RING do
    if i <= kept_count then
      if kept[i].age <= age then
        count := count + 1;
        kept[count] := kept[i];
      end;
    end;
  end;
  for i: 1..RING do
    if i > count then
      undefine kept[i];
    end;
  end;
  kept_count := count;
end;

procedure keep_photon(bin: bin_t);
begin
  if kept_count = RING then
    for i: 1..RING-1 do
      kept[i] := kept[i+1];
    end;
    kept_count := kept_count - 1;
    dropped_balance := dropped_balance - 1;
  end;
  kept_count := kept_count + 1;
  kept[kept_count].bin := bin;
  kept[kept_count].age := 0;
end;

function expected(bin: bin_t; window: window_t): 0..RING;
var count: 0..RING;
begin
  count := 0;
  for i: 1..RING do
    if i <= kept_count then
      if kept[i].bin = bin & kept[i].age >= 1 & kept[i].age <= window then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

startstate
begin
  head := 0;
  live := 0;
  tail := 0;
  for i: index_t do
    undefine ring[i];
    owner[i] := FREE;
  end;
  undefine shot_start;
  shot_start[0] := 0;
  segment_valid := false;
  undefine segment;
  phase := RUN;
  undefine shot_window;
  for b: bin_t do
    increments[b] := 0;
    decrements[b] := 0;
    histogram[b] := 0;
  end;
  kept_count := 0;
  undefine kept;
  dropped_balance := 0;
end;

-- Offer a segment at the input
ruleset photons: photons_t; first: bin_t; second: bin_t; marker: boolean; window: window_t do
  rule "offer segment"
    !segment_valid
    & (photons > 0 | marker)
    & (photons >= 1 | first = 0)
    & (photons >= 2 | second = 0)
    & (marker | window = WINDOW_MIN)
  ==>
  begin
    segment_valid := true;
    segment.photons := photons;
    if photons >= 1 then segment.bin[1] := first; end;
    if photons >= 2 then segment.bin[2] := second; end;
    segment.marker := marker;
    if marker then segment.window := window; end;
  end;
end;

-- Evict photons still in the window
rule "evict"
  segment_valid & phase = RUN & distance(live, head) + segment.photons > RING
==>
var excess: 0..SEGMENT_MAX;
begin
  excess := distance(live, head) + segment.photons - RING;
  advance_live((live + excess) % PTR_RANGE);
  dropped_balance := dropped_balance + excess;
end;

-- Grant a segment, write the ring and issue its increments
rule "grant segment"
  segment_valid & phase = RUN
  & distance(live, head) + segment.photons <= RING
  & distance(tail, head) + segment.photons <= RING
  & in_flight() + segment.photons <= FLIGHT_MAX
==>
var bin: bin_t;
begin
  for i: 1..SEGMENT_MAX do
    if i <= segment.photons then
      bin := segment.bin[i];
      assert owner[slot(head)] = FREE "ring write to an entry that is not free";
      ring[slot(head)] := bin;
      owner[slot(head)] := LIVE;
      head := (head + 1) % PTR_RANGE;
      increments[bin] := increments[bin] + 1;
      keep_photon(bin);
    end;
  end;
  assert dropped_balance = 0 "DROPPED differs from the reference";

  if segment.marker then
    for k := WINDOW_MAX to 1 by -1 do
      if isundefined(shot_start[k-1]) then
        undefine shot_start[k];
      else
        shot_start[k] := shot_start[k-1];
      end;
    end;
    shot_start[0] := head;
    for i: 1..RING do
      if i <= kept_count then
        kept[i].age := kept[i].age + 1;
      end;
    end;
    shot_window := segment.window;
    if WINDOW_AT_MARKER = 1 then
      depart_from(shot_window);
      forget_older(shot_window);
    end;
    phase := BARRIER;
  end;

  segment_valid := false;
  undefine segment;
end;

-- Replay one entry as a decrement
rule "replay entry"
  phase != SWEEP & tail != live & in_flight() < FLIGHT_MAX
==>
var bin: bin_t;
begin
  assert owner[slot(tail)] = DEPARTING "replay of an entry that is not departing";
  bin := ring[slot(tail)];
  decrements[bin] := decrements[bin] + 1;
  owner[slot(tail)] := FREE;
  undefine ring[slot(tail)];
  tail := (tail + 1) % PTR_RANGE;
end;

-- Write one update into the histogram
ruleset bin: bin_t do
  rule "write increment"
    increments[bin] > 0
  ==>
  begin
    assert phase != SWEEP "increment written during the sweep";
    histogram[bin] := histogram[bin] + 1;
    increments[bin] := increments[bin] - 1;
  end;

  rule "write decrement"
    decrements[bin] > 0
  ==>
  begin
    assert phase != SWEEP "decrement written during the sweep";
    histogram[bin] := histogram[bin] - 1;
    decrements[bin] := decrements[bin] - 1;
  end;
end;

-- Release the barrier
rule "barrier met"
  phase = BARRIER & tail = live & in_flight() = 0
==>
begin
  phase := SWEEP;
end;

-- Read out, then apply the window rule
rule "sweep"
  phase = SWEEP
==>
begin
  for b: bin_t do
    assert histogram[b] = expected(b, shot_window) "read-out differs from the reference";
  end;
  assert dropped_balance = 0 "DROPPED differs from the reference at the read-out";

  depart_from(shot_window - 1);
  forget_older(shot_window - 1);
  undefine shot_window;
  phase := RUN;
end;

-- Ownership
invariant "pointers in order"
  distance(tail, live) + distance(live, head) <= RING;

invariant "each entry has one owner"
  forall i: 0..PTR_RANGE-1 do
    (distance(tail, i) < distance(tail, live) -> owner[slot(i)] = DEPARTING)
    & (distance(tail, i) >= distance(tail, live) & distance(tail, i) < distance(tail, head)
       -> owner[slot(i)] = LIVE)
    & (distance(tail, i) >= distance(tail, head) & distance(tail, i) < RING
       -> owner[slot(i)] = FREE)
  end;

-- Order
invariant "shot starts lie between live and head, oldest first"
  CLAMP_SHOT_TABLE = 0 |
  forall k: table_t do
    isundefined(shot_start[k]) |
    (distance(live, shot_start[k]) <= distance(live, head)
     & (k = 0 | isundefined(shot_start[k-1]) |
        distance(live, shot_start[k]) <= distance(live, shot_start[k-1])))
  end;

invariant "reference matches the live entries"
  kept_count = distance(live, head) + dropped_balance;

-- Progress
liveness "every barrier ends" phase = RUN;
liveness "the replay catches up" tail = live;
