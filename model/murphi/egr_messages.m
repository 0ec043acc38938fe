-- Rance-EGR return protocol

const
  SLOTS: 2;
  COUNTS: 4;
  BEATS: 4;
  MAX_CELLS: 2;
  WRAP: 4;
  HALF: 2;
  RETURN_MAX: 2;
  RESET_LENGTH: 3;

type
  count_t: 0..COUNTS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  words_t: 1..BEATS;
  cells_t: 1..MAX_CELLS;
  wrap_t: 0..WRAP-1;
  age_t: 0..RETURN_MAX;

  descriptor_t: record
    cells: cells_t;
    cut_through: boolean;
  end;

  entry_t: record
    first: boolean;
    last: boolean;
    words: words_t;
    bad: boolean;
  end;

  flight_t: record
    pending: array[beat_t] of boolean;
    cell: count_t;
    age: age_t;
  end;

  data_t: record
    cell: count_t;
    faulty: boolean;
  end;

var
  -- core reset
  reset_left: 0..RESET_LENGTH;
  reset_done: boolean;

  -- walker
  walking: boolean;
  packet: descriptor_t;
  next_cell: 0..MAX_CELLS-1;
  next_base: wrap_t;
  count: wrap_t;

  -- write side
  written: wrap_t;

  -- ring and cell table
  head: count_t;
  tail: count_t;
  used: array[slot_t] of boolean;
  table: array[slot_t] of entry_t;
  arrived: array[slot_t] of array[beat_t] of boolean;
  errored: array[slot_t] of array[beat_t] of boolean;
  ring: array[slot_t] of array[beat_t] of data_t;

  -- buffer
  flight: array[slot_t] of flight_t;

  -- retire
  cursor: count_t;
  word: beat_t;
  packet_error: boolean;

  -- checker
  in_packet: boolean;
  expected_error: boolean;

function distance(upper: count_t; lower: count_t): count_t;
begin
  return (upper + COUNTS - lower) % COUNTS;
end;

function occupant(slot: slot_t): count_t;
begin
  for offset: 0..SLOTS-1 do
    if (head + offset) % SLOTS = slot then
      return (head + offset) % COUNTS;
    end;
  end;
  error "no slot matches";
  return head;
end;

function gate_position(): wrap_t;
begin
  if walking then
    if packet.cut_through then
      return (next_base + WRAP - packet.cells + next_cell) % WRAP;
    end;
  end;
  return next_base;
end;

function gate_open(): boolean;
var
  gap: wrap_t;
begin
  gap := (count + WRAP - gate_position()) % WRAP;
  return gap >= 1 & gap <= HALF - 1;
end;

function stored_ahead(): wrap_t;
begin
  return (written + WRAP - gate_position()) % WRAP;
end;

function pending_cut_through(): 0..2 * MAX_CELLS;
var
  cells: 0..2 * MAX_CELLS;
begin
  cells := 0;
  if walking then
    if packet.cut_through then
      cells := packet.cells - next_cell;
    end;
  end;
  return cells;
end;

function in_flight(slot: slot_t): boolean;
begin
  return exists beat: beat_t do flight[slot].pending[beat] end;
end;

procedure clear_flight(slot: slot_t);
begin
  for beat: beat_t do
    flight[slot].pending[beat] := false;
  end;
  undefine flight[slot].cell;
  undefine flight[slot].age;
end;

procedure clear_slot(slot: slot_t);
begin
  used[slot] := false;
  undefine table[slot];
  for beat: beat_t do
    arrived[slot][beat] := false;
    errored[slot][beat] := false;
    undefine ring[slot][beat];
  end;
end;

procedure clear_core();
begin
  walking := false;
  undefine packet;
  undefine next_cell;
  next_base := 0;
  count := 0;
  head := 0;
  tail := 0;
  for slot: slot_t do
    clear_slot(slot);
  end;
  cursor := 0;
  word := 0;
  undefine packet_error;
  in_packet := false;
  undefine expected_error;
end;

startstate "power up"
begin
  reset_left := 0;
  reset_done := false;
  clear_core();
  written := 0;
  for slot: slot_t do
    clear_flight(slot);
  end;
end;

-- take a descriptor from the scheduler
ruleset cells: cells_t; cut_through: boolean do
  rule "take descriptor"
    reset_left = 0 & !walking
  ==>
  begin
    packet.cells := cells;
    packet.cut_through := cut_through;
    walking := true;
    next_cell := 0;
    if packet.cut_through then
      next_base := (next_base + packet.cells) % WRAP;
    end;
  end;
end;

