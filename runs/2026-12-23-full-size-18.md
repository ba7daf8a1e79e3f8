# Full-size run 18

`make full` from a clean clone of commit 4bd9047, without `--timing-allow-fail`. Against run 17
(commit 50735ff) it carries the fixes for run 17's two `dsp_clk` misses and for the margin's
growth, and the first flow that counts the growth inside `make full`:

- NCO load values selected a cycle ahead of the load, from the load's parity and bank that the
  sequencer now sets when it takes the shot (design review, finding 167; run 17 seed 3).
- Event counters take each step from a flop (finding 168; run 17 seed 4).
- Margin: the two tests gated by flop synchronous sets, compare chains without feed cells,
  threshold write enables on the flops' synchronous reset, a keep on the candidate (finding 169).
- The design without the margin packed instead of routed, with the routed and packed counts of
  the release build compared first (finding 170).
- One `gray_to_binary` in `qrd_pkg` for five decoders, written as a chain `binary[b] =
  binary[b+1] ^ gray[b]`.

The pins and the clock constraints are release 1.0's (`git diff 7feb014 -- constraints/` is
empty). The run shared the machine with the CI check of the same commit.

## Clocks

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | **102.7** | 129.6 | 136.5 | 133.1 |
| sys_clk | 125 | **114.9** | **121.9** | **111.1** | **111.5** |
| ctl_clk | 50 | 63.0 | 60.1 | 64.6 | 64.7 |
| sdram_core_clk | 100 | 123.9 | 121.6 | 114.9 | 122.2 |
| rx_clk | 125 | 168.9 | 179.9 | 173.9 | 167.9 |
| jtck | 25 | 291.3 | 305.0 | 331.2 | 271.8 |

Hold is clean on every seed, all 17 crossings are within their bounds and all 20 regions hold
their cells on every seed. Routing took 2,217, 1,610, 2,445 and 1,499 s.

No seed meets every clock. `sys_clk` misses on all four, each on shot control's done pointer
(8.2 to 9.0 ns): the shared `gray_to_binary` decodes it as a chain, 15 LUTs deep, where shot
control had a reduction per bit before (run 17 met `sys_clk` on every seed at 129.1 to 146.9
MHz). Commit 65f2a0c writes the function as one reduction per bit (design review, finding 172).

```
sys_clk: endpoints arriving after 8.00 ns, by driving instance
       3  worst  8.97 ns  core.control.done_pointer       (seed 4)
  from core.control.done_sync_stage.data_sync_TRELLIS_FF_Q_15
  15 LUT4 in a row through done_pointer bits 13 down to 0
```

`dsp_clk` meets on seeds 2 to 4 (129.6 to 136.5 MHz); neither the NCO nor the event counters
appear among the late paths. Seed 1 misses it in the capture's training state machine (9.73 ns,
0.75 ns of logic and three routes of 2.7 to 3.5 ns along the left edge, from row 87 to row 13 and
back): the pattern select, which the ADC SPI master read as bundled data straight into its frame,
drew a state flop of the capture beside the SPI pins at the top left, while the rest of the
capture lies in rows 60 to 92. Commit b64ee7b registers the select in the SPI master (finding 171).

## Growth

`flow/margin_growth.py` on seed 1's routed design, its packed netlist and the packed design
without the margin; the routed and packed counts agreed in every unit.

| Unit | LUT4 without | LUT4 with | LUT4 + | FF + |
|---|---|---|---|---|
| Three-level discriminator, histogram (8) | 11,768 | 12,429 | +661 | +521 |
| Shot control, sequencer link | 4,044 | 4,190 | +146 | +172 |
| Settings copies, counters, clocks and the rest | 857 | 852 | -5 | +575 |

The discriminators are charged 661 LUT4 of 720 and shot control with the link 146 of 150; no EBR or
multiplier is added. Units that the margin does not touch moved by -362 (the raw snapshot buffer)
to +389 LUT4 (the trace unit) between the two syntheses.

## The rest of the run

- Recovery image: ctl 76.07, jtck 304.04, rx 187.55, sys 187.02 MHz, no hold violation.
- Every unit out of context above its target: downconverter 187.4, discriminator 201.3, DSP
  sequencer 202.8, shot control 174.2, kernel integrator 176.9 MHz against 166.
- Netlist smoke: passed, 15 valid shots, 291.25 to 295.25 ns to bit-time 7 (build 1,385 s).
- Flash file from seed 1 and the recovery image: layout as specified.
- The design takes 62,722 LUT4 (75.0%) and 44,336 flip-flops on every seed.
- `make full` exits with a failure: clocks missed on every seed, and the phase trainer's routed
  check (known issue 2).

The CI check of this commit (`.ci/run` in a clean clone, empty HOME, beside this run) failed on
planted-fault row 42, whose line the rebuilt compare chain removed; commit b307e66 lists such rows
as retired (`tests/mutants_retired.txt`). Every other part passed: 337 simulations with the 16
listed known failures, 56 of 57 planted-fault rows (row 55 escaped as listed equivalent).

![placement of seed 1](2026-12-23-full-size-18-seed1.png)
