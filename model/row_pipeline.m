-- Core row pipeline, one clk_core edge per step

const
  BANKS: 2;
  BANK_ROWS: 2;
  ROWS: BANKS * BANK_ROWS;

  -- A row holds three one-bit cells and a word takes two, so word i covers
  -- cells 2i and 2i+1 and every third word straddles two rows.
  CELLS: 3;
  WORDS: (CELLS * ROWS - 4) / 2 + 1;

  HISTORY: 4;
  MERGE_AGE: 2;
  DESIGN_WRITE_AGE: 3;
  EARLY_WRITE_AGE: 3;
  BACKDOOR_WRITE_AGE: 4;
  OLDEST_AGE: MERGE_AGE + HISTORY;
  DESIGN_DONE_AGE: DESIGN_WRITE_AGE + 1;
  BACKDOOR_QUEUE: 1;

  -- The design issues a request at every D slot unless DESIGN_IDLE is set.
  -- Its writes and all backdoor accesses are limited per run to keep the
  -- state space small.
  DESIGN_WRITES: 2;
  BACKDOOR_ACCESSES: 2;

  -- 1 lets the design leave D slots empty. The liveness check is weaker
  -- then, because an empty slot lets any waiting backdoor access in.
  DESIGN_IDLE: 0;

  -- 1 writes a backdoor row back early only when the design read leaves
  -- every bank of the access free, so that a core reset can never fall
  -- between the two halves of a word, as the RTL does. 0 decides bank by bank.
  EARLY_WHOLE_ACCESS: 1;

  -- 1 starts the model just after a core reset, with the phase not yet known
  -- and possibly wrong, and lets the core correct it at any edge.
  PHASE_SCENARIO: 0;

  -- Deliberately broken variants (0 is the design as specified):
  -- 1 no check of the design write for e+1 against the backdoor write-back,
  -- 2 a history of three entries,
  -- 3 a blocked backdoor access lets the one behind it pass,
  -- 4 the backdoor waits while the design read for e+1 shares any bank,
  -- 5 the backdoor is admitted before the phase is known,
  -- 6 no early write-back, every backdoor write-back waits for e+4,
  -- 7 the early write-back also goes to a bank that the design read uses,
  -- 8 a held-back backdoor write-back is dropped.
  BREAK: 0;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  first_row_t: 0..ROWS-2;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  age_t: 0..OLDEST_AGE;
  bit_t: 0..1;
  value_t: 0..3;
  queue_index_t: 0..BACKDOOR_QUEUE-1;
  queue_count_t: 0..BACKDOOR_QUEUE;

  -- The watched word's cells that lie in one row; the other cells carry no
  -- data in the model.
  cells_t: record
    low: bit_t;
    high: bit_t;
  end;

  request_t: record
    first_row: first_row_t;
    write_first: boolean;
    write_second: boolean;
    writes_watched: boolean;
    sequence: bit_t;
  end;

  entry_t: record
    valid: boolean;
    design: boolean;
    first_row: first_row_t;
    write_first: boolean;
    write_second: boolean;
    writes_watched: boolean;
    skip: array [half_t] of boolean;
    pending: array [half_t] of boolean;
    data: array [half_t] of cells_t;
    expected: array [half_t] of cells_t;
  end;

var
  watched: word_t;
  storage: array [row_t] of cells_t;
  reference: value_t;

  design_edge_next: boolean;
  request_due: boolean;
  phase_known: boolean;
  phase_wrong: boolean;

  design_next: request_t;
  design_next_valid: boolean;
  design_sequence: bit_t;
  design_writes_left: 0..DESIGN_WRITES;
  design_read_age: 0..DESIGN_DONE_AGE;

  backdoor_queue: array [queue_index_t] of request_t;
  backdoor_count: queue_count_t;
  backdoor_arrival: bit_t;
  backdoor_sequence: bit_t;
  backdoor_left: 0..BACKDOOR_ACCESSES;

  row_engine: array [age_t] of entry_t;

  bank_busy: array [bank_t] of boolean;

-- Geometry

function bank_of(row: row_t): bank_t;
begin
  return row % BANKS;
end;

