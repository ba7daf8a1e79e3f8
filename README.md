# huangpu-qrd

Production image of an eight-qubit multiplexed readout discriminator for the LFE5U-85F
(speed grade 8, CABGA554). A dual 12-bit ADC delivers baseband I and Q at 250 MSPS over LVDS.
The image mixes out eight tones, decimates each to 31.25 MSPS, projects every qubit against a
complex kernel that spans all eight tone streams and separates three states with linear
discriminants. The state word leaves on a fixed-latency LVDS link to the pulse sequencer, the
features stream to the host over gigabit Ethernet, every valid shot goes into per-qubit IQ
histograms, and labeled shots can have their decimated traces stored in SDR SDRAM.

The design is described in `doc/specification.rst`, what is seen at the ports and registers in
`doc/interface.rst`, and the review findings with their tests in `doc/design_review.rst`. A lab
runs the board with the host package in `software/` (`pip install ./software`), as the user guide
`doc/user_guide.rst` describes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/` (board ports, clocking, resets, sys_clk phase trainer, the recovery image `qrd_recovery`), `capture/` (ADC lanes, clock monitor, ADC SPI), `dsp/` (downconverter, kernel integrator, discriminator, histograms, snapshot), `shot/` (DSP shot sequencer, shot control, link), `regs/` (register core and settings copies), `host/` (RGMII MAC, host engine, feature packetizer, bus fabric, JTAG bridge, flash controller), `trace/` (trace staging, SDRAM controller), `cdc/`, `core/` |
| `constraints/` | pin plan and LPF, both written by `tools/pinplan.py` from the Trellis database |
| `model/` | bit-exact reference model, training, fidelity run, case and vector generators |
| `sim/` | primitive models (`ecp5/`), top-level testbench with the PHY, host, SDRAM and flash models (`tb/`), unit testbenches (`unit/`), runner, and the whole top level as a board on a TAP device (`harness/`) |
| `software/` | host package `qrdhost` and its command-line tool `qrd`: register protocol, register map, bank loads and swaps, feature-stream receiver, histograms, snapshot, traces and calibration, flash update |
| `tests/` | model tests, generated cases (`cases/`), host package tests against a fake board written from the interface (`host/`), harness sessions and runs (`harness/`), planted-fault table (`mutants.tsv`), known failures |
| `formal/murphi/` | Murphi models of the shot protocol, of bank swap with register replay, of the trace slot ring and of the done scoreboard |
| `flow/` | synthesis, floorplan, place and route, reports and their checks, hold and routed clock self-tests, multi-boot packing |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`:

```
make test
```

It lints every RTL file (Verilator `-Wall` and Yosys `read_slang`), checks that the constraints
match the pin plan, checks that nextpnr's hold analysis reports a planted hold hazard and that the
routed clock checks, the report scripts, the flash layout check and the line coverage check fail on
planted inputs, runs the model's pytest suite, builds and runs the unit testbenches and the short
top-level cases in Verilator, synthesizes the whole design with `synth_ecp5`, packs it with
nextpnr-ecp5, and checks that every planted fault in `tests/mutants.tsv` is caught, apart from the
rows listed as equivalent (they must escape) or retired (their line is gone, and they must fail to
apply). The model's suite also runs the host package's tests (`tests/host`, `software/tests`), and a
short session drives the whole top level in Verilator as a board over a TAP device with the host
package (`make harness-test`, below).

These parts run side by side (pack after synth, the simulations and planted faults after the clean
testbench builds of `sim-build`), each into its own log in `build/test`. The logs are printed in a
fixed order when every part has ended, followed by one pass or fail line for each part, and a
failed part fails `make test`. The planted-fault rows run eight at a time (`MUTANT_JOBS`), and
their testbench builds take the clean builds' objects from ccache (`QRD_OBJECT_CACHE`, default
`build/ccache`). The harness session needs root, `/dev/net/tun` and iproute2, which `.ci/run`
installs with ccache.

The harness (`sim/harness/`) is `qrd_top` with the testbench's board models, free-running in
Verilator. ADC shots play only when the host asks through a control socket, the link frames are
recorded, and the RGMII pins are bridged to a TAP device inside a network namespace that the test
creates and that holds nothing else, so the host package uses its ordinary UDP sockets and the
kernel does ARP. The session connects a second host to a board that already ran, recovers a lost
request and a lost response, loads two banks and swaps between shots, and checks the streamed
records, a trace slot and a histogram against the model.

Outside CI:

| Command | What it does |
|---|---|
| `make model` | the four Murphi models and their planted faults (about 6 minutes) |
| `make four-state` | the whole top level in Icarus through case `trace_request_stride` over Ethernet, past the SDRAM start-up, a trace write and its host read (about 270 µs), failing on any unknown board output after its domain's reset or on a step that did not happen (7 to 12 minutes) |
| `make coverage` | line coverage of every file under `rtl/` over the short cases, the unit testbenches and the recovery testbench, all built with line coverage. It fails below the release rule's 90%, and a file that no coverage build reads counts every line as missed. A run that stops on `$error`, `$fatal` or an assertion still writes its counts, and a run that leaves no coverage file fails the check. The figure and the tables by folder and by file go to `build/sim-coverage/coverage/summary.txt` (27 to 30 minutes at `JOBS=4`, so not in CI) |
| `make sim-long` | full-length top-level cases, the 10 ms traced run and the 10 ms PHY reset (`long_phy_management`) among them |
| `make retrain` | the retraining loop against the harness: an own-tone bank, balanced calibration shots traced from the live trigger count, slots read back and joined with the prepared states, kernels trained by the model, loaded and swapped, and a verification block against the model (`RETRAIN_SHOTS` traced shots) |
| `make harness-faults` | harness cases: trace requests armed from the live trigger count and armed late, bank loads cut by a DSP reset and by an ADC clock stop |
| `python3 -m qrdhost.loopback stream` / `traces` | the stream receiver's and the trace reads' rates against a generator of board datagrams on loopback |
| `python3 -m model.training_size` | fidelity of a bank retrained on N recorded shots against the full training set |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side with the multipliers and EBRs on fixed sites (`flow/floorplan.py`), bitstreams, hold, crossing, region and routed clock checks, unit timing out of context, the recovery image, the packed flash file with its layout check, the smoke test on the synthesized netlist (`make netlist-smoke`), and the margin's growth against the same design built with `QRD_NO_MARGIN` and packed (`flow/margin_growth.py`, which first checks that seed 1's routed counts equal its packed ones in every unit) and on the two charged units cut out of the core and built alone with and without it (`make margin-units`). Every nextpnr runs under a watchdog (`flow/pnr_watchdog.py`) that stops a stalled placer or router and fails the run |
| `make recovery` | the recovery (golden) image alone, synthesis and seed 1 |
| `make results` | every result from committed files: tests, Murphi, long cases, full-size runs, line coverage, model fidelity |
| `python3 -m model.fidelity --shots 100000 --seed 1` | fixed-point against floating-point disagreement and fidelity |

