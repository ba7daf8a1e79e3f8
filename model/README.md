# Reference model

The model is plain Python 3.11 with NumPy. `fixedpoint.py` is the integer datapath exactly as the
RTL computes it (NCO tables and phase, mixer, CIC decimator, kernel sum, feature scaling,
discriminator, histogram address, trace and state words, link frame). `floatpipe.py` runs the same
chain in floating point with an exact NCO phase and no rounding anywhere. `synth.py` produces the
ADC samples of a multiplexed three-level readout, and `train.py` derives kernels, feature shifts and
discriminants from simulated traces. Everything is seeded, so every output is reproducible.

| Command | Result |
|---|---|
| `python3 -m model.fidelity --shots 100000 --seed 1` | fixed-against-float disagreement and confusion matrices (about 75 s on 15 cores) |
| `python3 -m model.cases --out tests/cases` | short top-level cases for CI (about 15 s) |
| `python3 -m model.cases --long --out build/model/cases_long` | full-length cases, not committed (about 5 MB) |
| `python3 -m model.host_cases --out tests/cases` | PHY management, JTAG and register limit cases (`make cases` runs it after the Ethernet cases) |
| `python3 -m model.unitvec --out tests/cases/unit` | unit vectors for the downconverter, kernel, discriminator and margin level |
| `python3 -m model.train --length 16` | one training run with its feature shifts |
| `python3 -m pytest -q tests/model` | model tests (about 20 s) |
| `python3 tests/model/mutants.py` | plants a fault per test in a copy and checks that it is caught |

## Simulated readout

Eight resonators sit on one feedline, each probed by its own tone at -109.375 + 31.25 t MHz. After
mixing, every other tone lands on a null of the decimator. The probe sits on the level-1 response,
so the three levels fall on a circle in the IQ plane. A resonator's field rings up from zero at the
pulse start with its own linewidth (3.5 to 4.5 MHz), its frequency is pulled by 1.6 to 2.2 MHz per
level of its own qubit and by 0.15 to 0.3 MHz per level of each neighbor. Levels relax 2 to 1 and 1
to 0 during the pulse (T1 of 18 to 30 us and 30 to 50 us). White noise of 300 LSB rms per
component is added before the 12-bit ADC rounds and clips. The pulse starts at the window start and
its carrier phase is referenced to that sample. Each tone pair p decimates its own window, which
starts 2 (3 - p) samples before the window start W and has its NCO phase referred to its own
start, as the RTL does (tone pairs 0 to 2 lead the last pair so that the kernel can take each
pair as it arrives). A batch of shots therefore starts at W - 30, the first sample of pair 0's
filter span, and training sees the pairs' windows exactly as the image decimates them.

## Confidence margin

`fixedpoint.margin_level` gives each qubit's level bit for bit as the specification's section
"Confidence margin" defines it, from the state, the two 35-bit scores, the qubit's three thresholds
and its saturation flag. `floatpipe.levels` applies the same integer thresholds to the float
scores with true negation. `bank.RegisterBanks` holds both banks' registers with the rule that the
bank in use refuses writes, and decodes the thresholds at `0x80 + 4q + k - 1`. `train.py` sets
each qubit's T1 to T3 at the 50th, 75th and 90th percentile of the coarse margin of its
misassigned training shots, which `model.fidelity` uses for its margin tables.

Training uses the complex Fisher direction of each qubit's three level means against the pooled
within-level covariance of all 8L decimated samples, so the weights on the neighbor tones cancel
crosstalk where they can. Weights are scaled to full 16-bit range, the feature shift is the smallest
that keeps 1.5 times the largest training feature inside 16 bits, and g1 and g2 share one scale so
that their sum keeps its meaning. Phase offsets are drawn on the 1024-entry table grid, because a
phase the table address cannot carry rotates every fixed-point feature against the exact NCO (see
the fidelity record).

## Test cases