function word_first_row(word: word_t): first_row_t;
begin
  return (2 * word) / CELLS;
end;

function word_straddles(word: word_t): boolean;
begin
  return (2 * word) / CELLS != (2 * word + 1) / CELLS;
end;

function low_row(): row_t;
begin
  return (2 * watched) / CELLS;
end;

function high_row(): row_t;
begin
  return (2 * watched + 1) / CELLS;
end;

function project(value: value_t; row: row_t): cells_t;
var cells: cells_t;
begin
  cells.low := 0;
  cells.high := 0;
  if row = low_row() then
    cells.low := value % 2;
  end;
  if row = high_row() then
    cells.high := value / 2;
  end;
  return cells;
end;

-- A read uses both rows of its window, a write only the rows that its word
-- covers.
function request_uses(request: request_t; half: half_t): boolean;
begin
  return half = 0 | request.write_second | !request.write_first;
end;

function entry_uses(age: age_t; half: half_t): boolean;
begin
  return row_engine[age].valid
       & (half = 0 | row_engine[age].write_second | !row_engine[age].write_first);
end;

function entry_writes_row(age: age_t; row: row_t): boolean;
begin
  return row_engine[age].valid
       & ((row_engine[age].write_first & row_engine[age].first_row = row)
        | (row_engine[age].write_second & row_engine[age].first_row + 1 = row));
end;

function entry_writes(age: age_t): boolean;
begin
  return row_engine[age].valid & (row_engine[age].write_first | row_engine[age].write_second);
end;

function entry_pending(age: age_t): boolean;
begin
  return row_engine[age].valid
       & (row_engine[age].pending[0] | row_engine[age].pending[1]);
end;

-- Bank reservations at one edge

procedure reserve(bank: bank_t);
begin
  assert !bank_busy[bank] "two operations on one bank at one edge";
  bank_busy[bank] := true;
end;

-- Write-backs of an H edge: design writes that read three edges ago, and
-- backdoor writes that read four edges ago in the banks that a design read
-- held back.
function due_on_h_edge(age: age_t): boolean;
begin
  return entry_pending(age)
       & ((age = DESIGN_WRITE_AGE & row_engine[age].design)
        | (age = BACKDOOR_WRITE_AGE & !row_engine[age].design));
end;

function due_row(age: age_t; row: row_t): boolean;
begin
  return due_on_h_edge(age)
       & ((row_engine[age].pending[0] & row_engine[age].first_row = row)
        | (row_engine[age].pending[1] & row_engine[age].first_row + 1 = row));
end;

function written_back_now(row: row_t): boolean;
begin
  return exists age: age_t do due_row(age, row) endexists;
end;

function bank_written_back_now(bank: bank_t): boolean;
begin
  return exists row: row_t do bank_of(row) = bank & written_back_now(row) endexists;
end;

-- Backdoor admission, from registers only

function request_writes_bank(request: request_t; bank: bank_t): boolean;
begin
  return (request.write_first & bank_of(request.first_row) = bank)
       | (request.write_second & bank_of(request.first_row + 1) = bank);
end;

function request_uses_bank(request: request_t; bank: bank_t): boolean;
begin
  return exists half: half_t do
           request_uses(request, half) & bank_of(request.first_row + half) = bank
         endexists;
end;

function admissible(request: request_t): boolean;
var row: row_t;
var bank: bank_t;
begin
  if !phase_known & BREAK != 5 then
    return false;
  end;

  -- A row that is being written back is taken from the history instead, but
  -- another row of that bank is a conflict.
  for half: half_t do
    if request_uses(request, half) then
      row := request.first_row + half;
      bank := bank_of(row);
      if bank_written_back_now(bank) & !written_back_now(row) then
        return false;
      end;
    end;
  end;

  if design_next_valid & BREAK != 1 then
    for bank: bank_t do
      if request_writes_bank(request, bank) & request_writes_bank(design_next, bank) then
        return false;
      end;
    end;
  end;

  if design_next_valid & BREAK = 4 then
    for bank: bank_t do
      if request_uses_bank(request, bank) & request_uses_bank(design_next, bank) then
        return false;
      end;
    end;
  end;

  return true;
