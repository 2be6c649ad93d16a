-- ============================================================================
-- spill_protocol.m    Spill queue and command port messages
-- ============================================================================

const
  BANK_COUNT:   2;
  BIN_COUNT:    3;
  QUEUE_DEPTH:  2;
  JOB_UNITS:    4;
  DRAIN_OFFERS: 2;

  -- VARIANT 0 is the design. Each other value breaks one rule and must fail.
  --   1  grant register not counted as an outstanding credit
  --   2  credit granted while free entries equal the outstanding credits
  --   3  head entry absorbs an offer in the cycle it is popped
  --   4  flush is a single pulse at abort
  --   5  other sources always win over the spill queue
  VARIANT: 0;

  -- 0 leaves the credit bound to the offer's own free-entry error
  CREDIT_BOUND_CHECK: 1;

type
  bank_id:  0..BANK_COUNT-1;
  bin_id:   0..BIN_COUNT-1;
  slot_id:  0..QUEUE_DEPTH-1;
  fill_t:   0..QUEUE_DEPTH;
  unit_t:   0..JOB_UNITS;
  sum_t:    0..4*JOB_UNITS;
  phase_t:  enum { IDLE, RUNNING, ENDING, ABORTING };
  source_t: enum { ZERO, SPILL, OTHER };

  entry_t: record
    bin:   bin_id;
    count: unit_t;
    stamp: unit_t;
  end;

var
  phase: phase_t;

  -- banks
  credit:      array [bank_id] of boolean;
  grant_sent:  array [bank_id] of boolean;
  offer_valid: array [bank_id] of boolean;
  offer_bin:   array [bank_id] of bin_id;
  drain_left:  array [bank_id] of 0..DRAIN_OFFERS;

  -- spill queue
  entry: array [slot_id] of entry_t;
  head:  slot_id;
  fill:  fill_t;

  -- command port
  cmd_valid:     boolean;
  cmd_source:    source_t;
  cmd_bin:       bin_id;
  cmd_count:     unit_t;
  cmd_stamp:     unit_t;
  zero_left:     0..BIN_COUNT;
  spill_turn:    boolean;
  other_request: boolean;

  -- spill table in DRAM
  zeroed: array [bin_id] of boolean;
  dram:   array [bin_id] of unit_t;

  -- ghost state
  offered:     array [bin_id] of unit_t;
  offered_sum: unit_t;
  next_stamp:  unit_t;
  last_stamp:  unit_t;
  bypassed:    0..2;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

function slot_live(s: slot_id): boolean;
begin
  return ((s + QUEUE_DEPTH - head) % QUEUE_DEPTH) < fill;
end;

function find_bin(b: bin_id; skip_head: boolean): 0..QUEUE_DEPTH;
begin
  for s: slot_id do
    if slot_live(s) & !(skip_head & s = head) then
      if entry[s].bin = b then
        return s;
      endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

function queued(b: bin_id): sum_t;
var total: sum_t;
begin
  total := 0;
  for s: slot_id do
    if slot_live(s) then
      if entry[s].bin = b then
        total := total + entry[s].count;
      endif;
    endif;
  endfor;
  return total;
end;

function outstanding(): sum_t;
var total: sum_t;
begin
  total := 0;
  for i: bank_id do
    if credit[i] then total := total + 1; endif;
    if offer_valid[i] then total := total + 1; endif;
    if grant_sent[i] & VARIANT != 1 then total := total + 1; endif;
  endfor;
  return total;
end;

function credits_out(): sum_t;
var total: sum_t;
begin
  total := 0;
  for i: bank_id do
    if credit[i] then total := total + 1; endif;
    if offer_valid[i] then total := total + 1; endif;
    if grant_sent[i] then total := total + 1; endif;
  endfor;
  return total;
end;

function may_grant(): boolean;
begin
  if VARIANT = 2 then
    return QUEUE_DEPTH - fill >= outstanding();
  endif;
  return QUEUE_DEPTH - fill > outstanding();
end;

function tracking(): boolean;
begin
  return phase = RUNNING | phase = ENDING;
end;

function presented(b: bin_id): unit_t;
begin
  if cmd_valid then
    if cmd_source = SPILL & cmd_bin = b then
      return cmd_count;
    endif;
  endif;
  return 0;
end;

function in_flight(b: bin_id): sum_t;
var total: sum_t;
begin
  total := 0;
  for i: bank_id do
    if offer_valid[i] then
      if offer_bin[i] = b then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function offers_pending(): boolean;
begin
  return exists i: bank_id do offer_valid[i] endexists;
end;

