# Full-size run 19

`make full` from a clean clone of commit 65f2a0c, without `--timing-allow-fail`: run 18's code
with `gray_to_binary` written as one reduction per bit (design review, finding 172). The pins and
clock constraints are release 1.0's. The run shared the machine with run 20 (commit b64ee7b, this
code plus the registered pattern select in the ADC SPI master), which was started ten minutes
later as soon as run 18's capture miss had been read, and with simulation runs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | not routed | not placed | **119.96** | **121.21** |
| sys_clk | 125 | | | **118.60** | 130.86 |
| ctl_clk | 50 | | | 68.53 | 75.94 |
| sdram_core_clk | 100 | | | 129.62 | 138.52 |
| rx_clk | 125 | | | 171.50 | 178.89 |
| jtck | 25 | | | 321.75 | 314.66 |

- Seed 1 placed normally but its router stayed on its last arcs: 200 left at 2,754 s of routing,
  with no progress in its log for the next 18 minutes, and it was stopped by hand, so the seed has
  no result and the run has no flash file and no growth figure.
- Seed 2: the static placer held at 17.4% RAM overlap from about its 900th iteration, while the
  other seeds of runs 19 and 20 placed in 571 to 596 iterations. It was stopped by hand after
  3,321 iterations (76 minutes), so the seed has no result (README, known issue 25).
- Seed 3 misses `dsp_clk` in the capture (8.34 ns into `frame_error`, a path from row 88 up to row
  36 and back to row 83 along the left edge, as in run 18's seed 1; finding 171) and `sys_clk` on shot control's
  `force_entry` (8.43 ns) and the clock monitor's `lost` (8.12 ns).
- Seed 4 misses `dsp_clk` on `rst_dsp` used as data in the raw snapshot's state logic: 3.58 ns of
  route from the reset flop and five LUT levels (8.25 ns). No endpoint of it arrives after 8 ns in
  the net timings, so `late_endpoints` names none.
- Hold is clean and all 17 crossings and 20 regions hold on seeds 3 and 4; routing took 2,107
  and 1,608 s.

The recovery image met every clock (ctl 72.20, jtck 342.11, rx 187.13, sys 185.56 MHz), every
unit out of context is a third above its clock (downconverter 187.4, discriminator 201.3, DSP
sequencer 202.8, shot control 184.6 MHz against 166), and the netlist smoke test passed (15 valid
shots, 291.25 to 295.25 ns to bit-time 7).

Run 20 carries the SPI change against the capture's pull and met every clock on all four seeds,
so it is the release run.
