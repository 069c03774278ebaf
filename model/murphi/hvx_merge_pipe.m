-- ============================================================================
-- hvx_merge_pipe.m  Egress merge pipeline, cycle by cycle
-- ============================================================================

const
  SOURCE_COUNT     : 2;
  BANK_COUNT       : 2;
  BANK_WORDS       : 2;
  POINTER_SIZE     : 4;
  PREFETCH_ENTRIES : 3;
  SKID_ENTRIES     : 2;
  SEQUENCE_SIZE    : 4;
  COUNT_SIZE       : 8;
  DATA_SIZE        : 8;
  LIMIT            : 4;

  -- The make fragment sets this to 1 (read enable counts the prefetch
  -- entries but not the read in flight) to show that the checks fail.
  SEEDED_FAULT     : 0;

type
  Source      : 0..SOURCE_COUNT-1;
  Bank        : 0..BANK_COUNT-1;
  Slot        : 0..BANK_WORDS-1;
  Pointer     : 0..POINTER_SIZE-1;
  Entry       : 0..PREFETCH_ENTRIES-1;
  Fill        : 0..PREFETCH_ENTRIES;
  SkidEntry   : 0..SKID_ENTRIES-1;
  SkidFill    : 0..SKID_ENTRIES;
  Sequence    : 0..SEQUENCE_SIZE-1;
  Count       : 0..COUNT_SIZE-1;
  Data        : 0..DATA_SIZE-1;
  GrantChoice : 0..BANK_COUNT;

  Word : record
    source   : Source;
    sequence : Sequence;
    data     : Data;
  end;

var
  -- iclk: grants and bank writes
  next_data       : array [Source] of Data;
  sequence_count  : array [Source] of Sequence;
  granted         : array [Source] of Count;
  issued_seen     : array [Source] of Count;
  write_register  : array [Bank] of Word;
  grant_pointer   : array [Bank] of Pointer;
  write_pointer   : array [Bank] of Pointer;
  read_seen       : array [Bank] of Pointer;
  memory          : array [Bank] of array [Slot] of Word;

  -- eclk: bank reads and prefetch
  write_captured  : array [Bank] of Pointer;
  read_pointer    : array [Bank] of Pointer;
  read_in_flight  : array [Bank] of boolean;
  read_data       : array [Bank] of Word;
  prefetch        : array [Bank] of array [Entry] of Word;
  prefetch_count  : array [Bank] of Fill;

  -- eclk: pick and skid buffer
  expected        : array [Source] of Sequence;
  issued          : array [Source] of Count;
  last_bank       : Bank;
  skid            : array [SkidEntry] of Word;
  skid_count      : SkidFill;

  -- output checker
  delivered_data  : array [Source] of Data;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function occupancy(b : Bank) : Pointer;
begin
  return (grant_pointer[b] + POINTER_SIZE - read_seen[b]) % POINTER_SIZE;
end;

function can_grant(s : Source; choice : GrantChoice) : boolean;
begin
  if choice = BANK_COUNT then
    return true;
  end;
  return (granted[s] + COUNT_SIZE - issued_seen[s]) % COUNT_SIZE < LIMIT
       & occupancy(choice) < BANK_WORDS;
end;

-- A single grant takes the emptier bank, bank 0 on a tie.
function single_grant_bank(first : GrantChoice; second : GrantChoice) : boolean;
var
  emptier : Bank;
begin
  if (first = BANK_COUNT) = (second = BANK_COUNT) then
    return true;
  end;
  emptier := 0;
  if occupancy(1) < occupancy(0) then
    emptier := 1;
  end;
  return first = emptier | second = emptier;
end;

function head_eligible(b : Bank) : boolean;
begin
  if prefetch_count[b] = 0 then
    return false;
  end;
  return prefetch[b][0].sequence = expected[prefetch[b][0].source];
end;

-- The read enable sees only registers: the captured write pointer, the read
-- pointer, the prefetch fill and the read in flight. The pick of the same
-- cycle is not counted, so a slot is never promised by a pick.
function read_enable(b : Bank) : boolean;
var
  committed : 0..PREFETCH_ENTRIES+1;
begin
  committed := prefetch_count[b];
  if read_in_flight[b] & SEEDED_FAULT != 1 then
    committed := committed + 1;
  end;
  return write_captured[b] != read_pointer[b] & committed < PREFETCH_ENTRIES;
end;

function in_window(w : Word) : boolean;
var
  outstanding : Count;
begin
  outstanding := (granted[w.source] + COUNT_SIZE - issued[w.source]) % COUNT_SIZE;
  return (w.sequence + SEQUENCE_SIZE - expected[w.source]) % SEQUENCE_SIZE < outstanding;
end;

