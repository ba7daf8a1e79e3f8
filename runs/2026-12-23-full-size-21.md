# Full-size run 21: the findings' fixes and the host engine's bulk header

`make full` from a clean clone of commit 84042b8, without `--timing-allow-fail`, meant as the
release run of version 1.2. Against release 1.1 (run 20, commit b64ee7b) the image has three RTL
changes:

- The histogram's count plus one formed from `ebr_held` instead of straight off the EBR output
  (design review, finding 188).
- A new shift and clamp stage in the kernel integrator: one-hot selects a cycle early and the
  clamp test on a chain of 14 CCU2C cells (finding 189), 123 LUT4 more per kernel.
- The host engine takes a bulk response's count and bytes 4 to 7 from its own request (finding
  183).

The flow adds the nextpnr watchdog (finding 191) and the margin's growth on each charged unit
alone (finding 190). The constraints are release 1.0's. The run took 100 minutes beside the
host package's harness runs and a simulation of every short case (load average 20 to 50).

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 144.1 | stalled | stalled | 128.7 |
| sys_clk | 125 | 111.4 FAIL | stalled | stalled | 111.9 FAIL |
| ctl_clk | 50 | 72.8 | | | 68.8 |
| sdram_core_clk | 100 | 119.7 | | | 119.7 |
| rx_clk | 125 | 172.6 | | | 177.0 |
| jtck | 25 | 326.4 | | | 349.3 |

The release rule is not met. Seeds 1 and 4 routed (1,810 and 1,633 s of router time) and missed
`sys_clk`, each on a route-dominated path, not on the histogram:

```
seed 1  sys_clk -> sys_clk: 8.97 ns (1.26 logic, 17 steps)
    from aligned_sync.reset_TRELLIS_FF_Q
    to   core.sys_settings.first_q_TRELLIS_FF_Q_12
seed 4  sys_clk -> sys_clk: 8.94 ns (1.62 logic, 21 steps)
    from core.control.done_sync_stage.data_sync_TRELLIS_FF_Q_1
    to   core.control.done_pointer_TRELLIS_FF_Q
```

The watchdog stopped seeds 2 and 3 in the router, the first time it ran at full size:

```
seed 2: STALL: router held at 276 arcs or more for 601 s (limit 600 s), 2038 s into routing
seed 3: STALL: router held at 140 arcs or more for 605 s (limit 600 s), 2365 s into routing
```

Whether these two would have finished is not known. The machine's load was two to three times
that of run 20, whose longest wait for a new minimum was 171 s.

`dsp_clk` rose on seed 1 from 130.2 to 144.1 MHz (the kernel's scaling path is no longer the
worst), and the histogram path is gone from the `sys_clk` reports. The design grew from 62,814 to
63,696 LUT4, almost all of it the kernel stage (about 990 LUT4 less the histogram's 384).

## Other parts

- Recovery image: every clock met (ctl 79.7, sys 188.8, rx 187.8, jtck 295.3 MHz), hold clean.
- Out of context: every unit a third above its clock (histogram array 180.9, kernel integrator
  183.2 MHz).
- Netlist smoke test passed: 15 valid shots, 291.25 to 295.25 ns to bit-time 7.
- Flash file: layout as specified.
- Margin growth on each charged unit alone: +685 of 720 (discriminators) and +147 of 150 (shot
  control with the link), both within. In the whole design: +712 of 720 and +151 of 150, OVER by
  one LUT4, within the spread that finding 190 describes.
- Routed clock check: fails on the phase trainer as on every run (known issue 2).

## What followed

The kernel stage's LUT4 were the only large change in the placed design, and the two `sys_clk`
misses are on long routes in a fuller die, so the kernel went back to release 1.1's stage (commit
b31e0f7, run 22) and its 4% on `dsp_clk` stays. The histogram and host engine changes were kept.

![seed 1 placement](2026-12-23-full-size-21-seed1.png)
