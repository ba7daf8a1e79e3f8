# Full-size run 26: the findings on release 1.3 mended, K = 28

`make full` from a clean clone of commit 383eaf5 (design review, findings 214 to 216). The
result and margin toggles flip at the edge that loads the discriminators' flops, so results
reach shot control a cycle earlier and the host's answer margin is K = 28. Shot control writes
the levels into the entry in the cycle their store is decided and registers the frame's levels
from the entry with one bypass, and the record takes every issue. Run 25 (commit 862e6a6) was
stopped in the router when `pending_table_full` showed that the record's levels were copied too
early for frames 4 cycles apart; 383eaf5 mends that and changes nothing else.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 119.7 FAIL | stopped | 132.1 | 127.3 |
| sys_clk | 125 | 120.4 FAIL | stopped | 131.3 | 128.5 |
| ctl_clk | 50 | 72.5 | stopped | 75.6 | 69.7 |
| sdram_core_clk | 100 | 126.5 | stopped | 131.4 | 132.4 |
| rx_clk | 125 | 181.3 | stopped | 162.3 | 172.3 |
| jtck | 25 | 308.7 | stopped | 389.1 | 299.9 |

Seed 2 was stopped by the watchdog in the router, held at 337 arcs or more for 601 s after
2,478 s of routing. Seeds 3 and 4 meet every clock with hold clean, 17 of 17 crossings and 20 of 20 regions. Seed 1,
the committed seed, misses `dsp_clk` by 4.2% and `sys_clk` by 3.8%, so the release rule is not
met by this run. Neither worst path runs through the changed logic. `dsp_clk` fails on `rst_dsp`
taken as data by the raw snapshot's command receiver (4.2 ns of route from the capture's reset
flop), which is also the worst `dsp_clk` path of seed 4, and `sys_clk` on the clock monitor's
sampler decode, six LUTs with a long route between each:

```
seed 1  dsp_clk -> dsp_clk: 8.35 ns (0.72 logic, 11 steps)
    from capture.rst_dsp_TRELLIS_FF_Q
    to   core.raw_snapshot.fired_TRELLIS_FF_Q_1
seed 1  sys_clk -> sys_clk: 8.31 ns (1.08 logic, 15 steps)
    from monitor.fall_zero_q_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_2_D_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_2
    to   the same flop's clock enable
seed 4  sys_clk -> sys_clk: 7.78 ns (1.44 logic, 19 steps)
    from core.histograms.g_qubit[4].qubit_histogram.ebr_held_TRELLIS_FF_Q_5
    to   core.histograms.g_qubit[4].qubit_histogram.write_count_TRELLIS_FF_Q_26
```

Router times were 2,316 s (seed 1), 2,478 s until the stop (seed 2), 1,594 s and 1,586 s.

## Other parts

- 62,291 TRELLIS_COMB (74.5%), 44,067 FF, 147 DP16KD, 112 MULT18X18D.
- Recovery image: every clock met (sys 177.8 MHz), hold clean.
- Out of context: every unit a third above its clock (discriminator 200.5, DSP sequencer 193.0,
  shot control 180.4, shot record 184.4, link 330.7 MHz against 166).
- Netlist smoke test passed: 15 valid shots, 291.25 to 295.25 ns to bit-time 7 (8 ns less than
  run 24, which is K = 28).
- Crossings: 17 of 17 within their bounds. The result bundle's worst crossing path, now with the
  states decoded from the discriminators' flops, is 3.49 ns against 8.0 ns.
- Margin growth: the discriminators +655 of 720 LUT4 in the whole design and +604 alone; shot
  control with the link +127 of 150 in the whole design and +141 alone, within.
- Routed clock check: fails on the phase trainer as on every run (known issue 2).

| | Run 24 (c72b6d4) | Run 26 (383eaf5) |
|---|---|---|
| Seeds meeting every clock | 1 and 4 | 3 and 4 |
| Worst sys_clk, MHz | 119.0 | 120.4 |
| Shot control and link growth, whole / alone | +170 / +216 | +127 / +141 |
| Discriminator growth, whole / alone | +697 / +655 | +655 / +604 |
| Netlist smoke, ns to bit-time 7 | 299.25 to 303.25 | 291.25 to 295.25 |

![seed 1 placement](2026-12-25-full-size-26-seed1.png)
