-- SIZES
const
  VARIANT : 0;         -- 0 as specified, 1 distance without wrap, 2 difference claim,
                       -- 3 late pass left out of the history
  M : 8;               -- sequence space (3-bit sequence numbers)
  L : 3;               -- HISTORY_LENGTH
  SPAN : 4;            -- frames in flight and RecovSeqNum stay within SPAN of the newest
  DEPTH : 2;           -- frames a path holds
  REORDER : false;     -- a path may also deliver its second frame
  RESET_TICKS : 2;

  -- Reordering more than quadruples the states, so its run takes smaller
  -- counters to finish within the time limit. No check reads the resets counter.
  COUNT_MOD : REORDER ? 2 : 4;   -- passed and discarded counters wrap here
  DIFF_MAX : 4;        -- latent-error difference saturates here
  RESETS_MAX : REORDER ? 1 : 2;  -- resets counter saturates here

type
  seq_t : 0..M-1;
  dist_t : -M..M;
  path_t : 0..1;
  slot_t : 0..DEPTH-1;
  pass_t : enum { NOT_PASSED, PASSED, PASSED_BEFORE_RESET };

  path_r : record
    count : 0..DEPTH;
    seq : array [slot_t] of seq_t;
  end;

  ghost_r : record
    emitted : boolean;
    decided : 0..2;
    pass : pass_t;
    lost : boolean;
    rogue : boolean;
    reset : boolean;
  end;

var
  -- stream state and counters
  recov_seq : seq_t;
  history : array [0..L-1] of boolean;
  take_any : boolean;
  timer : 0..RESET_TICKS;
  passed : 0..COUNT_MOD-1;
  discarded : 0..COUNT_MOD-1;
  difference : -DIFF_MAX..DIFF_MAX;
  resets : 0..RESETS_MAX;

  -- sender and paths
  next_seq : seq_t;
  path : array [path_t] of path_r;

  -- ghost record of every number in the window
  ghost : array [seq_t] of ghost_r;
  decisions : 0..COUNT_MOD-1;
  any_loss : boolean;
  any_rogue : boolean;
  any_reset : boolean;

-- HELPERS
function age(s : seq_t) : 0..M-1;
begin
  return (next_seq + M - 1 - s) % M;
end;

function wrap(x : dist_t) : dist_t;
begin
  if x >= M / 2 then return x - M; end;
  if x < -(M / 2) then return x + M; end;
  return x;
end;

function single_copies() : 0..M;
var n : 0..M;
begin
  n := 0;
  for s : seq_t do
    if ghost[s].emitted & ghost[s].decided = 1 then n := n + 1; end;
  end;
  return n;
end;

procedure bump_difference(up : boolean);
begin
  if up then
    if difference < DIFF_MAX then difference := difference + 1; end;
  else
    if difference > -DIFF_MAX then difference := difference - 1; end;
  end;
end;

procedure count_pass();
begin
  passed := (passed + 1) % COUNT_MOD;
  bump_difference(true);
  timer := 0;
end;

procedure count_discard();
begin
  discarded := (discarded + 1) % COUNT_MOD;
  bump_difference(false);
end;

-- DECISION
procedure decide(s : seq_t);
var d : dist_t;
var true_d : dist_t;
begin
  decisions := (decisions + 1) % COUNT_MOD;
  ghost[s].decided := ghost[s].decided + 1;

  if take_any then
    assert ghost[s].pass != PASSED "duplicate passed";
    ghost[s].pass := PASSED;
    recov_seq := s;
    for i : 0..L-1 do history[i] := (i = 0); end;
    take_any := false;
    count_pass();
    return;
  end;

  true_d := age(recov_seq) - age(s);
  if VARIANT = 1 then
    d := s - recov_seq;
  else
    d := wrap(s - recov_seq);
  end;

  if d >= L | d <= -L then
    -- rogue
    assert true_d >= L | true_d <= -L "frame inside the window discarded as rogue";
    ghost[s].rogue := true;
    any_rogue := true;
    count_discard();
  elsif d > 0 then
    assert ghost[s].pass != PASSED "duplicate passed";
    ghost[s].pass := PASSED;
    for i := L-1 to 1 by -1 do
      if i >= d then history[i] := history[i - d]; else history[i] := false; end;
    end;
    history[0] := true;
    recov_seq := s;
    count_pass();
  elsif history[-d] then
    assert ghost[s].pass = PASSED "first copy discarded as duplicate";
    count_discard();
  else
    assert ghost[s].pass != PASSED "duplicate passed";
    if !REORDER then
      assert ghost[s].lost | ghost[s].rogue | ghost[s].reset
      "frame passed behind a later number";
    end;
    ghost[s].pass := PASSED;
    if VARIANT != 3 then history[-d] := true; end;
    count_pass();
  end;