A case directory holds `adc.hex`, `ops.txt`, `expect.txt` and `case.txt`. Bank 0 is in use after
reset, so every case loads bank 1 at sample 0 and requests a swap to it, which the first trigger
applies. Banks loaded during traffic get one write every 64 samples (24 for weights). The trigger is
high for 16 samples on both copies. The case timeline is the ADC sample index in real time, so
samples that fall in a clock stop or dropout are lost and the later samples keep their index.

A shot is V only when nothing the model cannot predict is near it. The classification uses these
bounds, in ADC samples, and never anything tighter.

| Bound | Samples | Meaning |
|---|---|---|
| event jitter | 8 | an EV takes effect within this of its sample |
| answer jitter | 8 | trigger pin to T_trig, answer time rounding |
| result flight | 150 | last window sample to the result at shot control |
| swap delay | 250 | SWAP write to the request reaching shot control |
| write settle | 250 | last bank write to the settings being in place |
| stall detect | 12 | clock gap to the stall report |
| loss recovery | 2500 | 10 us of clean clock before the capture restarts |
| reset issue, pulse | 100, 320 | EV reset to assertion, 64 ctl cycles |
| retrain bound | 12500 | 50 us from release or error to aligned and valid |
| pattern check | 2500 | one pattern check with both ADC SPI frames |
| status sample | 1000 | end of a ctl reset to a fresh status in the register core |

A shot whose validity interval (W-24 to W+8L-1) overlaps surely bad samples, whose trigger falls
in them, or which is still waiting for its answer when a stall is reported, is I. So is a trigger
that rises in the middle of a DCO gap (4 samples in from either end), because shot control takes
it while the monitor sees no progress. A shot near an event within these bounds, or during
retraining, is X. A case whose outcome depends on a swap arrival or on a swap-rule margin under
two sys cycles is refused by the generator, and so is a gap between 52 and 64 ns, which the
monitor may or may not declare a loss.

Some triggers get no frame at all, and their line in `expect.txt` has class N, states `ffff` and
shot number -1 when they never got one. These are triggers that shot control discards (3 sys
cycles or less after the previous accepted trigger, which the DSP sequencer drops as well, or
with the 32-entry pending table full), triggers during a sys reset, and shots still pending when
a sys reset is asserted. A sys reset keeps the active bank and a pending swap, restarts the shot
numbers at 0, and asserts `rst_dsp`, so the capture retrains after it like after a DSP reset.
The testbench matches frames to the other lines in order and fails on a frame whose shot number
belongs to a skipped N line.

In `lane_slip` the slip is placed on lane 0 (I bits 1 and 0), and the expected states are checked
to be the same with the lane delayed or advanced by one bit-time and without the slip, so the X
shots after it hold either way. `lane_drift_1bit` (and the long `long_lane_drift_2bits` and
`long_lane_drift_3bits`) move lane 5 (I bits 11 and 10) later at a steady rate with the pattern
check on, and every shot in the drift is X. The generator makes sure a one-bit slip of that lane
would change most of their states, so a slip that went out before a retraining would show.
`lanes_exchanged` exchanges two data lanes, places no shot before the check that must find it, and
expects every shot invalid until the lanes are put back.

The `answer_skew_*` cases take the legal corners of the pins against the answer time. The two
trigger copies are up to 4 ns apart either way, and the data lanes arrive either in step or with
data lane 0 and `adc_trigger` one bit-time late and the other data lanes three bit-times late (a
lane set that straddles bit offsets 3 and 4). With the straddling set the early copy (user word 0 on
even or odd samples) and the late copy each run locked and at ±100 ppm, and the early copy also runs
with the lanes in step at ±100 ppm. Each case has one bank with L = 4 and WINDOW_DELAY 20 at the
host's minimum ANSWER_LATENCY, 200 or 300 triggers 58 to 358 samples apart, and expects every frame
valid with no late result, pairing error or invalid answer counted. The testbench fails a case whose data lane 0
is more than 500 ps from `adc_trigger` or whose trigger copies are more than 4 ns apart.