-- ----------------------------------------------------------------------------
-- Queue actions
-- ----------------------------------------------------------------------------

procedure take_offer(i: bank_id; skip_head: boolean);
var s: 0..QUEUE_DEPTH;
var tail: slot_id;
begin
  assert phase != IDLE "offer arrives while idle";
  if phase = ABORTING & VARIANT != 4 then
    offer_valid[i] := false;
    undefine offer_bin[i];
    return;
  endif;

  s := find_bin(offer_bin[i], skip_head);
  if s < QUEUE_DEPTH then
    assert entry[s].count < JOB_UNITS "entry count beyond the units of a job";
    entry[s].count := entry[s].count + 1;
  else
    if fill = QUEUE_DEPTH then
      error "offer finds no free entry";
    endif;
    tail := (head + fill) % QUEUE_DEPTH;
    entry[tail].bin := offer_bin[i];
    entry[tail].count := 1;
    if tracking() then
      next_stamp := next_stamp + 1;
      entry[tail].stamp := next_stamp;
    else
      entry[tail].stamp := 0;
    endif;
    fill := fill + 1;
  endif;

  offer_valid[i] := false;
  undefine offer_bin[i];
end;

procedure pop_head();
begin
  if fill = 0 then
    error "pop of an empty queue";
  endif;
  cmd_valid := true;
  cmd_source := SPILL;
  cmd_bin := entry[head].bin;
  cmd_count := entry[head].count;
  cmd_stamp := entry[head].stamp;
  undefine entry[head];
  head := (head + 1) % QUEUE_DEPTH;
  fill := fill - 1;
end;

procedure flush_queue();
begin
  undefine entry;
  head := 0;
  fill := 0;
  bypassed := 0;
end;

-- Write-zero commands go first, then round robin between the spill queue and
-- the other sources (second spill queue and write-back).
function choose_spill(): boolean;
begin
  if fill = 0 then
    return false;
  endif;
  if !other_request then
    return true;
  endif;
  if VARIANT = 5 then
    return false;
  endif;
  return spill_turn;
end;

procedure load_command();
begin
  if zero_left > 0 then
    cmd_valid := true;
    cmd_source := ZERO;
    cmd_bin := BIN_COUNT - zero_left;
    zero_left := zero_left - 1;
  elsif choose_spill() then
    pop_head();
    spill_turn := false;
    bypassed := 0;
  else
    cmd_valid := true;
    cmd_source := OTHER;
    other_request := false;
    spill_turn := true;
    if fill > 0 then
      bypassed := bypassed + 1;
    endif;
  endif;
end;

function can_load(): boolean;
begin
  return !cmd_valid & (phase = RUNNING | phase = ENDING)
         & (zero_left > 0 | fill > 0 | other_request);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  phase := IDLE;
  for i: bank_id do
    credit[i] := false;
    grant_sent[i] := false;
    offer_valid[i] := false;
    undefine offer_bin[i];
    drain_left[i] := 0;
  endfor;

  undefine entry;
  head := 0;
  fill := 0;

  cmd_valid := false;
  undefine cmd_source;
  undefine cmd_bin;
  undefine cmd_count;
  undefine cmd_stamp;
  zero_left := 0;
  spill_turn := true;
  other_request := false;

  for b: bin_id do
    zeroed[b] := false;
    dram[b] := 0;
    offered[b] := 0;
  endfor;
  offered_sum := 0;
  next_stamp := 0;
  last_stamp := 0;
  bypassed := 0;
end;

-- ----------------------------------------------------------------------------
-- Job control
-- ----------------------------------------------------------------------------

rule "start job"
  phase = IDLE
==>
begin
  assert fill = 0 & !cmd_valid & !offers_pending() "job starts with spill state left over";
  phase := RUNNING;
  zero_left := BIN_COUNT;
  for b: bin_id do
    zeroed[b] := false;
    dram[b] := 0;
    offered[b] := 0;
  endfor;
  offered_sum := 0;
  next_stamp := 0;
  last_stamp := 0;
end;

rule "intake done"
  phase = RUNNING
==>
begin
  phase := ENDING;
end;

rule "job done"
  phase = ENDING & fill = 0 & !cmd_valid & zero_left = 0 & !other_request & !offers_pending()
==>
begin
  for b: bin_id do
    assert zeroed[b] "spill table entry never zeroed";
    assert dram[b] = offered[b] "spill table differs from the units offered";
  endfor;
  phase := IDLE;
end;

rule "abort"
  phase = RUNNING | phase = ENDING
