-- ============================================================================
-- exchange_chain.m  Exchange words, done chain and go token of three chips
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  CHIPS        : 3;
  SWEEPS       : 1;
  SWEEP_WORDS  : 2;
  WORDS        : SWEEPS * SWEEP_WORDS;
  TAIL         : 1;
  FIFO_DEPTH   : 2;
  QUEUE_DEPTH  : 1;
  LINK_DEPTH   : 2;
  LINK_MAX     : 2;
  QUIET        : 7;
  HOP          : 2;
  REAL_HOP     : 2;
  EPOCHS       : 3;
  RESET_CYCLES : 2;

  -- Host aborts and core resets. Both off checks plain back-to-back windows.
  ABORTS       : true;
  RESETS       : true;

  -- 1 ends every window in FLUSH, so done waits QUIET cycles after the last
  -- right word.
  WINDOW_FLUSH : 1;

  -- Cycles that position 0 waits with its done and sync_done_in high
  -- before it launches a token. 0 launches at once.
  LAUNCH_HOLD  : (CHIPS-1) * HOP;

type
  position_t : 0..CHIPS-1;
  epoch_t    : 0..EPOCHS-1;
  index_t    : 0..WORDS-1;
  phase_t    : 0..WORDS+TAIL;
  state_t    : enum { RESET, FLUSH, IDLE, GO_WAIT, CAPTURE, WINDOW };

  -- Tags exist only in the model. sum counts the chips whose channels are in.
  word_t : record
    epoch : epoch_t;
    index : index_t;
    sum   : 1..CHIPS;
  end;

  message_t : record
    word : word_t;
    age  : 0..LINK_MAX;
  end;

  chip_t : record
    state       : state_t;
    armed       : boolean;
    programmed  : boolean;
    done_out    : boolean;
    epoch       : epoch_t;
    phase       : phase_t;
    received    : 0..WORDS;
    fifo        : array [0..FIFO_DEPTH-1] of word_t;
    fifo_count  : 0..FIFO_DEPTH;
    queue       : array [0..QUEUE_DEPTH-1] of word_t;
    queue_count : 0..QUEUE_DEPTH;
    countdown   : 0..(CHIPS-1)*HOP;
    stale       : boolean;
    quiet       : 0..QUIET;
    reset_held  : boolean;
    reset_count : 0..RESET_CYCLES;
  end;

  link_t : record
    count   : 0..LINK_DEPTH;
    message : array [0..LINK_DEPTH-1] of message_t;
  end;

  -- stale marks a token launched before the last abort round ended
  token_t : record
    epoch : epoch_t;
    count : 0..REAL_HOP;
    stale : boolean;
  end;

var
  chip          : array [position_t] of chip_t;
  link          : array [position_t] of link_t;
  token         : array [position_t] of token_t;

  -- Launch at position 0
  done_in_zero  : boolean;
  hold          : 0..LAUNCH_HOLD;

  -- Host abort round
  round_open    : boolean;
  round_pending : array [position_t] of boolean;

  -- Observer of disturbances near a launch
  since_disturb : 0..CHIPS+1;
  since_reset   : 0..CHIPS+1;
  launch_clean  : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function receiver_ready(k : position_t) : boolean;
begin
  switch chip[k].state
    case RESET, CAPTURE:
      return false;
    case WINDOW:
      return chip[k].fifo_count < FIFO_DEPTH;
  else
    return true;
  end;
end;

function is_done(k : position_t) : boolean;
begin
  return chip[k].state = IDLE & chip[k].armed;
end;

function in_window(k : position_t) : boolean;
begin
  return chip[k].state = GO_WAIT | chip[k].state = CAPTURE | chip[k].state = WINDOW;
end;

function token_moving() : boolean;
begin
  return exists k : position_t do !isundefined(token[k].epoch) end;
end;

function epoch_used(e : epoch_t) : boolean;
begin
  for k : position_t do
    if in_window(k) then
      if chip[k].epoch = e then
        return true;
      end;
    end;
    if !isundefined(token[k].epoch) then
      if token[k].epoch = e then
        return true;
      end;
    end;
    for i : 0..LINK_DEPTH-1 do
      if i < link[k].count then
        if link[k].message[i].word.epoch = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function advance_possible(k : position_t) : boolean;
begin
  if chip[k].state != WINDOW then
    return false;
  end;
  if chip[k].phase < WORDS then
    return (k = 0 | chip[k].fifo_count > 0) & (k = CHIPS-1 | chip[k].queue_count < QUEUE_DEPTH);
  end;
  return chip[k].phase < WORDS + TAIL;
end;

