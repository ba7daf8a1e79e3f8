# Full-size run 16

The first full-size run of the release with the confidence margin: `make full` from a clean clone
of commit 1471bab, without `--timing-allow-fail`, beside other work (load 20 to 40). The tree has
the margin levels in the discriminators, the DSP sequencer, shot control and the link, shot
control's feature record split off into `shot_record` with a box of its own, the trigger's answer
time written through an insertion stage, the tone pairs decimated on staggered windows (K = 28),
the slot ring fixes, and the register limits, PHY_CONTROL and JTAG bridge changes. The pins and the
clock constraints are release 1.0's: `git diff 7feb014 -- constraints/` is empty, so no LOCATE,
IOBUF or FREQUENCY line changed.

## Results

| Seed | sys_clk | dsp_clk | ctl_clk | sdram_core_clk | rx_clk | jtck | Router time |
|---|---|---|---|---|---|---|---|
| 1 | 137.17 | **112.93** | 62.02 | 123.59 | 169.38 | 321.54 | 1,126 s |
| 2 | 135.59 | **118.43** | 59.79 | 125.42 | 183.92 | 328.73 | 1,173 s |
| 3 | 133.28 | **117.79** | 61.26 | 122.41 | 178.35 | 350.39 | 2,936 s |
| 4 | 140.55 | **116.46** | 61.72 | 123.53 | 177.68 | 386.85 | 1,971 s |
| Release 1.0 (run 14, 15) | 122.9 to 135.1 | 131.5 to 140.4 | | | | | 18 to 80 min |

Every seed misses `dsp_clk` (target 125 MHz), so the release rule is not met. Every other clock
is met on every seed, hold is clean (no violation on any seed or the recovery image), all 17
crossings are within their bounds (the slot ring added sdram_core_clk to sys_clk), and all 20
regions hold their cells. The recovery image meets every clock (ctl 76.0, sys 195.2, rx 188.0,
jtck 326.2 MHz). The netlist smoke test passed: 15 valid shots of `shots_l1_2p5us` bit-exact at
the link pins, 291.25 to 295.25 ns to bit-time 7, after a netlist build of 1,944 s. The phase
trainer's routed check fails as on every seed of release 1.0 (README, known issue 2).

```
seed 1  dsp_clk -> dsp_clk: 8.85 ns (0.36 logic, 7 steps)
          from core.g_tone[4].downconverter.load_TRELLIS_FF_Q
          to   core.g_tone[4].downconverter.nco.sine_table.0.0
        dsp_clk: endpoints arriving after 8.00 ns, by driving instance
              39  worst  8.65 ns  core.g_tone[*].downconverter.nco.address_even
seed 4  dsp_clk -> dsp_clk: 8.59 ns (0.36 logic, 7 steps)
          from core.g_tone[2].downconverter.load_odd_TRELLIS_FF_Q
```

## Cause and fix

Every late `dsp_clk` endpoint is a table address of an NCO, and every path starts at the
downconverter's `load` or `load_odd` flop, with 0.36 ns of logic and the rest route. That flop
drives the table address multiplexers and also the NCO's whole load selection (about 70 flop
enables and the mixer's restart line), so the placer puts it among those loads, while the tables
are bound to their sites. With the tone pairs staggered the tones' logic also sits further from
their boxes than in release 1.0 (3% to 14% inside, against 7% to 18%). The exploratory seed of the
staggered pairs had already shown the same path at 124.6 MHz. Commit 50735ff gives the address
multiplexers select flops of their own, loaded from the next-cycle load signals, so that only the
multiplexers beside the tables follow them (design review, finding 166). The downconverter alone
then reaches 204.8 MHz against 188.8. Full-size run 17 is the run of that code.

`sys_clk`, which missed on seed 3 of release 1.0, now meets on every seed with 7% to 12% to
spare. Its worst paths are inside shot control (`header` into `header_drop_mark`, 7.1 to 7.5 ns).
The unit boxes remain a plan only: shot control has 0.1% of its cells inside its box, the record
0.3%, the host 13% to 18%.

## Resources

62,449 LUT4 (74.7%), 43,538 flip-flops, 147 EBRs and 112 multipliers on seed 1
(`flow/unit_sizes.py`, cells by source file and carry chain):

