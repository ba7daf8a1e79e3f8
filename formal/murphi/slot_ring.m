-- Trace slot ring: shot control (sys_clk), trace staging (dsp_clk), drain and done pointer
-- (sdram_core_clk) and the host (ctl_clk), each stepping on its own

const
  VARIANT: 0;           -- 0 design, others are planted faults (see run.sh)

  SLOTS: 4;             -- traced shots in a run; slot numbers are identities here and never wrap
  RING: 3;              -- slots in the SDRAM ring (32,768 in the design)
  BOARD: 2;             -- done pointer scoreboard entries (32)
  STAGE: 1;             -- staging buffers (8)
  EVENTS: 2;            -- slot events in flight to sdram_core_clk
  DROPS: 1;             -- staging drops in flight to sdram_core_clk
  RESETS: 2;            -- resets of sys, dsp or sdram, in any combination

  -- variant numbers
  V_EVERY_EVENT: 1;     -- the scoreboard takes every slot event, not only a slot's first
  V_NO_DONE_BOUND: 2;   -- shot control assigns slots without the done pointer bound
  V_NO_STALE_CHECK: 3;  -- a mark behind the done pointer still lands on its entry
  V_RING_BY_DONE: 4;    -- the ring is full by the done pointer instead of the read pointer
  V_EVENT_POINTER_KEPT: 5; -- restart leaves the event pointer where it was
  V_SDRAM_CLEARS: 6;    -- rst_sdram clears the scoreboard
  V_MARK_AT_START: 7;   -- the drain marks its slot done when its write starts
  V_READ_AT_DONE: 8;    -- the host side also serves the slot at the done pointer
  V_NO_RELEASE: 9;      -- rst_sys releases no slot

type
  slot_t: 0..SLOTS-1;
  pointer_t: 0..SLOTS;
  owner_t: -1..SLOTS-1;

  -- a traced shot's window in the DSP and staging
  window_t: enum { W_NONE, W_QUEUED, W_FILLING, W_DROPPING };
  -- what the host is told about a slot by the shot's feature record
  record_t: enum { R_NONE, R_COMPLETE, R_INCOMPLETE };

  event_t: record
    slot: slot_t;
    complete: boolean;
    regular: boolean;   -- ghost: a frame's event, not a release
  end;

  cell_t: record
    owner: owner_t;     -- slot whose trace was written last into this SDRAM row
    whole: boolean;     -- its write has finished
  end;

var
  -- shot control
  write_pointer: pointer_t;
  event_pointer: pointer_t;
  release_next: pointer_t;
  release_end: pointer_t;
  seen: array [slot_t] of boolean;       -- result stored in time
  dropped: array [slot_t] of boolean;    -- staging drop mark

  -- DSP side and staging
  window: array [slot_t] of window_t;
  result_flight: array [slot_t] of boolean;
  staged: array [0..STAGE-1] of slot_t;
  staged_count: 0..STAGE;

  -- crossings into sdram_core_clk
  events: array [0..EVENTS-1] of event_t;
  event_count: 0..EVENTS;
  drops: array [0..DROPS-1] of slot_t;
  drop_count: 0..DROPS;

  -- drain and done pointer
  writing: boolean;
  done_pointer: pointer_t;
  marks: array [0..BOARD-1] of boolean;
  taken: array [0..BOARD-1] of boolean;  -- the slot has had its event

  -- SDRAM rows and the host
  cell: array [0..RING-1] of cell_t;
  read_pointer: pointer_t;

  -- environment and ghost state
  resets_used: 0..RESETS;
  record_of: array [slot_t] of record_t;
  last_regular: -1..SLOTS-1;

-- helpers

function in_board(s: slot_t): boolean;
begin
  return s >= done_pointer & s < done_pointer + BOARD;
end;

-- The done pointer passes every marked slot at once. It takes a cycle a slot in the design, but
-- nothing else in its domain waits for it, and the other domains only do less while it lags.
procedure advance();
var s: slot_t;
begin
  while done_pointer < SLOTS & marks[done_pointer % BOARD] do
    s := done_pointer;
    if record_of[s] = R_COMPLETE
       & !(cell[s % RING].owner = s & cell[s % RING].whole) then
      error "slot of a complete trace done before its trace was written";
    end;
    marks[s % BOARD] := false;
    taken[s % BOARD] := false;
    done_pointer := done_pointer + 1;
  end;
end;

-- a done mark from the drain or a staging drop
procedure mark(s: slot_t);
begin
  if VARIANT = V_NO_STALE_CHECK & s < done_pointer then
    marks[s % BOARD] := true;
  elsif s < done_pointer then
    -- a late mark of a slot already passed is ignored
  elsif !in_board(s) then
    error "done mark beyond the scoreboard (lost, the done pointer would stop)";
  else
    marks[s % BOARD] := true;
  end;
  advance();
