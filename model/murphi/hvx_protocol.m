-- ============================================================================
-- hvx_protocol.m  Order and credit protocol, message level
-- ============================================================================

const
  SOURCE_COUNT  : 2;
  BANK_COUNT    : 2;
  BANK_WORDS    : 2;
  POINTER_SIZE  : 4;
  SEQUENCE_SIZE : 4;
  COUNT_SIZE    : 8;
  DATA_SIZE     : 8;
  LIMIT_MAX     : 4;

  -- The make fragment sets this to 1 (occupancy from the write pointer, as
  -- before the R1 fix), 2 (credits as pulses through a gated capture
  -- register, as before the R2 fix) or 3 (a pick that waits on an
  -- ineligible bank 0 head) to show that the checks fail.
  SEEDED_FAULT  : 0;

type
  Source      : 0..SOURCE_COUNT-1;
  Bank        : 0..BANK_COUNT-1;
  Slot        : 0..BANK_WORDS-1;
  Pointer     : 0..POINTER_SIZE-1;
  Sequence    : 0..SEQUENCE_SIZE-1;
  Count       : 0..COUNT_SIZE-1;
  Data        : 0..DATA_SIZE-1;
  Pending     : 0..LIMIT_MAX;
  GrantChoice : 0..BANK_COUNT;

  Word : record
    source   : Source;
    sequence : Sequence;
    data     : Data;
  end;

var
  -- stagers
  next_data      : array [Source] of Data;
  stager_head    : array [Source] of Data;
  sequence_count : array [Source] of Sequence;
  granted        : array [Source] of Count;
  issued_seen    : array [Source] of Count;

  -- queue, iclk side
  write_register : array [Bank] of Word;
  grant_pointer  : array [Bank] of Pointer;
  write_pointer  : array [Bank] of Pointer;
  read_seen      : array [Bank] of Pointer;
  memory         : array [Bank] of array [Slot] of Word;

  -- queue and merge, eclk side
  write_seen     : array [Bank] of Pointer;
  read_pointer   : array [Bank] of Pointer;
  expected       : array [Source] of Sequence;
  issued         : array [Source] of Count;
  pulses_pending : array [Source] of Pending;

  -- output checker
  delivered_data : array [Source] of Data;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function occupancy(b : Bank) : Pointer;
begin
  if SEEDED_FAULT = 1 then
    return (write_pointer[b] + POINTER_SIZE - read_seen[b]) % POINTER_SIZE;
  end;
  return (grant_pointer[b] + POINTER_SIZE - read_seen[b]) % POINTER_SIZE;
end;

function credit_free(s : Source) : boolean;
begin
  return (granted[s] + COUNT_SIZE - issued_seen[s]) % COUNT_SIZE < LIMIT_MAX;
end;

function can_grant(s : Source; choice : GrantChoice) : boolean;
begin
  if choice = BANK_COUNT then
    return true;
  end;
  return !isundefined(stager_head[s])
       & credit_free(s)
       & occupancy(choice) < BANK_WORDS;
end;

function head_visible(b : Bank) : boolean;
begin
  return read_pointer[b] != write_seen[b];
end;

function head_eligible(b : Bank) : boolean;
var
  head : Word;
begin
  if !head_visible(b) then
    return false;
  end;
  head := memory[b][read_pointer[b] % BANK_WORDS];
  if isundefined(head.source) then
    return false;
  end;
  return head.sequence = expected[head.source];
end;

function queued(s : Source) : Count;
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
  end;
  return total;
end;

function returns_owed(s : Source) : Count;
begin
  if SEEDED_FAULT = 2 then
    return pulses_pending[s];
  end;
  return (issued[s] + COUNT_SIZE - issued_seen[s]) % COUNT_SIZE;
end;

function in_window(w : Word) : boolean;
var
  outstanding : Count;
begin
  outstanding := (granted[w.source] + COUNT_SIZE - issued[w.source]) % COUNT_SIZE;
  return (w.sequence + SEQUENCE_SIZE - expected[w.source]) % SEQUENCE_SIZE < outstanding;
end;

