# Staggered tone pairs: latency to the end of the frame

With the confidence margin the 320 ns limit runs to the last bit of the link frame (bit-time 7),
16 ns after the last state bit. Release 1.0 ended bit-time 3 at most 304.0 ns after the last
window sample in simulation, so bit-time 7 ended up to 320.0 ns after it, and 328.6 ns at the
device pins with the assumed 5 ns of pad delays and the trigger sampling offset of 1.62 ns plus
2.0 ns of untimed clock cells. The frame had to move two cycles earlier for the limit and three
for the 312 ns target.

## Cause and fix

The kernel took the four tone pairs of a decimated sample one a cycle, so the last pair waited
3 cycles behind the first although all four had arrived together. We now run tone pair p's
downconverters p cycles behind pair 0 (the sequencer's loads and strobes are pair 0's, and each
downconverter holds them back by its pair number), so the pairs arrive a cycle apart and each
goes into the multipliers as it arrives. Pair 3 keeps release 1.0's timing, and the feature comes
5 cycles after the last pair's sample instead of 8. The kernel's sample queue (294 flops per
qubit) is gone, the sequencer checks `sample_good` for 3 more cycles after pair 0's last strobe,
and the trace staging takes its handshake from the last pair. The minimum answer margin K falls
from 31 to 28.

A pair decimated 3 - p cycles earlier ends its window 2 (3 - p) samples earlier, so its
decimated samples are not those of release 1.0. The model now gives every pair its own window
`W_t = W - 2 (3 - floor(t/2))` with the NCO phase referred to it, the training batches start at
`W - 30`, and every case was regenerated. The classes of all 80 cases are unchanged. Against
the other side's cases both designs fail `shots_l64_2p5us`: the new RTL on the release 1.0 case
sends other states (frame 0: 0x2a26, expected 0x2560), and the release 1.0 RTL on the new case,
whose `ANSWER_LATENCY` is 3 cycles shorter, answers every shot invalid (0xffff).

## Latency

