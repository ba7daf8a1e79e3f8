-- Shot protocol between shot control (sys_clk) and the DSP shot sequencer (dsp_clk)

const
  VARIANT: 0;           -- 0 design, others are planted faults (see run.sh)

  EDGES: 5;             -- trigger edges the environment may produce
  FAULTS: 2;            -- stalls (a long one is a loss), DSP and sys resets
  PEND_DEPTH: 3;        -- pending-shot table (32 in the design)
  QUEUE_DEPTH: 2;       -- DSP trigger queue (8 in the design)
  TABLE_DEPTH: 2;       -- DSP shot table
  SHOT_MOD: 4;          -- shot numbers are counted modulo this
  LOSS_SLOTS: 2;        -- 64 ns without progress declares loss

  LAT0: 2;              -- ANSWER_LATENCY of bank 0 in slots (no slack)
  LAT1: 4;              -- ANSWER_LATENCY of bank 1 in slots (one slot of slack)
  WIN0: 0;              -- slots from pairing to result, bank 0
  WIN1: 1;              -- slots from pairing to result, bank 1
  LAT_MAX: 4;

  -- variant numbers
  V_NO_SHOT_CHECK: 1;   -- shot control takes any result for the head
  V_WIDE_PAIRING: 2;    -- 16-cycle pairing window, held descriptor, no DSP discard
  V_NO_SWAP_RULE: 3;    -- pending swap applied at any trigger
  V_HEAD_ONLY: 4;       -- results matched against the head entry only
  V_NO_STALL_FORCE: 5;  -- stall does not force pending shots invalid
  V_SYS_RESET_ALONE: 6; -- rst_sys leaves the DSP sequencer running

type
  shot_t: 0..SHOT_MOD-1;
  edge_t: 0..EDGES-1;
  bank_t: 0..1;
  remain_t: 0..LAT_MAX;
  age_t: 0..5;

  pending_t: record
    shot: shot_t;
    remain: remain_t;
    bank: bank_t;
    forced: boolean;
    result_ok: boolean;
    result_valid: boolean;
    result_edge: edge_t;
    result_clean: boolean;
    edge: edge_t;
    disturbed: boolean;
  end;

  trigger_t: record
    edge: edge_t;
    age: age_t;
    clean: boolean;
  end;

  descriptor_t: record
    shot: shot_t;
    bank: bank_t;
    edge: edge_t;
  end;

  shot_entry_t: record
    shot: shot_t;
    bank: bank_t;
    left: 0..1;
    edge: edge_t;
    clean: boolean;
  end;

  result_t: record
    shot: shot_t;
    valid: boolean;
    edge: edge_t;
    clean: boolean;
  end;

var
  -- shot control
  pend: array [0..PEND_DEPTH-1] of pending_t;
  pend_count: 0..PEND_DEPTH;
  next_shot: shot_t;
  active_bank: bank_t;
  swap_pending: boolean;
  swap_target: bank_t;
  desc: descriptor_t;
  desc_toggle: boolean;
  result_seen: boolean;
  result_ignore: 0..1;

  -- clock monitor and DSP reset
  pause_count: 0..LOSS_SLOTS;
  lost: boolean;
  control_reset: boolean;
  sys_reset: boolean;

  -- DSP shot sequencer
  queue: array [0..QUEUE_DEPTH-1] of trigger_t;
  queue_count: 0..QUEUE_DEPTH;
  hold_valid: boolean;
  hold: descriptor_t;
  hold_age: 0..1;
  table: array [0..TABLE_DEPTH-1] of shot_entry_t;
  table_count: 0..TABLE_DEPTH;
  desc_seen: boolean;
  result: result_t;
  result_toggle: boolean;

  -- environment and ghost state
  edges_used: 0..EDGES;
  faults_used: 0..FAULTS;
  edge_last_slot: boolean;
  accepted: 0..EDGES;
  answered: 0..EDGES;
  dropped: 0..EDGES;
  last_answered: -1..EDGES-1;

function lat(b: bank_t): remain_t;
begin
  if b = 0 then return LAT0; else return LAT1; end;
end;

function win(b: bank_t): remain_t;
begin
  if b = 0 then return WIN0; else return WIN1; end;
end;

function dsp_in_reset(): boolean;
begin
  return lost | control_reset | (sys_reset & VARIANT != V_SYS_RESET_ALONE);
end;

function pair_window(): age_t;
begin
  if VARIANT = V_WIDE_PAIRING then return 4; else return 1; end;