| Unit | LUT4 | FF | EBR | Mult |
|---|---|---|---|---|
| ADC lane capture, alignment | 2,170 | 1,617 | 0 | 0 |
| Raw snapshot buffer, trigger | 981 | 970 | 30 | 0 |
| Tone downconverter, decimator (8) | 17,911 | 11,097 | 16 | 48 |
| Multichannel kernel integrator (8) | 13,050 | 5,017 | 16 | 48 |
| Three-level discriminator, histogram (8) | 12,477 | 7,205 | 65 | 16 |
| Shot control, sequencer link | 4,174 | 4,056 | 2 | 0 |
| Trace capture, SDRAM controller | 2,724 | 2,133 | 9 | 0 |
| RGMII MAC, register bus, streaming | 8,041 | 6,783 | 9 | 0 |
| Settings copies, counters, clocks and the rest | 921 | 4,660 | 0 | 0 |

## Margin growth

The margin's growth is the difference from the same netlist synthesized with `QRD_NO_MARGIN`
(`flow/margin_growth.py`). That design's seed 1 was still routing its last 17 arcs after 1,954 s,
so both sides below are counted on the packed designs (`nextpnr-ecp5 --pack-only --write`). Place
and route do not change the cells: the packed design with the margin has exactly the routed seed
1's counts, unit by unit (62,449 LUT4).

```
================================================  ============  ============  ========  ========  ========
Unit                                              LUT4 without  LUT4 with     LUT4 +    FF +      EBR, mult +
================================================  ============  ============  ========  ========  ========
ADC lane capture, alignment                       2,172         2,170         -2        +0        +0 +0
Raw snapshot buffer, trigger                      949           981           +32       +0        +0 +0
Tone downconverter, decimator (8)                 17,912        17,911        -1        +0        +0 +0
Multichannel kernel integrator (8)                13,225        13,050        -175      +0        +0 +0
Three-level discriminator, histogram (8)          11,788        12,477        +689      +521      +0 +0
Shot control, sequencer link                      4,033         4,174         +141      +172      +0 +0
Trace capture, SDRAM controller                   2,388         2,724         +336      -26       +0 +0
RGMII MAC, register bus, streaming                8,358         8,041         -317      +44       +0 +0
Settings copies, counters, clocks and the rest    878           921           +43       +573      +0 +0
================================================  ============  ============  ========  ========  ========
Three-level discriminator, histogram (8): margin growth +732 LUT4 against 720 (OVER), +673 LUT4 against release 1.0
Shot control, sequencer link: margin growth +141 LUT4 against 150 (within), +355 LUT4 against release 1.0
```

Shot control with the link grows by 141 LUT4, inside its 150. The discriminators grow by 689 LUT4,
and with the rest's 43 (the threshold decode of the DSP settings copy, about 76, less noise) the
charged growth is 732, 12 over the 720 allowed, so that target is missed. Units that the margin does
not touch moved by up to 336 LUT4 between the two builds (trace +336, host -317, kernels -175),
because ABC maps the whole design at once, so the figures hold to a few hundred LUT4 only. No EBR
or multiplier was added. Against release 1.0's routed seed 1, counted the same way, the
discriminators grew by 673 LUT4 and shot control with the link by 355 (the split, the insertion
stage and the slot ring bound besides the margin).

## Units out of context

Every unit meets its target a third above its clock. The changed units: discriminator 201.5 MHz
(730 LUT4), DSP sequencer 203.7, shot control 177.0 (2,788 LUT4 with the record), shot record
185.8, link 375.4, downconverter 188.8, kernel integrator 176.9, trace unit 143.2 on
sdram_core_clk (target 133), register core 127.6 (target 67), host front end 86.6 on ctl_clk.

## Not checked

The design without the margin did not finish routing: its seed 1 kept 17 arcs unrouted from
1,954 s on, and we stopped it after about 25 more minutes, so `make full` ended with "the margin's
growth is over its allowance or was not measured" and the growth above comes from the packed
designs. The flash file was packed from seed 1 and the recovery image and its layout check passed
(primary 2,268,467 bytes, golden and spare copies at 0x400000 and 0x800000, jump at 0xFFFF00).
`collect.py` fails every seed on `dsp_clk`. Seed 3's routing took 2.6 times as long as seed 1's.

![placement of seed 1](2026-12-23-full-size-16-seed1.png)