function delivery_possible(k : position_t) : boolean;
begin
  return k > 0 & link[k].count > 0 & receiver_ready(k) & link[k].message[0].age >= 1;
end;

function delivery_forced(k : position_t) : boolean;
begin
  return delivery_possible(k) & link[k].message[0].age = LINK_MAX;
end;

-- Window fields
procedure clear_window(k : position_t);
begin
  undefine chip[k].epoch;
  undefine chip[k].phase;
  undefine chip[k].received;
  undefine chip[k].fifo;
  chip[k].fifo_count := 0;
  undefine chip[k].queue;
  chip[k].queue_count := 0;
  undefine chip[k].countdown;
  undefine chip[k].stale;
end;

-- Effect of CONTROL.ABORT
procedure abort_chip(k : position_t);
begin
  clear_window(k);
  chip[k].state := FLUSH;
  chip[k].quiet := QUIET;
  chip[k].armed := false;
  undefine chip[k].reset_held;
  undefine chip[k].reset_count;
end;

-- A disturbance while a token is on its way spoils the launch
procedure note_disturb();
begin
  since_disturb := 0;
  if token_moving() | exists k : position_t do chip[k].state = GO_WAIT end then
    launch_clean := false;
  end;
end;

-- Tokens still on their way when a round ends belong to no window
procedure round_close();
begin
  round_open := false;
  for j : position_t do
    if !isundefined(token[j].epoch) then
      token[j].stale := true;
    end;
    if chip[j].state = GO_WAIT then
      chip[j].stale := true;
    end;
  end;
end;

-- Once a round is open the host writes ABORT to every chip before any ARM
procedure round_mark(k : position_t);
begin
  if !round_open then
    round_open := true;
    for j : position_t do
      round_pending[j] := j != k;
    end;
  else
    round_pending[k] := false;
  end;
  if forall j : position_t do !round_pending[j] end then
    round_close();
  end;
end;

-- ============================================================================
-- Exchange steps inside one cycle
-- ============================================================================

procedure accept_word(k : position_t; w : word_t);
begin
  switch chip[k].state
    case WINDOW:
      assert w.epoch = chip[k].epoch "word of another window accepted";
      assert chip[k].received < WORDS "word after the last one of the window";
      assert w.index = chip[k].received "left word out of column order";
      assert w.sum = k "left word without every upstream chip";
      chip[k].fifo[chip[k].fifo_count] := w;
      chip[k].fifo_count := chip[k].fifo_count + 1;
      chip[k].received := chip[k].received + 1;
    case FLUSH:
      chip[k].quiet := QUIET;
    case IDLE, GO_WAIT:
      -- discarded
  else
    error "word taken while exch_in_ready is low";
  end;
end;

procedure advance_chip(k : position_t);
var
  w : word_t;
  i : 0..FIFO_DEPTH;
begin
  if chip[k].phase < WORDS then
    if k = 0 then
      w.sum := 1;
    else
      w := chip[k].fifo[0];
      assert w.epoch = chip[k].epoch "injected word of another window";
      assert w.index = chip[k].phase "injected word out of column order";
      i := 0;
      while i < FIFO_DEPTH-1 do
        chip[k].fifo[i] := chip[k].fifo[i+1];
        i := i + 1;
      end;
      undefine chip[k].fifo[FIFO_DEPTH-1];
      chip[k].fifo_count := chip[k].fifo_count - 1;
      w.sum := w.sum + 1;
    end;
    w.epoch := chip[k].epoch;
    w.index := chip[k].phase;
    if k < CHIPS-1 then
      chip[k].queue[chip[k].queue_count] := w;
      chip[k].queue_count := chip[k].queue_count + 1;
    end;
  end;
  chip[k].phase := chip[k].phase + 1;
end;

procedure send_word(k : position_t);
var
  m : message_t;
  i : 0..QUEUE_DEPTH;
begin
  m.word := chip[k].queue[0];
  m.age := 0;
  link[k+1].message[link[k+1].count] := m;
  link[k+1].count := link[k+1].count + 1;
  i := 0;
  while i < QUEUE_DEPTH-1 do
    chip[k].queue[i] := chip[k].queue[i+1];
    i := i + 1;
  end;
  undefine chip[k].queue[QUEUE_DEPTH-1];
  chip[k].queue_count := chip[k].queue_count - 1;
end;

procedure deliver_word(k : position_t);
var
  w : word_t;
  i : 0..LINK_DEPTH;