Tools: Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack, ecpmulti, Verilator 5.046,
Python 3.11 with NumPy and pytest, rumur (Debian package) for the Murphi models, ccache and
iproute2 (Debian packages) for the planted-fault builds and the harness. `build/` holds
every output; it may be a link to a cache folder.

The top-level testbench reaches the registers only through the RGMII pins. `sim/tb/eth_phy_model.sv`
is the PHY (its clock settable to ±100 ppm), and it checks every frame the image sends (preamble,
FCS, length, gap). `sim/tb/eth_host.sv` is the host: ARP, ICMP echo, the register protocol with
its sequence numbers, bulk reads and the feature-stream receiver, which checks every record against
the one shot control sent. The runner also builds the testbench with a direct bus port (define
`QRD_HOST_BUS_PORT`) and runs the reset cases through it as well, because an access over Ethernet
cannot be placed in the first ctl_clk cycle after a reset (known issues). Hardware builds also
reach the bus through the JTAG port's ER1 instruction (`rtl/host/jtag_bridge.sv`), a maintenance
master of lower priority than the Ethernet host engine.

## Status

Figures below name the run and commit they come from. Version 1.4 is commit 7d48ad9 (full-size run
28): version 1.3 with the findings on it mended. The result and margin toggles flip at the edge
that loads the discriminators' state and level flops, so results reach shot control a cycle earlier
and the answer margin is K = 28. Every legal combination of trigger copy skew, lane set, gearing
depth and ±100 ppm still stores its result in time, with no cycle to spare, and the late trigger
copy's frames end within the latency bound at every phase of both copies. A frame issued in the
cycle in which `rst_sys` rises keeps its feature record and levels stored in `T_ans`, and shot
control's margin growth is back within its tenth (design review, findings 214 to 216). A qubit's
three margin compares share one carry chain, which removes 64 TRELLIS_COMB of feed cells that
nextpnr had added to the separate chains (finding 218). The clock monitor's clean flags and the
raw snapshot's command reset are taken off the long routes on which run 26 missed (findings 219
and 220). Run 28 meets every clock on all four seeds, with hold clean, 17 of 17 crossings, the recovery image, out-of-context timing, the netlist
smoke test and the flash layout. The margin's growth is within its tenth in the whole design and on
each charged unit alone: the discriminators +566 and +594 of 720 LUT4, shot control with the link
+129 and +141 of 150. The commits after 7d48ad9 change the planted-fault list, the documents and
the run records only. CI (`.ci/run` in a clean clone with an empty HOME) passed on 02c4f67 in 908
s: 370 simulations passed, the 17 listed known failures failed as listed, and all 74 planted-fault
rows were as listed. Line coverage is 97.4% on the RTL of 7d48ad9. A lane step between pattern
checks stays a missed requirement (known issue 8).

Version 1.3 is the code of c72b6d4 (run 24, seeds 1 and 4 meet every clock). Run 27 (7800392)
met every clock on all four seeds with the findings' mends but had the discriminators' growth one
LUT4 over its allowance on the unit alone.
Version 1.2 is commit db69eed (run 22, every clock met on all four seeds), version 1.1 is b64ee7b
(run 20).

Version 1.0 is commit 7feb014, with full-size runs 14 and 15 (seeds 1, 2 and 4 meet every clock).

## Releases

