# Simulation harness

`harness_top` runs the whole image in Verilator as a board that a host process reaches over the
kernel's network stack. It holds `qrd_top` with the board models of the top-level testbench,
connected as `tb_top` connects them: the SDRAM through `tb_top_sdram.svh`, the ADC SPI slave, the
MDIO PHY with the board's pull-up and the primitive models of `sim/ecp5/`. The configuration flash
model sits on the flash pins as in the recovery image's testbench, so a flash update can run over
Ethernet too. The build takes the testbench's Verilator flags from `sim/run_tests.py`, with 4 jobs.

The ADC pins carry the testbench's serialisation: two bits per lane and sample, slot 0 first, the
frame lane 1 then 0, the DCO edges midway between data changes and one trigger level on both
`adc_trigger` and `seq_trigger`. While the capture holds the ADC in test mode the data lanes carry
the user pattern from the SPI slave model, so the lane training and the pattern checks run as in
the cases. Between blocks the ADC sends zeros with the trigger low.

The RGMII pins go through the testbench's PHY model (`eth_phy_model.sv`), which adds the preamble,
start delimiter and FCS on the way in and checks them, the length and the gap on the way out. Every
`poll_ns` of simulated time (100 ns by default) `harness.cpp` polls the control socket and the TAP
device without blocking and moves whole frames between the TAP device and the model's queues. The
simulation never waits for the host. A frame from the host stays in the kernel while the PHY model
has two full frames queued.

## Running it

```
make harness          # Verilator build into build/harness, rebuilt only when an input changes
make harness-test     # the session below, in a network namespace of its own
```

The TAP device (`IFF_TAP | IFF_NO_PI`, named `qrd0`) is made by the simulation and lives in a
network namespace that holds nothing else but `lo`, so no frame has a route out of it.
`sim/harness/netns.sh <command>` makes such a namespace, runs the command in it and deletes it.
`Harness.start` gives the host end 192.168.1.1/24, turns IPv6 off on it so that the kernel sends
nothing of its own, and brings it up. The board is 192.168.1.100, and the kernel does ARP. Root,
`/dev/net/tun` and `ip` (Debian package iproute2) are needed. Without any of them, or in a
namespace with another interface, `netns.sh`, `Harness.start` and the simulation each stop with a
message that names what is missing, and the test fails.

A simulation that has had no control connection for 120 s of wall time stops and fails, and it
also stops when the process that started it ends.

## Control socket

The socket is a Unix stream socket at the path given by `+control=`. Commands are lines of text
and every answer starts with `OK` or `ERR`. A connection takes one command at a time, and a command
that waits (`PLAY`, `IDLE`, `RUN`) holds back the lines after it, while other connections are
served meanwhile.

| Command | Answer |
|---|---|
| `PING` | `OK harness` |
| `TIME` | `OK <ps>`, the simulated time |
| `PLAY <file>` | queues a block of shots and answers once its last sample has left the pins: `OK block= first_sample= start_ps= end_ps= pattern_samples= triggers=` |
| `RUN <ns>` | `OK <ps>` once `ns` more of simulated time have run |
| `IDLE [<ns>]` | `OK <ps>` once every queued block has been played and neither a link frame nor an Ethernet frame has started for `ns` (10,000 by default) |
| `FRAMES [<first>]` | `OK <n>` and then n lines, the link frames from index `first` on |
| `DROP to_board\|from_board <n> [<port>]` | `OK`, and the next n frames in that direction are dropped, only UDP frames to (to_board) or from (from_board) `port` when one is given |
| `DCO_STOP <ns>` | `OK <ps>` at once, and from the next sample on the DCO stays low and the data lanes still until that time, while a playing block waits (an ADC clock loss) |
| `STATS` | `OK` with `time_ps`, `wall_s`, `cpu_s`, frame counts each way, drops, TAP write errors, link frames and trigger edges |
| `STOP` | `OK`, and the simulation ends |

A block starts on an even ADC sample, like the testbench's stream, and blocks play one after the
other in the order they came. `first_sample` counts ADC samples from the start of the simulation,
`triggers` lists the rising edges of `seq_trigger` in ps, and `pattern_samples` counts block
samples that went out as the test pattern because a pattern check held the ADC (their shots are
answered invalid). `PATTERN_INTERVAL` of 0 keeps the checks away during a run.

A block file is little-endian:

| Bytes | Content |
|---|---|
| 0 to 3 | `QRDB` |
| 4 to 15 | version (1), sample count N, trigger count T, each a 32-bit word |
| 16 to 16 + 8T - 1 | per trigger: trigger sample (32 bits), width in samples (16), slot (8), 0 |
| then 4N | per sample: I, Q (16-bit signed, -2048 to 2047) |

The trigger sample is the one the image counts as the trigger (interface, ADC lanes and trigger).
A slot-1 trigger rises in slot 1 of the sample before it. The testbench's pulses are 16 samples
wide. The harness refuses pulses narrower than 4 samples, gaps below 4 samples, a pulse that runs
past the block and samples outside 12 bits.

Every link frame is decoded at the pins as the testbench's link receiver does (each bit taken 2 ns
after its `link_clk` edge) and written to the `+frames=` file and the `FRAMES` answer:

| Field | Meaning |
|---|---|
| `frame` | index from 0 |
| `trigger`, `trigger_ps` | trigger edge that the frame answers, counted in order (-1 when there is none) |
| `start_ps` | rising `link_clk` edge of bit-time 0 |
| `shot`, `overrun`, `states`, `levels` | the frame's fields, states and levels packed like the state word |
| `parity`, `reserved` | `good` or `bad`, and lane 0 bit-time 6 |

