-- Bank writes, swap requests and the replayed register protocol, message by message

-- Every component steps on its own, so a crossing may take any time. The register
-- core reads shot control status as it is when used: while the register core relies
-- on that status it can only move towards fewer banks in use, so a stale copy would
-- refuse more, never less. Names starting with ghost_ are for the checks.

const
  VARIANT: 0;           -- 0 design, others are planted faults (see run.sh)

  OPS: 3;               -- host requests, each with a new sequence number
  NET_FAULTS: 1;        -- lost messages and early replays
  RESETS: 1;            -- sys or DSP reset pulses from the environment
  SHOTS: 2;             -- pending shots in shot control
  SEQ_MOD: 4;           -- sequence numbers modulo this (no wrap within OPS)

  -- variant numbers
  V_EARLY_SWAP: 1;      -- swap forwarded while a settings transfer is in flight
  V_NO_CACHE: 2;        -- every request executes, repeated or not
  V_STALE_ACK: 3;       -- sender counts a transfer done on acknowledge high
  V_CACHE_RESET: 4;     -- rst_ctl clears the replay cache
  V_WRITE_PENDING: 5;   -- bank write checked against the active bank only
  V_ANY_NEW_SEQ: 6;     -- any sequence number but the last one executes
  V_STATUS_RESET: 7;    -- status copy after rst_ctl trusted before a fresh sample
  V_SYS_DROPS_SWAP: 8;  -- rst_sys clears a pending swap

type
  bank_t: 0..1;
  side_t: 0..1;         -- 0 DSP copy, 1 sys copy
  id_t: 0..OPS;         -- request identity; 0 is the power-up content
  seq_t: 0..SEQ_MOD-1;
  kind_t: enum { WRITE, SWAP, RESET_CTL };
  answer_t: enum { ANSWER_OK, ANSWER_ERROR };

  request_t: record
    kind: kind_t;
    bank: bank_t;
    id: id_t;
    seq: seq_t;
  end;

  response_t: record
    seq: seq_t;
    answer: answer_t;
  end;

  sender_t: enum { IDLE, REQ, WAIT_LOW };

  transfer_t: record
    state: sender_t;
    bank: bank_t;
    id: id_t;
  end;

var
  -- host
  host_waiting: boolean;
  host_request: request_t;
  host_seq: seq_t;
  ops_used: 0..OPS;

  -- network, two slots each way, delivered in any order
  req_valid: array [0..1] of boolean;
  req_net: array [0..1] of request_t;
  resp_valid: array [0..1] of boolean;
  resp_net: array [0..1] of response_t;
  net_used: 0..NET_FAULTS;

  -- register core (ctl_clk)
  ctl_reset: boolean;
  ctl_reset_armed: boolean;
  rx_valid: boolean;
  rx: request_t;
  out_valid: boolean;
  out: response_t;
  cache_valid: boolean;
  cache_seq: seq_t;
  cache_answer: answer_t;
  send: array [side_t] of transfer_t;
  swap_outstanding: boolean;
  swap_target: bank_t;
  swap_state: sender_t;
  swap_forwarded: boolean;
  status_valid: boolean;

  -- receivers and copies
  ack: array [side_t] of boolean;
  copy: array [side_t] of array [bank_t] of id_t;
  dsp_reset: boolean;

  -- shot control (sys_clk)
  sys_reset: boolean;
  swap_ack: boolean;
  active: bank_t;
  pending: boolean;
  pending_target: bank_t;
  draining: boolean;
  old_bank: bank_t;
  shots: array [0..SHOTS-1] of bank_t;
  shot_count: 0..SHOTS;

  -- environment and ghost state
  resets_used: 0..RESETS;
  ctl_resets_used: boolean;
  ghost_setting: array [bank_t] of id_t;
  ghost_runs: array [id_t] of 0..2;

function in_use(b: bank_t): boolean;
begin
  if active = b then return true; end;
  if pending & pending_target = b then return true; end;
  for i: 0..SHOTS-1 do
    if i < shot_count then
      if shots[i] = b then return true; end;
    end;
  end;
  return false;
end;

-- shot control status as the register core sees it
function status_active(): bank_t;
begin
  if !status_valid & VARIANT = V_STATUS_RESET then return 0; end;
  return active;
end;

function status_pending(): boolean;
begin
  if !status_valid & VARIANT = V_STATUS_RESET then return false; end;
  return pending;
end;

function status_draining(): boolean;
begin
  if !status_valid & VARIANT = V_STATUS_RESET then return false; end;
  return draining;