begin
  w := link[k].message[0].word;
  i := 0;
  while i < LINK_DEPTH-1 do
    link[k].message[i] := link[k].message[i+1];
    i := i + 1;
  end;
  undefine link[k].message[LINK_DEPTH-1];
  link[k].count := link[k].count - 1;
  accept_word(k, w);
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power-up"
begin
  for k : position_t do
    undefine chip[k];
    abort_chip(k);
    chip[k].programmed := false;
    chip[k].done_out := false;
    undefine link[k];
    link[k].count := 0;
    undefine token[k];
    round_pending[k] := false;
  end;
  done_in_zero := false;
  round_open := false;
  since_disturb := CHIPS + 1;
  since_reset := CHIPS + 1;
  launch_clean := false;
  hold := 0;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- deliver1/2 take the head of the link into chip 1/2, move1/2 let chip 1/2
-- advance (false is a beam stall). Chip 0 has no beam words and never stalls.
ruleset deliver1 : boolean; deliver2 : boolean; move1 : boolean; move2 : boolean do
rule "clock edge"
  (deliver1 -> delivery_possible(1)) & (!deliver1 -> !delivery_forced(1)) &
  (deliver2 -> delivery_possible(2)) & (!deliver2 -> !delivery_forced(2)) &
  (move1 -> advance_possible(1)) & (move2 -> advance_possible(2))
==>
var
  done_now : array [position_t] of boolean;
  seen     : array [position_t] of boolean;
  fired    : array [position_t] of boolean;
  ended    : array [position_t] of boolean;
  old_out  : array [position_t] of boolean;
  launch   : boolean;
  e        : epoch_t;
  old      : boolean;
  found    : boolean;
begin
  for k : position_t do
    done_now[k] := is_done(k);
    seen[k] := false;
    fired[k] := false;
    ended[k] := false;
    old_out[k] := chip[k].done_out;
  end;
  launch := done_now[0] & done_in_zero;

  -- Deliveries, advances and sends
  if deliver1 then
    deliver_word(1);
    seen[1] := true;
  end;
  if deliver2 then
    deliver_word(2);
    seen[2] := true;
  end;
  if advance_possible(0) then
    advance_chip(0);
  end;
  if move1 then
    advance_chip(1);
  end;
  if move2 then
    advance_chip(2);
  end;
  for k := 0 to CHIPS-2 do
    if chip[k].queue_count > 0 & link[k+1].count < LINK_DEPTH then
      send_word(k);
    end;
  end;
  for k : position_t do
    for i : 0..LINK_DEPTH-1 do
      if i < link[k].count then
        if link[k].message[i].age < LINK_MAX then
          link[k].message[i].age := link[k].message[i].age + 1;
        end;
      end;
    end;
  end;

  -- Window end
  for k : position_t do
    if chip[k].state = WINDOW then
      if chip[k].phase = WORDS + TAIL & chip[k].queue_count = 0 then
        assert chip[k].fifo_count = 0 "left words remain at window end";
        clear_window(k);
        if WINDOW_FLUSH = 1 then
          chip[k].state := FLUSH;
          chip[k].quiet := QUIET;
          ended[k] := true;
        else
          chip[k].state := IDLE;
        end;
      end;
    end;
  end;

  -- Go-wait counters
  for k : position_t do
    if chip[k].state = GO_WAIT then
      assert chip[k].countdown > 0 "go-wait counter at zero";
      chip[k].countdown := chip[k].countdown - 1;
      if chip[k].countdown = 0 then
        fired[k] := true;
      end;
    end;
  end;

  -- Tokens, east end first so that a forwarded token waits a full hop
  for j := CHIPS-1 to 1 by -1 do
    if !isundefined(token[j].epoch) then
      token[j].count := token[j].count - 1;
      if token[j].count = 0 then
        e := token[j].epoch;
        old := token[j].stale;
        undefine token[j];
        if j < CHIPS-1 then
          token[j+1].epoch := e;
          token[j+1].count := REAL_HOP;
          token[j+1].stale := old;
        end;
        assert chip[j].state != GO_WAIT "second token during go-wait";
        if done_now[j] then
          chip[j].state := GO_WAIT;
          chip[j].epoch := e;
          chip[j].stale := old;
          chip[j].countdown := (CHIPS-1-j) * HOP;
          if chip[j].countdown = 0 then
            fired[j] := true;
          end;
        end;
      end;
    end;
  end;

  -- Launch at position 0
  if launch & hold = LAUNCH_HOLD then
    assert round_open | since_reset <= CHIPS | forall k : position_t do done_now[k] end
      "launch while a chip is not done, after the abort round";
    found := false;
    for f : epoch_t do
      if !found & !epoch_used(f) then
        e := f;
        found := true;
      end;
    end;
    assert found "model: no free window tag";
    chip[0].state := GO_WAIT;
    chip[0].epoch := e;
    chip[0].countdown := (CHIPS-1) * HOP;
    chip[0].stale := false;
    token[1].epoch := e;
    token[1].count := REAL_HOP;
    token[1].stale := false;
    launch_clean := since_disturb > CHIPS;
  end;

  -- Transmit release
  if exists k : position_t do fired[k] end then
    for k : position_t do
      if fired[k] then
        assert chip[k].armed & chip[k].programmed "unarmed chip fires";
        assert !chip[k].stale "chip fires on a token launched before the abort round ended";
      else
        for j : position_t do
          if fired[j] then
            if chip[k].state = GO_WAIT then
              assert chip[k].epoch != chip[j].epoch "chips of one launch fire in different cycles";
            end;
            if !isundefined(token[k].epoch) then
              assert token[k].epoch != chip[j].epoch "chips of one launch fire in different cycles";
            end;
          end;
        end;
        assert !launch_clean "undisturbed launch, but a chip does not fire";
      end;
    end;
    for k : position_t do
      if fired[k] then
        chip[k].state := CAPTURE;
        undefine chip[k].countdown;
        undefine chip[k].stale;
      end;
    end;
  end;

  -- Flush and reset counters
  for k : position_t do
    if chip[k].state = FLUSH & !seen[k] & !ended[k] then
      chip[k].quiet := chip[k].quiet - 1;
      if chip[k].quiet = 0 then
        undefine chip[k].quiet;
        chip[k].state := IDLE;
      end;
    elsif chip[k].state = RESET & !chip[k].reset_held then
      chip[k].reset_count := chip[k].reset_count - 1;
      if chip[k].reset_count = 0 then
        undefine chip[k].reset_held;
        undefine chip[k].reset_count;
        chip[k].state := FLUSH;
        chip[k].quiet := QUIET;
      end;
    end;
  end;

  -- Done chain registers
  for k : position_t do
    if chip[k].state = RESET then
      chip[k].done_out := false;
    else
      chip[k].done_out := done_now[k] & (k = CHIPS-1 | old_out[k+1]);
    end;
  end;
  if chip[0].state = RESET then
    done_in_zero := false;
  else
    done_in_zero := old_out[1];
  end;

  -- Launch hold
  if launch & chip[0].state = IDLE then
    if hold < LAUNCH_HOLD then
      hold := hold + 1;
    end;
  else
    hold := 0;
  end;

  -- Observers
  if since_disturb <= CHIPS then
    since_disturb := since_disturb + 1;
  end;
  if since_reset <= CHIPS then
    since_reset := since_reset + 1;
  end;
