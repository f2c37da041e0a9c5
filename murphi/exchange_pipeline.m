-- ============================================================================
-- exchange_pipeline.m  Advance, credits and queues of one chip
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

-- Chip position 1 of three, with the row cut to two slots, so a sweep has four
-- phases and the schedule is B, IRD, IR, IR.
const
  SLOTS        : 2;
  PHASES       : 2 * SLOTS;
  SWEEPS       : 3;
  FILL         : 4;
  TAIL         : SLOTS;
  ADVANCES     : FILL + SWEEPS * PHASES + TAIL;
  POSITION     : 1;
  FIFO_WORDS   : 4;
  QUEUE_DEPTH  : 2;
  LEFT_WORDS   : SWEEPS * (PHASES - 1);
  RIGHT_WORDS  : SWEEPS * (PHASES - 1);
  BEAM_WORDS   : SWEEPS * SLOTS;
  COLUMNS      : POSITION * SLOTS + 2 * SLOTS - 1;

  -- 1 lets the top's stages move on advance itself, one register short of
  -- the partitions' copy.
  TOP_COPY_SHORT : 0;

  -- 0 counts free queue entries without the words already committed.
  CREDIT_COMMITTED : 1;

  -- 1 counts a left word as present in the cycle it is accepted.
  LEFT_CREDIT_EARLY : 0;

type
  advance_t : 0..ADVANCES;
  entry_t   : 0..FIFO_WORDS-1;
  bank_t    : 0..1;
  address_t : 0..FIFO_WORDS/2-1;
  sweep_t   : 0..SWEEPS;
  column_t  : 0..COLUMNS-1;

  -- sweep = SWEEPS marks a partial that belongs to no sweep
  word_t : record
    sweep  : sweep_t;
    column : column_t;
    left   : boolean;
  end;

  left_word_t : record
    sweep  : sweep_t;
    column : column_t;
  end;

  held_t : record
    full  : boolean;
    word  : left_word_t;
    entry : entry_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    word  : array [0..QUEUE_DEPTH-1] of word_t;
  end;

var
  -- Advance control
  plan          : advance_t;
  decided       : advance_t;
  registered    : advance_t;
  left_credit   : 0..FIFO_WORDS;
  right_credit  : 0..QUEUE_DEPTH;
  beam_credit   : 0..QUEUE_DEPTH;

  -- Left input and FIFO
  in_valid      : boolean;
  sent          : 0..LEFT_WORDS;
  left_in       : held_t;
  staging       : held_t;
  bank          : array [bank_t] of array [address_t] of record
                    full : boolean;
                    word : left_word_t;
                  end;
  read_data     : left_word_t;
  write_entry   : entry_t;
  read_entry    : entry_t;
  stored        : 0..FIFO_WORDS;
  injection     : left_word_t;

  -- Phase pipeline, S0 to S4, by slot-stage token (ADVANCES when idle)
  stage         : array [0..4] of advance_t;

  -- Row and drain chain
  slot          : array [0..SLOTS-1] of word_t;
  drain         : array [0..SLOTS-1] of word_t;

  -- Queues and sinks
  right_queue   : queue_t;
  beam_queue    : queue_t;
  right_written : 0..RIGHT_WORDS;
  beam_written  : 0..BEAM_WORDS;
  right_taken   : 0..RIGHT_WORDS;
  beam_taken    : 0..BEAM_WORDS;

-- ============================================================================
-- Schedule
-- ============================================================================

function entry_of(p : 0..PHASES-1) : 0..15;
begin
  if p = 0 then
    return 4;
  elsif p < SLOTS then
    return 11;
  else
    return 3;
  end;
end;

function has_bit(value : 0..15; bit : 0..3) : boolean;
var
  v : 0..15;
begin
  v := value;
  for i : 1..3 do
    if i <= bit then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

-- Advance n presents token n - FILL to the slot stage
function token_of(n : advance_t) : -FILL..ADVANCES;
begin
  return n - FILL;
end;

function sweep_of(q : 0..ADVANCES) : 0..ADVANCES;
begin
  return q / PHASES;
end;

function phase_of(q : 0..ADVANCES) : 0..PHASES-1;
begin
  return q % PHASES;
end;

function column_at(i : 0..SLOTS-1; p : 0..PHASES-1) : column_t;
begin
  return POSITION * SLOTS + i + SLOTS - 1 - p;
end;

