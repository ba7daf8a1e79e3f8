# Murphi models of the shot, bank-swap and trace slot protocols

Three protocols carry most of the ordering risk in the image, so we model-check them
with rumur. `shot_protocol.m` covers the path from a
trigger to its link frame: shot control on `sys_clk`, the DSP shot sequencer on
`dsp_clk`, descriptors and results crossing between them, and what ADC clock
stalls, clock loss and resets do to shots in flight. `bank_swap.m` covers the
register side: host writes to a bank, swap requests, the settings transfers to the
DSP and sys copies, the replay cache of the Ethernet register protocol and resets
of one domain alone. `slot_ring.m` covers the trace slot ring across four clocks,
and `done_scoreboard.m` the done pointer's two-stage scoreboard cycle by cycle,
because that pipeline reads the pointer and writes its marks a cycle later.

`make model` calls `run.sh`, which generates each verifier with rumur, compiles it
with `cc -O2 -mcx16 -pthread`, runs it with a five-minute limit and prints one line
per model. It exits non-zero if a model finds an error, fails to build, times out,
or if rumur or the compiler is missing. Outputs go to `build/murphi/`.

```
formal/murphi/run.sh            # every model, each must pass
formal/murphi/run.sh --mutants  # planted faults, each must be caught
formal/murphi/run.sh --all      # both
```

`MURPHI_THREADS` (default 4) and `MURPHI_TIMEOUT` (default 300 s) can be set in the
environment.

## Shot protocol model

One rule step is a slot of 4 `sys_clk` cycles, which is the minimum spacing of
accepted triggers and the length of one link frame. Since both clocks are locked,
a running `dsp_clk` also advances one slot per step, and a toggle crossing delivers
its bundle at the start of the next slot. In each slot the environment chooses a
trigger pattern (none, one edge, two edges within 4 cycles, or an edge near the
spacing limit that only one side accepts), whether the ADC clock pauses, and one
event (swap request, DSP reset pulse start or end, sys reset pulse start or end).

Shot control keeps the pending-shot table with a countdown to each answer time. The
frame goes out in the slot where the countdown reaches zero, with the stored state
if a valid result for that shot arrived in time and the shot was not forced invalid.
The DSP side keeps the trigger queue, pairs descriptors with triggers, runs windows
and returns results in shot order.

Every trigger edge has a ghost identity that travels with the samples, so the
checks can see which trigger a state was computed from. The checks are:

| Check | Kind |
|---|---|
| a valid frame carries the state computed from its own trigger | assertion at the frame |
| a valid frame never uses a window broken by a stall or reset | assertion at the frame |
| an undisturbed shot is answered valid (no lost result) | assertion at the frame |
| frames leave in trigger order, one per slot, each at its answer time | assertions and an invariant |
| every accepted trigger is answered once (or dropped by `rst_sys`) | invariant |
| no unexpected message (second result for a shot, queue overflow) | assertions |
| from every state, all triggers can be answered | liveness |

Sizes: 5 trigger edges (shot numbers modulo 4 wrap once), 2 faults (stall, loss,
DSP reset or sys reset, in any combination), pending table of 3, trigger queue of
2, bank 0 with an answer latency of 2 slots and no slack, bank 1 with 4 slots and one
slot of slack.

## Bank swap and replay model

Here every component steps on its own, so any crossing may take any time. The host
sends requests with sequence numbers, one at a time, and replays after a timeout.
The network may lose a request or response, and an early replay leaves a late
duplicate in flight. The register core executes or replays each request, starts
posted settings transfers (one four-phase handshake per side), forwards swap
requests to shot control and pulses its own reset on a `RESET_CONTROL` write. Shot
control applies a pending swap at a trigger (the answer-time rule is abstracted to
a free choice, since the shot model checks it), keeps up to two pending shots, and
finishes the drain when no pending shot uses the old bank. Each bank holds one
abstract setting, the identity of the last write to land.

