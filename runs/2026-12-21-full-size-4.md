# Full-size run 4: dsp_clk within 4 MHz of its target

`make full PNR_FLAGS=--timing-allow-fail` on a clean checkout of commit fbd2242, which adds to
run 3 the capture's per-lane delay controls and two-cycle eye search (ee2e306), the kernel's
first-sample weight copies in flops, and the registered word in the DSP settings copy. Seed 4
finished in 19 minutes (375 s of annealing refinement, 586 s of routing). Seed 3
finished in 22 minutes (351 s and 857 s). Seed 1 was still routing after 13 minutes with
120,000 arcs left, and seed 2, restarted late after it was stopped by mistake, after 4 minutes;
both were stopped unfinished, so this record has two seeds.

| Clock | Target MHz | seed 3 | seed 4 | best of run 3 | best of run 2 |
|---|---|---|---|---|---|
| dsp_clk | 125.0 | 119.5 | 121.0 | 101.3 | 95.6 |
| sys_clk | 125.0 | 146.2 | 125.5 | 121.0 | 134.2 |
| ctl_clk | 50.0 | 128.1 | 131.5 | 133.6 | 137.0 |

Every crossing is within its bound. Utilization on seed 4:

```
  TRELLIS_COMB    47037 /  83640   56.2%
  TRELLIS_FF      30507 /  83640   36.5%
  TRELLIS_RAMW       37 /  10455    0.4%
  DP16KD             33 /    208   15.9%
  MULT18X18D        112 /    156   71.8%
  TRELLIS_IO        108 /    365   29.6%
```

The kernel copies in flops add about 4,800 FFs and free 416 distributed-RAM slices. Out of
context at this commit: downconverter 194.7, kernel 190.4, discriminator 216.7, DSP sequencer
193.0, shot control 171.7, link 495.8 MHz, register core 140.7 MHz (67 MHz target).

![placement, seed 4](2026-12-21-full-size-4-seed4.png)

Only 14 pins (seed 4) and 45 pins (seed 3) now arrive after 8 ns (`flow/late_endpoints.py`), all in the kernel's
data-side pre-add, against 766 in run 2:

```
dsp_clk: endpoints arriving after 8.0 ns, by driving instance
      14  worst  8.22 ns  core.g_qubit[*].kernel.mac[*].multiplier_1
  total 14
```

## Long paths and their fixes

1. The worst dsp_clk path starts at one kernel's input-valid flop and ends at another kernel's
   multiplier, 4.69 ns of it a single route:

   ```
   posedge dsp_clk -> posedge dsp_clk: 8.26 ns (1.09 logic, 25 steps)
     from core.g_qubit[0].kernel.in_valid_TRELLIS_FF_Q
     to   core.g_qubit[6].kernel.mac[1].multiplier_1.multiplier
   ```

   All eight kernels register the same input valid, and Yosys merged the eight flops into one that
   now drives every kernel's operand select. Fix: keep one copy per kernel with `(* keep *)` on
   the `always_ff`, which the downconverter's NCO load copies already use.
2. On seed 3 the worst path is the DSP settings copy's registered word fanning out to the
   coefficient flops (8.37 ns, 35 late pins, `core.dsp_settings.word_q` to `c1_q`). Fix: a second
   register stage for the word, or one copy of it per group of settings (these writes are
   between shots and have no latency requirement).
3. The data-side pre-add into the first multiplier of each complex MAC remains the only other
   late group (up to 8.22 ns). Fix, if the first change is not enough: the downconverter delivers
   I+Q with each sample, so the kernel takes the sum from a flop.
4. sys_clk meets on both seeds (seed 4 at 125.5 MHz) (125.5 MHz) with the clock monitor's loss decision as its worst path
   (7.97 ns). Fix for margin: pipeline the loss decision and the stale-result counter increment by
   one cycle each, as named in run 3.

Hold slack is not measured (no analysis in nextpnr-ecp5 0.11.1).