end;

procedure push_event(s: slot_t; complete: boolean; regular: boolean);
begin
  events[event_count].slot := s;
  events[event_count].complete := complete;
  events[event_count].regular := regular;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENTS-2 do
    if i + 1 < event_count then events[i] := events[i+1]; end;
  end;
  undefine events[event_count - 1];
  event_count := event_count - 1;
end;

procedure pop_drop();
begin
  for i: 0..DROPS-1 do
    if i + 1 < drop_count then drops[i] := drops[i+1]; end;
  end;
  undefine drops[drop_count - 1];
  drop_count := drop_count - 1;
end;

procedure pop_staged();
begin
  for i: 0..STAGE-1 do
    if i + 1 < staged_count then staged[i] := staged[i+1]; end;
  end;
  undefine staged[staged_count - 1];
  staged_count := staged_count - 1;
end;

function window_running(): boolean;
begin
  return exists s: slot_t do window[s] = W_FILLING | window[s] = W_DROPPING endexists;
end;

-- the DSP side loses every window not yet ended, and its results in flight
procedure dsp_reset();
begin
  for s: slot_t do
    if window[s] = W_QUEUED | window[s] = W_FILLING | window[s] = W_DROPPING then
      window[s] := W_NONE;
    end;
    result_flight[s] := false;
  end;
end;

------------------------------------------------------------------------
-- shot control

-- A traced trigger takes the next slot if the host has freed one and the slot lies within the
-- scoreboard's reach of the done pointer. Shot control sees both pointers late, which only makes
-- it more careful, so the model reads them directly.
rule "traced trigger takes a slot"
  write_pointer < SLOTS
  & (VARIANT = V_RING_BY_DONE ? write_pointer - done_pointer < RING : write_pointer - read_pointer < RING)
  & (VARIANT = V_NO_DONE_BOUND | write_pointer - done_pointer < BOARD)
==>
begin
  seen[write_pointer] := false;
  dropped[write_pointer] := false;
  window[write_pointer] := W_QUEUED;
  write_pointer := write_pointer + 1;
end;

-- The oldest pending traced shot's frame goes out at its answer time, which may come before or
-- after its result. Its slot event says complete when the result arrived and no drop was seen.
rule "frame and slot event"
  event_pointer < write_pointer & event_count < EVENTS
==>
var complete: boolean;
begin
  complete := seen[event_pointer] & !dropped[event_pointer];
  if complete then
    record_of[event_pointer] := R_COMPLETE;
  else
    record_of[event_pointer] := R_INCOMPLETE;
  end;
  push_event(event_pointer, complete, true);
  seen[event_pointer] := false;
  dropped[event_pointer] := false;
  event_pointer := event_pointer + 1;
end;

rule "release a slot orphaned by rst_sys"
  release_next < release_end & event_count < EVENTS
==>
begin
  push_event(release_next, false, false);
  release_next := release_next + 1;
end;

ruleset s: slot_t do
rule "result reaches shot control"
  result_flight[s]
==>
begin
  result_flight[s] := false;
  -- stored only while the shot is pending, else dropped as late or stale
  if s >= event_pointer & s < write_pointer then
    seen[s] := true;
  end;
end;
endruleset;

-- rst_sys empties the pending table and resets the DSP side. The release pointers have no reset:
-- a release still running is extended to the new write pointer.
rule "rst_sys"
  resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  dsp_reset();
  if VARIANT != V_NO_RELEASE then
    if release_next = release_end then
      release_next := event_pointer;
    end;
    release_end := write_pointer;
  end;
  if VARIANT != V_EVENT_POINTER_KEPT then
    for s: slot_t do
      if s >= event_pointer & s < write_pointer then
        seen[s] := false;
        dropped[s] := false;
      end;
    end;
    event_pointer := write_pointer;
  end;
end;

------------------------------------------------------------------------
-- DSP side and staging

-- Windows run one at a time in shot order. The first sample claims a buffer or drops the trace,
-- and the drop reaches shot control before the shot's result can.
ruleset s: slot_t do
rule "window starts"
  window[s] = W_QUEUED & !window_running() & (staged_count < STAGE | drop_count < DROPS)
  & forall t: slot_t do t < s -> window[t] != W_QUEUED endforall
==>
begin
  if staged_count < STAGE then
    window[s] := W_FILLING;
  else
    window[s] := W_DROPPING;
    dropped[s] := true;
    drops[drop_count] := s;
    drop_count := drop_count + 1;
  end;
end;

rule "window ends"
  window[s] = W_FILLING | window[s] = W_DROPPING
==>
begin
  if window[s] = W_FILLING then
    staged[staged_count] := s;
    staged_count := staged_count + 1;
  end;
  window[s] := W_NONE;
  result_flight[s] := true;
