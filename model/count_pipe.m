-- ============================================================================
-- count_pipe.m
-- Slice count stage, cycle by cycle
-- ============================================================================

-- One rule firing is one rising edge of core_clk. Operations enter at S4 in
-- the order the slot choice of S0 gave them, which S1 to S3 only delay.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DESCS     : 3;      -- descriptors 0 and 1 share word 0, descriptor 2 is in word 1
  WORDS     : 2;
  LANES     : 2;
  COUNT_MAX : 3;

  -- S7 bypass; false gives the read-during-write counterexample
  BYPASS_S7 : true;

type
  desc_t  : 0..DESCS-1;
  word_t  : 0..WORDS-1;
  lane_t  : 0..LANES-1;
  count_t : 0..COUNT_MAX;

  -- INCREMENT is an OK lookup, HOLD a failed lookup, READ a probe or COUNT_READ
  op_t : enum { INCREMENT, HOLD, DECREMENT, READ };

  word_data_t : array [lane_t] of count_t;

  stage_t : record
    valid  : boolean;
    op     : op_t;
    desc   : desc_t;
    write  : boolean;   -- the operation writes its count at the end of S6
    value  : count_t;   -- S6 and S7: the count after the operation
    hit_s6 : boolean;   -- S5: registered compare with the S5 operation of the cycle before
    hit_s7 : boolean;   -- S5: registered compare with the S6 operation of the cycle before
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  regfile     : array [word_t] of word_data_t;
  read_data   : word_data_t;     -- regfile output during S5
  s4          : stage_t;
  s5          : stage_t;
  s6          : stage_t;
  s7          : stage_t;
  counter     : array [desc_t] of count_t;   -- abstract count, updated as the operation passes S5
  last_lookup : boolean;                     -- a lookup-slot operation entered S4 at the last edge

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function word_of(d : desc_t) : word_t;
begin
  return d / LANES;
end;

function lane_of(d : desc_t) : lane_t;
begin
  return d % LANES;
end;

function is_lookup(op : op_t) : boolean;
begin
  return op = INCREMENT | op = HOLD;
end;

function writes(op : op_t) : boolean;
begin
  return op = INCREMENT | op = DECREMENT;
end;

-- Increments of d in S4 or S5, not yet in the abstract count
function pending_increments(d : desc_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s4.valid & s4.op = INCREMENT & s4.desc = d then n := n + 1; endif;
  if s5.valid & s5.op = INCREMENT & s5.desc = d then n := n + 1; endif;
  return n;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
procedure clock_edge(enter : boolean; op : op_t; d : desc_t);
var
  next_s4   : stage_t;
  next_s5   : stage_t;
  next_s6   : stage_t;
  next_s7   : stage_t;
  next_read : word_data_t;
  selected  : count_t;
  result    : count_t;
begin
  clear_stage(next_s4);
  clear_stage(next_s5);
  clear_stage(next_s6);
  clear_stage(next_s7);
  undefine next_read;

  -- S5: select, check, increment or decrement
  if s5.valid then
    if s5.op != HOLD then
      if s5.hit_s6 then
        selected := s6.value;
      elsif BYPASS_S7 & s5.hit_s7 then
        selected := s7.value;
      else
        selected := read_data[lane_of(s5.desc)];
      endif;

      assert selected = counter[s5.desc] "count stage selected a stale count";

      result := selected;
      if s5.op = INCREMENT then
        result := selected + 1;
      elsif s5.op = DECREMENT & selected > 0 then
        result := selected - 1;
      endif;
      counter[s5.desc] := result;

      next_s6.valid := true;
      next_s6.op    := s5.op;
      next_s6.desc  := s5.desc;
      next_s6.write := writes(s5.op);
      next_s6.value := result;
    endif;
  endif;

  -- S6 to S7 copy
  if s6.valid & s6.write then
    next_s7.valid := true;
    next_s7.op    := s6.op;
    next_s7.desc  := s6.desc;
    next_s7.write := true;
    next_s7.value := s6.value;
  endif;

  -- S4: compares with the operations now in S5 and S6, registered
  if s4.valid then
    next_s5.valid  := true;
    next_s5.op     := s4.op;
    next_s5.desc   := s4.desc;
    next_s5.write  := writes(s4.op);
    next_s5.hit_s6 := s5.valid & writes(s5.op) & s5.desc = s4.desc;
    next_s5.hit_s7 := s6.valid & s6.write & s6.desc = s4.desc;

    -- Read address registered at this edge, so the word is the one before
    -- the write that lands at the same edge.
    next_read := regfile[word_of(s4.desc)];
  endif;

  -- S6: masked write at the end of the stage
  if s6.valid & s6.write then
    regfile[word_of(s6.desc)][lane_of(s6.desc)] := s6.value;
  endif;

  -- New operation into S4
  if enter then
    next_s4.valid := true;
    next_s4.op    := op;
    next_s4.desc  := d;
    next_s4.write := writes(op);
  endif;

  s4 := next_s4;
  s5 := next_s5;
  s6 := next_s6;
  s7 := next_s7;
  read_data := next_read;
  last_lookup := enter & is_lookup(op);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "counts zero, pipeline empty"
  for w : word_t do
    for l : lane_t do
      regfile[w][l] := 0;
    endfor;
  endfor;
  for d : desc_t do
    counter[d] := 0;
  endfor;
  undefine read_data;
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(s6);
  clear_stage(s7);
  last_lookup := false;
endstartstate;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
rule "edge with no operation"
  true
==>
  clock_edge(false, HOLD, 0);
endrule;

-- A lookup-slot operation at most every second cycle, a service operation in
-- any other cycle. Increments stop at COUNT_MAX, as the tracker bounds them.
ruleset op : op_t; d : desc_t do
  rule "edge with an operation"
    (is_lookup(op) -> !last_lookup) &
    (op = INCREMENT -> counter[d] + pending_increments(d) < COUNT_MAX)
  ==>
    clock_edge(true, op, d);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A count without a write in S6 is already in the regfile
invariant "regfile holds every settled count"
  forall d : desc_t do
    !(s6.valid & s6.write & s6.desc = d) -> regfile[word_of(d)][lane_of(d)] = counter[d]
  endforall;

invariant "unused lane never written"
  forall w : word_t do
    forall l : lane_t do
      (w * LANES + l >= DESCS) -> regfile[w][l] = 0
    endforall
  endforall;
