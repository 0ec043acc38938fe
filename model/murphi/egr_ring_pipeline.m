-- Rance-EGR ring and retire pipeline

const
  SLOTS: 2;
  COUNTS: 4;
  BEATS: 3;
  QUEUE: 2;
  SINGLE_BOUND: 3;
  MAX_BOUND: 7;

type
  count_t: 0..COUNTS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  words_t: 1..BEATS;
  choice_t: 0..SLOTS;
  age_t: 0..MAX_BOUND;

  beat_in_t: record
    slot: slot_t;
    cell: count_t;
  end;

  word_t: record
    cell: count_t;
    faulty: boolean;
  end;

  out_t: record
    cell: count_t;
    beat: beat_t;
    faulty: boolean;
    last: boolean;
  end;

  watch_t: record
    cell: count_t;
    beat: beat_t;
    age: age_t;
    bound: age_t;
  end;

var
  -- allocation and cell table
  head: count_t;
  tail: count_t;
  words: array[slot_t] of words_t;

  -- return input registers
  input: array[beat_t] of beat_in_t;

  -- ring
  arrived: array[slot_t] of array[beat_t] of boolean;
  errored: array[slot_t] of array[beat_t] of boolean;
  memory: array[beat_t] of array[slot_t] of count_t;
  read_data: array[beat_t] of count_t;

  -- word positions
  position: array[beat_t] of word_t;
  reading: array[beat_t] of boolean;

  -- cursor and cell table read-ahead
  cursor: count_t;
  word: beat_t;
  queue: array[0..QUEUE-1] of words_t;
  queued: 0..QUEUE;
  table_data: words_t;

  -- output stage
  output: out_t;
  skid: out_t;

  -- checker
  expect_cell: count_t;
  expect_word: beat_t;
  watch: watch_t;

function distance(upper: count_t; lower: count_t): count_t;
begin
  return (upper + COUNTS - lower) % COUNTS;
end;

function allocated(cell: count_t): boolean;
begin
  return distance(cell, head) < distance(tail, head);
end;

function occupant(slot: slot_t): count_t;
begin
  return (head + (slot + SLOTS - head % SLOTS) % SLOTS) % COUNTS;
end;

function faulty(cell: count_t; beat: beat_t): boolean;
begin
  return (cell / SLOTS + beat) % 2 = 1;
end;

-- Position b waits for word b of cell r, or of cell r + 1 once word r.b has
-- left. A cell that is not allocated yet is never waited for, because its
-- slot may still hold the head cell while the window is full.
function target(beat: beat_t): count_t;
begin
  if beat >= word then
    return cursor;
  end;
  return (cursor + 1) % COUNTS;
end;

function target_valid(beat: beat_t): boolean;
begin
  return allocated(target(beat));
end;

-- A beat may come in any cycle after its cell is allocated. The three-cycle
-- minimum of the issue path only removes cases.
function beat_ready(choice: choice_t; channel: beat_t): boolean;
begin
  if choice = SLOTS then
    return true;
  end;
  if arrived[choice][channel] | !allocated(occupant(choice)) then
    return false;
  end;
  if isundefined(input[channel].slot) then
    return true;
  end;
  return input[channel].slot != choice;
end;

startstate "reset"
begin
  head := 0;
  tail := 0;
  for s: slot_t do
    undefine words[s];
    for b: beat_t do
      arrived[s][b] := false;
      errored[s][b] := false;
      undefine memory[b][s];
    end;
  end;
  for b: beat_t do
    undefine input[b];
    undefine read_data[b];
    undefine position[b];
    reading[b] := false;
  end;
  cursor := 0;
  word := 0;
  undefine queue;
  queued := 0;
  undefine table_data;
  undefine output;
  undefine skid;
  expect_cell := 0;
  expect_word := 0;
  undefine watch;
end;

