# Full-size run 27: version 1.4, every clock met on all four seeds

`make full` from a clean clone of commit 7800392: the code of run 26 (383eaf5) with the
histogram's saturation test of the EBR word registered beside `ebr_held` (design review,
finding 217). Run 26 met every clock on seeds 3 and 4 only, and its seed 4 and the seeds of runs
23 and 24 had their worst `sys_clk` path from `ebr_held` through the 32-input AND of that test
into `write_count`. The run took 83 minutes beside a CI check (load average up to 40).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 127.2 | 134.6 | 125.8 | 131.4 |
| sys_clk | 125 | 137.1 | 136.8 | 138.7 | 138.8 |
| ctl_clk | 50 | 71.3 | 69.1 | 70.6 | 70.6 |
| sdram_core_clk | 100 | 110.0 | 118.2 | 119.1 | 118.0 |
| rx_clk | 125 | 170.2 | 167.4 | 130.2 | 164.9 |
| jtck | 25 | 315.8 | 332.5 | 288.4 | 363.8 |

Every seed meets every clock with hold clean, 17 of 17 crossings and 20 of 20 regions, so the
release rule holds on all four. `sys_clk` gained 6 to 17 MHz on every seed against run 26, and
the histogram increment is no longer among the worst paths:

```
seed 1  sys_clk -> sys_clk: 7.30 ns (0.36 logic, 7 steps)
    from core.control.trigger_sync_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1
    to   core.control.desc_tx.hold_TRELLIS_FF_Q_6
seed 1  dsp_clk -> dsp_clk: 7.86 ns (0.54 logic, 9 steps)
    from core.g_tone[3].downconverter.tag_delay[0]_TRELLIS_FF_Q_17
    to   core.g_qubit[7].kernel.shift_LUT4_Z_C_TRELLIS_FF_Q_CE_TRELLIS_FF_CE
seed 3  dsp_clk -> dsp_clk: 7.95 ns (2.37 logic, 39 steps)
    from core.raw_snapshot.level_TRELLIS_FF_Q_1
    to   core.raw_snapshot.found_hit_TRELLIS_FF_Q
```

`dsp_clk` has 0.6% to spare on seed 3 and 1.7% on seed 1. Router times were 1,835, 2,199, 1,981
and 2,010 s.

## Other parts

- 62,661 TRELLIS_COMB (74.9%), 44,075 FF, 147 DP16KD, 112 MULT18X18D on seed 1.
- Recovery image: every clock met (sys 177.8 MHz), hold clean.
- Out of context: every unit a third above its clock (histogram array 174.7, shot control 184.3,
  shot record 181.2, DSP sequencer 193.0, discriminator 200.5 MHz against 166).
- Netlist smoke test passed: 15 valid shots, 291.25 to 295.25 ns to bit-time 7.
- Flash file: layout as specified.
- Margin growth in the whole design: the discriminators +660 of 720 LUT4, shot control with the
  link +136 of 150, both within. On the units cut out of the core, shot control is +141, within,
  and the discriminators +721, one LUT4 over the 720, so `make full` reports the growth as over.
  The histogram change is the same in both builds, yet it moved the discriminators' cut by +51
  LUT4 with the margin and by -66 without it against run 26 (+604 there), which is ABC's mapping
  of unchanged logic (README, known issues).
- Routed clock check: fails on the phase trainer as on every run (known issue 2).

| | Run 24 (c72b6d4) | Run 26 (383eaf5) | Run 27 (7800392) |
|---|---|---|---|
| Seeds meeting every clock | 1 and 4 | 3 and 4 | 1, 2, 3 and 4 |
| Worst sys_clk, MHz | 119.0 | 120.4 | 136.8 |
| Worst dsp_clk, MHz | 129.9 | 119.7 | 125.8 |
| Shot control and link growth, whole / alone | +170 / +216 | +127 / +141 | +136 / +141 |
| Discriminator growth, whole / alone | +697 / +655 | +655 / +604 | +660 / +721 |

![seed 1 placement](2026-12-25-full-size-27-seed1.png)
