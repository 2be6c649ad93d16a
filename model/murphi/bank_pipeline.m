-- ============================================================================
-- bank_pipeline.m    Bank read-modify-write pipeline, cycle by cycle
-- ============================================================================

const
  WORD_COUNT:  2;
  SUB_COUNT:   2;
  SUB_MAX:     3;
  THRESHOLD:   2;

  -- Counts of 2 or more made the search run past the time limit, so each
  -- update adds 1.
  COUNT_MAX:   1;
  WORD_VALUES: 16;

  -- VARIANT 0 is the design. Each other value breaks one rule and must fail.
  --   1  no forwarding from the write register (age 1)
  --   2  no forwarding from the first holding register (age 2)
  --   3  no forwarding from the second holding register (age 3)
  --   4  oldest match wins
  --   5  holding registers advance only on a write
  --   6  busy leaves out the write register
  VARIANT: 0;

  -- 0 leaves forwarding faults to the increment count check alone
  OPERAND_CHECK: 1;

type
  word_id:  0..WORD_COUNT-1;
  sub_id:   0..SUB_COUNT-1;
  bin_id:   0..WORD_COUNT*SUB_COUNT-1;
  sub_t:    0..SUB_MAX;
  count_t:  1..COUNT_MAX;
  age_t:    1..3;
  word_t:   array [sub_id] of sub_t;
  ghost_t:  -8..SUB_MAX+4*COUNT_MAX;
  op_t:     enum { IDLE, UPDATE, MERGE_READ, CLEAR_START };

var
  -- macro array
  memory: array [word_id] of word_t;

  -- stage 5 update register
  s5_valid: boolean;
  s5_bin:   bin_id;
  s5_count: count_t;

  -- stage 6, read data at the macro output
  s6_valid: boolean;
  s6_bin:   bin_id;
  s6_count: count_t;
  s6_read:  word_t;
  s6_undefined: boolean;

  -- stage 7, registered read data and match flags
  s7_valid: boolean;
  s7_bin:   bin_id;
  s7_count: count_t;
  s7_read:  word_t;
  s7_hit:   array [age_t] of boolean;

  -- stage 8 write register
  wr_valid: boolean;
  wr_word:  word_id;
  wr_data:  word_t;

  -- holding registers, ages 2 and 3; age 3 needs no address because its
  -- match is made a cycle earlier against age 2
  h2_valid: boolean;
  h2_word:  word_id;
  h2_data:  word_t;
  h3_valid: boolean;
  h3_data:  word_t;

  credit:     boolean;
  clear_left: 0..WORD_COUNT;

  -- ghost: increments taken, less spilled and saturated counts
  balance: array [bin_id] of ghost_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function word_of(b: bin_id): word_id;
begin
  return b / SUB_COUNT;
end;

function sub_of(b: bin_id): sub_id;
begin
  return b % SUB_COUNT;
end;

function decode(x: 0..WORD_VALUES-1): word_t;
var w: word_t;
var rest: 0..WORD_VALUES-1;
begin
  rest := x;
  for k: sub_id do
    w[k] := rest % (SUB_MAX + 1);
    rest := rest / (SUB_MAX + 1);
  endfor;
  return w;
end;

-- Latest value of a word: the write register if it holds the word, else the array.
function latest(w: word_id): word_t;
begin
  if wr_valid then
    if wr_word = w then
      return wr_data;
    endif;
  endif;
  return memory[w];
end;

function latest_sub(b: bin_id): sub_t;
var w: word_t;
begin
  w := latest(word_of(b));
  return w[sub_of(b)];
end;

function in_flight(b: bin_id): ghost_t;
var total: ghost_t;
begin
  total := 0;
  if s5_valid then
    if s5_bin = b then total := total + s5_count; endif;
  endif;
  if s6_valid then
    if s6_bin = b then total := total + s6_count; endif;
  endif;
  if s7_valid then
    if s7_bin = b then total := total + s7_count; endif;
  endif;
  return total;
end;

function busy(): boolean;
begin
  if VARIANT = 6 then
    return s5_valid | s6_valid | s7_valid;
  endif;
  return s5_valid | s6_valid | s7_valid | wr_valid;
end;

-- A read of the word written at the same edge returns an undefined value.
function read_collides(): boolean;
begin
  if s5_valid & wr_valid then
    return wr_word = word_of(s5_bin);
  endif;
  return false;
end;