==>
begin
  phase := ABORTING;
  zero_left := 0;
  other_request := false;
  for i: bank_id do
    drain_left[i] := DRAIN_OFFERS;
  endfor;
  if VARIANT = 4 then
    flush_queue();
  endif;
end;

rule "flush"
  phase = ABORTING & fill > 0 & VARIANT != 4
==>
begin
  flush_queue();
end;

ruleset i: bank_id do
  rule "bank pipeline empty after abort"
    phase = ABORTING & drain_left[i] > 0
  ==>
  begin
    drain_left[i] := 0;
  end;
endruleset;

rule "abort acknowledge"
  phase = ABORTING & fill = 0 & !cmd_valid & !offers_pending()
  & forall i: bank_id do drain_left[i] = 0 endforall
==>
begin
  bypassed := 0;
  phase := IDLE;
end;

-- ----------------------------------------------------------------------------
-- Credits and offers
-- ----------------------------------------------------------------------------

ruleset i: bank_id do
  rule "grant credit"
    !credit[i] & !grant_sent[i] & may_grant()
  ==>
  begin
    grant_sent[i] := true;
  end;

  rule "credit arrives"
    grant_sent[i]
  ==>
  begin
    assert !credit[i] "grant to a bank that holds a credit";
    credit[i] := true;
    grant_sent[i] := false;
  end;
endruleset;

-- The offer register is taken by the queue in the cycle after it is set, so a
-- bank never finds its own offer still waiting.
ruleset i: bank_id; b: bin_id do
  rule "bank offers spill"
    credit[i] & !offer_valid[i]
    & ((phase = RUNNING & offered_sum < JOB_UNITS) | (phase = ABORTING & drain_left[i] > 0))
  ==>
  begin
    credit[i] := false;
    offer_valid[i] := true;
    offer_bin[i] := b;
    if phase = RUNNING then
      offered[b] := offered[b] + 1;
      offered_sum := offered_sum + 1;
    else
      drain_left[i] := drain_left[i] - 1;
    endif;
  end;
endruleset;

ruleset i: bank_id do
  rule "queue takes offer"
    offer_valid[i]
  ==>
  begin
    take_offer(i, false);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Command port and sequencer
-- ----------------------------------------------------------------------------

rule "other source requests"
  !other_request & (phase = RUNNING | phase = ENDING)
==>
begin
  other_request := true;
end;

rule "command port loads"
  can_load()
==>
begin
  load_command();
end;

-- Pop and offer of the head's bin in one cycle. The design matches the offer
-- against the entries that remain after the pop, so it opens a new entry.
ruleset i: bank_id do
  rule "pop and offer of the head bin in one cycle"
    can_load() & zero_left = 0 & choose_spill() & offer_valid[i]
    & entry[head].bin = offer_bin[i]
  ==>
  begin
    if VARIANT = 3 then
      load_command();
      offer_valid[i] := false;
      undefine offer_bin[i];
    else
      load_command();
      take_offer(i, false);
    endif;
  end;
endruleset;

rule "sequencer accepts command"
  cmd_valid
==>
begin
  if cmd_source = ZERO then
    zeroed[cmd_bin] := true;
    dram[cmd_bin] := 0;
  elsif cmd_source = SPILL & tracking() then
    assert zeroed[cmd_bin] "spill add reaches a bin not yet zeroed";
    assert cmd_stamp > last_stamp "spill entries issued out of arrival order";
    last_stamp := cmd_stamp;
    dram[cmd_bin] := dram[cmd_bin] + cmd_count;
  endif;

  cmd_valid := false;
  undefine cmd_source;
  undefine cmd_bin;
  undefine cmd_count;
  undefine cmd_stamp;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "free entries cover every outstanding credit"
  CREDIT_BOUND_CHECK = 0 | QUEUE_DEPTH - fill >= credits_out();

invariant "every offered unit is in DRAM, queued, presented or in flight"
  !tracking() |
  forall b: bin_id do
    offered[b] = dram[b] + queued(b) + presented(b) + in_flight(b)
  endforall;

invariant "one queued entry per bin"
  forall s: slot_id do
    forall t: slot_id do
      !(slot_live(s) & slot_live(t) & s != t) | entry[s].bin != entry[t].bin
    endforall
  endforall;

invariant "queued entries in arrival order"
  !tracking() |
  forall s: slot_id do
    !(slot_live(s) & s != head) | entry[s].stamp > entry[head].stamp
  endforall;

invariant "spill head waits behind at most one other command"
  bypassed <= 1;

liveness "every job ends"
  phase = IDLE;

liveness "spill state drains"
  fill = 0 & !offers_pending() & !(cmd_valid & cmd_source = SPILL);