| Check | Kind |
|---|---|
| no settings write lands in the active bank, the pending target or a bank a pending shot uses | assertion at the landing |
| no request executes twice | assertion at execution |
| a swap is applied only when both copies hold every executed write to that bank | assertion at the trigger |
| the active bank always holds every executed write | invariant |
| a swap request never reaches shot control while a swap is open | error statement |
| from every state, the host can finish and every swap can close | liveness |

Sizes: 3 host requests of any kind and bank (`RESET_CONTROL` for ctl at most once),
1 network fault, 1 sys or DSP reset, 2 pending shots, sequence numbers modulo 4.

## Slot ring model

Shot control, the DSP side with the staging, the drain with the done pointer, and
the host each step on their own, so every crossing may take any time. Shot control
assigns slots at traced triggers, sends a slot event with each traced frame and
releases the slots left pending by a `rst_sys` with complete = 0, extending a
running release at a second reset exactly as the RTL does. The DSP runs one window
at a time in shot order, claims a staging buffer or drops the trace (the drop
reaches shot control before the result, as the crossings guarantee), commits the
buffer and returns the result. The drain writes staged buffers in order, each in
two steps so that a read can fall in between. Slot events and drops cross in
order into a scoreboard of `BOARD` entries indexed by slot modulo `BOARD`. The host
reads any slot in `[read pointer, done pointer)` and frees slots in order. Resets of
sys (which also resets the DSP side), dsp and sdram come at any point. Each SDRAM
row remembers the slot whose trace it holds and whether that write has finished,
and each slot remembers what its feature record told the host.

| Check | Kind |
|---|---|
| a slot whose record says complete is done only once its trace is written | assertion at the done pointer |
| the host never reads another trace in a slot whose record says complete | assertion at a host read |
| the drain never overwrites a complete trace the host has not freed | assertion at the drain |
| no mark or slot event falls beyond the scoreboard | error statement |
| frames' slot events arrive in slot order, and read, done and write pointers keep their order | assertion and invariants |
| the done pointer can always catch up with the write pointer | liveness and deadlock |

Sizes: 4 traced shots, a ring of 3 slots, a scoreboard of 2 entries, 1 staging
buffer, 2 slot events and 1 drop in flight, 2 resets of any domain. Slot numbers
are identities (the ring is not wrapped by a late write), the done pointer passes
every marked slot at once, and shot control reads the read and done pointers
directly, since its late copies only hold a slot back longer.

## Done scoreboard model

One rule step is one `sdram_core_clk` cycle of `trace_sdram`. A mark source (the
drain and the staging drops, which take the same path) may present a mark in any
cycle, and the slot events, with either complete bit, at least 3 cycles apart, the
spacing that shot control keeps. Each names any assigned slot or a slot up to `AGE`
behind the done pointer. Stage 1 registers both range results and the index, stage 2
picks the one that matches the pointer's step and, for an event, looks up the taken
bit, and the table update gives the clear priority over a set of the same entry, as
in the RTL. Ghost state records which slots ahead of the pointer are done and which
have had an event.

| Check | Kind |
|---|---|
| the done pointer never passes a slot that is not done | assertion |
| a late mark never sets the entry of a later slot | assertion and invariant |
| a mark of a slot ahead of the pointer, or its first event, is never lost | assertion |
| only a slot's first event counts | assertions and invariant |