end;

function bank_locked(b: bank_t): boolean;
begin
  if dsp_reset | sys_reset then return true; end;
  if !status_valid & VARIANT != V_STATUS_RESET then return true; end;
  if status_active() = b then return true; end;
  if VARIANT = V_WRITE_PENDING then return status_draining(); end;
  return swap_outstanding | status_pending() | status_draining();
end;

function senders_idle(): boolean;
begin
  return send[0].state = IDLE & send[1].state = IDLE;
end;

procedure ran(id: id_t);
begin
  assert ghost_runs[id] = 0 "request executed twice";
  ghost_runs[id] := ghost_runs[id] + 1;
end;

-- register core: one request, replayed or executed
procedure execute(r: request_t);
var
  answer: answer_t;
  fresh: boolean;
begin
  if VARIANT = V_NO_CACHE then
    fresh := true;
  elsif !cache_valid then
    fresh := true;
  elsif r.seq = cache_seq then
    fresh := false;
  elsif VARIANT = V_ANY_NEW_SEQ then
    fresh := true;
  else
    fresh := r.seq = (cache_seq + 1) % SEQ_MOD;
  end;

  -- repeated sequence number: saved response, no execution
  if cache_valid & r.seq = cache_seq & VARIANT != V_NO_CACHE then
    out_valid := true;
    out.seq := r.seq;
    out.answer := cache_answer;
    return;
  end;

  -- neither the last nor the next number: a late duplicate, refused
  if !fresh then
    out_valid := true;
    out.seq := r.seq;
    out.answer := ANSWER_ERROR;
    return;
  end;

  answer := ANSWER_OK;
  switch r.kind
  case WRITE:
    if bank_locked(r.bank) then
      answer := ANSWER_ERROR;
    else
      ran(r.id);
      ghost_setting[r.bank] := r.id;
      for s: side_t do
        send[s].state := REQ;
        send[s].bank := r.bank;
        send[s].id := r.id;
      end;
    end;
  case SWAP:
    if swap_outstanding | sys_reset | !status_valid | status_pending()
       | status_draining() | status_active() = r.bank then
      answer := ANSWER_ERROR;
    else
      ran(r.id);
      swap_outstanding := true;
      swap_target := r.bank;
      swap_forwarded := false;
    end;
  case RESET_CTL:
    ran(r.id);
    ctl_reset_armed := true;
  end;

  cache_valid := true;
  cache_seq := r.seq;
  cache_answer := answer;
  out_valid := true;
  out.seq := r.seq;
  out.answer := answer;
end;

-- host and network; a message slot is filled from the front and closed up
-- after a delivery, so slot order does not multiply states

procedure put_request(r: request_t);
begin
  if req_valid[0] then
    req_valid[1] := true;
    req_net[1] := r;
  else
    req_valid[0] := true;
    req_net[0] := r;
  end;
end;

procedure take_request(slot: 0..1);
begin
  if slot = 0 & req_valid[1] then
    req_net[0] := req_net[1];
  else
    req_valid[0] := req_valid[1] & slot = 1;
    if !req_valid[0] then undefine req_net[0]; end;
  end;
  req_valid[1] := false;
  undefine req_net[1];
end;

procedure take_response(slot: 0..1);
begin
  if slot = 0 & resp_valid[1] then
    resp_net[0] := resp_net[1];
  else
    resp_valid[0] := resp_valid[1] & slot = 1;
    if !resp_valid[0] then undefine resp_net[0]; end;
  end;
  resp_valid[1] := false;
  undefine resp_net[1];
end;

function quiet(): boolean;
begin
  return !req_valid[0] & !rx_valid & !out_valid & !resp_valid[0] & !ctl_reset_armed;
end;

ruleset kind: kind_t; b: bank_t do
rule "host sends a new request"
  !host_waiting & ops_used < OPS & !req_valid[1]
  & (kind != RESET_CTL | (b = 0 & !ctl_resets_used))
==>
begin
  ops_used := ops_used + 1;
  host_seq := (host_seq + 1) % SEQ_MOD;
  host_request.kind := kind;
  host_request.bank := b;
  host_request.id := ops_used;
  host_request.seq := host_seq;
  if kind = RESET_CTL then ctl_resets_used := true; end;
  host_waiting := true;
  put_request(host_request);
end;
endruleset;

rule "host times out and replays"
  host_waiting & quiet()
==>
begin
  put_request(host_request);
end;