end;

-- The refusal that the early write-back removes: another row of the bank is
-- being written back by an earlier backdoor access.
function waits_for_own_write_back(request: request_t): boolean;
begin
  return exists half: half_t do
           request_uses(request, half)
           & exists row: row_t do
               row != request.first_row + half
               & bank_of(row) = bank_of(request.first_row + half)
               & due_row(BACKDOOR_WRITE_AGE, row)
             endexists
         endexists;
end;

function design_idle(): boolean;
begin
  return !design_next_valid & design_read_age = DESIGN_DONE_AGE;
end;

function touches_watched(first_row: first_row_t): boolean;
begin
  return first_row = low_row() | first_row = high_row()
       | first_row + 1 = low_row() | first_row + 1 = high_row();
end;

-- Bank read at this edge: the access takes effect here

procedure bank_read(request: request_t; design: boolean);
var row: row_t;
var entry: entry_t;
begin
  if request.writes_watched then
    reference := (reference + 1) % 4;
  end;
  if design then
    design_read_age := 0;
  end;

  undefine entry;
  entry.valid := true;
  entry.design := design;
  entry.first_row := request.first_row;
  entry.write_first := request.write_first;
  entry.write_second := request.write_second;
  entry.writes_watched := request.writes_watched;
  entry.pending[0] := request.write_first;
  entry.pending[1] := request.write_second;
  for half: half_t do
    if request_uses(request, half) then
      row := request.first_row + half;
      entry.skip[half] := !design & written_back_now(row);
      if !entry.skip[half] then
        reserve(bank_of(row));
      end;
      -- A skipped half keeps whatever the macro held before this edge.
      entry.data[half] := storage[row];
      entry.expected[half] := project(reference, row);
    end;
  end;

  -- A read of rows without watched cells has nothing left to check.
  if request.write_first | touches_watched(request.first_row) then
    row_engine[0] := entry;
  end;
end;

-- Merge in the cycle before R+2: each half takes the youngest history entry
-- that writes back the same row, else the window register.

procedure merge();
var row: row_t;
var found: boolean;
var last: age_t;
begin
  if BREAK = 2 then
    last := OLDEST_AGE - 1;
  else
    last := OLDEST_AGE;
  end;

  for half: half_t do
    if entry_uses(MERGE_AGE, half) then
      row := row_engine[MERGE_AGE].first_row + half;
      found := false;
      for age: age_t do
        if !found & age > MERGE_AGE & age <= last then
          if entry_writes_row(age, row) then
            if row_engine[age].first_row = row then
              row_engine[MERGE_AGE].data[half] := row_engine[age].data[0];
            else
              row_engine[MERGE_AGE].data[half] := row_engine[age].data[1];
            end;
            found := true;
          end;
        end;
      end;
    end;
  end;

  if row_engine[MERGE_AGE].writes_watched then
    for half: half_t do
      if entry_uses(MERGE_AGE, half) then
        row_engine[MERGE_AGE].data[half] := row_engine[MERGE_AGE].expected[half];
      end;
    end;
  end;

  for half: half_t do
    if entry_uses(MERGE_AGE, half) then
      assert row_engine[MERGE_AGE].data[half] = row_engine[MERGE_AGE].expected[half]
        "merged row differs from the latest value";
    end;
  end;

  if entry_writes(MERGE_AGE) then
    undefine row_engine[MERGE_AGE].skip;
    undefine row_engine[MERGE_AGE].expected;
    undefine row_engine[MERGE_AGE].writes_watched;
  else
    undefine row_engine[MERGE_AGE];
    row_engine[MERGE_AGE].valid := false;
  end;
end;

-- Write-back and data check

function row_pending(row: row_t): boolean;
begin
  return exists age: age_t do
           row_engine[age].valid
           & ((row_engine[age].pending[0] & row_engine[age].first_row = row)
            | (row_engine[age].pending[1] & row_engine[age].first_row + 1 = row))
         endexists;
end;

function storage_is_latest(row: row_t): boolean;
var latest: cells_t;
begin
  latest := project(reference, row);
  return storage[row] = latest;
end;

