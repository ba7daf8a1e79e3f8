-- Done pointer scoreboard of the trace drain (sdram_core_clk), one rule step per cycle

const
  VARIANT: 0;           -- 0 design, others are planted faults (see run.sh)

  SLOT_MOD: 8;          -- slot numbers are counted modulo this (2^15 in the design)
  BOARD: 4;             -- scoreboard entries, indexed by slot mod BOARD (32)
  AGE: 2;               -- a late mark or event is at most this many slots behind the pointer
  SOURCES: 2;           -- 0 drain or staging drop (the same path), 1 slot events
  EVENT_GAP: 3;         -- slot events arrive at least this many cycles apart

  -- variant numbers
  V_NO_MOVED: 1;        -- stage 2 ignores that the pointer moved after stage 1
  V_SET_WINS: 2;        -- a mark set in the cycle its entry is cleared survives
  V_NO_RANGE: 3;        -- every mark lands on its entry, however far from the pointer
  V_NARROW: 4;          -- stage 1 takes the range one slot short
  V_EVERY_EVENT: 5;     -- every slot event in range counts, not only a slot's first
  V_TAKEN_KEPT: 6;      -- a taken bit is not cleared when the pointer passes its slot

type
  slot_t: 0..SLOT_MOD-1;
  index_t: 0..BOARD-1;
  -- a source's input this cycle: none, or a slot relative to the done pointer
  choice_t: 0..AGE+BOARD;
  relative_t: -AGE-1..BOARD-1;

  stage_t: record
    hit: boolean;
    near: boolean;        -- 0 <= slot - pointer < BOARD at stage 1
    near_moved: boolean;  -- 0 < slot - pointer <= BOARD at stage 1
    index: index_t;
    relative: relative_t; -- ghost: the slot relative to the pointer now
    first: boolean;       -- ghost: the slot's first event (event source only)
  end;

var
  done_pointer: slot_t;
  marks: array [index_t] of boolean;
  taken: array [index_t] of boolean;
  stage: array [0..SOURCES-1] of stage_t;
  moved: boolean;
  complete: boolean;      -- complete bit of the event in stage 2
  event_wait: 0..EVENT_GAP-1;

  -- ghost: slots assigned beyond the pointer, which of them must be done, which have had an event
  assigned: 0..BOARD;
  marked: array [index_t] of boolean;   -- by distance from the pointer
  evented: array [index_t] of boolean;

function relative_of(c: choice_t): relative_t;
begin
  return c - AGE - 1;
end;

function slot_of(r: relative_t): slot_t;
begin
  return (done_pointer + r + SLOT_MOD) % SLOT_MOD;
end;

procedure clear_stage(var s: stage_t);
begin
  s.hit := false;
  undefine s.near;
  undefine s.near_moved;
  undefine s.index;
  undefine s.relative;
  undefine s.first;
end;

ruleset c0: choice_t; c1: choice_t; event_complete: boolean; assign: boolean do
rule "cycle"
  -- a source marks a slot that has been assigned, or a late one at most AGE behind
  (c0 = 0 | relative_of(c0) < assigned)
  & (c1 = 0 | relative_of(c1) < assigned)
  & (c1 != 0 | !event_complete)
  & (c1 = 0 | event_wait = 0)
  -- shot control keeps the write pointer within BOARD of the done pointer
  & (!assign | assigned < BOARD)
==>
var
  choice: array [0..SOURCES-1] of choice_t;
  next_stage: array [0..SOURCES-1] of stage_t;
  set, take: array [index_t] of boolean;
  advance: boolean;
  ahead: 0..SLOT_MOD-1;
  slot: slot_t;
  accept: boolean;
  r: relative_t;