end;

-- SENDER
ruleset keep0 : boolean; keep1 : boolean do
  rule "emit"
    path[0].count + (keep0 ? 1 : 0) <= DEPTH &
    path[1].count + (keep1 ? 1 : 0) <= DEPTH &
    (forall p : path_t do forall i : slot_t do
       i >= path[p].count | age(path[p].seq[i]) < SPAN - 1 end end) &
    (take_any | age(recov_seq) < SPAN - 1)
  ==>
  var old : seq_t;
  begin
    -- the number leaving the window is forgotten
    old := (next_seq + M - SPAN) % M;
    undefine ghost[old];
    ghost[old].emitted := false;

    ghost[next_seq].emitted := true;
    ghost[next_seq].decided := 0;
    ghost[next_seq].pass := NOT_PASSED;
    ghost[next_seq].lost := !(keep0 & keep1);
    ghost[next_seq].rogue := false;
    ghost[next_seq].reset := false;
    if !(keep0 & keep1) then any_loss := true; end;

    if keep0 then
      path[0].seq[path[0].count] := next_seq;
      path[0].count := path[0].count + 1;
    end;
    if keep1 then
      path[1].seq[path[1].count] := next_seq;
      path[1].count := path[1].count + 1;
    end;
    next_seq := (next_seq + 1) % M;
  end;
end;

-- PATHS
ruleset p : path_t; i : slot_t do
  rule "deliver"
    i < path[p].count & (i = 0 | REORDER)
  ==>
  var s : seq_t;
  begin
    s := path[p].seq[i];
    for k : slot_t do
      if k >= i & k + 1 < path[p].count then path[p].seq[k] := path[p].seq[k + 1]; end;
    end;
    path[p].count := path[p].count - 1;
    undefine path[p].seq[path[p].count];
    decide(s);
  end;
end;

-- TIMEOUT
rule "tick"
  !take_any & RESET_TICKS > 0
==>
begin
  timer := timer + 1;
  if timer = RESET_TICKS then
    take_any := true;
    undefine recov_seq;
    for i : 0..L-1 do history[i] := false; end;
    timer := 0;
    difference := 0;
    if resets < RESETS_MAX then resets := resets + 1; end;
    for s : seq_t do
      if ghost[s].emitted then
        ghost[s].reset := true;
        if ghost[s].pass = PASSED then ghost[s].pass := PASSED_BEFORE_RESET; end;
      end;
    end;
    any_reset := true;
  end;
end;

startstate
begin
  undefine recov_seq;
  for i : 0..L-1 do history[i] := false; end;
  take_any := true;
  timer := 0;
  passed := 0;
  discarded := 0;
  difference := 0;
  resets := 0;
  next_seq := 0;
  for p : path_t do
    path[p].count := 0;
    undefine path[p].seq;
  end;
  for s : seq_t do
    undefine ghost[s];
    ghost[s].emitted := false;
  end;
  decisions := 0;
  any_loss := false;
  any_rogue := false;
  any_reset := false;
end;

-- PROPERTIES
invariant "counters agree with the decisions"
  (passed + discarded) % COUNT_MOD = decisions;

invariant "difference counts the numbers decided once"
  VARIANT = 2 | any_loss | any_rogue | any_reset | difference = single_copies();

invariant "difference stays at 0 or 1 without loss"
  VARIANT != 2 | any_loss | difference = 0 | difference = 1;

invariant "bit 0 of the history is the recovery number"
  take_any | history[0];

invariant "a passed number is marked in the history"
  take_any | forall i : 0..L-1 do
    history[i] -> ghost[(recov_seq + M - i) % M].emitted = false
                | ghost[(recov_seq + M - i) % M].pass = PASSED end;
