# Full-size run 2: shot units fixed, the datapath is now the limit

`make full PNR_FLAGS=--timing-allow-fail` on a clean checkout of commit c6062eb, which staged
the DSP sequencer's pairing decision and window arithmetic and shortened shot control's pending
table paths (the fixes named in run 1). The capture change of c81fb10 (two-cycle test pattern)
came after this run. Seeds 1 to 4 ran side by side with `--placer static`, one core each, and took
21 to 35 minutes (seed 2: 509 s of annealing refinement and 1,086 s of routing; seed 4 routed
for 1,541 s).
`--timing-allow-fail` was passed so that every seed keeps its routed design for the record.

## Figures

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125.0 | 95.6 | 92.9 | 87.9 | 82.2 |
| sys_clk | 125.0 | 129.8 | 134.2 | 131.4 | 130.0 |
| ctl_clk | 50.0 | 133.3 | 135.8 | 134.1 | 137.0 |
| sdram_core_clk | 100.0 | 821.7 | 818.3 | 993.1 | 730.5 |
| jtck | 25.0 | 465.6 | 324.6 | 463.6 | 360.6 |

| Clock | Run 1, best of four seeds | Run 2, best of four seeds |
|---|---|---|
| dsp_clk | 87.9 MHz | 95.6 MHz |
| sys_clk | 125.5 MHz | 134.2 MHz |

sys_clk now meets 125 MHz on every seed. Every clock crossing is within its bound on every seed
(`flow/crossings.py`, worst ctl_clk to dsp_clk 9.6 ns against 15.5 ns). nextpnr-ecp5 0.11.1 has no
hold analysis, so hold slack is not measured.

```
  TRELLIS_COMB    45489 /  83640   54.4%
  TRELLIS_FF      26969 /  83640   32.2%
  TRELLIS_RAMW      453 /  10455    4.3%
  DP16KD             33 /    208   15.9%
  MULT18X18D        112 /    156   71.8%
  TRELLIS_IO        108 /    365   29.6%
```

Every unit closes 166 MHz out of context at this commit (ctl_clk units 67 MHz):

| Unit | Run 1 MHz | Run 2 MHz |
|---|---|---|
| ddc_tone | 176.9 | 176.9 |
| kernel_integrator | 187.0 | 187.0 |
| discriminator | 216.7 | 216.7 |
| dsp_shot_sequencer | 87.4 | 194.0 |
| shot_control | 141.5 | 171.7 |
| sequencer_link | | 468.2 |
| register_core (67 MHz target) | 150.1 | 140.7 |

![placement, seed 1](2026-12-21-full-size-2-seed1.png)

Colours as in run 1: downconverters light blue, kernels green, discriminators yellow, capture
orange, shot units dark orange, registers pink.

## Long paths and their fixes

The units that closed 177 to 217 MHz alone lose that margin in context. `flow/late_endpoints.py`
groups the dsp_clk endpoints that arrive after 8 ns (arrival only, setup not counted) by the
instance that drives them. Seed 1:

```
     141  worst 10.29 ns  core.g_tone[*].downconverter.nco.address_odd
     135  worst  8.88 ns  core.g_tone[*].downconverter.product_real[*]
     123  worst  8.79 ns  core.g_tone[*].downconverter.product_imag[*]
     110  worst  9.14 ns  capture.delay_loadn
      76  worst  8.87 ns  core.g_tone[*].downconverter.product_common[*]
      46  worst  8.85 ns  core.g_qubit[*].kernel.prefetch[*].copy_next
      45  worst  9.00 ns  capture.next_best_start
      35  worst  8.53 ns  core.g_tone[*].downconverter.nco.phase_even
      27  worst  8.36 ns  core.g_qubit[*].kernel.mac[*].multiplier_1
      25  worst  8.87 ns  core.g_tone[*].downconverter.nco.phase_odd
  total 766
```

1. NCO load (worst path of every seed, 10.5 to 11.4 ns). The sequencer's `nco_load` flop drives
   the table address multiplexers of all eight downconverters, which are spread over half the die:

   ```
   clk-to-q 0.40 core.sequencer.nco_load               [62, 86]
   routing  2.90 -> core.sequencer.next_bank_q ...      [35, 59]
   routing  2.32 -> g_tone[2].downconverter.nco.address_odd [53, 87]
   routing  2.06 -> g_tone[2].downconverter.nco.sine_table  [44, 46]
   ```

   Fix: the sequencer asserts the load one cycle early and every downconverter registers its own
   copy next to its tables. Yosys merges duplicated flops inside the sequencer, so the copy has to
   sit in the downconverter.
2. Mixer products (334 endpoints, up to 9.05 ns). The multipliers are inferred without their
   internal registers, and in context the MULT18X18D sites lie further from the product flops.
   Fix: the registered multiplier wrapper the kernel already uses (input and output registers inside
   the MULT18X18D), which reached 188 MHz alone and keeps the latency.
3. Capture training (155 endpoints, up to 9.14 ns): the eye search bookkeeping and the DELAYF
   load controls of 14 lanes at the left edge. Fix: register the per-lane controls beside the
   lanes and split the run-length comparison over two cycles (training time is not critical).
4. NCO phase adders (60 endpoints, up to 8.87 ns). Fix: split the 32-bit phase add into two
   registered halves; only the top 10 bits address the tables.
5. Kernel prefetch (73 endpoints, up to 8.85 ns): distributed-RAM read data feeding the
   pre-adder before the multiplier. Fix: register the RAM output and pre-add one cycle earlier in
   the prefetch pipeline, where the weights are known several cycles ahead.

## Not checked

Hold slack, the IDDRX2F capture window against the DCO and the link output timing. The
bitstreams were packed by ecppack but not loaded on hardware.