-- allocate and push one cell
ruleset short: boolean; bad: boolean do
  rule "allocate cell"
    reset_left = 0 & walking & distance(tail, head) < SLOTS
    & (!packet.cut_through | gate_open())
    & (next_cell = packet.cells - 1 | (!short & !bad))
    & (!bad | (packet.cells = 1 & short))
  ==>
  var
    slot: slot_t;
  begin
    slot := tail % SLOTS;
    assert !used[slot] "allocated slot not free";
    assert !in_flight(slot) "slot reused while a beat for it can still arrive";

    if packet.cut_through then
      assert stored_ahead() >= 1 "cut-through cell read before it is stored";
    end;

    cover "slot reused" tail >= SLOTS;
    used[slot] := true;
    table[slot].first := next_cell = 0;
    table[slot].last := next_cell = packet.cells - 1;
    table[slot].bad := bad;
    if short then
      table[slot].words := 1;
    else
      table[slot].words := BEATS;
    end;
    flight[slot].cell := tail;
    for beat: beat_t do
      flight[slot].pending[beat] := true;
    end;
    tail := (tail + 1) % COUNTS;

    if next_cell = packet.cells - 1 then
      walking := false;
      undefine packet;
      undefine next_cell;
    else
      next_cell := next_cell + 1;
    end;
  end;
end;

-- return one beat
ruleset slot: slot_t; beat: beat_t do
  rule "return beat"
    flight[slot].pending[beat]
  ==>
  var
    faulty: boolean;
  begin
    -- Beat 3 of every other occupant of a slot carries an error, so that an
    -- error bit left over from the previous occupant is seen.
    faulty := beat = BEATS - 1 & (flight[slot].cell / SLOTS) % 2 = 1;
    if reset_left > 0 then
      cover "beat dropped in reset" true;
    else
      cover "beat after its cell has left"
        distance(cursor, head) > distance(flight[slot].cell, head);
      assert used[slot] "beat for a free slot";
      assert !arrived[slot][beat] "second beat for one channel";
      assert isundefined(flight[slot].age) & flight[slot].cell = occupant(slot)
        "beat of another cell";
      arrived[slot][beat] := true;
      errored[slot][beat] := errored[slot][beat] | faulty;
      ring[slot][beat].cell := flight[slot].cell;
      ring[slot][beat].faulty := faulty;
    end;
    flight[slot].pending[beat] := false;
    if !in_flight(slot) then
      clear_flight(slot);
    end;
  end;
end;

-- retire one word in order
rule "send word"
  reset_left = 0 & cursor != tail
  & arrived[cursor % SLOTS][word]
==>
var
  slot: slot_t;
  start: boolean;
  finish: boolean;
begin
  slot := cursor % SLOTS;
  start := table[slot].first & word = 0;
  finish := table[slot].last & word = table[slot].words - 1;
  assert ring[slot][word].cell = cursor "word of another cell";

  if start then
    assert !in_packet "start word inside a packet";
    in_packet := true;
    packet_error := table[slot].bad;
    expected_error := table[slot].bad;
  else
    assert in_packet "word outside a packet";
  end;
  packet_error := packet_error | errored[slot][word];
  expected_error := expected_error | ring[slot][word].faulty;

  if finish then
    assert packet_error = expected_error "packet error flag";
    in_packet := false;
    undefine packet_error;
    undefine expected_error;
  end;

  if word = table[slot].words - 1 then
    cursor := (cursor + 1) % COUNTS;
    word := 0;
  else
    word := word + 1;
  end;
end;

-- free the head slot
rule "free slot"
  reset_left = 0 & head != tail & head != cursor
  & forall beat: beat_t do arrived[head % SLOTS][beat] end
==>
begin
  clear_slot(head % SLOTS);
  head := (head + 1) % COUNTS;
end;

-- store one cut-through cell
rule "store cell"
  reset_left = 0 & count = written
  & stored_ahead() < pending_cut_through() & stored_ahead() < HALF - 1
==>
begin
  written := (written + 1) % WRAP;
end;

rule "write progress"
  reset_left = 0 & count != written
==>
begin
  cover "count wraps" count = WRAP - 1;
  count := (count + 1) % WRAP;
end;

-- count one clock cycle of a reset
rule "tick"
  (reset_left > 0 | exists slot: slot_t do !isundefined(flight[slot].age) end)
  & forall slot: slot_t do
    isundefined(flight[slot].age) | flight[slot].age < RETURN_MAX
  end
==>
begin
  for slot: slot_t do
    if !isundefined(flight[slot].age) then
      flight[slot].age := flight[slot].age + 1;
    end;
  end;
  if reset_left > 0 then
    reset_left := reset_left - 1;
  end;
end;

-- Allow one core reset per run, because a reset always leads back to an empty
-- port and would otherwise hide a port that can no longer drain.
rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  clear_core();
  written := 0;
  reset_left := RESET_LENGTH;
  for slot: slot_t do
    if in_flight(slot) & isundefined(flight[slot].age) then
      flight[slot].age := 0;
    end;
  end;
end;

invariant "window"
  distance(tail, head) <= SLOTS & distance(cursor, head) <= distance(tail, head);

liveness "port drains"
  reset_left = 0 & !walking
  & forall slot: slot_t do !used[slot] & !in_flight(slot) end;