| Version | Commit | What changed | Open at release |
|---|---|---|---|
| 1.0 | 7feb014 | The whole function at full size: eight tones, kernels over all tones, three-state discriminants, the fixed-latency link, the feature stream, histograms, traces in SDRAM, dual boot. Every clock met on seeds 1 and 4 of run 14 (and 2 in run 15). | Known issues of that commit; among them no confidence margin, `sys_clk` missed on seed 3, the slot ring after a second `rst_sys`, PHY management and JTAG untested. |
| 1.1 | b64ee7b (full-size run 20) | Confidence margin: a level 0 to 3 per qubit in the link's M(q) fields and record word 2, with thresholds per qubit in each bank, trained by the model; growth 707 of 720 and 147 of 150 LUT4. The frame leaves 3 cycles earlier (tone pairs decimated on staggered windows, K = 28), so its last bit ends at most 304.6 ns after the last window sample at the pins (simulation plus the assumed pin figures). Shot control's feature record split off for placement and the trigger's answer time written through an insertion stage (`ANSWER_LATENCY` of 5 or more). NCO load values selected a cycle ahead of the load; event counters step from a flop; the ADC SPI master registers the pattern select. Trace slot ring: Murphi models of the ring and of the done scoreboard, first slot event counts, at most 32 slots ahead of the done pointer. A refused `PHY_CONTROL` write no longer pulses the PHY reset; MDIO and JTAG have models and cases; registers with a stated range refuse values outside it. Four-state run through the SDRAM start-up, a trace write and its host read. Every clock met on all four seeds of run 20. | The phase trainer's routed check (board measurement needed), the host's pull to the middle of the die, the growth within the noise of its measurement, 1.9% of `sys_clk` to spare on the committed seed, a static-placer stall seen once (run 19, seed 2), CI over its 20-minute aim, and the other known issues. |
| 1.2 | db69eed (full-size run 22) | Host package `qrdhost` with the `qrd` tool, register map checked against the RTL and the interface, simulation harness on a TAP device, the retraining loop end to end, user guide; bulk response header fixed; histogram increment off the EBR route; the findings on release 1.1 (two cases diagnosed, CI time, growth on units alone, nextpnr watchdog, checks seen to fail). | Known issue 8 and the findings mended in 1.3 (found after release), `dsp_clk` 1.2% and `sys_clk` 0.02% to spare on the tightest seeds, CI over its 20-minute aim. |
| 1.3 | code of c72b6d4 (full-size run 24) | The findings on release 1.2: a started link frame and its record go out whole through a sys reset, preamble receive errors drop the request, the guard position's frame error counted once, initial values equal to the reset values (with a lint check), the snapshot registers' documented values, the 8-cycle pairing window with an 18-sample trigger rule, the frame issued in `T_ans - 1` with K = 29; the testbenches write coverage when a run stops and share one lane bit order. | `sys_clk` missed on seeds 2 and 3 (the histogram increment), shot control's margin growth +170 and +216 LUT4 against 150, no spare cycle at K = 29 and 318.66 ns at the pins against the 312 ns target, known issue 8, CI over its 20-minute aim, and the findings mended in 1.4 (found after release). |
| 1.4 | 7d48ad9 (full-size run 28) | The findings on release 1.3: the result and margin bundles cross a cycle earlier and K = 28, so the late trigger copy's frame ends at most 304.02 ns after the last window sample in simulation (312.64 ns at the pins with the assumed figures); a frame issued as `rst_sys` rises keeps its record and its levels; shot control writes the levels into the entry in their store's cycle; a qubit's three margin compares on one carry chain, without the feed cells of separate chains; margin growth +566 and +594 of 720 and +129 and +141 of 150 (whole design and alone); the histogram's saturation test, the clock monitor's clean flags and the snapshot's command reset off the long paths, so every clock is met on all four seeds. | No spare cycle at K = 28 and 0.64 ns over the 312 ns target at the pins, known issue 8, CI close to its 20-minute aim. |

### Met