end;

-- table helpers

procedure pop_pending();
begin
  for i: 0..PEND_DEPTH-2 do
    if i + 1 < pend_count then pend[i] := pend[i+1]; end;
  end;
  undefine pend[pend_count-1];
  pend_count := pend_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; end;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure pop_table();
begin
  for i: 0..TABLE_DEPTH-2 do
    if i + 1 < table_count then table[i] := table[i+1]; end;
  end;
  undefine table[table_count-1];
  table_count := table_count - 1;
end;

procedure force_all_invalid();
begin
  for i: 0..PEND_DEPTH-1 do
    if i < pend_count then
      pend[i].forced := true;
      pend[i].disturbed := true;
    end;
  end;
end;

-- rst_dsp clears the sequencer and the crossing flops on its side; the result
-- toggle going back to 0 looks like a new result to shot control
procedure assert_dsp_reset();
begin
  undefine queue;
  queue_count := 0;
  undefine table;
  table_count := 0;
  hold_valid := false;
  undefine hold;
  undefine hold_age;
  desc_seen := false;
  result_toggle := false;
  force_all_invalid();
end;

-- shot control: result from the DSP
procedure take_result();
var
  index: 0..PEND_DEPTH;
begin
  if dsp_in_reset() | result_ignore > 0 then
    return;
  end;

  index := PEND_DEPTH;
  for i: 0..PEND_DEPTH-1 do
    if i < pend_count & index = PEND_DEPTH then
      if VARIANT = V_NO_SHOT_CHECK then
        index := 0;
      elsif pend[i].shot = result.shot & (i = 0 | VARIANT != V_HEAD_ONLY) then
        index := i;
      end;
    end;
  end;

  -- late or stale result, dropped and counted
  if index = PEND_DEPTH then
    return;
  end;

  assert !pend[index].result_ok "second result for one shot";
  pend[index].result_ok := true;
  pend[index].result_valid := result.valid;
  pend[index].result_edge := result.edge;
  pend[index].result_clean := result.clean;
end;

-- shot control: frame at the answer time
procedure send_due_frame();
var
  valid: boolean;
begin
  for i: 1..PEND_DEPTH-1 do
    if i < pend_count then
      assert pend[i].remain > 0 "answer time reached by a shot behind the head";
    end;
  end;

  if pend_count > 0 then
    if pend[0].remain = 0 then
      valid := pend[0].result_ok & !pend[0].forced;
      if valid then
        valid := pend[0].result_valid;
      end;

      if valid then
        assert pend[0].result_edge = pend[0].edge "valid frame carries the state of another trigger";
        assert pend[0].result_clean "valid frame carries a state from a broken window";
      else
        assert pend[0].disturbed | (pend[0].result_ok & !pend[0].result_valid)
          "undisturbed shot answered invalid";
      end;

      assert last_answered < pend[0].edge "frames out of trigger order";
      last_answered := pend[0].edge;
      answered := answered + 1;
      pop_pending();
    end;
  end;
end;

-- shot control: accepted trigger
procedure accept_trigger(e: edge_t; disturbed: boolean);
var
  ok: boolean;
begin
  -- table full: discarded like an overrun
  if pend_count = PEND_DEPTH then
    return;
  end;

  if swap_pending then
    ok := pend_count = 0 | VARIANT = V_NO_SWAP_RULE;
    if !ok then
      ok := lat(swap_target) >= pend[pend_count-1].remain + 1;
    end;
    if ok then
      active_bank := swap_target;
      swap_pending := false;
      undefine swap_target;
    end;
  end;

  pend[pend_count].shot := next_shot;
  pend[pend_count].remain := lat(active_bank);
  pend[pend_count].bank := active_bank;
  pend[pend_count].forced := dsp_in_reset() | pause_count > 0;
  pend[pend_count].result_ok := false;
  pend[pend_count].edge := e;
  pend[pend_count].disturbed := disturbed | dsp_in_reset() | pause_count > 0;
  pend_count := pend_count + 1;
  accepted := accepted + 1;

  desc.shot := next_shot;
  desc.bank := active_bank;
  desc.edge := e;
  desc_toggle := !desc_toggle;
  next_shot := (next_shot + 1) % SHOT_MOD;
end;

-- DSP: captured trigger
procedure capture(e: edge_t);
begin
  if queue_count = QUEUE_DEPTH then
    if VARIANT = V_WIDE_PAIRING then return; end;
    error "trigger queue overflow";
  end;
  queue[queue_count].edge := e;
  queue[queue_count].age := 0;
  queue[queue_count].clean := true;
  queue_count := queue_count + 1;