-- Token q injects a left word at slot 0
function token_injects(q : 0..ADVANCES) : boolean;
begin
  return q < SWEEPS * PHASES & phase_of(q) != 0 & has_bit(entry_of(phase_of(q)), 0);
end;

-- Advance n loads the injection register for token n - FILL + 1
function pops(n : advance_t) : boolean;
begin
  if n >= ADVANCES then
    return false;
  end;
  if n + 1 < FILL then
    return false;
  end;
  return token_injects(n + 1 - FILL);
end;

function exit_live(n : advance_t) : boolean;
var
  q : -FILL..ADVANCES;
begin
  q := token_of(n);
  if q < 0 | n >= ADVANCES then
    return false;
  end;
  if sweep_of(q) = SWEEPS then
    return phase_of(q) = 0;
  end;
  return !(sweep_of(q) = 0 & phase_of(q) = 0);
end;

function drain_live(n : advance_t) : boolean;
var
  q : -FILL..ADVANCES;
begin
  q := token_of(n);
  if q < 0 | n >= ADVANCES then
    return false;
  end;
  return sweep_of(q) >= 1;
end;

function writes_right(n : advance_t) : boolean;
begin
  return exit_live(n) & has_bit(entry_of(phase_of(token_of(n))), 1);
end;

function exit_to_beam(n : advance_t) : boolean;
var
  e : 0..15;
begin
  if !exit_live(n) then
    return false;
  end;
  e := entry_of(phase_of(token_of(n)));
  return has_bit(e, 2) & !has_bit(e, 1);
end;

function drain_to_beam(n : advance_t) : boolean;
var
  e : 0..15;
begin
  if !drain_live(n) then
    return false;
  end;
  e := entry_of(phase_of(token_of(n)));
  return has_bit(e, 3) & !has_bit(e, 2);
end;

function writes_beam(n : advance_t) : boolean;
begin
  return exit_to_beam(n) | drain_to_beam(n);
end;

-- ============================================================================
-- Expected words
-- ============================================================================

function left_word(s : 0..LEFT_WORDS-1) : left_word_t;
var
  w : left_word_t;
begin
  w.sweep := s / (PHASES - 1);
  w.column := column_at(0, s % (PHASES - 1) + 1);
  return w;
end;

function right_word(r : 0..RIGHT_WORDS-1) : word_t;
var
  w : word_t;
begin
  w.sweep := r / (PHASES - 1);
  w.column := column_at(SLOTS - 1, r % (PHASES - 1));
  w.left := w.column <= column_at(0, 1);
  return w;
end;

function beam_word(b : 0..BEAM_WORDS-1) : word_t;
var
  w : word_t;
begin
  w.sweep := b / SLOTS;
  w.column := column_at(SLOTS - 1, PHASES - 1) - b % SLOTS;
  w.left := true;
  return w;
end;

function right_room() : 0..QUEUE_DEPTH;
begin
  return CREDIT_COMMITTED = 1 ? right_credit : QUEUE_DEPTH - right_queue.count;
end;

function beam_room() : 0..QUEUE_DEPTH;
begin
  return CREDIT_COMMITTED = 1 ? beam_credit : QUEUE_DEPTH - beam_queue.count;
end;

function junk() : word_t;
var
  w : word_t;
begin
  w.sweep := SWEEPS;
  w.column := 0;
  w.left := false;
  return w;
end;

