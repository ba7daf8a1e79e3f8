-- Done pointer scoreboard of the trace drain (sdram_core_clk), one rule step per cycle

const
  VARIANT: 0;           -- 0 design, others are planted faults (see run.sh)

  SLOT_MOD: 8;          -- slot numbers are counted modulo this (2^15 in the design)
  BOARD: 4;             -- scoreboard entries, indexed by slot mod BOARD (32)
  AGE: 3;               -- a late mark is at most this many slots behind the done pointer
  SOURCES: 3;           -- drain, slot events with complete = 0, staging drops

  -- variant numbers
  V_NO_MOVED: 1;        -- stage 2 ignores that the pointer moved after stage 1
  V_SET_WINS: 2;        -- a mark set in the cycle its entry is cleared survives
  V_NO_RANGE: 3;        -- every mark lands on its entry, however far from the pointer

type
  slot_t: 0..SLOT_MOD-1;
  index_t: 0..BOARD-1;
  -- a source's mark this cycle: none, or a slot relative to the done pointer
  choice_t: 0..AGE+BOARD;
  relative_t: -AGE-1..BOARD-1;

  stage_t: record
    hit: boolean;
    near: boolean;        -- 0 <= slot - pointer < BOARD at stage 1
    near_moved: boolean;  -- 0 < slot - pointer <= BOARD at stage 1
    index: index_t;
    relative: relative_t; -- ghost: the slot relative to the pointer now
  end;

var
  done_pointer: slot_t;
  marks: array [index_t] of boolean;
  stage: array [0..SOURCES-1] of stage_t;
  moved: boolean;

  -- ghost: slots assigned beyond the pointer, and which of them have been marked
  assigned: 0..BOARD;
  marked: array [index_t] of boolean;   -- by distance from the pointer

function relative_of(c: choice_t): relative_t;
begin
  return c - AGE - 1;
end;

function slot_of(r: relative_t): slot_t;
begin
  return (done_pointer + r + SLOT_MOD) % SLOT_MOD;
end;

ruleset c0: choice_t; c1: choice_t; c2: choice_t; assign: boolean do
rule "cycle"
  -- a source marks a slot that has been assigned, or a late one at most AGE behind
  (c0 = 0 | relative_of(c0) < assigned)
  & (c1 = 0 | relative_of(c1) < assigned)
  & (c2 = 0 | relative_of(c2) < assigned)
  -- the three sources are alike, so their choices are taken in order
  & c0 <= c1 & c1 <= c2
  -- shot control keeps the write pointer within BOARD of the done pointer
  & (!assign | assigned < BOARD)
==>
var
  choice: array [0..SOURCES-1] of choice_t;
  next_stage: array [0..SOURCES-1] of stage_t;
  set: array [index_t] of boolean;
  advance: boolean;
  ahead: 0..SLOT_MOD-1;
  slot: slot_t;
  accept: boolean;
  r: relative_t;
begin
  choice[0] := c0;
  choice[1] := c1;
  choice[2] := c2;

  -- stage 1: distance from the pointer as it is now
  for i: 0..SOURCES-1 do
    if choice[i] = 0 then
      next_stage[i].hit := false;
      undefine next_stage[i].near;
      undefine next_stage[i].near_moved;
      undefine next_stage[i].index;
      undefine next_stage[i].relative;
    else
      r := relative_of(choice[i]);
      slot := slot_of(r);
      ahead := (slot - done_pointer + SLOT_MOD) % SLOT_MOD;
      next_stage[i].hit := true;
      next_stage[i].near := ahead < BOARD;
      next_stage[i].near_moved := ahead != 0 & ahead <= BOARD;
      next_stage[i].index := slot % BOARD;
      next_stage[i].relative := r;
      if r >= 0 then
        marked[r] := true;
      end;
    end;
  end;

  -- stage 2: pick the range check that matches the step the pointer made
  for i: index_t do set[i] := false; end;
  for i: 0..SOURCES-1 do
    if stage[i].hit then
      if VARIANT = V_NO_RANGE then
        accept := true;
      elsif moved & VARIANT != V_NO_MOVED then
        accept := stage[i].near_moved;
      else
        accept := stage[i].near;
      end;
      if accept then
        set[stage[i].index] := true;
        if stage[i].relative < 0 | stage[i].index != (done_pointer + stage[i].relative) % BOARD then
          error "late mark set the entry of a later slot";
        end;
      elsif stage[i].relative >= 0 then
        error "mark of a slot ahead of the pointer lost";
      end;
    end;
  end;

  -- pointer
  advance := marks[done_pointer % BOARD];
  if advance & !marked[0] then
    error "done pointer passed a slot with no mark";
  end;
  for i: index_t do
    if VARIANT = V_SET_WINS then
      marks[i] := (marks[i] & !(advance & i = done_pointer % BOARD)) | set[i];
    else
      marks[i] := (marks[i] | set[i]) & !(advance & i = done_pointer % BOARD);
    end;
  end;

  -- ghost state follows the pointer
  if advance then
    for i: 0..BOARD-2 do marked[i] := marked[i+1]; end;
    marked[BOARD-1] := false;
    assigned := assigned - 1;
    for i: 0..SOURCES-1 do
      if next_stage[i].hit then
        -- a late mark's distance saturates, since any late mark must be ignored
        if next_stage[i].relative > -AGE - 1 then
          next_stage[i].relative := next_stage[i].relative - 1;
        end;
      end;
    end;
    done_pointer := (done_pointer + 1) % SLOT_MOD;
  end;
  if assign then
    assigned := assigned + 1;
  end;

  stage := next_stage;
  moved := advance;
end;
endruleset;

startstate
begin
  done_pointer := 0;
  for i: index_t do
    marks[i] := false;
    marked[i] := false;
  end;
  for i: 0..SOURCES-1 do
    stage[i].hit := false;
    undefine stage[i].near;
    undefine stage[i].near_moved;
    undefine stage[i].index;
    undefine stage[i].relative;
  end;
  moved := false;
  assigned := 0;
end;

invariant "an entry is set only for a marked slot ahead of the pointer"
  forall i: index_t do
    marks[(done_pointer + i) % BOARD] -> marked[i]
  end;

invariant "a slot is marked only once it is assigned"
  forall i: index_t do
    marked[i] -> i < assigned
  end;
