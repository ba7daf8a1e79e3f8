# Full-size run 22: release 1.1 with the histogram increment and the bulk header

`make full` from a clean clone of commit db69eed (its RTL is that of b31e0f7), without
`--timing-allow-fail`. Against release 1.1 (run 20, commit b64ee7b) the image has two RTL
changes: the histogram's count plus one formed from `ebr_held` (design review, finding 188) and
the host engine's bulk response header (finding 183). The kernel integrator is release 1.1's.
The run took 84 minutes beside simulations and synthesis runs of other work (load average 8 to
20).

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 126.5 | 129.2 | 129.4 | 127.2 |
| sys_clk | 125 | 129.7 | 130.1 | 132.3 | 125.0 |
| ctl_clk | 50 | 70.4 | 72.4 | 73.9 | 75.3 |
| sdram_core_clk | 100 | 120.9 | 120.8 | 127.8 | 128.2 |
| rx_clk | 125 | 188.7 | 177.0 | 182.8 | 173.1 |
| jtck | 25 | 303.8 | 290.2 | 350.1 | 310.8 |

Every clock is met on all four seeds, hold is clean, 17 of 17 crossings and 20 of 20 regions
pass, so the release rule holds. Router times were 1,437, 2,140, 1,803 and 2,089 s, and no seed
was stopped by the watchdog (seed 4 spent about 10 minutes on its last 140 arcs without a stop).

The margins are small. Seed 1 has 1.2% on `dsp_clk`, on the kernel's `ahead_valid` of qubit 0,
which fans out to every kernel's read address (0.54 ns logic, 9 steps, the rest is route). Seed 4
has 0.02% on `sys_clk`, on a histogram's increment from `ebr_held` to `write_count` (1.44 ns logic,
19 steps). The worst `sys_clk` path of every seed is now this increment, no longer the EBR's
route of run 20:

```
seed 1  dsp_clk -> dsp_clk: 7.91 ns (0.54 logic, 9 steps)
    from core.g_qubit[0].kernel.ahead_valid_TRELLIS_FF_Q
    to   core.g_qubit[7].kernel.read_address_LUT4_Z_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI
seed 4  sys_clk -> sys_clk: 8.00 ns (1.44 logic, 19 steps)
    from core.histograms.g_qubit[5].qubit_histogram.ebr_held_TRELLIS_FF_Q_18
    to   core.histograms.g_qubit[5].qubit_histogram.write_count_TRELLIS_FF_Q_18
```

## Other parts

- 62,591 LUT4 (74.8%), 44,081 FF, 147 DP16KD, 112 MULT18X18D on seed 1.
- Recovery image: every clock met (ctl 79.7, sys 188.8, rx 187.8, jtck 295.3 MHz), hold clean.
- Out of context: every unit a third above its clock (kernel integrator 176.9, histogram array
  180.9, downconverter 187.4 MHz against 166).
- Netlist smoke test passed: 15 valid shots, 291.25 to 295.25 ns to bit-time 7.
- Flash file: layout as specified.
- Margin growth in the whole design: +665 of 720 LUT4 (discriminators) and +140 of 150 (shot
  control with the link), both within.
- Routed clock check: fails on the phase trainer as on every run (known issue 2), so `make full`
  exits with a failure.

![seed 1 placement](2026-12-24-full-size-22-seed1.png)