rule "host replays early"
  host_waiting & !req_valid[1] & net_used < NET_FAULTS
==>
begin
  net_used := net_used + 1;
  put_request(host_request);
end;

ruleset slot: 0..1 do
rule "host takes a response"
  resp_valid[slot]
==>
begin
  -- a response to an earlier number is dropped by the host
  if host_waiting & resp_net[slot].seq = host_request.seq then
    host_waiting := false;
    undefine host_request;
  end;
  take_response(slot);
end;

rule "network loses a request"
  req_valid[slot] & net_used < NET_FAULTS
==>
begin
  net_used := net_used + 1;
  take_request(slot);
end;

rule "network loses a response"
  resp_valid[slot] & net_used < NET_FAULTS
==>
begin
  net_used := net_used + 1;
  take_response(slot);
end;

rule "register core receives a request"
  req_valid[slot] & !rx_valid
==>
begin
  -- no port accepts a request while the ctl domain is in reset
  if !ctl_reset then
    rx_valid := true;
    rx := req_net[slot];
  end;
  take_request(slot);
end;
endruleset;

rule "register core sends its response"
  out_valid & !resp_valid[1]
==>
begin
  if resp_valid[0] then
    resp_valid[1] := true;
    resp_net[1] := out;
  else
    resp_valid[0] := true;
    resp_net[0] := out;
  end;
  out_valid := false;
  undefine out;
end;

-- register core

-- writes are posted, so a request may execute while an earlier transfer is still
-- in flight; a write waits for the senders, and a ctl reset waits for every
-- transfer and swap forward so that none is cut in half
rule "register core executes a request"
  rx_valid & !ctl_reset & !out_valid & !ctl_reset_armed
  & (rx.kind = SWAP | senders_idle())
  & (rx.kind != RESET_CTL | !swap_outstanding | swap_forwarded)
==>
begin
  execute(rx);
  rx_valid := false;
  undefine rx;
end;

rule "ctl reset pulse starts"
  ctl_reset_armed
==>
begin
  ctl_reset_armed := false;
  ctl_reset := true;
  rx_valid := false;
  undefine rx;
  out_valid := false;
  undefine out;
  for s: side_t do
    send[s].state := IDLE;
    undefine send[s].bank;
    undefine send[s].id;
  end;
  swap_outstanding := false;
  undefine swap_target;
  swap_state := IDLE;
  swap_forwarded := false;
  status_valid := false;
  if VARIANT = V_CACHE_RESET then
    cache_valid := false;
    undefine cache_seq;
    undefine cache_answer;
  end;
end;

rule "ctl reset pulse ends"
  ctl_reset
==>
begin
  ctl_reset := false;
end;

rule "register core samples shot control status"
  !ctl_reset & !status_valid
==>
begin
  status_valid := true;
end;

rule "register core forwards the swap"
  !ctl_reset & swap_outstanding & !swap_forwarded & swap_state = IDLE & !swap_ack
  & (senders_idle() | VARIANT = V_EARLY_SWAP)
==>
begin
  swap_state := REQ;
end;

rule "register core sees the swap acknowledge"
  !ctl_reset & swap_state = REQ & swap_ack
==>
begin
  swap_state := WAIT_LOW;
end;

rule "register core sees the swap acknowledge drop"
  !ctl_reset & swap_state = WAIT_LOW & !swap_ack
==>
begin
  swap_state := IDLE;
  swap_forwarded := true;
end;

rule "register core sees the swap complete"
  !ctl_reset & swap_outstanding & swap_forwarded & status_valid
  & active = swap_target & !pending & !draining
==>
begin
  swap_outstanding := false;
  swap_forwarded := false;
  undefine swap_target;
end;

-- settings handshakes, one per side

ruleset s: side_t do
rule "sender sees acknowledge"
  !ctl_reset & send[s].state = REQ & ack[s]
==>
begin
  if VARIANT = V_STALE_ACK then
    send[s].state := IDLE;
    undefine send[s].bank;
    undefine send[s].id;
  else
    send[s].state := WAIT_LOW;
  end;
end;

rule "sender sees acknowledge drop"
  !ctl_reset & send[s].state = WAIT_LOW & !ack[s]
==>
begin
  send[s].state := IDLE;
  undefine send[s].bank;
  undefine send[s].id;
end;

rule "receiver writes its copy"
  send[s].state = REQ & !ack[s]
  & ((s = 0 & !dsp_reset) | (s = 1 & !sys_reset))