procedure queue_write(var q : queue_t; w : word_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.word[q.count] := w;
  q.count := q.count + 1;
end;

procedure queue_pop(var q : queue_t);
var
  i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < QUEUE_DEPTH - 1 do
    q.word[i] := q.word[i+1];
    i := i + 1;
  end;
  undefine q.word[QUEUE_DEPTH-1];
  q.count := q.count - 1;
end;

-- ============================================================================
-- Start of a window
-- ============================================================================

startstate "window opens"
begin
  plan := 0;
  decided := ADVANCES;
  registered := ADVANCES;
  left_credit := 0;
  right_credit := QUEUE_DEPTH;
  beam_credit := QUEUE_DEPTH;

  in_valid := false;
  sent := 0;
  undefine left_in;
  left_in.full := false;
  undefine staging;
  staging.full := false;
  for b : bank_t do
    for a : address_t do
      undefine bank[b][a].word;
      bank[b][a].full := false;
    end;
  end;
  undefine read_data;
  write_entry := 0;
  read_entry := 0;
  stored := 0;
  undefine injection;

  stage[0] := 0;
  for i : 1..4 do
    stage[i] := ADVANCES;
  end;

  for i : 0..SLOTS-1 do
    slot[i] := junk();
    drain[i] := junk();
  end;

  undefine right_queue.word;
  right_queue.count := 0;
  undefine beam_queue.word;
  beam_queue.count := 0;
  right_written := 0;
  beam_written := 0;
  right_taken := 0;
  beam_taken := 0;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- valid_next is exch_in_valid of the next cycle. out_ready and beam_ready are
-- this cycle's exch_out_ready and beam_ready, offered only with a word waiting.
ruleset valid_next : boolean; out_ready : boolean; beam_ready : boolean do
rule "clock edge"
  (in_valid & stored = FIFO_WORDS -> valid_next) &
  (valid_next & !(in_valid & stored = FIFO_WORDS) -> sent + (in_valid ? 1 : 0) < LEFT_WORDS) &
  (out_ready -> right_queue.count > 0) &
  (beam_ready -> beam_queue.count > 0)
==>
var
  go          : boolean;
  accept      : boolean;
  reading     : boolean;
  busy        : array [bank_t] of boolean;
  b           : bank_t;
  part_on     : boolean;
  top_on      : boolean;
  top_advance : advance_t;
  q           : 0..ADVANCES;
  p           : 0..PHASES-1;
  w           : word_t;
  exit_word   : word_t;
  drain_word  : word_t;
  old_read    : left_word_t;
  old_inj     : left_word_t;
  old_stage   : advance_t;
  new_slot    : array [0..SLOTS-1] of word_t;
  new_drain   : array [0..SLOTS-1] of word_t;
begin
  exit_word := slot[SLOTS-1];
  drain_word := drain[SLOTS-1];
  old_read := read_data;
  old_inj := injection;
  old_stage := stage[0];
  accept := in_valid & stored < FIFO_WORDS;

  -- Advance decision for the edge two cycles on
  go := plan < ADVANCES;
  if pops(plan) & left_credit = 0 & !(LEFT_CREDIT_EARLY = 1 & accept) then
    go := false;
  end;
  if writes_right(plan) & right_room() = 0 then
    go := false;
  end;
  if writes_beam(plan) & beam_room() = 0 then
    go := false;
  end;

  -- Copies of advance
  part_on := registered < ADVANCES;
  if TOP_COPY_SHORT = 1 then
    top_on := decided < ADVANCES;
    top_advance := decided;
  else
    top_on := part_on;
    top_advance := registered;
  end;

  -- Left FIFO banks serve the read first, then the staged write, then the
  -- word in the left-in register
  for i : bank_t do
    busy[i] := false;
  end;
  reading := decided < ADVANCES & pops(decided);
  if reading then
    b := read_entry % 2;
    busy[b] := true;
    assert bank[b][read_entry / 2].full "FIFO underflow: entry read before it was written";
    read_data := bank[b][read_entry / 2].word;
    bank[b][read_entry / 2].full := false;
    undefine bank[b][read_entry / 2].word;
    read_entry := (read_entry + 1) % FIFO_WORDS;
    stored := stored - 1;
  end;
  if staging.full then
    b := staging.entry % 2;
    if !busy[b] then
      busy[b] := true;
      assert !bank[b][staging.entry / 2].full "FIFO overflow: staged write over a stored word";
      bank[b][staging.entry / 2].full := true;
      bank[b][staging.entry / 2].word := staging.word;
      undefine staging;
      staging.full := false;
    end;
  end;
  if left_in.full then
    b := left_in.entry % 2;
    if busy[b] then
      assert !staging.full "staging register busy when a write meets a read";
      staging := left_in;
    else
      assert !bank[b][left_in.entry / 2].full "FIFO overflow: write over a stored word";
      bank[b][left_in.entry / 2].full := true;
      bank[b][left_in.entry / 2].word := left_in.word;
    end;
  end;

  -- Left-in register
  if accept then
    left_in.full := true;
    left_in.word := left_word(sent);
    left_in.entry := write_entry;
    write_entry := (write_entry + 1) % FIFO_WORDS;
    stored := stored + 1;
    sent := sent + 1;
  else
    undefine left_in;
    left_in.full := false;
  end;
  in_valid := valid_next;

  -- Partition stages S1 to S4, slots and drain chain
  if part_on then
    if registered < FILL then
      assert stage[4] = ADVANCES "slot stage takes a phase during the fill";
    else
      assert stage[4] = registered - FILL "slot stage takes a phase the plan did not decide";
    end;
    if registered >= FILL & registered < ADVANCES then
      q := registered - FILL;
      p := phase_of(q);
      if token_injects(q) then
        assert !isundefined(old_inj.sweep) "injection register holds zero at an injecting phase";
        assert old_inj.sweep = sweep_of(q) & old_inj.column = column_at(0, p) "left word injected at the wrong phase";
      else
        assert isundefined(old_inj.sweep) "left word injected at a phase without INJECT";
      end;
      if sweep_of(q) < SWEEPS then
        w.sweep := sweep_of(q);
        w.column := column_at(0, p);
        w.left := token_injects(q);
        new_slot[0] := w;
        for i : 1..SLOTS-1 do
          if p = 0 then
            w.column := column_at(i, 0);
            w.left := false;
            new_slot[i] := w;
          else
            assert slot[i-1].sweep = sweep_of(q) & slot[i-1].column = column_at(i, p) "row partial in the wrong slot";
            new_slot[i] := slot[i-1];
          end;
        end;
      else
        new_slot[0] := junk();
        for i : 1..SLOTS-1 do
          new_slot[i] := p = 0 ? junk() : slot[i-1];
        end;
      end;
      new_drain[0] := junk();
      for j : 1..SLOTS-1 do
        new_drain[j] := p = 0 ? slot[j-1] : drain[j-1];
      end;
      slot := new_slot;
      drain := new_drain;
    end;
    for i := 4 to 2 by -1 do
      stage[i] := stage[i-1];
    end;
    stage[1] := old_stage;
  end;

  -- Top stages S0, injection register and queue writes
  if top_on then
    if old_stage < ADVANCES then
      stage[0] := old_stage + 1 < SWEEPS * PHASES + TAIL ? old_stage + 1 : ADVANCES;
    end;
    if pops(top_advance) then
      injection := old_read;
    else
      undefine injection;
    end;
    if writes_right(top_advance) then
      assert right_written < RIGHT_WORDS "right word beyond the window";
      assert exit_word = right_word(right_written) "right word dropped, repeated or out of order";
      queue_write(right_queue, exit_word);
      right_written := right_written + 1;
    end;
    if exit_to_beam(top_advance) then
      assert beam_written < BEAM_WORDS "beam word beyond the window";
      assert exit_word = beam_word(beam_written) "beam exit dropped, repeated or out of order";
      queue_write(beam_queue, exit_word);
      beam_written := beam_written + 1;
    elsif drain_to_beam(top_advance) then
      assert beam_written < BEAM_WORDS "beam word beyond the window";
      assert drain_word = beam_word(beam_written) "drain word dropped, repeated or out of order";
      queue_write(beam_queue, drain_word);
      beam_written := beam_written + 1;
    end;
  end;

  -- Queue outputs
  if out_ready then
    assert right_queue.word[0] = right_word(right_taken) "right port out of order";
    queue_pop(right_queue);
    right_taken := right_taken + 1;
  end;
  if beam_ready then
    assert beam_queue.word[0] = beam_word(beam_taken) "beam port out of order";
    queue_pop(beam_queue);
    beam_taken := beam_taken + 1;
  end;

  -- Credits count words already committed
  left_credit := left_credit + (accept ? 1 : 0) - (go & pops(plan) ? 1 : 0);
  if CREDIT_COMMITTED = 1 then
    right_credit := right_credit + (out_ready ? 1 : 0) - (go & writes_right(plan) ? 1 : 0);
    beam_credit := beam_credit + (beam_ready ? 1 : 0) - (go & writes_beam(plan) ? 1 : 0);
  end;

  -- Decision registers
  registered := decided;
  decided := go ? plan : ADVANCES;
  if go then
    plan := plan + 1;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "queues within depth"
  right_queue.count <= QUEUE_DEPTH & beam_queue.count <= QUEUE_DEPTH;

invariant "window ends with every word out"
  (plan = ADVANCES & decided = ADVANCES & registered = ADVANCES & right_queue.count = 0 & beam_queue.count = 0) ->
  (right_taken = RIGHT_WORDS & beam_taken = BEAM_WORDS & sent = LEFT_WORDS & stored = 0);

liveness "window completes"
  plan = ADVANCES & decided = ADVANCES & registered = ADVANCES & right_queue.count = 0 & beam_queue.count = 0;

cover "write meets a read in one bank"
  staging.full;

cover "left FIFO full"
  stored = FIFO_WORDS;

cover "both queues full"
  right_queue.count = QUEUE_DEPTH & beam_queue.count = QUEUE_DEPTH;