-- A row that no access in flight still writes back holds the latest value.
procedure check_row(row: row_t);
begin
  if !row_pending(row) then
    assert storage_is_latest(row) "write-back loses an update";
  end;
end;

procedure write_back_half(age: age_t; half: half_t);
var row: row_t;
begin
  row := row_engine[age].first_row + half;
  reserve(bank_of(row));
  storage[row] := row_engine[age].data[half];
  row_engine[age].pending[half] := false;
  check_row(row);
end;

procedure write_back(age: age_t);
begin
  for half: half_t do
    if row_engine[age].pending[half] then
      write_back_half(age, half);
    end;
  end;
end;

function design_read_uses_bank(bank: bank_t): boolean;
begin
  return design_next_valid & request_uses_bank(design_next, bank);
end;

-- Early write-back on a D edge: the backdoor access that read three edges
-- ago writes at once to every bank that the design read leaves free. A bank
-- that the design read uses keeps a copy for the next H edge.
procedure early_write_back();
var row: row_t;
var bank: bank_t;
var whole: boolean;
begin
  if entry_pending(EARLY_WRITE_AGE) & !row_engine[EARLY_WRITE_AGE].design then
    whole := EARLY_WHOLE_ACCESS = 1
             & exists half: half_t do
                 row_engine[EARLY_WRITE_AGE].pending[half]
                 & design_read_uses_bank(bank_of(row_engine[EARLY_WRITE_AGE].first_row + half))
               endexists;
    for half: half_t do
      if row_engine[EARLY_WRITE_AGE].pending[half] then
        row := row_engine[EARLY_WRITE_AGE].first_row + half;
        bank := bank_of(row);
        if BREAK = 6 | (BREAK != 7 & (whole | design_read_uses_bank(bank))) then
          -- held back for e+4
          if BREAK = 8 then
            row_engine[EARLY_WRITE_AGE].pending[half] := false;
            check_row(row);
          end;
        else
          assert !bank_busy[bank] "write-back due on a design edge";
          write_back_half(EARLY_WRITE_AGE, half);
        end;
      end;
    end;
  end;
end;

-- Backdoor queue

procedure pop_backdoor(index: queue_index_t);
begin
  for i: queue_index_t do
    if i >= index & i < backdoor_count - 1 then
      backdoor_queue[i] := backdoor_queue[i + 1];
    end;
  end;
  backdoor_count := backdoor_count - 1;
  undefine backdoor_queue[backdoor_count];
end;

procedure admit(index: queue_index_t);
begin
  assert backdoor_queue[index].sequence = backdoor_sequence "backdoor accesses out of order";
  backdoor_sequence := 1 - backdoor_sequence;
  bank_read(backdoor_queue[index], false);
  pop_backdoor(index);
end;

-- One clk_core edge

procedure make_request(choice: 0..WORDS + ROWS - 2; var request: request_t);
begin
  undefine request;
  if choice < WORDS then
    request.first_row := word_first_row(choice);
    request.write_first := true;
    request.write_second := word_straddles(choice);
    request.writes_watched := (choice = watched);
  else
    request.first_row := choice - WORDS;
    request.write_first := false;
    request.write_second := false;
    request.writes_watched := false;
  end;
end;

procedure shift();
begin
  for age: age_t do
    if age < OLDEST_AGE then
      row_engine[OLDEST_AGE - age] := row_engine[OLDEST_AGE - age - 1];
    end;
  end;
  undefine row_engine[0];
  row_engine[0].valid := false;

  -- Once written back, an entry of rows without watched cells is only
  -- forwarded into halves that carry no data.
  for age: age_t do
    if row_engine[age].valid & age > MERGE_AGE & !entry_pending(age) then
      if !touches_watched(row_engine[age].first_row) then
        undefine row_engine[age];
        row_engine[age].valid := false;
      else
        undefine row_engine[age].design;
      end;
    end;
  end;

  if design_read_age < DESIGN_DONE_AGE then
    design_read_age := design_read_age + 1;
  end;

  for bank: bank_t do
    bank_busy[bank] := false;
  end;
end;

procedure end_of_edge();
begin
  design_edge_next := !design_edge_next;
  request_due := true;
  undefine bank_busy;
