# Full-size run 11: bound histogram EBRs, sys_clk worse

`make full` from a fresh clone of commit 077bea0, without `--timing-allow-fail`: the fourth
closure attempt. Run 10's seed 1 missed `sys_clk` on one histogram count path, because the placer
had spread that histogram's eight EBRs over 50 columns. This tree binds each histogram's EBRs to
eight neighbouring sites in the two lowest memory rows, left of shot control's box, binds shot
control's two feature-store EBRs inside its box beside the link, and registers the EBR count's
saturating increment beside the count, so that the increment no longer lies between the EBR and
the write register.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 10, seed 1 |
|---|---|---|---|---|---|---|
| dsp_clk | 125.0 | 137.2 | 131.8 | 130.0 | 134.9 | 120.6 |
| sys_clk | 125.0 | 102.3 | 107.0 | 97.1 | 107.7 | 123.4 |
| ctl_clk | 50.0 | 67.4 | 64.2 | 66.9 | 62.3 | 62.4 |
| sdram_core_clk | 100.0 | 121.9 | 129.2 | 117.3 | 134.8 | 118.8 |
| rx_clk | 125.0 | 136.1 | 154.2 | 142.7 | 135.1 | 187.7 |
| jtck | 25.0 | 348.9 | 530.8 | 468.0 | 383.1 | 305.3 |

`dsp_clk` met on every seed, but `sys_clk` fell by 16 to 28 MHz on all four. Every seed routed in
24 to 26 minutes, with no hold violation, 16 of 16 crossings within bound and all 27 boxes
holding their bound cells. 61,511 LUT4 and 44,383 flip-flops (seed 1).

![placement, seed 1](2026-12-22-full-size-11-seed1.png)

## Cause

The histograms themselves came together (histograms 0 to 2 kept 77 to 82% of their cells inside
their boxes), but shot control was torn in two. With its feature store fixed at the right edge,
about half of its cells sat at X64 to X124, Y72 to Y93, and the rest at X0 to X40, Y12 to Y36,
near the register core and the host front end. Its pending table and head registers ended up on
both sides, and the late endpoints are shot control's again:

```
sys_clk, seed 1: endpoints arriving after 8.00 ns, by driving instance
      32  worst  9.78 ns  core.control.entry_states.0.5_DO
      20  worst  8.62 ns  core.histograms.queue.0.3_DO_3
      16  worst  8.55 ns  core.control.head_forced
       1  worst  9.02 ns  core.control.invalid_event
       1  worst  8.74 ns  core.control.issue
```

The placement estimates after the static placer already showed it (`sys_clk` 68 to 72 MHz
against 88 to 95 in run 10), and a placement of run 10's netlist with the histograms bound but
shot control free estimated 75 MHz. A unit bound at two far ends by its EBRs and its register
crossings is spread by nextpnr's static placer rather than kept whole.

## Not shown

No release is made from this run. The histogram and shot control EBR sites are taken out again
in run 13, which keeps run 10's floorplan; the registered count increment stays. The
placement-only try with the histograms bound was not routed.
