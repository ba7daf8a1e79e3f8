# Margin growth of the charged units alone

In full-size run 20 the margin's growth was 707 of 720 LUT4 for the discriminators and 147 of 150
for shot control with the link, but units that the margin does not touch moved by -303 (host front
end) to +337 LUT4 (raw snapshot) between the builds with and without `QRD_NO_MARGIN`. Both figures
were therefore only as good as that noise.

## Why the snapshot moved

We compared the snapshot's cells in run 20's two packed designs (`run20/pack/packed.json` and
`run20/growth/pack/packed.json`). Of the LUT4s that `flow/unit_sizes.py` gives the snapshot, 136
carry a source attribute in both builds; the rest go by name. Grouped by the net each name starts
from, almost the whole change is one group:

```
 +339    55   394 core.raw_snapshot.marks
   +3     3     6 core.raw_snapshot.command_rx.ack_q
   -3   110   107 core.raw_snapshot.fired
```

The cells named `core.raw_snapshot.marks_LUT4_A_Z_...` read `bus_addr` and
`core.registers.counter_sync`: they are the register core's counter read multiplexer, which also
reads the snapshot's `marks`. All 224 LUT4s that read `counter_sync` are named after `marks` in
the build with the margin and after `core.units_regs.hist_request_bus` in the build without it,
whose group loses 345 cells. ABC's LUTs lose their source attribute (45,174 of the 62,814 LUT4
have none), and Yosys's `autoname` names them from a neighbouring net, so the multiplexer changed
units by name only. The snapshot's +337 and most of the host's -303 are that multiplexer, not a
mapping change.

## Units alone

`flow/margin_units.sh` cuts a unit out of the readout core: `read_slang --keep-hierarchy`, then
`expose -evert` on every other instance of the core, so their connections become ports, then the
usual `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --out-of-context --pack-only`. `make margin-units`
builds both units with and without the margin (2 minutes 16 s with `-j4`) from this branch, whose
RTL differs from release 1.1's (commit b64ee7b) only in a comment:

| Unit alone | LUT4 without | LUT4 with | LUT4 + | FF + | EBR, mult + |
|---|---|---|---|---|---|
| Discriminators, histograms, DSP settings copy, register core | 12,793 | 13,437 | +644 | +1,106 | +0 +0 |
| DSP sequencer, shot control with its record, link | 4,110 | 4,257 | +147 | +173 | +0 +0 |

Against the whole-design figures of run 20 (707 and 147) the discriminators lose 63 LUT4 and shot
control is unchanged. A second run of `make margin-units` gave the same counts. Variants of the
discriminator unit, built the same way by hand:

| Kept with the eight discriminators | LUT4 + |
|---|---|
| histograms, DSP settings copy, register core (the flow's choice) | +644 |
| DSP settings copy, register core | +678 |
| nothing | +641 |

| Kept for shot control | LUT4 + |
|---|---|
| DSP sequencer, shot control, link (the flow's choice) | +147 |
| shot control, link | +137 |
| shot control | +149 |

So the unit alone still moves by a few tens of LUT4 with what is mapped beside it (12 for shot
control, whose margin is only 3), against a few hundred in the whole design. Before packing, the histograms (untouched by the margin) moved by -43
LUT4 and the core's own glue by -55 within the flow's discriminator unit.

## Attribution by cone, tried and not adopted

As a cross-check we gave every LUT4 without a source file the unit of the cells it drives
(a vote over its loads, repeated until no more cells are labelled; 2,372 and 2,295 cells reach no
labelled load and keep the name rule), on the same two packed designs:

| Unit | LUT4 without | LUT4 with | LUT4 + |
|---|---|---|---|
| ADC lane capture, alignment | 2,100 | 2,115 | +15 |
| Raw snapshot buffer, trigger | 831 | 830 | -1 |
| Tone downconverter, decimator (8) | 17,193 | 17,193 | +0 |
| Multichannel kernel integrator (8) | 12,934 | 12,988 | +54 |
| Three-level discriminator, histogram (8) | 11,667 | 12,240 | +573 |
| Shot control, sequencer link | 3,910 | 4,073 | +163 |
| Trace capture, SDRAM controller | 2,435 | 2,421 | -14 |
| RGMII MAC, register bus, streaming | 8,215 | 8,242 | +27 |
| Settings copies, counters, clocks and the rest | 2,605 | 2,712 | +107 |

The untouched units now move by -14 to +54 instead of -303 to +337, but shot control reads +163,
over its 150, because LUTs of shared files (the crossings of the margin word among them) now go
with the shot control flops they feed. The whole-design figure of shot control therefore depends
on the attribution rule by more than its 3 LUT4 to spare, while the figure of the unit alone counts
every cell of the cut design and needs no rule. `flow/unit_sizes.py` was left as it was, so that
the published unit sizes keep one rule.

## Checks

`flow/margin_growth.py` now takes the units' folder and prints their verdicts before the
whole-design table; `make full` needs all four `(within)` lines. On run 20's designs and this
build it gives:

```
Three-level discriminator, histogram (8): margin growth out of context +644 LUT4 against 720 (within)
Shot control, sequencer link: margin growth out of context +147 LUT4 against 150 (within)
Three-level discriminator, histogram (8): margin growth +707 LUT4 against 720 (within), +624 LUT4 against release 1.0
Shot control, sequencer link: margin growth +147 LUT4 against 150 (within), +377 LUT4 against release 1.0
```

With the discriminators' allowance set to 640 in a copy of the script, the same inputs give
`+644 LUT4 against 640 (OVER)` and exit 1. The flow tests plant units over each allowance, an
added multiplier, a unit that did not grow and a missing or cut utilization file, and each fails.
`flow/synth.sh` stops with an assertion when a kept instance is not found, which
`tests/flow/test_margin_units.py` checks; with the assertion taken out, Yosys only warned, the
unit was synthesized without the missing part and that test failed. Without `SYNTH_KEEP` the script
is unchanged: `make synth` on this branch gave exactly run 20's cell statistics for `qrd_top`.

## Not done

`make margin-units` has not yet run inside `make full`; the integrator's next full-size run is its
first. The whole-design attribution in `flow/unit_sizes.py` is unchanged, so its per-unit figures
keep the naming noise described above.