function age_kept(a: age_t): boolean;
begin
  return VARIANT != a;
end;

-- Whether the update in stage 5 will find a forward when it reaches stage 6.
function will_hit(): boolean;
begin
  if !s5_valid then
    return false;
  endif;
  if s6_valid & age_kept(1) then
    if word_of(s6_bin) = word_of(s5_bin) then return true; endif;
  endif;
  if s7_valid & age_kept(2) then
    if word_of(s7_bin) = word_of(s5_bin) then return true; endif;
  endif;
  if VARIANT = 5 then
    if wr_valid then
      if age_kept(3) & wr_word = word_of(s5_bin) then return true; endif;
    elsif h2_valid then
      if age_kept(3) & h2_word = word_of(s5_bin) then return true; endif;
    endif;
  else
    if wr_valid & age_kept(3) then
      if wr_word = word_of(s5_bin) then return true; endif;
    endif;
  endif;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure clock(op: op_t; in_bin: bin_id; in_count: count_t; grant: boolean);
var operand:   word_t;
var result:    word_t;
var total:     0..SUB_MAX+COUNT_MAX;
var spill:     boolean;
var hit:       array [age_t] of boolean;
var any_hit:   boolean;
var read_data: word_t;
var clear_word: word_id;
var read_used: boolean;
var read_undefined: boolean;
begin
  -- stage 7: operand select, add, spill and saturation
  spill := false;
  if s7_valid then
    operand := s7_read;
    if VARIANT = 4 then
      if s7_hit[1] then operand := wr_data; endif;
      if s7_hit[2] then operand := h2_data; endif;
      if s7_hit[3] then operand := h3_data; endif;
    else
      if s7_hit[3] then operand := h3_data; endif;
      if s7_hit[2] then operand := h2_data; endif;
      if s7_hit[1] then operand := wr_data; endif;
    endif;

    if OPERAND_CHECK = 1 then
      assert operand = latest(word_of(s7_bin)) "stage 7 operand is not the latest value of its word";
    endif;

    result := operand;
    total := operand[sub_of(s7_bin)] + s7_count;
    if total >= THRESHOLD & credit then
      spill := true;
      result[sub_of(s7_bin)] := total - THRESHOLD;
      balance[s7_bin] := balance[s7_bin] - THRESHOLD;
    elsif total > SUB_MAX then
      result[sub_of(s7_bin)] := SUB_MAX;
      balance[s7_bin] := balance[s7_bin] - (total - SUB_MAX);
    else
      result[sub_of(s7_bin)] := total;
    endif;
  endif;

  -- stage 6: word-address compares, registered for stage 7
  any_hit := false;
  for a: age_t do
    hit[a] := false;
  endfor;
  if s6_valid then
    if s7_valid & age_kept(1) then
      hit[1] := word_of(s7_bin) = word_of(s6_bin);
    endif;
    if wr_valid & age_kept(2) then
      hit[2] := wr_word = word_of(s6_bin);
    endif;
    if h2_valid & age_kept(3) then
      hit[3] := h2_word = word_of(s6_bin);
    endif;
    any_hit := hit[1] | hit[2] | hit[3];
  endif;

  -- macro read at the edge ending stage 5, unused when a forward will hit
  read_used := s5_valid & !will_hit();
  read_undefined := read_used & read_collides();
  if read_used & !read_undefined then
    read_data := memory[word_of(s5_bin)];
  endif;

  -- merge read while the pipeline is idle
  if op = MERGE_READ then
    if wr_valid & wr_word = word_of(in_bin) then
      error "merge read of a word written at the same edge";
    endif;
    for k: sub_id do
      assert memory[word_of(in_bin)][k] = balance[word_of(in_bin) * SUB_COUNT + k]
        "merge read differs from the increments counted";
    endfor;
  endif;

  -- macro write at the edge ending stage 8
  if wr_valid then
    memory[wr_word] := wr_data;
  endif;

  -- clear writes zero words through the write port
  if clear_left > 0 then
    clear_word := WORD_COUNT - clear_left;
    for k: sub_id do
      memory[clear_word][k] := 0;
      balance[clear_word * SUB_COUNT + k] := 0;
    endfor;
    clear_left := clear_left - 1;
  endif;
  if op = CLEAR_START then
    clear_left := WORD_COUNT;
  endif;

  -- holding registers
  if VARIANT != 5 | wr_valid then
    h3_valid := h2_valid;
    if h2_valid then
      h3_data := h2_data;
    else
      undefine h3_data;
    endif;
    h2_valid := wr_valid;
    if wr_valid then
      h2_word := wr_word;
      h2_data := wr_data;
    else
      undefine h2_word;
      undefine h2_data;
    endif;
  endif;

  -- write register
  wr_valid := s7_valid;
  if s7_valid then
    wr_word := word_of(s7_bin);
    wr_data := result;
  else
    undefine wr_word;
    undefine wr_data;
  endif;

  -- stage 7 register; read data is unused when a forward hits
  s7_valid := s6_valid;
  if s6_valid then
    s7_bin := s6_bin;
    s7_count := s6_count;
    s7_hit := hit;
    if any_hit then
      undefine s7_read;
    else
      s7_read := s6_read;
    endif;
  else
    undefine s7_bin;
    undefine s7_count;
    undefine s7_hit;
    undefine s7_read;
  endif;

  -- stage 6
  s6_valid := s5_valid;
  if s5_valid then
    s6_bin := s5_bin;
    s6_count := s5_count;
    if read_used & !read_undefined then
      s6_read := read_data;
    else
      undefine s6_read;
    endif;
    s6_undefined := read_undefined;
  else
    undefine s6_bin;
    undefine s6_count;
    undefine s6_read;
    s6_undefined := false;
  endif;

  -- stage 5 from the crossbar
  if op = UPDATE then
    s5_valid := true;
    s5_bin := in_bin;
    s5_count := in_count;
    balance[in_bin] := balance[in_bin] + in_count;
  else
    s5_valid := false;
    undefine s5_bin;
    undefine s5_count;
  endif;

  -- credit flop
  if spill then
    credit := false;
  endif;
  if grant then
    credit := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state: after a clear, pipeline empty
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w: word_id do
    for k: sub_id do
      memory[w][k] := 0;
    endfor;
  endfor;
  for b: bin_id do
    balance[b] := 0;
  endfor;

  s5_valid := false;
  undefine s5_bin;
  undefine s5_count;
  s6_valid := false;
  undefine s6_bin;
  undefine s6_count;
  undefine s6_read;
  s6_undefined := false;
  s7_valid := false;
  undefine s7_bin;
  undefine s7_count;
  undefine s7_read;
  undefine s7_hit;
  wr_valid := false;
  undefine wr_word;
  undefine wr_data;
  h2_valid := false;
  undefine h2_word;
  undefine h2_data;
  h3_valid := false;
  undefine h3_data;

  credit := false;
  clear_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------------

