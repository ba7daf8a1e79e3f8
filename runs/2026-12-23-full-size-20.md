# Full-size run 20: release 1.1

`make full` from a clean clone of commit b64ee7b, without `--timing-allow-fail`; the release run
of version 1.1. Against run 18 (commit 4bd9047) the code has two more fixes:

- `gray_to_binary` in `qrd_pkg` as one reduction per bit, not a chain (design review, finding
  172; run 18 missed `sys_clk` on every seed on shot control's done pointer).
- The ADC SPI master registers the capture's pattern select in `ctl_clk` (finding 171; run 18
  seed 1 missed `dsp_clk` in the capture's training state machine).

The pins and the clock constraints are release 1.0's: `git diff 7feb014 -- constraints/` is empty,
so no LOCATE, IOBUF or FREQUENCY line changed. The run took 79 minutes of wall time beside run 19
(commit 65f2a0c, the same code without the SPI change) and simulation runs of the testbench.

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 130.24 | 136.37 | 133.67 | 131.49 |
| sys_clk | 125 | 127.37 | 131.56 | 131.32 | 130.14 |
| ctl_clk | 50 | 72.16 | 69.33 | 70.34 | 66.67 |
| sdram_core_clk | 100 | 132.91 | 128.45 | 124.58 | 128.90 |
| rx_clk | 125 | 166.61 | 166.17 | 170.94 | 169.95 |
| jtck | 25 | 325.63 | 350.26 | 358.17 | 314.27 |

Every clock is met on every seed, so the release rule (the committed seed 1 and one of three
others) holds on all four. Hold is clean on every seed, all 17 crossings are within their bounds
and all 20 regions hold their cells on every seed. Routing took 1,301, 1,679, 1,493 and 1,238 s,
so no seed routed much slower than the others. `collect.py`: "Seeds meeting every clock, hold and check but the routed
clock check: 1 2 3 4 (release rule met)". `make full` still exits with a failure, for the phase
trainer's routed clock check on every seed (README, known issue 2), and for nothing else.

The committed seed's `sys_clk` has the least room, 1.9%:

```
dsp_clk -> dsp_clk: 7.68 ns (0.90 logic, 13 steps)
  from core.g_qubit[3].kernel.total_re_TRELLIS_FF_Q_35
  to   core.g_qubit[3].kernel.feat_i_TRELLIS_FF_Q_5
sys_clk -> sys_clk: 7.85 ns (0.90 logic, 13 steps)
  from core.histograms.g_qubit[2].qubit_histogram.g_bank[1].g_slice[3].bin_block
  to   core.histograms.g_qubit[2].qubit_histogram.ebr_bumped_TRELLIS_FF_Q_13
```

## Resources

62,814 LUT4 (75.1%), 44,337 flip-flops, 147 EBRs and 112 multipliers on every seed. By unit on
seed 1 (`flow/unit_sizes.py`):

| Unit | LUT4 (plan) | FF | EBR (plan) | Mult (plan) |
|---|---|---|---|---|
| ADC lane capture, alignment | 2,163 (1,200) | 1,618 | 0 (0) | 0 (0) |
| Raw snapshot buffer, trigger | 1,271 (800) | 970 | 30 (32) | 0 (0) |
| Tone downconverter, decimator (8) | 18,073 (20,800) | 11,873 | 16 (16) | 48 (48) |
| Multichannel kernel integrator (8) | 13,242 (14,400) | 5,017 | 16 (16) | 48 (48) |
| Three-level discriminator, histogram (8) | 12,428 (7,200) | 7,205 | 65 (64) | 16 (16) |
| Shot control, sequencer link | 4,196 (1,500) | 4,067 | 2 (4) | 0 (0) |
| Trace capture, SDRAM controller | 2,151 (2,800) | 2,131 | 9 (8) | 0 (0) |
| RGMII MAC, register bus, streaming | 8,397 (3,000) | 6,790 | 9 (8) | 0 (0) |
| Settings copies, counters, clocks and the rest | 893 | 4,666 | 0 | 0 |
| Total | 62,814 (51,700) | 44,337 | 147 (148) | 112 (112) |

## Growth of the margin

`flow/margin_growth.py` in `make full`: seed 1's routed design and its packed netlist agreed in every
unit, and the design built with `QRD_NO_MARGIN` was packed.

| Unit | LUT4 without | LUT4 with | LUT4 + | FF + | EBR, mult + |
|---|---|---|---|---|---|
| ADC lane capture, alignment | 2,150 | 2,163 | +13 | +0 | +0 +0 |
| Raw snapshot buffer, trigger | 934 | 1,271 | +337 | +0 | +0 +0 |
| Tone downconverter, decimator (8) | 18,073 | 18,073 | +0 | +0 | +0 +0 |
| Multichannel kernel integrator (8) | 13,177 | 13,242 | +65 | +0 | +0 +0 |
| Three-level discriminator, histogram (8) | 11,791 | 12,428 | +637 | +521 | +0 +0 |
| Shot control, sequencer link | 4,049 | 4,196 | +147 | +172 | +0 +0 |
| Trace capture, SDRAM controller | 2,193 | 2,151 | -42 | -1 | +0 +0 |
| RGMII MAC, register bus, streaming | 8,700 | 8,397 | -303 | +13 | +0 +0 |
| Settings copies, counters, clocks and the rest | 823 | 893 | +70 | +579 | +0 +0 |

The discriminators are charged their 637 and the rest's 70, 707 LUT4 against 720 (within, 13 to
spare), and shot control with the link 147 against 150 (within, 3 to spare); no EBR or multiplier
is added. Both margins are smaller than the noise between the two syntheses: units that the margin
does not touch moved by -303 to +337 LUT4, and in run 18 the same comparison gave 661 and 146.

## The rest of the run

- Recovery image: ctl 72.20, jtck 342.11, rx 187.13, sys 185.56 MHz, no hold violation, no clock
  failing.
- Units out of context, every one a third above its clock: downconverter 187.4, discriminator
  201.3, DSP sequencer 202.8, shot control 184.6, shot record 185.8, kernel integrator 176.9,
  histograms 173.1, snapshot 195.2 and 189.1, clock monitor 192.7 MHz against 166; the trace
  unit's `sdram_core_clk` 154.2 against 133; the `ctl_clk` parts 84.1 to 285.7 against 67.
- Netlist smoke (`shots_l1_2p5us` on the synthesized netlist, build 2,100 s): passed, 15 valid
  shots bit-exact, 291.25 to 295.25 ns to bit-time 7.
- Flash file from seed 1 and the recovery image: layout as specified (primary at 0x000100,
  golden at 0x400100, spare at 0x800100, jump command at 0xFFFF00).

![placement of seed 1](2026-12-23-full-size-20-seed1.png)