`python3 sim/run_tests.py --jobs 3` on the branch (commit 2560555's code), short cases at K = 28 with the assumed two
extra IDDRX2F stages and one extra ODDRX1F stage, every valid shot, both sample parities and the
±100 ppm cases. The testbench now measures to the end of bit-time 7 and fails a valid shot above
320 ns less 8.62 ns (2 + 3 ns of pads, 1.62 + 2.0 ns of trigger offset), that is 311.38 ns.

| Design | Last state bit, sim | Bit-time 7, sim | Bit-time 7 at the pins, assumed |
|---|---|---|---|
| Release 1.0 (K = 31), before, two cases | 299.25 to 303.25 ns | 315.25 to 319.25 ns | up to 327.9 ns |
| Release 1.0, every short case (its own record) | 295.3 to 304.0 ns | up to 320.0 ns | up to 328.6 ns |
| Staggered pairs (K = 28), after | 271.25 to 279.99 ns | 287.25 to 295.99 ns | up to 304.6 ns |

The widest case after the change, `dropout_ppm_plus100+jitter`, gives

```
latency over 30 valid shots: min 288.236 ns (36.03 cycles), max 295.986 ns (37.00 cycles) to bit-time 7, last state bit 272.236 .. 279.986 ns
```

The release 1.0 rows: the first is the new testbench on the release 1.0 RTL and cases (cases
`shots_l64_2p5us` and `back_to_back_delay0` only, which fail the new check, as they should):

```
ERROR: 10 of 10 valid shots with latency above 320.0 ns at the pins, over 311.38 ns to bit-time 7 here (first shot 0)
latency over 10 valid shots: min 315.250 ns (39.41 cycles), max 319.250 ns (39.91 cycles) to bit-time 7, last state bit 299.250 .. 303.250 ns
```

The whole short suite gave 316 passed and the 13 listed known failures, over five invocations
because the first runner process ended early: the full run, then `--only` runs of the cases and
variants it had not reached, and of the checker tests with a two-bank case as their base (one
`--only` run without such a case reported `check/answer_latency` as having no base case). The
latency covers 2,777 valid shots in 242 case runs, known failures left out.

## Whole design

`flow/synth.sh qrd_top` (Yosys `stat`) on main and on the branch, and `make pack` on the branch:

| Design | LUT4 | CCU2C | FF |
|---|---|---|---|
| main, 3f8d234 | 36,350 | 9,886 | 44,470 |
| branch | 36,347 | 9,934 | 42,193 |

The branch packs (61,503 TRELLIS_COMB and 42,108 TRELLIS_FF after packing).

## Units out of context

`flow/ooc.sh UNIT 166 DIR` (static placer, default seed unless named) on main (3f8d234) and on the
branch. `ddc_tone` is built with its default `DELAY` of 0 (pairs 0) and, by hand with the same
commands and `-G DELAY=3` to `read_slang`, as the last pair's downconverter. LUT4 and FF are
Yosys's counts.

| Unit | Design | LUT4 | CCU2C | FF | Fmax MHz | Worst path |
|---|---|---|---|---|---|---|
| ddc_tone | before | 705 | 683 | 1,607 | 194.7 | second integrator into `chosen_2` |
| ddc_tone, DELAY 0 | after | 705 | 683 | 1,607 | 188.8 | the same path |
| ddc_tone, DELAY 3 | after | 706 | 683 | 1,655 | 189.8 | NCO table EBR into its fabric register |
| kernel_integrator | before | 1,171 | 222 | 950 | 189.0 | `acc_common[0]` into `total_im` |
| kernel_integrator | after | 1,169 | 216 | 658 | 176.9 | the same path |
| kernel_integrator, seed 2 | before | | | | 180.7 | `total_re` into `feat_i` |
| kernel_integrator, seed 2 | after | | | | 178.7 | `acc_common[0]` into `total_im` |
| dsp_shot_sequencer | before | 435 | 141 | 1,061 | 190.0 | `last_end` into `last_past` |
| dsp_shot_sequencer | after | 430 | 143 | 1,064 | 202.2 | the same path |

Every unit stays above 166 MHz, a third above `dsp_clk`. The DELAY 0 downconverter has the same
cells as before, so its 6 MHz is placement alone, and the kernel's worst path is the unchanged
combine stage on both seeds. Over the eight tones and qubits the change saves about 2,140 flops: a
downconverter of pair p has 16 p more (192 over the eight tones) and each kernel 292 fewer. The trace unit's RTL did not change, and its figures were
the same (dsp 235.9, sdram 154.6, ctl 86.9 MHz).

## Model fidelity

`python3 -m model.fidelity --shots 100000 --seed 1 --workers 3`, with the staggered windows in
both the fixed and the floating-point paths and in training: at most 2 disagreements per qubit
(0.0020%, upper 95% bound 0.0063%), fidelity 0.965 to 0.982, 10 of 108.4 million ADC values
clipped. Release 1.0's run gave the same bound with fidelity 0.960 to 0.982.

## One full-size seed

`make build/full/seed1/summary.txt PNR_FLAGS=--timing-allow-fail` on the branch, an exploratory
run on a shared machine (placement and routing about an hour), not a release run:

```
dsp_clk                                    124.63 MHz  target  125.00  FAIL
sys_clk                                    136.17 MHz  target  125.00  met
dsp_clk -> dsp_clk: 8.02 ns (0.36 logic, 7 steps)
  from core.g_tone[2].downconverter.load_odd_TRELLIS_FF_Q
  to   core.g_tone[2].downconverter.nco.cosine_table.0.0
```

ctl 62.9, sdram_core 127.8, rx 191.5 and jtck 493.3 MHz met their targets, and the routed
check of the phase trainer failed as on every seed of release 1.0 (known issue 2). Release 1.0's
seed 1 gave 138.7 MHz on `dsp_clk`. The late path is mostly route, from the load parity flop of a
pair 1 downconverter into its table EBR, and the kernel's pair selection is not the worst path.
Whether the change or the placement moved it was not found. No other seed was run, and no fix was
tried.

## Not checked

The out-of-context runs do not time a unit's inputs, so the new path from each downconverter's
output register through the kernel's four-way pair selection (two LUT levels instead of one) into
the multipliers' input registers is not timed out of context, and only one full-size seed was
routed. The short cases ran with the two extra IDDRX2F stages of the primitive model only, not
with 0 or 1.