end;

-- Every word is watched in one branch of the state space.
ruleset word: word_t; wrong: boolean do
  startstate "core out of reset, watching a word"
  begin
    undefine row_engine;
    for age: age_t do
      row_engine[age].valid := false;
    end;
    undefine bank_busy;
    undefine storage;
    for row: row_t do
      storage[row].low := 0;
      storage[row].high := 0;
    end;
    reference := 0;
    watched := word;

    design_edge_next := false;
    request_due := false;
    phase_known := (PHASE_SCENARIO = 0);
    phase_wrong := (PHASE_SCENARIO = 1) & wrong;

    undefine design_next;
    design_next_valid := false;
    design_sequence := 0;
    design_writes_left := DESIGN_WRITES;
    design_read_age := DESIGN_DONE_AGE;

    undefine backdoor_queue;
    backdoor_count := 0;
    backdoor_arrival := 0;
    backdoor_sequence := 0;
    backdoor_left := BACKDOOR_ACCESSES;
  end;
end;

-- D edge: the design read and the early backdoor write-back. The stage-5
-- register then takes the next design request, which reads two edges later.
rule "design edge"
  design_edge_next & !request_due
==>
begin
  shift();

  if row_engine[MERGE_AGE].valid then
    merge();
  end;

  for age: age_t do
    assert !due_on_h_edge(age) "write-back due on a design edge";
  end;

  if design_next_valid then
    assert design_next.sequence = design_sequence "design accesses out of order";
    design_sequence := 1 - design_sequence;
    bank_read(design_next, true);
  end;

  early_write_back();

  undefine design_next;
  design_next_valid := false;

  end_of_edge();
end;

-- H edge: the backdoor read if it is admitted, and the write-backs.
rule "backdoor edge"
  !design_edge_next & !request_due
==>
begin
  shift();

  if row_engine[MERGE_AGE].valid then
    merge();
  end;

  if backdoor_count > 0 & design_idle() then
    assert !waits_for_own_write_back(backdoor_queue[0])
      "backdoor access waits for its own write-back";
  end;

  if backdoor_count > 0 then
    if admissible(backdoor_queue[0]) then
      admit(0);
    elsif BREAK = 3 then
      for i: queue_index_t do
        if i = 1 & i < backdoor_count then
          if admissible(backdoor_queue[i]) then
            admit(i);
          end;
        end;
      end;
    end;
  end;

  for age: age_t do
    if due_on_h_edge(age) then
      write_back(age);
    end;
  end;

  end_of_edge();
end;

-- Requests between edges: after a D edge the design loads its stage-5
-- register, after an H edge a backdoor request may queue.

rule "no request"
  request_due & (design_edge_next | !phase_known | DESIGN_IDLE = 1)
==>
begin
  request_due := false;
end;

ruleset choice: 0..WORDS + ROWS - 2 do
  rule "design request"
    request_due & !design_edge_next & phase_known
    & (choice >= WORDS | design_writes_left > 0)
  ==>
  var request: request_t;
  begin
    request_due := false;
    make_request(choice, request);
    request.sequence := design_sequence;
    design_next := request;
    design_next_valid := true;
    if choice < WORDS then
      design_writes_left := design_writes_left - 1;
    end;
  end;

  rule "backdoor request"
    request_due & design_edge_next & backdoor_count < BACKDOOR_QUEUE & backdoor_left > 0
  ==>
  var request: request_t;
  begin
    request_due := false;
    make_request(choice, request);
    request.sequence := backdoor_arrival;
    backdoor_arrival := 1 - backdoor_arrival;
    backdoor_queue[backdoor_count] := request;
    backdoor_count := backdoor_count + 1;
    backdoor_left := backdoor_left - 1;
  end;
end;

-- The core finds the emulation phase; a wrong phase bit holds for one edge.
rule "phase found"
  !phase_known & !request_due
==>
begin
  phase_known := true;
  if phase_wrong then
    design_edge_next := !design_edge_next;
    phase_wrong := false;
  end;
end;

-- Progress

liveness "backdoor queue drains"
  backdoor_count = 0;