procedure grant(s : Source; b : Bank);
begin
  write_register[b].source   := s;
  write_register[b].sequence := sequence_count[s];
  write_register[b].data     := stager_head[s];
  undefine stager_head[s];
  sequence_count[s] := (sequence_count[s] + 1) % SEQUENCE_SIZE;
  granted[s]        := (granted[s] + 1) % COUNT_SIZE;
  grant_pointer[b]  := (grant_pointer[b] + 1) % POINTER_SIZE;
end;

-- Every count is compared only modulo its range, so shifting a source's
-- counts by its issued count, and a bank's pointers by its read pointer,
-- gives an equivalent state. Rules end with this shift to fold the states
-- that differ only in where the counts stand.
procedure rebase();
var
  shift : Count;
  turn  : Pointer;
  old   : array [Slot] of Word;
begin
  for s : Source do
    shift := issued[s];
    next_data[s]      := (next_data[s] + DATA_SIZE - shift) % DATA_SIZE;
    if !isundefined(stager_head[s]) then
      stager_head[s]  := (stager_head[s] + DATA_SIZE - shift) % DATA_SIZE;
    end;
    sequence_count[s] := (sequence_count[s] + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
    granted[s]        := (granted[s] + COUNT_SIZE - shift) % COUNT_SIZE;
    issued_seen[s]    := (issued_seen[s] + COUNT_SIZE - shift) % COUNT_SIZE;
    expected[s]       := (expected[s] + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
    delivered_data[s] := (delivered_data[s] + DATA_SIZE - shift) % DATA_SIZE;
    issued[s]         := 0;
    for b : Bank do
      if !isundefined(write_register[b].source) then
        if write_register[b].source = s then
          write_register[b].sequence := (write_register[b].sequence + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
          write_register[b].data     := (write_register[b].data + DATA_SIZE - shift) % DATA_SIZE;
        end;
      end;
      for i : Slot do
        if !isundefined(memory[b][i].source) then
          if memory[b][i].source = s then
            memory[b][i].sequence := (memory[b][i].sequence + SEQUENCE_SIZE - shift % SEQUENCE_SIZE) % SEQUENCE_SIZE;
            memory[b][i].data     := (memory[b][i].data + DATA_SIZE - shift) % DATA_SIZE;
          end;
        end;
      end;
    end;
  end;

  for b : Bank do
    turn := read_pointer[b];
    grant_pointer[b] := (grant_pointer[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    write_pointer[b] := (write_pointer[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    read_seen[b]     := (read_seen[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    write_seen[b]    := (write_seen[b] + POINTER_SIZE - turn) % POINTER_SIZE;
    read_pointer[b]  := 0;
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
    undefine stager_head[s];
    sequence_count[s] := 0;
    granted[s]        := 0;
    issued_seen[s]    := 0;
    expected[s]       := 0;
    issued[s]         := 0;
    pulses_pending[s] := 0;
    delivered_data[s] := 0;
  end;
  for b : Bank do
    undefine write_register[b];
    grant_pointer[b] := 0;
    write_pointer[b] := 0;
    read_seen[b]     := 0;
    write_seen[b]    := 0;
    read_pointer[b]  := 0;
    undefine memory[b];
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

ruleset s : Source do
  rule "vector reaches stager head"
    isundefined(stager_head[s])
  ==>
  begin
    stager_head[s] := next_data[s];
    next_data[s]   := (next_data[s] + 1) % DATA_SIZE;
  end;
end;

-- ----------------------------------------------------------------------------
-- iclk cycle: macro writes, then grants
-- ----------------------------------------------------------------------------

-- Occupancy and credits are judged on the state before the edge, as the
-- allocator sees its registers. A choice of BANK_COUNT means no grant.
ruleset first : GrantChoice; second : GrantChoice do
  rule "iclk cycle"
    (first = BANK_COUNT | second = BANK_COUNT | first != second)
    & can_grant(0, first)
    & can_grant(1, second)
    & (first != BANK_COUNT
       | second != BANK_COUNT
       | exists b : Bank do !isundefined(write_register[b].source) end)
  ==>
  var
    slot : Slot;
  begin
    -- macro writes
    for b : Bank do
      if !isundefined(write_register[b].source) then
        slot := write_pointer[b] % BANK_WORDS;
        if !isundefined(memory[b][slot].source) then
          error "macro write onto an unread word";
        end;
        memory[b][slot]  := write_register[b];
        write_pointer[b] := (write_pointer[b] + 1) % POINTER_SIZE;
        undefine write_register[b];
      end;
    end;

    -- grants
    if first != BANK_COUNT then
      grant(0, first);
    end;
    if second != BANK_COUNT then
      grant(1, second);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Crossings, one count step at a time
-- ----------------------------------------------------------------------------

ruleset b : Bank do
  rule "write pointer reaches eclk"
    write_seen[b] != write_pointer[b]
  ==>
  begin
    write_seen[b] := (write_seen[b] + 1) % POINTER_SIZE;
  end;

  rule "read pointer reaches iclk"
    read_seen[b] != read_pointer[b]
  ==>
  begin
    read_seen[b] := (read_seen[b] + 1) % POINTER_SIZE;
  end;
end;

ruleset s : Source do
  rule "issued count reaches iclk"
    SEEDED_FAULT != 2 & issued_seen[s] != issued[s]
  ==>
  begin
    issued_seen[s] := (issued_seen[s] + 1) % COUNT_SIZE;
  end;

  rule "credit pulse captured"
    SEEDED_FAULT = 2 & pulses_pending[s] > 0
  ==>
  begin
    pulses_pending[s] := pulses_pending[s] - 1;
    issued_seen[s]    := (issued_seen[s] + 1) % COUNT_SIZE;
  end;

  rule "credit pulse lost at closed gate"
    SEEDED_FAULT = 2 & pulses_pending[s] > 0
  ==>
  begin
    pulses_pending[s] := pulses_pending[s] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function pick_allowed(b : Bank) : boolean;
begin
  if SEEDED_FAULT = 3 & b = 1 & head_visible(0) then
    return false;
  end;
  return head_eligible(b);
end;

-- Either eligible head may go when both are, which covers the alternation.
ruleset b : Bank do
  rule "merge issues bank head"
    pick_allowed(b)
  ==>
  var
    slot : Slot;
    head : Word;
  begin
    slot := read_pointer[b] % BANK_WORDS;
    head := memory[b][slot];
    if head.data != delivered_data[head.source] then
      error "delivered word is not the next one sent by its source";
    end;
    delivered_data[head.source] := (delivered_data[head.source] + 1) % DATA_SIZE;

    undefine memory[b][slot];
    read_pointer[b]       := (read_pointer[b] + 1) % POINTER_SIZE;
    expected[head.source] := (expected[head.source] + 1) % SEQUENCE_SIZE;
    issued[head.source]   := (issued[head.source] + 1) % COUNT_SIZE;
    if SEEDED_FAULT = 2 then
      pulses_pending[head.source] := pulses_pending[head.source] + 1;
    end;

    rebase();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "bank never holds more than its words"
  forall b : Bank do
    (grant_pointer[b] + POINTER_SIZE - read_pointer[b]) % POINTER_SIZE <= BANK_WORDS
  end;

invariant "visible head is written"
  forall b : Bank do
    head_visible(b) -> !isundefined(memory[b][read_pointer[b] % BANK_WORDS].source)
  end;

invariant "credits account for every word"
  forall s : Source do
    (granted[s] + COUNT_SIZE - issued_seen[s]) % COUNT_SIZE = queued(s) + returns_owed(s)
  end;

invariant "outstanding words within the largest limit"
  forall s : Source do
    (granted[s] + COUNT_SIZE - issued[s]) % COUNT_SIZE <= LIMIT_MAX
  end;

invariant "queued tags within their source's window"
  forall b : Bank do
    (!isundefined(write_register[b].source) -> in_window(write_register[b]))
    & forall i : Slot do
        !isundefined(memory[b][i].source) -> in_window(memory[b][i])
      end
  end;

invariant "a queued word can always advance"
  (exists s : Source do queued(s) > 0 end)
  -> (exists b : Bank do
        !isundefined(write_register[b].source)
        | write_seen[b] != write_pointer[b]
        | head_eligible(b)
      end);

liveness "queues and stagers drain"
  forall s : Source do isundefined(stager_head[s]) end
  & forall b : Bank do
      isundefined(write_register[b].source) & grant_pointer[b] = read_pointer[b]
    end;