end;

-- DSP: descriptor paired with the head trigger
procedure pair(d: descriptor_t);
begin
  -- spacing rule: a span that starts while the previous window is still open
  -- runs no window and sends no result
  if table_count > 0 then
    for i: 0..PEND_DEPTH-1 do
      if i < pend_count then
        if pend[i].edge = d.edge then pend[i].disturbed := true; end;
      end;
    end;
    pop_queue();
    return;
  end;

  assert table_count < TABLE_DEPTH "DSP shot table overflow";
  table[table_count].shot := d.shot;
  table[table_count].bank := d.bank;
  table[table_count].left := win(d.bank);
  table[table_count].edge := queue[0].edge;
  table[table_count].clean := queue[0].clean;
  table_count := table_count + 1;
  pop_queue();
end;

-- DSP: one slot of the sequencer
procedure dsp_slot(kind: 0..4; got: boolean; d: descriptor_t);
begin
  -- ages and unpaired triggers
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].age < 5 then queue[i].age := queue[i].age + 1; end;
    end;
  end;
  while queue_count > 0 & queue[0].age > pair_window() do
    pop_queue();
  end;
  if hold_valid then
    hold_age := 1;
  end;

  -- windows in progress
  for i: 0..TABLE_DEPTH-1 do
    if i < table_count then
      if table[i].left > 0 then table[i].left := table[i].left - 1; end;
    end;
  end;

  -- trigger capture; the design discards an edge closer than 8 samples to
  -- the previous accepted edge, as shot control does
  if kind = 1 | kind = 4 then
    capture(edges_used);
  elsif kind = 2 then
    capture(edges_used);
    if VARIANT = V_WIDE_PAIRING then capture(edges_used + 1); end;
  elsif kind = 3 then
    if VARIANT = V_WIDE_PAIRING then capture(edges_used); end;
  end;

  -- pairing
  if VARIANT = V_WIDE_PAIRING then
    if got then
      if queue_count > 0 then
        pair(d);
      else
        hold_valid := true;
        hold := d;
        hold_age := 0;
      end;
    elsif hold_valid then
      if queue_count > 0 then
        pair(hold);
        hold_valid := false;
        undefine hold;
        undefine hold_age;
      elsif hold_age = 1 then
        hold_valid := false;
        undefine hold;
        undefine hold_age;
      end;
    end;
  else
    -- a descriptor pairs only with the trigger captured in the slot it was sent
    if got then
      if queue_count > 0 then
        if queue[0].age = 1 then
          pair(d);
        end;
      end;
    end;
  end;

  -- one result per slot, in shot order
  if table_count > 0 then
    if table[0].left = 0 then
      result.shot := table[0].shot;
      result.valid := true;
      result.edge := table[0].edge;
      result.clean := table[0].clean;
      result_toggle := !result_toggle;
      pop_table();
    end;
  end;
end;

-- One step is a slot of 4 sys cycles (the trigger spacing and one frame). The
-- clocks are locked, so a running dsp_clk moves one slot too, and each toggle
-- crossing delivers at the start of the next slot. Fields named edge, clean and
-- disturbed are ghost state for the checks.
-- kind: 0 no edge, 1 one edge, 2 two edges within 4 cycles,
--       3 edge near the 4-cycle limit that shot control accepts and the DSP
--         discards, 4 the reverse of 3
-- event: 0 none, 1 swap request, 2 DSP reset pulse starts, 3 DSP reset released,
--        4 sys reset pulse starts, 5 sys reset released
ruleset kind: 0..4; pause: boolean; event: 0..5 do
rule "slot"
  (kind = 0 | (kind = 2 & edges_used + 2 <= EDGES)
   | ((kind = 1 | ((kind = 3 | kind = 4) & edge_last_slot)) & edges_used + 1 <= EDGES))
  & (!pause | pause_count > 0 | lost | faults_used < FAULTS)
  & (event != 1 | !swap_pending)
  & ((event != 2 & event != 4) | (faults_used < FAULTS & !(pause & pause_count = 0 & !lost)))
  & (event != 2 | !control_reset)
  & (event != 3 | control_reset | (lost & !pause))
  & (event != 4 | !sys_reset)
  & (event != 5 | sys_reset)
==>
var
  dsp_runs: boolean;
  got: boolean;
  d: descriptor_t;