==>
begin
  assert !in_use(send[s].bank) "settings write landed in a bank in use";
  copy[s][send[s].bank] := send[s].id;
  ack[s] := true;
end;

rule "receiver drops acknowledge"
  send[s].state != REQ & ack[s]
  & ((s = 0 & !dsp_reset) | (s = 1 & !sys_reset))
==>
begin
  ack[s] := false;
end;
endruleset;

-- shot control

rule "shot control latches the swap request"
  !sys_reset & swap_state = REQ & !swap_ack
==>
begin
  -- after rst_sys the register core may still be asserting a request that was
  -- already taken; one naming the active or pending bank is acknowledged only
  if swap_target = active | (pending & pending_target = swap_target) then
    swap_ack := true;
    return;
  end;
  if pending | draining then
    error "swap request while a swap is still open";
  end;
  pending := true;
  pending_target := swap_target;
  swap_ack := true;
end;

rule "shot control drops the swap acknowledge"
  !sys_reset & swap_state != REQ & swap_ack
==>
begin
  swap_ack := false;
end;

ruleset apply: boolean do
rule "trigger"
  !sys_reset & shot_count < SHOTS & (apply -> pending)
==>
begin
  -- the answer-time rule decides whether a pending swap is applied here
  if apply then
    assert !draining "swap applied while the old bank drains";
    for s: side_t do
      assert copy[s][pending_target] = ghost_setting[pending_target]
        "swap overtook a settings transfer";
    end;
    old_bank := active;
    active := pending_target;
    pending := false;
    undefine pending_target;
    draining := true;
  end;
  shots[shot_count] := active;
  shot_count := shot_count + 1;
end;
endruleset;

rule "answer"
  !sys_reset & shot_count > 0
==>
begin
  for i: 0..SHOTS-2 do
    if i + 1 < shot_count then shots[i] := shots[i+1]; end;
  end;
  undefine shots[shot_count-1];
  shot_count := shot_count - 1;
end;

rule "old bank drained"
  !sys_reset & draining & !in_use(old_bank)
==>
begin
  draining := false;
  undefine old_bank;
end;

-- resets of one domain alone; bank copies, the active bank and the
-- pending swap have no reset

rule "sys reset pulse starts"
  !sys_reset & resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  sys_reset := true;
  undefine shots;
  shot_count := 0;
  ack[1] := false;
  swap_ack := false;
  if VARIANT = V_SYS_DROPS_SWAP then
    pending := false;
    undefine pending_target;
  end;
end;

rule "sys reset pulse ends"
  sys_reset
==>
begin
  sys_reset := false;
end;

rule "DSP reset pulse starts"
  !dsp_reset & resets_used < RESETS
==>
begin
  resets_used := resets_used + 1;
  dsp_reset := true;
  ack[0] := false;
end;

rule "DSP reset pulse ends"
  dsp_reset
==>
begin
  dsp_reset := false;
end;

startstate
begin
  host_waiting := false;
  undefine host_request;
  host_seq := SEQ_MOD - 1;
  ops_used := 0;

  for slot: 0..1 do
    req_valid[slot] := false;
    resp_valid[slot] := false;
  end;
  undefine req_net;
  undefine resp_net;
  net_used := 0;

  ctl_reset := false;
  ctl_reset_armed := false;
  rx_valid := false;
  undefine rx;
  out_valid := false;
  undefine out;
  cache_valid := false;
  undefine cache_seq;
  undefine cache_answer;
  for s: side_t do
    send[s].state := IDLE;
    undefine send[s].bank;
    undefine send[s].id;
  end;
  swap_outstanding := false;
  undefine swap_target;
  swap_state := IDLE;
  swap_forwarded := false;
  status_valid := false;

  for s: side_t do
    ack[s] := false;
    for b: bank_t do
      copy[s][b] := 0;
    end;
  end;
  for b: bank_t do
    ghost_setting[b] := 0;
  end;
  dsp_reset := false;

  sys_reset := false;
  swap_ack := false;
  active := 0;
  pending := false;
  undefine pending_target;
  draining := false;
  undefine old_bank;
  undefine shots;
  shot_count := 0;

  resets_used := 0;
  ctl_resets_used := false;
  for id: id_t do
    ghost_runs[id] := 0;
  end;
end;

invariant "active bank holds every executed write"
  forall s: side_t do copy[s][active] = ghost_setting[active] end;

liveness "host done and every swap closed"
  ops_used = OPS & !host_waiting & !rx_valid & !out_valid & !swap_outstanding
  & !pending & !draining & senders_idle();
