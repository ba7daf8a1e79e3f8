# Full-size run 10: every clock met on seeds 2 and 3, seed 1 short by 0.1 and 0.3 ns

`make full` from a fresh clone of commit cf271a8, without `--timing-allow-fail`: the third closure
attempt. Run 8 left 3 to 12 late `sys_clk` endpoints per seed, 80% of each path routing. This
tree cuts those paths at their cause rather than waiting for a better placement:

- Shot control's head registers read the entry at the head pointer alone. The read-ahead of run 8
  read the head and the entry behind it through two 32-way multiplexers and chose by `issue`.
  The registers are used only in a cycle of issue, issues are 4 cycles apart and an inserted
  entry is issued 2 cycles later at the earliest, so the new head has been read by then (checked
  by two assertions in simulation).
- A slot event is decided as before and leaves 2 cycles later, with its slot and result flag
  taken from the frame's header and the staging drop mark looked up from the registered slot a
  cycle after the issue. `release_busy` and `event_ready` are flops.
- The feature store writes over the 4 cycles after a result is stored, from its own word counter,
  and the read starts a cycle after the issue, so the record leaves a cycle later (Y+7).
- The histograms compare the incoming bin with the operations ahead of it one stage earlier, in a
  second entry register, so each bank's EBR read enable is a flop; the EBR word's epoch match is
  registered a stage early; the record queue's non-empty flag no longer waits for the level adder.
  A histogram read now takes 6 cycles.
- Each bank's idle flag for the swap drain is registered, and `cdc_gray_counter` registers its
  events twice, so a counter can sit beside its reader (run 8, seed 2: the DSP sequencer's spacing
  count).

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | best of run 8 |
|---|---|---|---|---|---|---|
| dsp_clk | 125.0 | 120.6 | 138.1 | 135.5 | not routed | 133.4 |
| sys_clk | 125.0 | 123.4 | 125.2 | 128.8 | | 118.7 |
| ctl_clk | 50.0 | 62.4 | 62.8 | 61.4 | | 64.6 |
| sdram_core_clk | 100.0 | 118.8 | 135.3 | 117.3 | | 128.0 |
| rx_clk | 125.0 | 187.7 | 178.9 | 185.7 | | 184.9 |
| jtck | 25.0 | 305.3 | 448.8 | 352.0 | | 433.5 |

Seeds 2 and 3 meet every clock with no hold violation, all 16 crossings within bound and every
bound cell in its box. Seed 1 misses `sys_clk` by one endpoint (8.10 ns) and `dsp_clk` by 13
(8.30 ns), so the release rule, which needs seed 1, is not met. Seeds 1 and 2 routed in 23 and 24
minutes, seed 3 in 90. Seed 4 still had 48 overused wires after about 95 minutes of routing and
was stopped by hand to free the machine for runs 11 and 13, so it counts as a failed seed.
61,303 LUT4 and 44,127 flip-flops.

![placement, seed 1](2026-12-22-full-size-10-seed1.png)

## What is left late

```
seed 1  dsp_clk  12  worst 8.30 ns  core.sequencer.capture
                  1  worst 8.17 ns  core.sequencer.queue_reject
seed 1  sys_clk   1  worst 8.10 ns  core.histograms.g_qubit[*].qubit_histogram.hold_ebr_current
seed 2  sys_clk   worst 7.99 ns     histogram 1, write_count (met)
seed 3  every clock met
```

The `sys_clk` paths left are the histograms' count paths: histogram 0's EBR count (X81) reaches
its write register through logic at X60, X43 and X34, because the placer spread its eight EBRs
over 50 columns, and the count's saturating increment lies on that path. The `dsp_clk` path runs
from the capture's trigger flop (X10/Y66) through the DSP sequencer's trigger acceptance at
X10/Y24 and X44/Y20 to the enables of the open trigger's sample at X3/Y29: three long routes,
6.9 ns of the 8.3. Shot control's head decisions, the slot events and the feature store, the
bulk of run 8's late endpoints, no longer appear.

nextpnr exited with its timing error on seed 1, and `flow/pnr.sh` did not make the seed's reports,
because its pattern for that message expected a space before `FAIL` (design review, finding
124). The reports of seed 1 were made afterwards with the flow's own scripts on the routed
design. The make rule itself was stopped by hand after seeds 1 and 2, so no flash file was packed and
the seeds left got their reports from the scripts. The recovery image met every clock (ctl 79.6,
sys 189.2, rx 185.0, jtck 363.5 MHz, no hold violation), and the netlist smoke test passed
(`shots_l1_2p5us`, netlist build 1,308 s). Out of context every unit met its target but shot
control, 165.0 MHz against 166: its frame decision ran from the head pointer through the
answer-time table and the 18-bit margin. The routed clock check fails on every seed as before.

## Not shown

The release rule is not met, so no release is made from this run. Run 11 tried binding the
histograms' EBRs, and run 13 keeps this floorplan and fixes the three paths named above.