end;
end;

-- ============================================================================
-- Echo capture end
-- ============================================================================

ruleset k : position_t do
rule "capture ends"
  chip[k].state = CAPTURE
==>
begin
  chip[k].state := WINDOW;
  chip[k].phase := 0;
  chip[k].received := 0;
end;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset k : position_t do
rule "host programs"
  !chip[k].programmed & (chip[k].state = FLUSH | chip[k].state = IDLE)
==>
begin
  chip[k].programmed := true;
end;

rule "host arms"
  chip[k].programmed & !chip[k].armed & !round_open & chip[k].state != RESET
==>
begin
  chip[k].armed := true;
end;

rule "host aborts"
  ABORTS & chip[k].state != RESET
==>
begin
  note_disturb();
  round_mark(k);
  abort_chip(k);
  if k = 0 then
    hold := 0;
  end;
end;

rule "core reset asserted"
  RESETS & chip[k].state != RESET
==>
begin
  note_disturb();
  since_reset := 0;

  -- A reset during a window opens a round, and the reset stands in for the
  -- reset chip's own ABORT. Between windows the host only reprograms.
  if round_open | token_moving() | exists j : position_t do in_window(j) end then
    round_mark(k);
  end;

  clear_window(k);
  undefine chip[k].quiet;
  chip[k].state := RESET;
  chip[k].reset_held := true;
  chip[k].reset_count := RESET_CYCLES;
  chip[k].armed := false;
  chip[k].programmed := false;
  chip[k].done_out := false;
  if k = 0 then
    done_in_zero := false;
    hold := 0;
  end;
end;

rule "core reset released"
  chip[k].state = RESET & chip[k].reset_held
==>
begin
  chip[k].reset_held := false;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "link within its depth"
  forall k : position_t do link[k].count <= LINK_DEPTH end;

liveness "every chip can be done again"
  forall k : position_t do chip[k].state = IDLE & chip[k].armed end;

cover "all chips in one window"
  forall k : position_t do chip[k].state = WINDOW end;

cover "word waits in the link while its chip captures"
  exists k : position_t do k > 0 & link[k].count > 0 & chip[k].state = CAPTURE end;