end;
endruleset;

rule "rst_dsp"
  resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  dsp_reset();
end;

------------------------------------------------------------------------
-- drain and done pointer on sdram_core_clk

rule "drain starts a row"
  staged_count > 0 & !writing
==>
var s: slot_t; old: owner_t;
begin
  s := staged[0];
  old := cell[s % RING].owner;
  if old != -1 & old != s then
    if record_of[old] = R_COMPLETE & old >= read_pointer then
      error "drain overwrote a complete trace the host had not freed";
    end;
  end;
  cell[s % RING].owner := s;
  cell[s % RING].whole := false;
  writing := true;
  if VARIANT = V_MARK_AT_START then
    mark(s);
  end;
end;

rule "drain closes the row"
  writing
==>
var s: slot_t;
begin
  s := staged[0];
  cell[s % RING].whole := true;
  writing := false;
  pop_staged();
  if VARIANT != V_MARK_AT_START then
    mark(s);
  end;
end;

-- A slot's first event counts; a later one (a release extended over it by a second rst_sys) is
-- expected and ignored.
rule "slot event arrives"
  event_count > 0
==>
var e: event_t;
begin
  e := events[0];
  pop_event();
  if e.regular then
    if e.slot <= last_regular then
      error "frames' slot events out of slot order";
    end;
    last_regular := e.slot;
  end;
  if VARIANT = V_NO_STALE_CHECK & e.slot < done_pointer then
    if !e.complete then marks[e.slot % BOARD] := true; end;
  elsif e.slot < done_pointer then
    -- slot already passed
  elsif !in_board(e.slot) then
    error "slot event beyond the scoreboard (lost, the done pointer would stop)";
  elsif taken[e.slot % BOARD] & VARIANT != V_EVERY_EVENT then
    -- second event of a slot
  else
    taken[e.slot % BOARD] := true;
    if !e.complete then
      marks[e.slot % BOARD] := true;
    end;
  end;
  advance();
end;

rule "staging drop arrives"
  drop_count > 0
==>
begin
  mark(drops[0]);
  pop_drop();
end;

-- A write being drained is cut and starts again from word 0 after the initialization. The
-- scoreboard has no reset.
rule "rst_sdram"
  resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  writing := false;
  if VARIANT = V_SDRAM_CLEARS then
    for i: 0..BOARD-1 do
      marks[i] := false;
      taken[i] := false;
    end;
  end;
end;

------------------------------------------------------------------------
-- host on ctl_clk: reads slots in [read pointer, done pointer) and frees them in order

ruleset s: slot_t do
rule "host reads a slot"
  s >= read_pointer & (s < done_pointer | VARIANT = V_READ_AT_DONE & s = done_pointer)
==>
begin
  if record_of[s] = R_COMPLETE
     & !(cell[s % RING].owner = s & cell[s % RING].whole) then
    error "host read a complete record's slot and got another trace";
  end;
end;
endruleset;

-- A freed slot's ghost state is forgotten, and a row whose trace the host has freed counts as
-- old contents, which keeps the state count down.
rule "host frees a slot"
  read_pointer < done_pointer
==>
begin
  record_of[read_pointer] := R_NONE;
  read_pointer := read_pointer + 1;
  for i: 0..RING-1 do
    if cell[i].owner != -1 & cell[i].owner < read_pointer then
      cell[i].owner := -1;
      cell[i].whole := false;
    end;
  end;
end;

procedure start_run();
begin
  write_pointer := 0;
  event_pointer := 0;
  release_next := 0;
  release_end := 0;
  for s: slot_t do
    seen[s] := false;
    dropped[s] := false;
    window[s] := W_NONE;
    result_flight[s] := false;
    record_of[s] := R_NONE;
  end;
  undefine staged;
  staged_count := 0;
  undefine events;
  event_count := 0;
  undefine drops;
  drop_count := 0;
  writing := false;
  done_pointer := 0;
  for i: 0..BOARD-1 do
    marks[i] := false;
    taken[i] := false;
  end;
  for i: 0..RING-1 do
    cell[i].owner := -1;
    cell[i].whole := false;
  end;
  read_pointer := 0;
  resets_used := 0;
  last_regular := -1;
end;

-- a finished run starts the next one, so no state is final
rule "next run"
  write_pointer = SLOTS & done_pointer = SLOTS & read_pointer = SLOTS
  & event_count = 0 & drop_count = 0 & staged_count = 0 & release_next = release_end
==>
begin
  start_run();
end;

startstate
begin
  start_run();
end;

invariant "read pointer never passes the done pointer, nor the done pointer the write pointer"
  read_pointer <= done_pointer & done_pointer <= write_pointer;

liveness "the done pointer always catches up with the write pointer"
  done_pointer = write_pointer & release_next = release_end;