Sizes: slot numbers modulo 8, 4 entries, late marks up to 2 behind, at most 4 slots
assigned ahead of the pointer (shot control's bound). A late mark must be younger
than the slot modulus less the scoreboard, which in the design is 2^15 - 32 slots.

## Results

Measured with 4 threads on the project machine (shared with other runs, so times vary), rumur v2025.02.02. Compiling each verifier takes another 5 to 10 s.

| Model | Size | States | Time | Verdict |
|---|---|---|---|---|
| shot protocol | 5 edges, 2 faults (default) | 249,387 | 11 to 19 s | no error |
| shot protocol | 5 edges, 3 faults | 693,691 | 59 s | no error |
| shot protocol | 6 edges, 2 faults | 687,136 | 29 s | no error |
| bank swap | 3 requests, 1 network fault, 1 reset (default) | 1,058,216 | 21 to 30 s | no error |
| bank swap | 4 requests | 5,705,506 | 139 s | no error |
| bank swap | 2 network faults | 5,144,888 | 121 s | no error |
| bank swap | 2 resets | 1,972,906 | 58 s | no error |
| slot ring | 4 shots, ring 3, scoreboard 2, 2 resets (default) | 4,870,501 | 70 to 141 s | no error |
| done scoreboard | slots modulo 8, 4 entries (default) | 315,472 | 25 to 31 s | no error |

The larger sizes are not in `run.sh` because two of them come close to the
five-minute limit on a loaded machine.
`run.sh --all` took 6 minutes for the four models and their 29 planted faults
(4 threads for the models, one for each fault).

Every planted fault is caught at the default size (`run.sh --mutants`, one thread,
so the first error found is repeatable):

| Mutant | Fault | Caught by |
|---|---|---|
| shot_no_shot_check | result taken for the head without comparing shot numbers | second result for one shot |
| shot_wide_pairing | pairing window of 16 cycles with a held descriptor, no DSP discard | undisturbed shot answered invalid |
| shot_no_swap_rule | pending swap applied at any trigger | answer times out of order |
| shot_head_only | result matched against the head entry only | undisturbed shot answered invalid |
| shot_no_stall_force | a stall does not force pending shots invalid | valid frame from a broken window |
| shot_sys_reset_alone | `rst_sys` leaves the DSP sequencer running | second result for one shot |
| bank_swap_early_swap | swap forwarded while a transfer is in flight | write landed in a bank in use |
| bank_swap_no_cache | every request executes | request executed twice |
| bank_swap_stale_ack | sender counts a transfer done on acknowledge high | swap overtook a settings transfer |
| bank_swap_cache_reset | `rst_ctl` clears the replay cache | request executed twice |
| bank_swap_write_pending | bank write checked against the active bank only | write landed in a bank in use |
| bank_swap_any_new_seq | every number but the last one executes | request executed twice |
| bank_swap_status_reset | status copy trusted after `rst_ctl` before a fresh sample | write landed in a bank in use |
| bank_swap_sys_drops_swap | `rst_sys` clears a pending swap | liveness (swap never closes) |
| slot_ring_every_event | the scoreboard takes every slot event, as before the fix | complete slot done before its trace was written |
| slot_ring_no_done_bound | slots assigned without the done pointer bound, as before the fix | slot event beyond the scoreboard |
| slot_ring_no_stale_check | a mark behind the done pointer lands on its entry | done pointer passes the write pointer |
| slot_ring_ring_by_done | ring counted full by the done pointer, not the read pointer | drain overwrote a complete trace not freed |
| slot_ring_event_pointer_kept | restart leaves the event pointer | complete slot done before its trace was written |
| slot_ring_sdram_clears | `rst_sdram` clears the scoreboard | deadlock |
| slot_ring_mark_at_start | the drain marks its slot when the write starts | complete slot done before its trace was written |
| slot_ring_read_at_done | the host side also serves the slot at the done pointer | host read another trace under a complete record |
| slot_ring_no_release | `rst_sys` releases no slot | deadlock |
| done_scoreboard_no_moved | stage 2 ignores the pointer's step | late mark set a later slot's entry |
| done_scoreboard_set_wins | a set survives the clear of its entry | entry set for a slot not marked |
| done_scoreboard_no_range | no range check | late mark set a later slot's entry |
| done_scoreboard_narrow | stage 1 takes the range one slot short | mark of a slot ahead of the pointer lost |
| done_scoreboard_every_event | every slot event in range counts | second event of a slot counted |
| done_scoreboard_taken_kept | a taken bit outlives its slot | entry taken for a slot that had no event |

## Decisions for the specification

Each of these had to be fixed to make the models pass, or to write them at all.

Shot flow:

1. The DSP sequencer discards a trigger less than 8 samples after its previous
   accepted trigger, the same rule as shot control. A descriptor pairs only with a
   trigger captured inside a window narrower than the 4-cycle trigger spacing,
   placed at the fixed latency difference between the two trigger paths. Any hold
   time for a descriptor that arrives before its trigger is part of that window. A
   descriptor with no trigger in its window is dropped and counted, and so is a
   trigger with no descriptor.
2. Shot control matches a result against every pending entry by shot number, not
   only the head. A result that matches no pending entry is dropped and counted
   (late if its shot was already answered, stale otherwise).
3. A result counts as in time if it is stored before the frame for its shot is
   built. A result for a shot that was forced invalid is stored and ignored, and
   counts as neither late nor stale.
4. A shot whose span fails the spacing rule runs no window and sends no result
   bundle. The result channel then carries at most one bundle per window.
5. The stall pulse must reach the pending table before any result computed across
   the stall can, and a trigger accepted while the monitor sees no progress, or
   while `rst_dsp` is asserted, is forced invalid when it enters the table.
6. Any assertion of `rst_dsp` (loss, `RESET_CONTROL`, or `rst_sys`) forces every
   pending shot invalid. While `rst_dsp` is asserted and for 4 cycles after, shot
   control keeps following the result toggle but discards the data, so the toggle
   that the reset flips is never taken as a new result after the window.
7. `rst_sys` also asserts `rst_dsp`. Shot numbers restart at 0 after `rst_sys`, so
   a DSP still holding old shots would return them under the new numbers. Frames of
   shots pending at `rst_sys` are never sent, and the link stays idle during the
   reset.
8. A trigger that finds the pending table full is discarded and reported like an
   overrun. With 32 entries this can happen once ANSWER_LATENCY exceeds 32 trigger
   intervals.
9. A swap request during ADC clock loss is accepted. Shot control applies it at a
   trigger by the usual answer-time rule, because every shot carries its own bank
   and the DSP needs nothing at the swap.

Bank swap and replay:

10. Settings writes are posted. Each side has one transfer in flight, and a write
    waits while either sender is busy. A transfer is complete when the acknowledge
    has fallen again (four-phase), never on the acknowledge rising.
11. A swap request is accepted (OK) only if no swap is open, shot control is out of
    reset, the status has been sampled since the last `rst_ctl`, and it names the
    bank that is not active. Otherwise it gets an error response. The OK response
    means accepted, and completion is read from SWAP and STATUS.
12. A bank write gets an error if it names the active bank, if any swap is open
    (both banks are locked from the request until completion), if the DSP or sys
    domain is in reset, or if no status sample has been taken since `rst_ctl`.
13. The replay cache (last sequence number and its response) has no reset, like the
    bank flops. A repeated number gets the saved response without execution. Only
    the next number (last plus one, modulo 2^16) executes, and any other number gets
    an error without execution, which stops a late duplicate from running again.
    After power-up the cache is empty and the first number is taken as is.
14. A `RESET_CONTROL` write that resets ctl waits until every settings transfer and
    swap forward has completed, saves its response in the cache, and then starts the
    pulse. Its response may be lost with the reset, and the replay is answered from
    the cache. With a cache that `rst_ctl` clears, each replay would reset ctl again
    and lose its response again.
15. Shot control keeps the active bank, a pending swap and the completed-swap count
    across `rst_sys` (no reset, init value zero). The reset clears the pending
    table, so a draining bank completes at once. A swap request naming the active or
    the pending bank is acknowledged without any action, because the register core
    may still be asserting a request that shot control took before its reset.
16. A settings receiver in reset does not acknowledge. If the sender still holds
    its request after the reset ends, the receiver writes the same data again, which
    is harmless.
17. A bank is free for writes once no pending shot in shot control uses it. A DSP
    window still running on it then belongs to a shot whose frame has already been
    sent, so its result is dropped anyway.

Trace slot ring:

18. Shot control assigns a slot only while it lies within 31 of the done pointer
    (`write_pointer - done_pointer` below 32, with the done pointer's Gray copy on
    `sys_clk`), besides the ring rule against the read pointer. A traced shot
    that finds either limit is handled as one with no free slot. The scoreboard
    can only hold marks from the done pointer up to 31 ahead, and nothing else
    bounds how far the drops and the complete = 0 events can run ahead while the
    drain is held back.
19. Only a slot's first slot event counts. The scoreboard keeps a taken bit beside
    each mark, set by any event in range and cleared with the mark, and a later
    event for the same slot is ignored. Shot control keeps extending a running
    release at a second `rst_sys`, so the slots assigned between the two resets
    get a second event with complete = 0, which must not mark them. The taken bit
    is read in stage 2 and written at its end, which is enough because slot events
    arrive at least 3 `sdram_core_clk` cycles apart (4 `sys_clk` cycles).
20. A mark or event behind the done pointer is ignored, and one ahead of it always
    falls within the scoreboard (decision 18), so the range check only has to
    reject late ones. A late mark is younger than 2^15 - 32 slots.
21. The drain marks its slot when it closes the row, never earlier, and
    `rst_sdram` leaves the done pointer, the scoreboard and its taken bits alone.
22. A slot given up with complete = 0 may still have its staged trace written
    afterwards. That is allowed because its record says incomplete (or there is
    no record), and staged traces are written in slot order, so a later
    occupant of the same row is always written after it.

## Counterexamples and testbench cases

Each of these was reported by rumur on a first version of a model or on the rules
as first written, and each is fixed by one of the decisions above.

1. Pairing across an extra trigger (decision 1). Trigger A is accepted by both
   sides. Trigger B follows A within 4 cycles, so shot control discards it but the
   DSP queues it. Trigger C comes 4 cycles later and gets shot 1. With a 16-cycle
   pairing window, shot 1's descriptor pairs with B, and B's state goes out as
   shot 1, valid. Testbench: triggers at 0, 3 and 8 sys cycles with a bank swap
   before the third so that its window does not overlap; shot 1 must be invalid or
   carry C's state. (With 3 edges and no faults the model reports this trace in 208
   states. At the default size the first error it reports is a milder one: the DSP
   misses a trigger during a stall, that shot's descriptor takes the next trigger,
   and the next shot, which nothing disturbed, is answered invalid.)