Frames answer the accepted triggers in order, so a trigger that shot control discards shifts the
pairing by one. The frame's shot number and overrun flag show when that happened. A bad parity, a
reserved bit or data outside a frame counts as a link error, and like an error of the PHY, ADC SPI
or MDIO model it makes `STOP` end the run with `HARNESS FAIL`.

## Python

`control.py` holds the host side. `Harness(work)` starts the binary of `make harness` with its
log, socket and frame file in `work`.

| Call | Does |
|---|---|
| `start()` | checks the namespace and the tools, starts the simulation, sets up the host end of the TAP device |
| `play(adc_i, adc_q, triggers)` | writes a block file (triggers as samples or `(sample, slot[, width])`) and plays it, returns the `PLAY` fields |
| `time_ps()`, `run(ns)`, `idle(quiet_ns)`, `dco_stop(ns)` | `TIME`, `RUN`, `IDLE`, `DCO_STOP` |
| `frames(first)` | link frames as dictionaries |
| `drop(direction, count, port)` | `DROP` |
| `stats()` | `STATS` as a dictionary |
| `connect()` | a second connection, for a `play` that runs beside register traffic |
| `stop()` | `STOP`, returns the log, raises `HarnessError` on a failed run |

The samples of a block come from the reference model. `model.synth.stream` gives the ADC samples of
shots in chosen levels, `model.fixedpoint.window_start` places each pulse after its trigger and
`model.fixedpoint.shot_result` gives the states, features, saturation flags and levels that the
frame and the feature record must carry.

## Session

`tests/harness/session.py` is the test of `make harness-test`. It reaches the board only through the
host package (`software/qrdhost`) over the package's own UDP sockets, as a lab host would. In order:

1. ICMP echo until the board answers, then three echoes.
2. A first host in a process of its own: the neighbour entry flushed, the package's session probe
   (the first request after configuration, so it runs), `STATUS` polled until the ADC is aligned
   and `sys_clk` trained, and `ID` read. The process then ends.
3. A second host, as after a restart: its probe is answered with status 3, and it must go on at the
   first host's last number plus 1.
4. `PATTERN_INTERVAL` written with the request dropped once, then read and cleared in one request
   whose response is dropped once. The package sends each again under the same number, and the read
   must return the value from before the clear, which only the kept response holds.
5. The feature stream enabled from the package's stream socket, and the destination read back.
6. Bank 1 loaded with the package's load operation (every register of the bank written, the
   readable ones read back), a swap to it, and a block of six shots (one trigger on an odd sample,
   one in slot 1). The block is played once the `SWAP` write has been answered, so the swap falls
   between shots and the records' bank flag confirms it.
7. Bank 0 loaded with the second window delay, a trace request for the second shot of the next
   block (the package's `arm_traces`), a swap to bank 0 and a block of four shots.
8. Every link frame and feature record against the model of its bank (state word, levels,
   features, saturation and flags), records only on the stream socket, nothing on the register
   socket, and the valid answers counter.
9. Trace slot 0 read with the package's bulk reads against the model's decimated samples.
10. The 4,096 bins of qubit 0 read with the package against the model's counts of the valid
    records, and `HISTOGRAM_READ_SHOT`.

The session simulates about 1.3 to 1.4 ms in 15 to 22 s of wall time. A 128-operation register request
takes about 50 µs of simulated time, so the two loads of 8-sample banks take about 0.3 ms each and
a bank of 64-sample kernels (4,096 weights) would take about 2 ms. Every lost frame costs one
time-out of the package (1 s of wall time here, 3 s elsewhere), about 100 µs of simulated time. The
package's session lock is kept in the work folder, because every harness board has the same
address and sessions in other namespaces would otherwise lock each other out.

`--plant` plants a fault that the session must report:

| Plant | Fault | Seen by |
|---|---|---|
| `shot` | one window of each block played inverted without the model knowing | frames, records, trace, histogram |
| `drop` | two requests dropped instead of one | drop and resend counts |
| `stream` | the stream enabled from the register socket | destination, swaps, records, register socket |
| `link` | a state bit flipped in the harness's own link receiver | frames, and the harness's parity check |
| `restart` | the second host guesses the next number instead of taking up the kept one | status 3 and the number |
| `kept` | the request whose response was lost sent again under a new number | the kept read, resend count and numbers |
| `swap` | the second swap left out | swap report, frames, records, trace, histogram |

## Retraining run and fault cases

`make retrain` runs `tests/harness/retrain.py` through the host package (`qrdhost`): an own-tone
bank of 64-sample kernels is loaded and swapped in, a calibration block of shots in independent
uniform levels is played with a trace request armed from the live `triggers` counter
(`RETRAIN_SHOTS` traced shots at stride 8, 5,000 by default), and every slot is read as the done
pointer passes it and compared with the model's decimated samples. The bank retrained by
`model.train.retrain` is loaded into the shadow bank and swapped in between shots, and a
verification block is checked against the model for the bank that each record names. Shots are
776 samples apart, so that a pulse has rung down before the next window. The prepared levels of
every trigger are written to `prepared_states.txt` and the figures to `figures.json` in the work
folder. With 5,000 traced shots the run simulates about 141 ms in about 32 minutes.

`make harness-faults` runs `tests/harness/faults.py` (about 2.6 ms simulated): the header of a
bulk response, a bank load cut by a `RESET_CONTROL` DSP reset and one cut by `DCO_STOP`, each
followed by the package's rewrite, a swap and a block checked against the model, a trace request
armed from the live `triggers` counter and one armed a shot late, and the two sockets. The DSP
reset is written inside one of the load's own requests, between two bank writes, because the
register protocol serves one host. Both scripts take `--plant` to see their checks fail.