The `lane_step_between_checks_*` cases run with PATTERN_INTERVAL 25,000 and step one data lane by a
bit-time (lanes 4 and 5 later, lane 11 earlier, which starts a bit-time late) about 15 us after a
pattern check. No window starts within 5 us after the step. The shots after that are X until the
retrain bound has passed, so they may come invalid or with the states of the samples sent, and the
later shots are V, because the capture must realign by then without the host. The generator makes
sure that reading the stepped lane one bit off would change most of those states.

The answer latency is the minimum, ceil((64 + WINDOW_DELAY + 8L) / 2) + 28 sys cycles, where 28
is the specification's margin K with the assumed IDDRX2F gearing depth and the staggered tone
pairs. A bank can add slack on top of it.

Each line of `expect.txt` ends with the margin levels, 4 hex digits packed like the state word,
and `records.txt` repeats them as its last field (record word 2 [15:0]). An I or N line has levels
0000. An X line gives the levels of a valid answer, since its state is known, and the testbench can
check them when the frame comes valid and expect 0000 when it comes invalid. Which of the two
happens is exactly what the model cannot say, so it is the one thing about an X shot's levels that
goes unchecked. A lane slip can move an X shot's features by a few LSB, so the thresholds are
placed where no reading of the slipped lane moves a coarse margin across one, and the generator
refuses a case where a slip would change a level.

The set-up bank's thresholds come from the case's own margins: for each qubit T1 to T3 sit at the
quartiles of the coarse margins of its V and X shots, so that the valid shots spread over the four
levels. They are written ahead of the set-up's SWAP, because a bank write while a swap is open is
refused, and `case.txt` lists them as `bank1_thresholds` (24 values, q0 T1 T2 T3 to q7 T1 T2 T3).
Banks loaded during traffic get no thresholds: 24 more writes at the traffic spacing would move every
later shot by 3,072 samples. So bank 0, which those loads fill, keeps thresholds 0 and every shot on
it is level 0, the rule for a bank written with release 1.0's registers alone. `eth_replay_cache`
has no thresholds at all, because its shots may run on either bank and both must hold the same
settings.

`case.txt` carries the keys that the testbench needs beyond the settings:

| Key | Meaning |
|---|---|
| `bank<b>[_from_<sample>]_answer_slack` | ANSWER_LATENCY cycles above the minimum, taken off before the latency check |
| `bank<b>[_from_<sample>]_thresholds` | margin thresholds of the bank, absent when all are 0 (never written) |
| `trigger_widths` | `index:samples` for trigger pulses narrower than 16 samples |
| `overrun_triggers` | discarded triggers, each of which must set the overrun flag in one of the next frames |
| `lane_delay_bits` | whole bit-times by which data lanes 0 to 11 and the frame lane arrive late against the DCO, from power-up |
| `trigger_delay_bits`, `seq_trigger_delay_bits` | the same for `adc_trigger` and `seq_trigger`, negative for an early pin |
| `seq_trigger_delay_ps` | picoseconds by which `seq_trigger` alone arrives later still, never negative, absent when 0 |
| `pattern_word0_odd` | 1 sends the user pattern's word 0 on odd samples instead of even ones |
| `pattern_check_before_stream` | the testbench forces a pattern check just before the stream, which starts as the ADC leaves its user pattern, and leaves PATTERN_INTERVAL at this value |

A register op in `ops.txt` at the same sample right after `EV reset ctl` is held on the bus
through that reset, so it lands in the first cycle after the reset ends.

## Not modelled

Amplifier gain drift, ADC offset and IQ imbalance, tone frequencies off the 31.25 MHz grid, pulse
shaping, measurement-induced transitions other than T1 decay, thermal population and state
preparation errors are left out. The histogram and trace words are defined but no unit builds them
yet.