-- one clock cycle with the beats on the pins, tx_ready and a walker allocation
ruleset pin0: choice_t; pin1: choice_t; pin2: choice_t;
  ready: boolean; allocate: 0..BEATS do
  rule "cycle"
    (allocate = 0 | distance(tail, head) < SLOTS)
    & (ready | !isundefined(output.cell))
    & beat_ready(pin0, 0) & beat_ready(pin1, 1) & beat_ready(pin2, 2)
  ==>
  var
    pin: array[beat_t] of choice_t;
    entry: boolean;
    last_word: boolean;
    push: boolean;
    move: boolean;
    pushed: out_t;
    transfer: boolean;
    read: array[beat_t] of boolean;
    bypass: array[beat_t] of boolean;
    arriving: array[beat_t] of beat_in_t;
    free: boolean;
    pending_table: 0..1;
    next_read: count_t;
    table_read: boolean;
    new_position: array[beat_t] of word_t;
    new_reading: array[beat_t] of boolean;
    new_read_data: array[beat_t] of count_t;
    new_output: out_t;
    new_skid: out_t;
    cell: count_t;
    beat: beat_t;
    found: boolean;
    group: 0..BEATS;
    age: age_t;
  begin
    -- decode the pins
    pin[0] := pin0;
    pin[1] := pin1;
    pin[2] := pin2;
    for b: beat_t do
      if pin[b] = SLOTS then
        undefine arriving[b];
      else
        arriving[b].slot := pin[b];
        arriving[b].cell := occupant(pin[b]);
      end;
    end;

    -- choose the word to retire
    entry := queued > 0;
    last_word := false;
    if entry then
      last_word := word = queue[0] - 1;
    end;
    push := allocated(cursor) & entry & !isundefined(position[word].cell)
      & isundefined(skid.cell);
    move := push & last_word;
    if push then
      pushed.cell := position[word].cell;
      pushed.beat := word;
      pushed.faulty := position[word].faulty;
      pushed.last := last_word;
    else
      undefine pushed;
    end;
    transfer := ready & !isundefined(output.cell);

    -- choose macro reads and broadcast loads
    for b: beat_t do
      read[b] := false;
      bypass[b] := false;
      if isundefined(position[b].cell) & !reading[b] & target_valid(b) then
        if !isundefined(input[b].slot) then
          bypass[b] := input[b].slot = target(b) % SLOTS;
          cover "read waits for a write"
            !bypass[b] & arrived[target(b) % SLOTS][b];
        else
          read[b] := arrived[target(b) % SLOTS][b];
        end;
      end;
      if move & b > word then
        cover "past-end word dropped at the end of a cell"
          !isundefined(position[b].cell) | reading[b] | read[b] | bypass[b];
      end;
    end;

    -- choose the cell table read and the free
    pending_table := 0;
    if !isundefined(table_data) then
      pending_table := 1;
    end;
    next_read := (cursor + queued + pending_table) % COUNTS;
    table_read := allocated(next_read) & queued + pending_table < QUEUE;
    if table_read & allocate > 0 then
      assert next_read % SLOTS != tail % SLOTS "cell table read meets its write";
    end;
    free := head != tail & head != cursor;
    for b: beat_t do
      free := free & arrived[head % SLOTS][b];
    end;

    -- age the watched beat
    if !isundefined(watch.cell) then
      age := watch.age + 1;
      if transfer & output.cell = watch.cell & output.beat = watch.beat then
        assert age <= watch.bound "next-in-order beat over its bound";
        undefine watch;
      elsif !ready then
        undefine watch;
      else
        assert age < watch.bound "next-in-order beat over its bound";
        watch.age := age;
      end;
    end;

    -- watch the last next-in-order beat on the pins
    if isundefined(watch.cell) & ready then
      cell := expect_cell;
      beat := expect_word;
      found := true;
      group := 0;
      while found & group < BEATS do
        found := false;
        if allocated(cell) then
          if pin[beat] = cell % SLOTS then
            found := true;
            watch.cell := cell;
            watch.beat := beat;
            watch.age := 0;
            watch.bound := SINGLE_BOUND + group;
            group := group + 1;
            if beat = words[cell % SLOTS] - 1 then
              cell := (cell + 1) % COUNTS;
              beat := 0;
            else
              beat := beat + 1;
            end;
          end;
        end;
      end;
      cover "whole cell next in order" group = BEATS;
    end;

    -- check the transferred word
    if transfer then
      assert output.cell = expect_cell & output.beat = expect_word
        "word out of order or of another cell";
      assert output.faulty = faulty(expect_cell, expect_word) "error flag of another beat";
      if output.last then
        expect_cell := (expect_cell + 1) % COUNTS;
        expect_word := 0;
      else
        expect_word := expect_word + 1;
      end;
    end;

    -- output register and skid entry
    if isundefined(output.cell) | transfer then
      if !isundefined(skid.cell) then
        new_output := skid;
        new_skid := pushed;
      else
        new_output := pushed;
        undefine new_skid;
      end;
    else
      new_output := output;
      if push then
        new_skid := pushed;
      else
        new_skid := skid;
      end;
    end;

    -- word positions
    -- Read data is captured in the cycle after the read, because the macro
    -- changes it on every enabled clock. At the end of a cell the positions past
    -- its last word are cleared even if a load or capture lands in the same
    -- cycle, since that word belongs to the old target.
    for b: beat_t do
      new_position[b] := position[b];
      new_reading[b] := read[b];
      if push & b = word then
        undefine new_position[b];
      end;
      if reading[b] then
        assert !isundefined(read_data[b]) "word position captured unknown read data";
        new_position[b].cell := read_data[b];
        new_position[b].faulty := errored[target(b) % SLOTS][b];
      end;
      if bypass[b] then
        new_position[b].cell := input[b].cell;
        new_position[b].faulty := faulty(input[b].cell, b);
      end;
      if move & b > word then
        undefine new_position[b];
        new_reading[b] := false;
      end;
    end;

    -- ring macros, write first
    for b: beat_t do
      undefine new_read_data[b];
      if !isundefined(input[b].slot) then
        assert allocated(input[b].cell) & occupant(input[b].slot) = input[b].cell
          "beat for a free slot";
        assert !arrived[input[b].slot][b] "second beat for one channel";
      elsif read[b] then
        assert !isundefined(memory[b][target(b) % SLOTS]) "macro read of an unwritten word";
        new_read_data[b] := memory[b][target(b) % SLOTS];
      end;
    end;
    for b: beat_t do
      if !isundefined(input[b].slot) then
        memory[b][input[b].slot] := input[b].cell;
        arrived[input[b].slot][b] := true;
        errored[input[b].slot][b] := faulty(input[b].cell, b);
      end;
    end;

    -- cell table queue
    if move then
      for i: 0..QUEUE-2 do
        if isundefined(queue[i + 1]) then
          undefine queue[i];
        else
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE - 1];
      queued := queued - 1;
    end;
    if pending_table = 1 then
      queue[queued] := table_data;
      queued := queued + 1;
    end;
    if table_read then
      table_data := words[next_read % SLOTS];
    else
      undefine table_data;
    end;

    -- cursor
    if move then
      cursor := (cursor + 1) % COUNTS;
      word := 0;
    elsif push then
      word := word + 1;
    end;

    -- free the head slot
    if free then
      for b: beat_t do
        arrived[head % SLOTS][b] := false;
        errored[head % SLOTS][b] := false;
        undefine memory[b][head % SLOTS];
      end;
      undefine words[head % SLOTS];
      head := (head + 1) % COUNTS;
    end;

    -- allocation
    if allocate > 0 then
      words[tail % SLOTS] := allocate;
      tail := (tail + 1) % COUNTS;
    end;

    input := arriving;
    position := new_position;
    reading := new_reading;
    read_data := new_read_data;
    output := new_output;
    skid := new_skid;
  end;
end;

invariant "word position holds its target word"
  forall b: beat_t do
    isundefined(position[b].cell)
    | (target_valid(b) & position[b].cell = target(b))
  end;

invariant "window"
  distance(tail, head) <= SLOTS & distance(cursor, head) <= distance(tail, head);

liveness "port drains"
  head = tail & isundefined(output.cell)
  & forall b: beat_t do isundefined(input[b].slot) end;