begin
  dsp_runs := !pause & !dsp_in_reset();

  if pause & pause_count = 0 & !lost then
    faults_used := faults_used + 1;
  end;

  -- crossing into the DSP
  got := false;
  undefine d;
  if dsp_runs & desc_toggle != desc_seen then
    desc_seen := desc_toggle;
    got := true;
    d := desc;
  end;

  if !sys_reset then
    -- answer countdown
    for i: 0..PEND_DEPTH-1 do
      if i < pend_count then
        if pend[i].remain > 0 then pend[i].remain := pend[i].remain - 1; end;
      end;
    end;

    -- crossing into shot control
    if result_toggle != result_seen then
      result_seen := result_toggle;
      take_result();
    end;

    send_due_frame();

    -- clock monitor
    if pause then
      if pause_count < LOSS_SLOTS then
        pause_count := pause_count + 1;
      end;
      if VARIANT != V_NO_STALL_FORCE then
        force_all_invalid();
      end;
      for i: 0..PEND_DEPTH-1 do
        if i < pend_count then pend[i].disturbed := true; end;
      end;
      if pause_count = LOSS_SLOTS & !lost then
        lost := true;
        assert_dsp_reset();
      end;
    else
      pause_count := 0;
    end;

    -- shot control trigger
    if kind = 1 | kind = 2 then
      accept_trigger(edges_used, false);
    elsif kind = 3 then
      accept_trigger(edges_used, true);
    end;
  end;

  -- DSP side, or its frozen state
  if dsp_runs then
    dsp_slot(kind, got, d);
  else
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then queue[i].clean := false; end;
    end;
    for i: 0..TABLE_DEPTH-1 do
      if i < table_count then table[i].clean := false; end;
    end;
  end;

  if kind = 2 then
    edges_used := edges_used + 2;
  elsif kind != 0 then
    edges_used := edges_used + 1;
  end;
  edge_last_slot := kind != 0;

  if result_ignore > 0 then
    result_ignore := result_ignore - 1;
  end;

  -- host and reset events
  if event = 1 then
    swap_pending := true;
    swap_target := 1 - active_bank;
  elsif event = 2 then
    faults_used := faults_used + 1;
    if !dsp_in_reset() then
      control_reset := true;
      assert_dsp_reset();
    else
      control_reset := true;
    end;
  elsif event = 3 then
    if control_reset then
      control_reset := false;
    end;
    if lost & !pause then
      lost := false;
    end;
    if !dsp_in_reset() then
      result_ignore := 1;
    end;
  elsif event = 4 then
    -- frames of pending shots are never sent
    faults_used := faults_used + 1;
    dropped := dropped + pend_count;
    undefine pend;
    pend_count := 0;
    next_shot := 0;
    desc.shot := 0;
    desc.bank := 0;
    desc_toggle := false;
    result_seen := false;
    result_ignore := 0;
    pause_count := 0;
    lost := false;
    if !dsp_in_reset() then
      sys_reset := true;
      if dsp_in_reset() then assert_dsp_reset(); end;
    else
      sys_reset := true;
    end;
  elsif event = 5 then
    sys_reset := false;
    if !dsp_in_reset() then
      result_ignore := 1;
    end;
  end;
end;
endruleset;

startstate
begin
  undefine pend;
  pend_count := 0;
  next_shot := 0;
  active_bank := 0;
  swap_pending := false;
  undefine swap_target;
  desc.shot := 0;
  desc.bank := 0;
  desc.edge := 0;
  desc_toggle := false;
  result_seen := false;
  result_ignore := 0;

  pause_count := 0;
  lost := false;
  control_reset := false;
  sys_reset := false;

  undefine queue;
  queue_count := 0;
  hold_valid := false;
  undefine hold;
  undefine hold_age;
  undefine table;
  table_count := 0;
  desc_seen := false;
  result.shot := 0;
  result.valid := false;
  result.edge := 0;
  result.clean := false;
  result_toggle := false;

  edges_used := 0;
  faults_used := 0;
  edge_last_slot := false;
  accepted := 0;
  answered := 0;
  dropped := 0;
  last_answered := -1;
end;

invariant "every accepted trigger is answered once"
  answered + dropped + pend_count = accepted;

invariant "pending answer times rise along the table"
  forall i: 0..PEND_DEPTH-2 do
    i + 1 < pend_count -> pend[i].remain < pend[i+1].remain
  end;

liveness "all triggers answered"
  edges_used = EDGES & pend_count = 0;
