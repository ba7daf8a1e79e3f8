# Full-size run 14: every clock met on seeds 1 and 4, the release rule met

`make full` from a fresh clone of commit 7feb014, without `--timing-allow-fail`: the sixth closure
attempt and the release run of version 1.0. The tree is run 13's with one change. The end of a
swap drain no longer waits for `!swap_apply`, because a swap request is taken only when no drain
runs, so no swap can be applied while one runs (an assertion in simulation checks that a swap
never waits while the last one drains). That term had put run 13, seed 1's only late path through
the trigger logic and the swap decision.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 13, seed 1 |
|---|---|---|---|---|---|---|
| dsp_clk | 125.0 | 138.7 | not routed | 140.4 | 131.5 | 138.3 |
| sys_clk | 125.0 | 130.1 |  | 122.9 | 133.7 | 115.1 |
| ctl_clk | 50.0 | 60.8 |  | 66.2 | 61.8 | 58.3 |
| sdram_core_clk | 100.0 | 133.7 |  | 128.9 | 138.0 | 142.2 |
| rx_clk | 125.0 | 164.7 |  | 161.1 | 166.5 | 182.0 |
| jtck | 25.0 | 443.5 |  | 489.5 | 485.4 | 475.5 |

Seeds 1 and 4 meet every clock, with no hold violation, all 16 crossings within bound and all 19
boxes holding their bound cells, so the release rule (the committed seed and one of three others)
is met. Seed 3 misses `sys_clk` by 0.14 ns on three endpoints. Seeds 1, 3 and 4 routed
in 19, 19 and 18 minutes. Seed 2 still had 40 overused wires after 55 minutes of routing and was
stopped by hand, so it counts as a failed seed here (its placement had estimated 93 MHz for
`sys_clk`). That stop was not the flow's: `flow/pnr.sh` gives a seed 3 hours. Run 15 (record "Full-size
run 15") repeated this commit and left seed 2 to the flow: it routed in 4,828 s and met every clock
(`sys_clk` 135.1, `dsp_clk` 138.7 MHz), and seeds 1, 3 and 4 gave this run's figures exactly.
61,432 LUT4 and 44,385 flip-flops (seed 1).

![placement, seed 1](2026-12-22-full-size-14-seed1.png)

## What is left late

```
seed 3, sys_clk: 8.14 ns
  core.control.trigger_sync (X97/Y73) -> trigger_accept (X79/Y73) -> swap_apply (X55/Y50)
  -> answer_time (X110/Y48) -> entry_answer LUT RAM write data (X111/Y45)   1.12 ns logic, 7.02 routing
```

This is the same trigger-to-swap decision as run 13's path, now ending at the answer time that
the accepted trigger writes into the pending table. Shot control spans X55 to X111 on it. It is
the committed seed that must meet, and seed 1 does, but each seed still leaves one of shot
control's paths near the limit, because its cells are spread over much of the die.

The recovery image met every clock (ctl 79.6, sys 189.2, rx 185.0, jtck 363.5 MHz, no hold
violation), the flash file was packed with seed 1's primary and its layout check passed, and
the netlist smoke test passed (`shots_l1_2p5us`, netlist build 1,222 s).
Every unit met its target out of context, shot control at 181.5 MHz against 166. The routed clock
check fails on every seed as before, because the assumed 0 to 2 ns of untimed clock cells leave
no `TARGET_STEPS` within its bound (known issue 2 of the README).

The summary of `flow/collect.py` ends with "Seeds meeting every clock, hold and check but the
routed clock check: 1 4 (release rule met)".

## Not shown

Seed 2 was stopped by hand and not timed (see run 15). The bitstream of seed 1 is not shown on a board. The routed clock check of the phase trainer
stays open until the clock cells' delay is measured on the board.