2. Result for a shot behind the head (decision 2). Bank 1 has an answer latency with
   slack. Shot 1's result arrives, then shot 2's result arrives before shot 1's
   frame is sent. Head-only matching drops it, and shot 2 is answered invalid
   although nothing went wrong. Testbench: two shots 4 cycles apart on a bank whose
   ANSWER_LATENCY exceeds the pipeline latency by at least 8 cycles; both valid.
3. Old result after `rst_sys` (decision 7). Shot 0 is in the DSP when `rst_sys`
   pulses. After release the descriptor toggle, reset to 0, looks like a new
   descriptor to the DSP and pairs with a trigger captured during the reset. Its
   result arrives under shot number 0, which the next trigger reuses, and if that
   trigger's own result is lost the old state goes out as valid. Testbench:
   `RESET_CONTROL` sys pulse while a shot is in its window, then triggers at once
   after release; no frame carries a state from before the reset.
4. Result backlog after a stall (decision 4). In a first version every paired shot
   sent a result bundle, even one whose window overlapped the previous window. After
   a one-slot stall three results were ready together, and the third, belonging to a
   clean shot triggered after the stall, left one slot late and was dropped.
   Testbench: a 16 ns dropout during a window, followed by two triggers closer than
   the spacing rule and a third one clear of it; the third shot is valid.