-- Inputs are encoded as one choice: idle, an update (bin, count), a merge
-- read of one word or the start of a clear.
const
  UPDATE_CHOICES: WORD_COUNT*SUB_COUNT*COUNT_MAX;
  CHOICES: 1 + UPDATE_CHOICES + WORD_COUNT + 1;

function may_update(): boolean;
begin
  return clear_left <= 1;
end;

function may_read_or_clear(): boolean;
begin
  return !busy() & clear_left = 0;
end;

-- The queue grants a credit only to a bank that holds none.
ruleset choice: 0..CHOICES-1; grant: boolean do
  rule "clock"
    !s6_undefined & !(grant & credit)
    & (choice = 0
       | (choice <= UPDATE_CHOICES & may_update())
       | (choice > UPDATE_CHOICES & may_read_or_clear()))
  ==>
  begin
    if choice = 0 then
      clock(IDLE, 0, 1, grant);
    elsif choice <= UPDATE_CHOICES then
      clock(UPDATE, (choice - 1) / COUNT_MAX, (choice - 1) % COUNT_MAX + 1, grant);
    elsif choice <= UPDATE_CHOICES + WORD_COUNT then
      clock(MERGE_READ, (choice - UPDATE_CHOICES - 1) * SUB_COUNT, 1, grant);
    else
      clock(CLEAR_START, 0, 1, grant);
    endif;
  end;
endruleset;

-- A read that collides with a write and is not replaced by a forward takes
-- any value, chosen before the next edge.
ruleset x: 0..WORD_VALUES-1 do
  rule "undefined read data"
    s6_undefined
  ==>
  begin
    s6_read := decode(x);
    s6_undefined := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every increment counted exactly once"
  forall b: bin_id do
    balance[b] = latest_sub(b) + in_flight(b)
  endforall;
