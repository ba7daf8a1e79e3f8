# Full-size run 24: the findings on release 1.2 mended, K = 29

`make full` from a clean clone of commit c72b6d4: the code of run 23 plus the answer time change
(design review, findings 206 and 207). The DSP sequencer pairs a descriptor with a trigger
captured 3 cycles before to 4 after it arrives (8-cycle window, 18-sample trigger rule), shot
control issues the frame in `T_ans - 1` with the link registering its first cycle from the head
registers, the states' parity is stored beside them, the levels take a store decided in `T_ans`,
and the host's answer margin is K = 29. The run took 96 minutes beside run 23 and a CI check
(load average up to 49).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 129.9 | 132.0 | 132.9 | 131.5 |
| sys_clk | 125 | 130.1 | 119.0 FAIL | 123.6 FAIL | 125.7 |
| ctl_clk | 50 | 72.9 | 70.3 | 71.7 | 69.8 |
| sdram_core_clk | 100 | 125.2 | 118.5 | 135.7 | 133.7 |
| rx_clk | 125 | 185.3 | 185.9 | 176.1 | 178.6 |
| jtck | 25 | 332.0 | 328.2 | 290.2 | 323.2 |

Seeds 1 (the committed seed) and 4 meet every clock with hold clean, 17 of 17 crossings and 20
of 20 regions, so the release rule holds. Seeds 2 and 3 miss `sys_clk` by 4.8% and 1.1%, and the
worst `sys_clk` path of every seed is the histogram increment of run 22, not the new frame path
into the link:

```
seed 2  sys_clk -> sys_clk: 8.40 ns (1.44 logic, 19 steps)
    from core.histograms.g_qubit[3].qubit_histogram.ebr_held_TRELLIS_FF_Q_16
    to   core.histograms.g_qubit[3].qubit_histogram.write_count_TRELLIS_FF_Q_14
seed 1  sys_clk -> sys_clk: 7.69 ns (1.44 logic, 19 steps)
    from core.histograms.g_qubit[1].qubit_histogram.ebr_held_TRELLIS_FF_Q_24
    to   core.histograms.g_qubit[1].qubit_histogram.write_count_TRELLIS_FF_Q_17
```

`dsp_clk` came to 129.9 to 132.9 MHz (126.5 to 129.4 in run 22). Router times were 1,637, 1,804, 1,938 and 1,566 s.

## Other parts

- 62,605 LUT4 (74.9%), 44,152 FF, 147 DP16KD, 112 MULT18X18D on seed 1.
- Recovery image: every clock met (sys 177.8 MHz), hold clean.
- Out of context: every unit a third above its clock (shot control 181.5, DSP sequencer 218.2,
  link 330.7 MHz against 166).
- Netlist smoke test passed: 15 valid shots, 299.25 to 303.25 ns to bit-time 7 (8 ns more than
  run 23, which is K = 29).
- Flash file: layout as specified.
- Margin growth: the discriminators +697 of 720 LUT4 in the whole design and +655 alone, within.
  Shot control with the link +170 in the whole design and +216 alone, against 150: over. Without
  the margin the unit is 18 LUT4 larger than in run 23 (the parity and the insertion of the new
  frame path), with it 95 larger, so the levels' new path into the frame (a store decided in
  `T_ans` taken straight into the frame's levels) costs about 77 LUT4 alone.
- Routed clock check: fails on the phase trainer as on every run (known issue 2).

| | Run 22 (db69eed) | Run 23 (b1e0313) | Run 24 (c72b6d4) |
|---|---|---|---|
| Seeds meeting every clock | 4 of 4 | 2 of 4 | 2 of 4 |
| Worst sys_clk, MHz | 125.0 | 122.8 | 119.0 |
| Shot control and link growth, whole / alone | +140 / not recorded | +144 / +139 | +170 / +216 |
| Netlist smoke, ns to bit-time 7 | 291.25 to 295.25 | 291.25 to 295.25 | 299.25 to 303.25 |

![seed 1 placement](2026-12-24-full-size-24-seed1.png)
