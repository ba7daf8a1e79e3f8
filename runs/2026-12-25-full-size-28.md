# Full-size run 28: version 1.4, every clock met on all four seeds, the margin within its tenth

`make full` from a clean clone of commit 7d48ad9: the code of run 27 (7800392) with three changes.
Run 27 met every clock on all four seeds, but the discriminators' margin growth on the unit alone
was 721 TRELLIS_COMB against 720. The packed netlist showed why. Each of the 24 compare chains
had a feed-in CCU2C for its CIN, which read_slang ties to 0, and a feed-out CCU2C for its COUT,
which read_slang gives a named net, so the margin paid 96 TRELLIS_COMB for cells that do no work
(design review, finding 218). A qubit's three compares now run as one chain with one feed cell at
each end. The other two changes take the two paths that failed seed 1 of run 26 off the long
routes: the clock monitor's clean flags are flops instead of an 11-bit compare in the hole
decision (finding 219), and the raw snapshot's command receiver takes its reset from a local flop
instead of reading `rst_dsp` from the capture as data (finding 220). The run took 37 minutes beside
a line coverage run.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 132.0 | 131.0 | 133.9 | 134.0 |
| sys_clk | 125 | 132.9 | 134.0 | 135.0 | 131.5 |
| ctl_clk | 50 | 71.2 | 72.8 | 72.8 | 70.2 |
| sdram_core_clk | 100 | 122.6 | 134.4 | 121.3 | 111.0 |
| rx_clk | 125 | 182.6 | 181.9 | 174.8 | 182.4 |
| jtck | 25 | 278.8 | 350.3 | 315.5 | 305.3 |

Every seed meets every clock with hold clean, 17 of 17 crossings and 20 of 20 regions, so the
release rule holds on all four. The worst `dsp_clk` seed is 131.0 MHz against run 27's 125.8. The
snapshot's level compare is still the worst `dsp_clk` path on seeds 1 and 3, but with 5.6% to
spare. Neither the snapshot's reset nor the monitor's decode is among the worst paths:

```
seed 1  dsp_clk -> dsp_clk: 7.58 ns (2.49 logic, 39 steps)
    from core.raw_snapshot.level_TRELLIS_FF_Q_2
    to   core.raw_snapshot.found_hit_TRELLIS_FF_Q
seed 2  dsp_clk -> dsp_clk: 7.63 ns (0.54 logic, 9 steps)
    from core.g_tone[3].downconverter.tag_delay[0]_TRELLIS_FF_Q_24
    to   core.g_qubit[7].kernel.read_address_LUT4_Z_1_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI
seed 4  sys_clk -> sys_clk: 7.60 ns (1.08 logic, 15 steps)
    from core.sys_settings.rx.ack_q_TRELLIS_FF_Q
    to   core.sys_settings.first_q_TRELLIS_FF_Q_8
```

Router times were 1,004, 861, 891 and 1,054 s.

## Other parts

- 62,556 TRELLIS_COMB (74.8%), 44,078 FF, 147 DP16KD, 112 MULT18X18D on seed 1, 105
  TRELLIS_COMB fewer than run 27.
- Recovery image: every clock met (ctl 74.5, sys 177.8, rx 184.5, jtck 331.9 MHz), hold clean.
- Out of context: every unit a third above its clock. The discriminator falls from 200.5 to
  176.6 MHz, because the timing analysis counts the carry path through all three compares of the
  chain, which no carry takes. The snapshot times at 174.2 and the clock monitor at 205.9 MHz.
- Netlist smoke test passed: 15 valid shots, 291.25 to 295.25 ns to bit-time 7.
- Flash file: layout as specified.
- Routed clock check: fails on the phase trainer as on every run (known issue 2), which is the
  only reason `make full` exits with a failure.

| Margin growth, LUT4 | Allowed | Run 27 (7800392) | Run 28 (7d48ad9) |
|---|---|---|---|
| Discriminators with histograms, whole design | 720 | +660 | +566 |
| Discriminators with histograms, unit alone | 720 | +721 | +594 |
| Shot control with the link, whole design | 150 | +136 | +129 |
| Shot control with the link, unit alone | 150 | +141 | +141 |

The unit alone without the margin is the same netlist in both runs (12,667 TRELLIS_COMB), and
with it the count falls from 13,388 to 13,261. That is 127 rather than the 64 that the removed
feed cells account for, so about 60 of it is ABC mapping the changed chains' neighbours
differently.

![seed 1 placement](2026-12-25-full-size-28-seed1.png)