function unissued(s : Source) : Count;
var
  total : Count;
begin
  total := 0;
  for b : Bank do
    if !isundefined(write_register[b].source) then
      if write_register[b].source = s then
        total := total + 1;
      end;
    end;
    for i : Slot do
      if !isundefined(memory[b][i].source) then
        if memory[b][i].source = s then
          total := total + 1;
        end;
      end;
    end;
    if read_in_flight[b] then
      if read_data[b].source = s then
        total := total + 1;
      end;
    end;
    for i : Entry do
      if i < prefetch_count[b] then
        if prefetch[b][i].source = s then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

-- Every count is compared only modulo its range, so shifting a source's
-- counts by its issued count, and a bank's pointers by its read pointer,
-- gives an equivalent state. The cycle ends with this shift to fold the
-- states that differ only in where the counts stand.
procedure shift_word(var w : Word; s : Source; shift : Count);
begin
  if !isundefined(w.source) then
    if w.source = s then
      w.sequence := (w.sequence + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
      w.data     := (w.data + DATA_SIZE - shift) % DATA_SIZE;
    end;
  end;
end;

procedure rebase();
var
  shift : Count;
  turn  : Pointer;
  old   : array [Slot] of Word;
begin
  for s : Source do
    shift := issued[s];
    next_data[s]      := (next_data[s] + DATA_SIZE - shift) % DATA_SIZE;
    sequence_count[s] := (sequence_count[s] + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
    granted[s]        := (granted[s] + COUNT_SIZE - shift) % COUNT_SIZE;
    issued_seen[s]    := (issued_seen[s] + COUNT_SIZE - shift) % COUNT_SIZE;
    expected[s]       := (expected[s] + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
    delivered_data[s] := (delivered_data[s] + DATA_SIZE - shift) % DATA_SIZE;
    issued[s]         := 0;
    for b : Bank do
      shift_word(write_register[b], s, shift);
      shift_word(read_data[b], s, shift);
      for i : Slot do
        shift_word(memory[b][i], s, shift);
      end;
      for i : Entry do
        shift_word(prefetch[b][i], s, shift);
      end;
    end;
    for i : SkidEntry do
      shift_word(skid[i], s, shift);
    end;
  end;

  for b : Bank do
    turn := read_pointer[b];
    grant_pointer[b]  := (grant_pointer[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    write_pointer[b]  := (write_pointer[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    read_seen[b]      := (read_seen[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    write_captured[b] := (write_captured[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    read_pointer[b]   := 0;
    old := memory[b];
    for i : Slot do
      memory[b][i] := old[(i + turn) % BANK_WORDS];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : Source do
    next_data[s]      := 0;
    sequence_count[s] := 0;
    granted[s]        := 0;
    issued_seen[s]    := 0;
    expected[s]       := 0;
    issued[s]         := 0;
    delivered_data[s] := 0;
  end;
  for b : Bank do
    undefine write_register[b];
    grant_pointer[b]  := 0;
    write_pointer[b]  := 0;
    read_seen[b]      := 0;
    undefine memory[b];
    write_captured[b] := 0;
    read_pointer[b]   := 0;
    read_in_flight[b] := false;
    undefine read_data[b];
    undefine prefetch[b];
    prefetch_count[b] := 0;
  end;
  last_bank  := 1;
  undefine skid;
  skid_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One cycle of iclk and eclk
-- ----------------------------------------------------------------------------

-- Both clocks come from one PLL, so each crossing register samples its
-- source one cycle late. Every decision reads the state before the edge.
-- A grant choice of BANK_COUNT means no grant. The source always has a
-- vector at its stager head.
ruleset first : GrantChoice; second : GrantChoice; ready : boolean do
  rule "cycle"
    (first = BANK_COUNT | second = BANK_COUNT | first != second)
    & can_grant(0, first)
    & can_grant(1, second)
    & single_grant_bank(first, second)
  ==>
  var
    transfer  : boolean;
    picking   : boolean;
    pick_bank : Bank;
    word      : Word;
    reading   : array [Bank] of boolean;
    stalled   : boolean;
    shown     : Word;
    slot      : Slot;
    choice    : GrantChoice;
  begin
    -- decisions
    transfer := skid_count > 0 & ready;
    picking  := skid_count < SKID_ENTRIES & (head_eligible(0) | head_eligible(1));
    if head_eligible(0) & head_eligible(1) then
      pick_bank := 1 - last_bank;
    elsif head_eligible(0) then
      pick_bank := 0;
    else
      pick_bank := 1;
    end;
    for b : Bank do
      reading[b] := read_enable(b);
    end;

    -- output transfer
    stalled := skid_count > 0 & !ready;
    if stalled then
      shown := skid[0];
    end;
    if transfer then
      word := skid[0];
      if word.data != delivered_data[word.source] then
        error "delivered word is not the next one sent by its source";
      end;
      delivered_data[word.source] := (delivered_data[word.source] + 1) % DATA_SIZE;
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
    end;

    -- pick
    if picking then
      word := prefetch[pick_bank][0];
      if skid_count = SKID_ENTRIES then
        error "skid buffer overflow";
      end;
      skid[skid_count] := word;
      skid_count := skid_count + 1;
      for i : Entry do
        if i < PREFETCH_ENTRIES - 1 then
          prefetch[pick_bank][i] := prefetch[pick_bank][i + 1];
        end;
      end;
      undefine prefetch[pick_bank][PREFETCH_ENTRIES - 1];
      prefetch_count[pick_bank] := prefetch_count[pick_bank] - 1;
      expected[word.source] := (expected[word.source] + 1) % SEQUENCE_SIZE;
      issued[word.source]   := (issued[word.source] + 1) % COUNT_SIZE;
      last_bank := pick_bank;
    end;

    -- read data into prefetch
    for b : Bank do
      if read_in_flight[b] then
        if prefetch_count[b] = PREFETCH_ENTRIES then
          error "prefetch overflow";
        end;
        prefetch[b][prefetch_count[b]] := read_data[b];
        prefetch_count[b] := prefetch_count[b] + 1;
        undefine read_data[b];
      end;
    end;

    -- bank reads
    for b : Bank do
      read_in_flight[b] := reading[b];
      if reading[b] then
        slot := read_pointer[b] % BANK_WORDS;
        if isundefined(memory[b][slot].source) then
          error "bank read of an unwritten word";
        end;
        if !isundefined(write_register[b].source) & write_pointer[b] % BANK_WORDS = slot then
          error "bank read and write at one address";
        end;
        read_data[b] := memory[b][slot];
        undefine memory[b][slot];
      end;
    end;

    -- crossings
    for b : Bank do
      write_captured[b] := write_pointer[b];
      read_seen[b]      := read_pointer[b];
    end;
    for s : Source do
      issued_seen[s] := issued[s];
    end;
    for b : Bank do
      if reading[b] then
        read_pointer[b] := (read_pointer[b] + 1) % POINTER_SIZE;
      end;
    end;

    -- bank writes
    for b : Bank do
      if !isundefined(write_register[b].source) then
        slot := write_pointer[b] % BANK_WORDS;
        if !isundefined(memory[b][slot].source) then
          error "bank write onto an unread word";
        end;
        memory[b][slot]  := write_register[b];
        write_pointer[b] := (write_pointer[b] + 1) % POINTER_SIZE;
        undefine write_register[b];
      end;
    end;

    -- grants
    for s : Source do
      if s = 0 then
        choice := first;
      else
        choice := second;
      end;
      if choice != BANK_COUNT then
        write_register[choice].source   := s;
        write_register[choice].sequence := sequence_count[s];
        write_register[choice].data     := next_data[s];
        next_data[s]          := (next_data[s] + 1) % DATA_SIZE;
        sequence_count[s]     := (sequence_count[s] + 1) % SEQUENCE_SIZE;
        granted[s]            := (granted[s] + 1) % COUNT_SIZE;
        grant_pointer[choice] := (grant_pointer[choice] + 1) % POINTER_SIZE;
      end;
    end;

    -- output held until transfer
    if stalled then
      if skid_count = 0 | skid[0] != shown then
        error "output changed before its transfer";
      end;
    end;

    rebase();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "words before the pick within their source's window"
  forall b : Bank do
    (!isundefined(write_register[b].source) -> in_window(write_register[b]))
    & (read_in_flight[b] -> in_window(read_data[b]))
    & (forall i : Slot do
         !isundefined(memory[b][i].source) -> in_window(memory[b][i])
       end)
    & (forall i : Entry do
         i < prefetch_count[b] -> in_window(prefetch[b][i])
       end)
  end;

invariant "every unissued word is held once"
  forall s : Source do
    (granted[s] + COUNT_SIZE - issued[s]) % COUNT_SIZE = unissued(s)
  end;

invariant "a word before the pick can always advance"
  (exists s : Source do unissued(s) > 0 end)
  -> (skid_count = SKID_ENTRIES
      | head_eligible(0)
      | head_eligible(1)
      | exists b : Bank do
          !isundefined(write_register[b].source)
          | read_in_flight[b]
          | write_captured[b] != write_pointer[b]
          | read_enable(b)
        end);

liveness "pipeline drains"
  skid_count = 0
  & forall b : Bank do
      isundefined(write_register[b].source)
      & grant_pointer[b] = read_pointer[b]
      & !read_in_flight[b]
      & prefetch_count[b] = 0
    end;