| Target | Figure | Source |
|---|---|---|
| Fixed-point against floating-point assignments, at most 0.1% of shots | at most 2 of 100,000 shots per qubit (0.002%, upper 95% bound 0.0063%) with 64-sample windows, on release 1.0's common window and again with the staggered tone pairs | `runs/model-fidelity.md`, seed 1, commit 35f5e20; `runs/2026-12-22-staggered-pairs.md` |
| Assignment fidelity per qubit (model only) | 0.960 to 0.982 (0.965 to 0.982 with the staggered pairs) | same runs |
| Confidence margin: errors gather in the low levels (model only) | level 0 holds 6 to 10% of shots and misassigns 12 to 29% of them, level 3 0.45 to 0.80%; fixed-point level differs from float on 0.031 to 0.051% | `runs/2026-12-23-margin-fidelity.md` |
| Margin growth of the discriminators with their histograms, threshold registers and settings copies included, at most 720 LUT4 | +566 LUT4 in the whole design and +594 on the unit cut out of the core and built alone (13,261 against 12,667 TRELLIS_COMB), no EBR or multiplier; run 27 had +660 and +721 | run 28 (`make full`, growth and `make margin-units`) (known issue 18) |
| Margin growth of shot control with the link, at most 150 LUT4 | +129 LUT4 in the whole design and +141 on the unit alone (4,256 against 4,115 TRELLIS_COMB); version 1.3 had +170 and +216 | run 28 (`make full`, growth and `make margin-units`) (known issue 18) |
| Last window sample at the ADC pins to the end of the link frame (bit-time 7) at the link pins, at most 320 ns (target 312 ns) | 281.98 to 304.02 ns over 7,089 valid shots of 304 short case runs (both trigger parities, ±100 ppm, the trigger copies up to 4 ns apart either way at every phase, straddling lanes, the host's rule with odd and even first terms) at K = 28, with the assumed extra gearing depth in the primitive models; at most 312.64 ns at the device pins with the assumed pad delays (5 ns) and trigger sampling offset (1.62 + 2.0 ns), so the 312 ns target is missed by the late copy by 0.64 ns (known issue 4) | the suite of `make sim` in the CI check of commit 02c4f67 (the RTL of 7d48ad9, the same figures as on 383eaf5), specification (Latency); the testbench fails a valid shot whose frame ends more than 311.38 ns after its last window sample (320 ns less the 8.62 ns pin allowance), and five of the seven `answer_bound_*` cases fail it at K = 29 on version 1.3 |
| State words and margin levels bit-exact at the link pins (every frame bit, parity included), every trigger answered in order | every short case over Ethernet, with clock loss, dropouts of 1 to 4 cycles at every phase, lane drift and exchanged lanes, frame slips, swaps, relocks, resets of each domain, sys resets just before and in a frame, ±100 ppm with the late trigger copy at every phase, threshold swaps and a saturated qubit; record word 2 checked at shot control and at the host | CI check (`.ci/run` in a clean clone, empty HOME) on commit 02c4f67 (the RTL of 7d48ad9): 387 runs, 370 passed and the 17 listed known failures failed as listed |
| Feature stream lossless at 160 Mb/s | 161.8 Mb/s of records (a shot every 2.176 µs with 64-sample windows), 704 records with no gap while trace bulk reads ran, feature FIFO at most 42 of 128, loss counter 0 | `long_stream_2p176us` (`make sim-long`), `runs/2026-12-21-netlist-smoke-and-stream.md` |
| Traced shots one in eight, read back equal | 500 of 500 traces equal to the model's decimated samples, 102.1 MB/s of trace writes, SDRAM efficiency 95.1%, host reads 86.5 MB/s with the read-ahead | `long_release_10ms`, `runs/2026-12-21-trace-drain-timing.md` and `runs/2026-12-21-trace-read-rate.md` |
| Histograms hold exactly the shots whose record says valid | every bin equal to the model's count of valid records, with stalls and late results mid-run, and after the 10 ms run | case `histogram_valid_records`, unit tests `histogram` and `histogram_pipeline`, `long_release_10ms` |
| The trace ring recovers from a `rst_sys` with a traced shot pending, and a trace dropped for want of a staging buffer is flagged | done pointer moves on without the host, later traces read back equal; every dropped trace flagged in word 2 bit 31 and flag 7 | cases `trace_sys_reset_pending`, `trace_staging_drop`, `trace_staging_full`, unit test `shot_control` |
| A failed configuration boots a fallback image from flash | dual-boot flash file: primary at 0, recovery image at 0x400000 (and a spare copy at 0x800000), jump command at 0xFFFF00 decoded and checked; the layout check fails on planted files | run 14 (`make full`, primary of seed 1), `make multiboot-check`; the boot itself is shown only by the device (known issues) |
| Recovery image meets every clock, hold too, no allow-fail | ctl 74.5, sys 177.8, rx 184.5, jtck 331.9 MHz, no hold violation | run 28 (and runs 7 to 27) |
| Smoke test on the synthesized netlist | `shots_l1_2p5us` on the netlists of runs 7 to 18, 20 to 24 and 26 to 28 (`make full`): 15 valid shots bit-exact at the link pins (291.25 to 295.25 ns to bit-time 7 in run 28, at K = 28), settings written over Ethernet, records equal to the model at the host; fails on a netlist with one LUT inverted | `make netlist-smoke`, `runs/2026-12-21-netlist-smoke-and-stream.md`, run 28 |
| Line coverage of the RTL by the testbenches (release target 90%) | 97.4% of 5,208 lines (5,077 hit) over every file under `rtl/`, from the short cases, the unit testbenches and the recovery testbench, on commit 152c30f (the RTL of 7d48ad9); 324 runs, 311 passed and the listed known failures failed as listed; a run that stops on an error counts | `make coverage JOBS=4` (about 30 minutes beside a full-size run); the method in `runs/2026-12-24-line-coverage.md` |
| Protocol models | four Murphi models pass (shot protocol 249,387, bank swap 1,058,216, slot ring 4,870,501 and done scoreboard 315,472 states) and all 29 planted faults are caught, about 6 minutes | `make model` on the merged tree (commit 1471bab's shot control), and again on commit 14bb02f |
| Planted faults in CI | 74 rows (one in the constraints, one in a flow script, seven in the host package), all as listed: caught, escaped as listed equivalent, or retired (rows 42, 59 and 60, whose lines are gone) | CI check on commit 02c4f67 (mutants 717 s) |
| No unknown control output after reset, four-state | every board output known after its domain's reset through 269.7 µs of Icarus: SDRAM idle at 104.9 µs, the first trace write at 156.7 µs and its host read at 199.9 µs | `make four-state` on commit 50735ff, run record "Four-state run 2", and again with the same figures on the tree of b1e0313 (the testbench with the shared lane bit order) and on commit 02c4f67 (the RTL of 7d48ad9) |
| Every clock at its target on the committed seed and on one of three others, hold too, no allow-fail, all four reported | all four seeds of run 28 (commit 7d48ad9): dsp_clk 132.0, 131.0, 133.9 and 134.0, sys_clk 132.9, 134.0, 135.0 and 131.5, ctl_clk 71.2, 72.8, 72.8 and 70.2, sdram_core_clk 122.6, 134.4, 121.3 and 111.0, rx_clk 182.6, 181.9, 174.8 and 182.4, jtck 278.8, 350.3, 315.5 and 305.3 MHz, hold clean | `runs/2026-12-25-full-size-28.md` |
| Hold on the full device | no violation on any routed seed or recovery image of runs 7 to 28 (nextpnr's check, shown to catch a planted hazard) | `runs/2026-12-25-full-size-28.md` |
| Every clock crossing within its routed-delay bound | 17 of 17 on every seed of runs 23 to 28 (and of runs 16 to 22; 16 of 16 in runs 7 to 15) | run 28, `flow/crossings.py` |
| ctl_clk, sdram_core_clk, rx_clk and jtck on the full device | at least 70.2, 111.0, 174.8 and 278.8 MHz on every seed of run 28 against 50, 100, 125 and 25 | run 28 |
| Out-of-context timing of every unit, a third above its clock | every unit of run 28 (downconverter 187.4, discriminator 176.6, DSP sequencer 193.0, shot control 184.3, shot record 181.2, histogram array 174.7, kernel integrator 176.9, snapshot 174.2, clock monitor 205.9, capture 214.5 MHz against 166) | run 28, `flow/ooc.sh` |
| The retraining loop end to end against the RTL | own-tone bank loaded and swapped in by the host package, 40,512 calibration shots in independent levels, 5,000 traced from the live trigger count and read back, retrained by the model, loaded and swapped between shots, 3,000 verification shots: 43,608 records and link frames equal to the model, 5,000 of 5,000 slots equal to the decimated samples; 140.7 ms simulated in 1,930 s | `make retrain` on aeb2670 (the harness, the package and the host engine fix), `runs/2026-12-23-retraining-1.md` |
| Host package rules (sequence numbers, kept response, bulk window, response matching, one session, reconfiguration, stream socket, bank loads, flash regions, labels) | 93 tests against a fake board written from the interface, each rule seen to fail on a planted fault in the package (41 plants) | `tests/host`, in `make test` |
| The host package against the image | a second host takes up the kept number, a lost request and a lost response recovered, two bank loads and swaps between shots, records, a trace slot and a histogram equal to the model, 1.3 ms simulated in 15 to 22 s; loads cut by a DSP reset and by a 20 µs ADC clock stop rewritten and bit-exact; a trace request armed from the live count traces the requested shots, one armed late none | `make harness-test` (in `make test`), `make harness-faults`, `runs/2026-12-23-harness-package.md` |
| Feature stream received by the host at 400,000 records/s | 4,000,000 of 4,000,000 records with a 1 s consumer pause and a 0.1 s stall of the receiver; loss reported with a 64 KB buffer | `python3 -m qrdhost.loopback stream`, `runs/2026-12-23-host-stream-rate.md` (known issue 26) |
| Register map consistent with the RTL and the interface | every register read at reset and written, every hole's first, middle and last word refused, every kernel weight written, through Ethernet and the bus port; the map's table equal to the interface's tables | case `register_map`, `software/tests/test_register_doc.py` (known issue 28) |
| Every port has its pin and I/O standard, banks and VCCIO checked | 109 I/O, LPF and pin plan written by `tools/pinplan.py` from the Trellis database | `make test` (constraints) |

### Known issues

Missed targets, failing tests, weaknesses and parts not yet built, each with its reason.

Timing and implementation:

1. Timing closure of release 1.1 took runs 16 to 20. Run 16 (commit 1471bab) missed `dsp_clk`
   on every seed on the NCO load flop's route to its table EBRs (finding 166). Run 17 (50735ff)
   met every clock on seeds 1 and 2 and missed `dsp_clk` on seed 3 (the NCO's load parity flop,
   finding 167) and seed 4 (an event counter's step, finding 168). Run 18 (4bd9047) missed
   `sys_clk` on every seed on a Gray decode written as a chain (finding 172) and `dsp_clk` on seed
   1 in the capture, whose pattern select the SPI master had drawn to its pins (finding 171).
   Run 19 (65f2a0c) missed `dsp_clk` on seeds 3 and 4 (the capture again, and `rst_dsp` into the
   raw snapshot's state logic) and `sys_clk` on seed 3; its seed 2 was stopped by hand in
   placement and its seed 1 in the router's last arcs (item 25). Run 20 (b64ee7b) meets every clock on every seed, but with little room:
   `sys_clk` 127.4 MHz on the committed seed (1.9%, a histogram EBR read into its bump logic) and
   `dsp_clk` 130.2 (4%). The tones' logic sits only 3% to 14% inside their boxes (run 16), and a
   capture state flop or a reset net can still land far from its loads, so a later change can
   miss again on some seeds. `make full` exits with a failure on every run because of the routed
   clock check (issue 2). Earlier closure attempts are run records 7 to 19. Run 21 (84042b8,
   with a faster kernel scaling stage of about 990 LUT4 and the histogram and host engine fixes)
   missed `sys_clk` on seeds 1 and 4 (111.4 and 111.9 MHz, a reset net and shot control's done
   pointer on long routes) and its seeds 2 and 3 were stopped by the watchdog in the router. Run
   22 (db69eed, the kernel stage taken out) meets every clock on all four seeds, with 1.2% on
   `dsp_clk` (seed 1, the kernel's `ahead_valid` fanning out to every kernel) and 0.02% on
   `sys_clk` (seed 4, a histogram increment). Run 23 (b1e0313, the findings' mends without the
   answer time change) and run 24 (c72b6d4, version 1.3) meet every clock on seeds 1 and 3, and 1
   and 4, and miss `sys_clk` on the other two (122.8 and 123.7, and 119.0 and 123.6 MHz). The worst
   `sys_clk` paths are the histogram increment from `ebr_held` to `write_count` (1.44 ns of logic,
   19 steps) on every seed of run 24, and shot control's staging drop mark, a 32-to-1 select by the
   header's slot, on two seeds of run 23. Run 26 (383eaf5, the mends of version 1.4) met every
   clock on seeds 3 and 4 only: seed 1 missed `dsp_clk` (119.7 MHz, `rst_dsp` taken as data by the
   raw snapshot's command receiver) and `sys_clk` (120.4 MHz, the clock monitor's sampler decode),
   and seed 2 was stopped by the watchdog in the router. Run 27 (7800392) registers the
   histogram's saturation test and meets every clock on all four seeds, `sys_clk` 136.8 to 138.8
   MHz, with 0.6% of `dsp_clk` to spare on seed 3. Run 28 (7d48ad9) takes the snapshot's command
   reset and the monitor's clean flags off the paths that failed run 26 (findings 219 and 220) and
   meets every clock on all four seeds, `dsp_clk` 131.0 to 134.0 and `sys_clk` 131.5 to 135.0 MHz.
   The raw snapshot's level compare is still the worst `dsp_clk` path on two seeds (5.6% to spare),
   so a later change can miss there on another placement.
2. The routed check of the phase trainer fails on every seed. nextpnr gives no delay for the DCO
   input buffer, ECLKSYNCB, CLKDIVF, DCCA and the clock tree behind them, and no data sheet in
   hand does either, so the check assumes 0 to 2.0 ns for them, and over that range no
   `TARGET_STEPS` holds the 0.5 ns bound (design review, finding 99). It can pass only once that
   delay is measured on the board to within about 0.35 ns. The routed offset also puts
   `seq_trigger`'s sampling point at least 1.6 ns later than in simulation, which the latency
   figure does not include (finding 97). The clock monitor's sampler separation passes (0.4 ns
   against 1.0 ns on run 6, seed 1).
3. Hold is checked by nextpnr on every seed, but in nextpnr 0.11.1 the clock-to-clock delay of two
   clocks from one driver has the wrong sign (the planted pair shows it), and the IO registers and
   edge-clock gearing are outside its analysis. The IO timing rests on the hand budgets of the
   specification (I/O timing), whose board and part figures, the output edge times among them,
   are assumed.
4. The latency figure includes an assumed extra gearing depth (2 IDDRX2F and 1 ODDRX1F SCLK
   stages) that no data sheet gives, assumed pad delays of at most 5 ns and the trigger sampling
   offset with its untimed clock cells at their assumed 2.0 ns. The limit runs to the last bit of
   the frame, and the tone pairs are decimated on windows 2 samples apart so that the frame leaves 3
   cycles earlier than in release 1.0. The answer margin is K = 28, and it has no spare cycle: the
   worst legal combination (the sequencer's trigger copy 4 ns early, lanes straddling bit offsets 3
   and 4, ±100 ppm) stores its result in `T_ans - 2`, its deadline (K = 27 sends some of those
   answers invalid), and with the copy up to 4 ns late the frame ends at most 304.02 ns after the
   last window sample in simulation, 312.64 ns at the pins with the assumed figures, 7.36 ns inside
   the 320 ns and 0.64 ns over the 312 ns design target (specification, Answer time and results).
   A larger spread of any term would need a shorter path again. The kernel's pair selection, two LUT
   levels from the downconverters' outputs to the multipliers, is not timed out of context, since
   those runs do not time a unit's inputs (design review, finding 144).
5. The design takes 62,814 LUT4 (75.1%, run 20, seed 1), 21% above the plan's 51,700 (by unit in
   the specification, Resources and timing, counted by source file and carry chain). Over their
   estimates: the RGMII MAC, register bus and streaming 8,397 against 3,000 (the host engine's
   header checks, counters, the fabric and the flash controller), the capture 2,163 against 1,200
   (the offset search on every lane), shot control and link 4,196 against 1,500 (the pending table,
   the slot ring, the feature record and the margin levels), the raw snapshot buffer 1,271 against
   800, and the discriminators with the histograms 12,428 against 7,200 (the histograms' queue of
   records on `sys_clk` and the margin). The histograms take 65 EBRs against 64 and the trace unit
   9 against 8.
6. Whole-design synthesis deepens some cones that the same units map shallower alone (the
   capture's frame choice came out 10 LUTs deep in the whole design against 6 alone, probably
   from ABC's area recovery; finding 119), so a registered split does not always hold in the full
   flow. A `(* keep *)` did not stop Yosys merging a duplicated flop in shot control (an
   asynchronous reset now keeps it), so duplicated copies elsewhere should be checked in the
   netlist.
7. The floorplan binds the multipliers and EBRs to sites and keeps the unit boxes as a checked
   plan only: with nextpnr regions the static placer stalled at 30% LUT overlap and the heap
   legaliser failed on a carry chain (run record "Floorplan 1"), and a region for the host alone
   made routing slower (run record "Seed 2 congestion"). In run 16 a tone's logic sits only 3% to
   14% inside its box, shot control 0.1% inside its box at the link and the feature record 0.3%
   inside its own, so those boxes describe intent only. Binding each
   histogram's EBRs side by side (run 11) kept the histograms together but tore shot control
   between its bound feature store and the register core, and `sys_clk` fell to 97 to 108 MHz, so
   the histograms' EBRs are placed freely again.

Function:

8. Missed requirement: a lane that steps by a bit-time in operation is not marked within a few
   microseconds. A lane that drifts within the assumed 20 ps per ms is retrained before it slips,
   but a sudden step of one data lane is found only at the next pattern check, within
   `PATTERN_INTERVAL` plus one check (1,008 µs at the default, 208 µs at 25,000 cycles), and shots
   in between can carry wrong states marked valid (unit test `adc_capture`). The ADC
   stream carries no redundancy that shows a lone data lane a bit off, its lower lanes carry
   noise that reads the same after a time shift, and each check costs up to four shots (1% of
   shots at the default interval, 4.8% at 25,000), so checks every few microseconds would cost
   most shots. Three attempts are given in the design review, finding 203. The cases
   `lane_step_between_checks_lane4_late`, `_lane5_late` and `_lane11_early` step a lane 15 µs after
   a check at `PATTERN_INTERVAL` 25,000 and are listed as failing. The ADC's test-mode
   switch time (540 ns) is an assumed figure (specification, Board assumptions).
9. The trigger lane copies data lane 0's delay tap and bit offset, so the board must route the
   trigger pair within 500 ps of data lane 0 (a board rule of the pin plan). The trigger carries no
   pattern, so its own eye is not trained.
10. The sys_clk phase trainer places sys_clk 2.0 to 2.25 ns after a dsp_clk edge after every lock
   in simulation, against the project's own EHXPLLL model, and does not run again after a DCO
   restart. A hole of a single DCO period (4 ns) is not reported by the clock monitor.
11. A swap to a bank with a shorter answer latency waits for a gap in the triggers, specified and
    shown by `SWAP[3]`, so under continuous triggering it stays pending.
12. Trace slots after `rst_sys`: a released slot shows only as a missing record, and a staged
    trace of a released shot may still be written into its slot after the done pointer has passed
    it (its contents are undefined). A second `rst_sys` during a release still sends a second slot
    event, with complete = 0, to the slots assigned between the two resets; the trace unit counts
    only a slot's first event, so no complete trace is marked done before it is written (unit test
    `slot_ring`, Murphi model `slot_ring`). Record word 2 bit 31 (no staging buffer) is set only for
    shots whose result arrived; without a result flag 7 is set anyway. While 32 slots wait for the
    done pointer a traced shot gets no slot and is counted at 0x1D, which the specified rates never
    reach. The slot ring model leaves out the host read-ahead, more than one staging buffer, event
    timing and the wrap of slot numbers, and neither counterexample has a top-level case (unit test
    only).
13. A valid record still in the histograms' queue or in the last 7 cycles of their pipeline when
    `rst_sys` asserts is not counted.
14. Over gigabit Ethernet the host cannot read every trace of a one-in-eight run: that takes
    129.1 MB/s of the 125 MB/s line with the feature stream (specification, Gigabit link). With
    the read-ahead the host reads 86.5 MB/s in the 10 ms run against 102 MB/s written, so such a
    run is a burst that the empty ring absorbs (specification, ring policy), and sustained tracing
    uses a stride of 10 or more.
15. The fallback boot: the installed `ecpmulti` needs a third image (a second copy of the recovery
    image at 0x800000), and the boot-address chain means a `PROGRAMN` request from the primary
    starts the golden image, so the host starts a new primary by a power cycle or by repeating the
    request (interface, Configuration). The golden and spare copies report the same image ID. A PLL
    unlock before the pull drops a reconfiguration request. Nothing of the boot itself (power-up,
    fallback through the jump, PROGRAMN) can be shown off the device.
16. `sdram_clk` keeps the slow slew rate, because a fast edge would end the read word 0.5 ns before
    the input register's hold time ends (assumed figures). The SDRAM's AC figures are the slowest of
    the ISSI x32 data sheets that were read, and the SDRAM and RGMII timing rests on assumed pin and
    board delays.
17. PHY management is checked only against the testbench's own clause 22 PHY model (MDC and MDIO
    timing, a PHY that ignores MDIO in reset). The PHY is in reset for 10 ms after every PLL lock
    and after each `PHY_CONTROL[31]` pulse; MDIO then reads 0xFFFF (interface, PHY_CONTROL). The
    short cases' build gives the image a 20,000-cycle PHY reset (`QRD_PHY_RESET_CYCLES`), so case
    `phy_management` checks the pulse at that count, and the whole 10 ms is checked only by
    `long_phy_management` in `make sim-long`.
18. The confidence margin's levels depend on thresholds that the host trains with the model
    (50th, 75th and 90th percentile of the misassigned training shots' coarse margins). The
    fidelity figures are model figures only (`runs/2026-12-23-margin-fidelity.md`: level 0 holds 6
    to 10% of shots and misassigns 12 to 29% of them, level 3 0.45 to 0.80%; the fixed-point level
    differs from the float one on 0.031 to 0.051% of shots per qubit). A shot whose levels are lost
    to a clock stop after its result was stored goes out valid with every level 0 (finding 146).
    The cases that load bank 0 during traffic leave its thresholds at 0, so their bank 0 shots check
    only level 0 (finding 128). Shot control with the link grows by +129 LUT4 in the whole
    design and +141 alone (run 28), within its 150 but with little to spare. The discriminators
    grow by 566 and 594 of 720. The same margin logic has moved by up to 117 LUT4 between runs with
    no change of its own (run 26 counted 604 alone, run 27 721, after a histogram change that is in
    both builds), so the figures hold to about that much. The design without the margin is packed, not routed, because its router
    did not finish in runs 16 and 17; the flow checks that the release build's routed and packed
    counts agree in every unit (finding 170). In the whole design, untouched units moved by -303 to
    +337 LUT4, mostly because the register core's counter read multiplexer, which has no source
    attribute after ABC, took its name from the snapshot in one build and from the host in the
    other (finding 190). The growth is therefore also counted on each charged unit cut out of the
    readout core (`make margin-units`): 594 of 720 and 141 of 150 in run 28. Alone, the
    units still move by tens of LUT4 with what is mapped beside them (641 to 678 for the
    discriminators and 137 to 149 for shot control on release 1.2's code), so shot control's
    9 LUT4 to spare lie close to that spread.

Tests:

19. Fourteen top-level cases fail over Ethernet and are listed in `tests/known_failures.txt`.
    Twelve of them need an access in the first ctl_clk cycle after a reset ends. Every
    single-operation request reaches the register bus on one 160 ns grid that the receive FIFO's
    pointer handshake sets, so the read lands 2.3 (dsp) or 2.6 (sys, tx) ctl cycles after the end.
    They pass through the direct bus port (`+bus_port` runs), and `eth_reset_tx`, which exists only
    over Ethernet, has `reset_tx+bus_port` as its counterpart. `ctl_reset_bank_write` and
    `swap_register_rules` depend on ops landing closer together than Ethernet requests arrive, and
    they too pass through the bus port. `trace_sys_reset_pending` and `ctl_reset_after_bank_write`
    failed through the testbench's op timing and pass since it was corrected (finding 192,
    `runs/2026-12-23-ethernet-case-timing.md`).
20. The netlist smoke test runs in `make full`, not in CI, because building the netlist testbench
    takes 15 to 50 minutes. The netlist loses the register core's bus handshake and shot control's
    record port, so it checks records only at the host and does not time register accesses. Its
    DP16KD and MULT18X18D models are the project's own reading of the primitives.
21. Planted faults listed as equivalent: rows 9, 12, 17, 19, 22, 26, 34, 40, 55 and 61
    (`tests/mutants_equivalent.txt`). Row 42's line went with the rebuilt margin compare chain and
    row 60's with the kernel scaling stage that was taken out again, so both are listed as retired
    (`tests/mutants_retired.txt`) and must keep failing to apply; rows 54 and 70 plant faults in
    the same files. Rows 62 to 68 plant faults in the host package, checked by `tests/host`. Rows 12, 19 and 37 select a bit outside their vector, which
    Verilator reads as 0 or a neighbour; in synthesis the bit is undefined. Row 18's line is now
    the simulation definition of the DSP sequencer's spacing test, which an assertion compares
    with the registered test, so the row is caught by that assertion and no longer plants the
    fault in the synthesized logic.
22. The JTAG bridge is tested only against the project's own JTAGG model (8-bit instruction, ER1
    0x32), with TCK at 25 MHz; the device's JTAGG output timing is assumed. The fabric's priority
    between Ethernet and JTAG is checked by a tie that case `jtag_access` forces (finding 193), but
    the testbench bus port's lowest priority is not. The four-state run (`make four-state`, run
    record "Four-state run 2") plays case `trace_request_stride` over Ethernet through the full
    SDRAM start-up, the trace writes and the host's read of slot 0, but still cuts the PHY reset to
    200 cycles, requests no reset of a single domain, sends no MDIO, flash or JTAG traffic and does
    not reach the 1 ms pattern check. Its testbench forces the capture's `offset_unique` flops,
    because Icarus 13.0 can miscount `$countones` of a select with a variable index (finding 156);
    the RTL is unchanged.
23. CI is close to its 20-minute aim and has missed it on a loaded or slower machine. The check
    of commit 02c4f67 (`.ci/run`, clean clone, empty HOME) took 908 s beside a four-state run:
    mutants 717 s after the 189 s clean builds, simulations 390 s, synthesis 532 s, model and host
    tests 132 s, harness session 126 s. The planted-fault rows take the clean testbench builds'
    objects from ccache and `phy_management` runs with a 20,000-cycle PHY reset
    (`runs/2026-12-23-ci-time-2.md`). Earlier checks took 23 minutes on an idle machine (a2de36e)
    and 33 to 48 minutes beside full-size runs (cb4c663, c72b6d4), so a CI run that shares the
    machine can still go over the aim.
24. The congestion in the middle of the die that made release 1.0's seed 2 route four times
    slower comes from the host front end's `ctl_clk` logic, which the placer draws towards the
    feature records and the DSP settings copies (`runs/2026-12-23-seed2-congestion.md`). Splitting
    the feature record off shot control evened the seeds out (1,126 to 2,936 s of routing in run 16)
    but did not remove that pull, and holding the host in a region made routing slower (finding
    165). The four seeds of run 20 routed in 1,238 to 1,679 s.
25. nextpnr can stall. The static placer did so once without any region: seed 2 of run 19 (commit
    65f2a0c) held at 17.4% RAM overlap from about its 900th iteration and was stopped by hand
    after 3,321 iterations (76 minutes), where the other seeds of runs 19 and 20 placed in 571 to
    596. The router has stayed on its last arcs with no progress: the designs without the margin
    in runs 16 and 17 (now only packed) and seed 1 of run 19 (200 arcs left after 2,754 s, stopped
    by hand). Every nextpnr now runs under `flow/pnr_watchdog.py`, which stops it when the static
    placer's worst overlap has not fallen by 1 point in 200 iterations or the router has not
    reached a new minimum of arcs left in 10 minutes (run 20's seeds: 76 iterations and 171 s at
    most), and the run fails with a STALL line (finding 191). The causes of the stalls are not
    known, and the annealing refinement after the static placer is not watched.


Host package and harness:

26. The host package reads traces at 2,000 to 3,300 slots/s (4.1 to 6.8 MB/s) with windows of 1
    to 16 on loopback against a Python fake board (one earlier run 14.2 MB/s), one Python request
    per kilobyte on both sides, against the 86.5 MB/s that the image served the testbench's host.
    Calibration reads a few thousand slots in seconds, but a traced run of one shot in eight cannot
    be drained as fast as it is written (finding 181). The stream receiver kept every record at
    400,000 records/s for 10 s with a 1 s consumer pause and a 0.1 s stall of its own process, at
    a load average of 5 to 20, but a 0.2 s stall lost records at a load of 24: Linux caps the
    receive buffer at `net.core.rmem_max` (8 MB granted here, about 0.26 s of datagrams), which the
    user guide says how to raise (finding 182, `runs/2026-12-23-host-stream-rate.md`).
27. The package's rules are tested against a fake board written from the interface
    (`tests/host/fake_board.py`) and against the image only through the harness, where the CI
    session covers connection, lost frames, bank loads, swaps, the stream, a trace and a histogram.
    The flash update, the restart into a new primary and the snapshot have run only against the
    fake boards. The package's own fake board (`qrdhost.loopback`) differs from the interface in
    ways listed in its tests' notes (it answers a ctl reset write, keeps full 32-bit bank values,
    is never busy on flash commands). A sys reset during a bank load is seen only from the trigger
    counter going back or from the stream.
28. The harness ignores `phy_resetn` as the testbench does (the board answers about 6 µs after start
    instead of after the PHY's 10 ms), has no lane skew, ppm offset or JTAG, pairs link frames with
    triggers in order (a discarded trigger shifts the pairing, which the frame's shot field shows),
    and its timeline is not repeatable because simulated time runs while the host computes. The
    register map case (`register_map`) samples the histogram bins, snapshot samples and kernel
    weight reads instead of covering every word, and writes registers that have an action only
    with harmless values.
29. The retraining run did not improve fidelity: the retrained bank scored 0.956 to 0.984 per
    qubit on 3,000 verification shots against 0.964 to 0.981 for the own-tone recording bank on
    the calibration shots, as the model predicts for its default device, where own-tone kernels
    are within 0.001 of full kernels trained on 20,000 shots and a bank retrained on 5,000 shots
    lies up to 0.0069 below them (`python3 -m model.training_size`). The run's point is the loop's
    exactness. Its shots came every 3.104 µs, not 2.5 µs, so that each pulse rings down before the
    next window, and 3,000 verification shots give each fidelity a standard error of about 0.003.
    The harness targets (`make retrain`, `make harness-faults`) run outside CI and need root.

Function, found after the findings on release 1.2 were mended:

30. A record of a frame cut by a PLL unlock: the unlock asserts `rst_sys` without a `sys_clk` edge
    and resets the link, which cuts its frame, while the record pipeline, which has no reset, goes
    on and sends the frame's record. With `sys_clk` running, `rst_tx` asserts with it and the
    packetizer drops that record. If `sys_clk` stops during the unlock, the record might be sent
    after the relock without its frame. This was found by reading the RTL and is not simulated.
