# Full-size run 13: every clock met on seeds 3 and 4, seed 1 short on one path

`make full` from a fresh clone of commit 3788052, without `--timing-allow-fail`: the fifth closure
attempt. The tree is run 10's with the three paths that run 10 named fixed at their cause, and
without the EBR sites of run 11:

- Shot control registers the head's answer time like the rest of the head entry, taking it from
  the insertion itself when the table was empty (simulation assertion). Its frame decision no
  longer runs from the head pointer through the answer-time table and the 18-bit margin: shot
  control alone went from 165.0 to 185.4 MHz against its 166.
- The DSP sequencer's 12-sample spacing test is registered from the next cycle distance and
  parity, so only the new trigger's own parity is left behind the capture's trigger flop
  (simulation assertion against the definition). This was run 10, seed 1's `dsp_clk` path.
- Each histogram registers its EBR count plus one beside the count, so the saturating increment
  is no longer between the EBR and the write register. This was run 10, seed 1's `sys_clk` path.

Run 12, the same changes on run 11's floorplan, was stopped during placement when run 11 showed
what its EBR sites did.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125.0 | 138.3 | not routed | 133.6 | 133.1 |
| sys_clk | 125.0 | 115.1 | | 131.4 | 126.1 |
| ctl_clk | 50.0 | 58.3 | | 61.7 | 61.7 |
| sdram_core_clk | 100.0 | 142.2 | | 122.8 | 129.7 |
| rx_clk | 125.0 | 182.0 | | 169.6 | 180.0 |
| jtck | 25.0 | 475.5 | | 401.9 | 430.1 |

Seeds 3 and 4 meet every clock. Seed 1 meets every clock but `sys_clk`, which misses on one path.
On the three routed seeds there is no hold violation, all 16 crossings are within bound and all
19 boxes hold their bound cells. Seeds 1, 3 and 4 routed in 18, 27 and 21 minutes. Seed 2 routed
only 10,000 of its 256,295 arcs in its first 30 minutes, about 30 times slower than the others,
and was stopped by hand so the machine could run the next attempt. It counts as a failed seed.
The release rule asks for seed 1 and one other, so it is not met. 61,544 LUT4 and 44,385
flip-flops (seed 1).

![placement, seed 1](2026-12-22-full-size-13-seed1.png)

## What is left late

```
seed 1, sys_clk: 8.69 ns with the 0.29 ns setup of the flop's set/reset input
  core.control.trigger_sync  (X99/Y71) -> trigger_accept (X81/Y71) -> swap_apply (X60/Y51)
  -> draining_q logic (X60/Y53, X33/Y53) -> draining_q LSR (X45/Y62)       1.58 ns logic, 7.11 routing
seeds 3 and 4: nothing late; the worst sys_clk endpoints at 7.9 ns are histogram 7's
  registered count plus one, shot control's result capture enable (96 flops) and the slot
  event's waiting flag
```

The only late path is the end of a swap drain, which waited for `!swap_apply`, so it ran from the
trigger through the swap decision. A swap cannot be applied while a drain runs (a swap request is
taken only when no drain runs), so that term is not needed; run 14 drops it. Shot control is
still spread over the die (X33 to X99 on this path), which is the cause behind every late
`sys_clk` path since run 8.

The recovery image met every clock (ctl 79.6, sys 189.2, rx 185.0, jtck 363.5 MHz, no hold
violation), the flash file was packed with seed 1's primary and its layout check passed, and the
netlist smoke test passed (`shots_l1_2p5us`, netlist build 980 s). Every unit met its target out
of context, shot control at 185.4 MHz. The routed clock check fails on every seed as before.

## Not shown

Seed 2 was not routed, so it was not timed. The `sys_clk` path of seed 1 would need a seed 1
placement of the changed netlist to show that it is gone.