5. Swap request delivered twice across `rst_sys` (decision 15). Shot control latches
   a swap to bank 1 and raises its acknowledge, then `rst_sys` clears the
   acknowledge before the register core saw it. The register core still asserts the
   request, and shot control sees a second request while one is pending.
   Testbench: `RESET_CONTROL` sys pulse in the cycle after a SWAP write; exactly one
   swap completes and the completed-swap count rises by one.
6. Late duplicate of an older request (decision 13). The host replays request 0
   early, gets its answer and sends request 1. The early copy of request 0 arrives
   afterwards. With "repeated number returns the saved response" as the only rule,
   number 0 is not the saved one and runs again. Testbench: deliver a request, then
   the next one, then a copy of the first; the copy gets an error and has no effect.
7. Reset loop on a replayed `RESET_CONTROL` (decisions 13 and 14). The ctl reset
   loses the response, the host replays, and a cleared cache executes the reset
   again. Testbench: `RESET_CONTROL` ctl write whose response is dropped, then the
   same sequence number again; one reset pulse only, response OK.
8. Status copy after `rst_ctl` (decision 12). Bank 1 is active, ctl resets and its
   status copy reads bank 0 as active until the next sample. A write to bank 1 is
   accepted and lands in the bank in use. Testbench: swap to bank 1, ctl reset, a
   write to bank 1 in the first cycle after the reset ends; it gets an error.