begin
  choice[0] := c0;
  choice[1] := c1;

  -- stage 1: distance from the pointer as it is now
  for i: 0..SOURCES-1 do
    if choice[i] = 0 then
      clear_stage(next_stage[i]);
    else
      r := relative_of(choice[i]);
      slot := slot_of(r);
      ahead := (slot - done_pointer + SLOT_MOD) % SLOT_MOD;
      next_stage[i].hit := true;
      next_stage[i].near := ahead < (VARIANT = V_NARROW ? BOARD - 1 : BOARD);
      next_stage[i].near_moved := ahead != 0 & ahead <= BOARD;
      next_stage[i].index := slot % BOARD;
      next_stage[i].relative := r;
      next_stage[i].first := false;
      if i = 1 then
        if r >= 0 then
          next_stage[i].first := !evented[r];
          if !evented[r] & !event_complete then
            marked[r] := true;
          end;
          evented[r] := true;
        end;
      elsif r >= 0 then
        marked[r] := true;
      end;
    end;
  end;

  -- stage 2: pick the range check that matches the step the pointer made; an event counts only
  -- if its slot has not been taken
  for i: index_t do
    set[i] := false;
    take[i] := false;
  end;
  for i: 0..SOURCES-1 do
    if stage[i].hit then
      if VARIANT = V_NO_RANGE then
        accept := true;
      elsif moved & VARIANT != V_NO_MOVED then
        accept := stage[i].near_moved;
      else
        accept := stage[i].near;
      end;
      if i = 1 & accept then
        if taken[stage[i].index] & VARIANT != V_EVERY_EVENT then
          if stage[i].first then
            error "first event of a slot ignored";
          end;
          accept := false;
        else
          if stage[i].relative >= 0 & !stage[i].first then
            error "second event of a slot counted";
          end;
          take[stage[i].index] := true;
          accept := !complete;
        end;
      elsif accept then
        if stage[i].relative < 0 then
          error "late mark set the entry of a later slot";
        end;
      elsif stage[i].relative >= 0 & (i != 1 | stage[i].first) then
        error "mark of a slot ahead of the pointer lost";
      end;
      if accept then
        set[stage[i].index] := true;
        if stage[i].relative < 0 then
          error "late mark set the entry of a later slot";
        end;
      end;
    end;
  end;

  -- pointer
  advance := marks[done_pointer % BOARD];
  if advance & !marked[0] then
    error "done pointer passed a slot that is not done";
  end;
  for i: index_t do
    if VARIANT = V_SET_WINS then
      marks[i] := (marks[i] & !(advance & i = done_pointer % BOARD)) | set[i];
    else
      marks[i] := (marks[i] | set[i]) & !(advance & i = done_pointer % BOARD);
    end;
    taken[i] := (taken[i] | take[i]) & !(advance & i = done_pointer % BOARD & VARIANT != V_TAKEN_KEPT);
  end;

  -- ghost state follows the pointer
  if advance then
    for i: 0..BOARD-2 do
      marked[i] := marked[i+1];
      evented[i] := evented[i+1];
    end;
    marked[BOARD-1] := false;
    evented[BOARD-1] := false;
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
  if c1 != 0 then
    complete := event_complete;
    event_wait := EVENT_GAP - 1;
  else
    undefine complete;
    if event_wait > 0 then event_wait := event_wait - 1; end;
  end;
end;
endruleset;

startstate
begin
  done_pointer := 0;
  for i: index_t do
    marks[i] := false;
    taken[i] := false;
    marked[i] := false;
    evented[i] := false;
  end;
  for i: 0..SOURCES-1 do
    clear_stage(stage[i]);
  end;
  moved := false;
  undefine complete;
  event_wait := 0;
  assigned := 0;
end;

invariant "an entry is set only for a slot ahead of the pointer that is done"
  forall i: index_t do
    marks[(done_pointer + i) % BOARD] -> marked[i]
  end;

invariant "an entry is taken only for a slot ahead of the pointer that has had an event"
  forall i: index_t do
    taken[(done_pointer + i) % BOARD] -> evented[i]
  end;