9. Second `rst_sys` during a release (decision 19). Slot 0 is pending at a
   `rst_sys` and its release has not gone out. Slot 1 is assigned after the
   reset, its window is staged and its frame sends complete = 1. A second
   `rst_sys` extends the release to slot 1, the release of slots 0 and 1 reaches
   the scoreboard before the drain has written slot 1, and the done pointer
   passes slot 1 while its record says complete. Testbench: `unit/slot_ring`, 20
   traced shots pending at the first reset with traces staged, a traced shot
   answered right after it, and the second reset before the release ends.
10. Marks beyond the scoreboard (decision 18). Slots 0 and 1 are pending at a
    `rst_sys` and slot 2 is assigned after it. Slot 2's frame event reaches the
    scoreboard while the done pointer is still at 0, 2 entries ahead, so it is
    lost and the done pointer would stop at slot 2 for good. In the design this
    takes 32 slots assigned while the drain is behind, for example traced shots
    that find the staging full while the controller initializes. Testbench:
    `unit/slot_ring`, 60 traced shots 64 cycles apart with the drain in reset.

Two more counterexamples came from the model's own abstraction and were fixed in
the model: sequence numbers modulo 4 let a very old duplicate alias a new number
(16-bit numbers and a network that cannot hold a packet for 65,536 requests rule
this out), and the first bank model let a swap wait for transfers by stalling the
whole register core, which hid the early-forward fault.

## What the models leave out

The shot model works in slots of 4 cycles, so it cannot show effects inside a slot:
a stall shorter than 2 `dsp_clk` cycles (which the monitor does not detect), the
exact cycle of the 4-cycle discard rule, or the exact position of the pairing
window. It assumes locked clocks, so the ±100 ppm offset is left to the
testbench. The spacing rule is reduced to "a window cannot start while the
previous one is open", sample_good and the pattern check are not modeled, and
neither are trace decisions, the overrun flag, counters, features or the frame
format. Shot numbers are modulo 4 instead of 16 bits.

The bank model has one abstract setting per bank and no reads. Kernel weights,
which go straight into the EBR at execution under the same bank lock, are left
out. The answer-time rule is a free choice there. PLL loss of lock, which resets
several domains together, and a ctl reset from any source other than
`RESET_CONTROL` are not modeled.

The slot ring model has no read-ahead or fetch buffer in the host side (a host
read is one step), no staging of more than one buffer, no exact timing of the
event spacing or of the release's 4-cycle steps, and no ring wrap of the slot
numbers. Untraced shots, labels, the record flags other than complete, and
`rst_ctl` are left out. The done scoreboard model checks the tables and their two
stages only. It merges the drain and the drops into one source, which can mark in
every cycle, so two plain marks in one cycle are not shown (they only set two
entries).
