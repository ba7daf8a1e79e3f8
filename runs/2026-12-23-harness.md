# Simulation harness: first session over a TAP device

The whole top level ran in Verilator as a board on a TAP device (`sim/harness`), and a Python
process in the same network namespace talked to it over ordinary sockets. `make harness-test` built
the harness from an empty build folder and ran `tests/harness/session.py`, which passed: ping, the
`ID` read, a write whose request was dropped once and a read whose response was dropped once, a
bank of 8-sample kernels loaded and swapped in, the feature stream enabled from its own socket,
a traced block of six shots and a histogram bulk read. Every link frame, feature record, trace word
and histogram bin equalled the model's.

```
HARNESS: simulated 839.6 us in 13.4 s wall, 13.2 s CPU (62.9 us per wall second)
figure: echo round trip 34, 38, 38 ms wall
figure: ARP and ID read 72 ms wall
figure: aligned at 77 us simulated
figure: trigger to frame at the pins 771.2 to 775.2 ns (ANSWER_LATENCY 92)
HARNESS SESSION PASS
make harness-test: 109.04 s wall, 190.00 s user, 11.18 s system
```

The machine was shared throughout, at a load average of 17 to 31 on its 15 cores, so the wall
times are those of a loaded machine.

| Figure | Value | Command |
|---|---|---|
| Verilator build, 4 jobs | 93 s wall (verilation 12 s, C++ 78 s) | `make harness` from an empty folder |
| Session | 0.84 to 1.08 ms simulated in 11.5 to 15.4 s wall | seven passing sessions, one of them beside three others |
| Simulation speed, session | 55 to 95 µs per wall second | the same sessions, load average 17 to 31 |
| Simulation speed, no traffic | 88.6 µs per wall second, 88.8 per CPU second | `RUN 2000000` after the start |
| ARP and `ID` read, neighbour entry flushed | 49 to 75 ms wall | the same sessions and the planted ones |
| ICMP echo | 26 to 41 ms wall | the same sessions and the planted ones |
| ADC aligned and `sys_clk` trained | 77 to 79 µs simulated | the same sessions |
| 128 register operations in one request | 50 to 52 µs simulated, 0.6 to 0.75 s wall | one request of reads, weight writes or coefficient writes |

The first runs spent twice the simulation's CPU time in the driver. NumPy's BLAS threads spin while
idle, and the driver had trained the bank with one thread per core. With one BLAS thread the driver
takes about 1 s of CPU in a session. The driver also trains its bank before the simulation starts,
because the simulation runs on while the host computes (1.5 s of training had cost about 120 µs of
simulated time).

The session's checks were each seen to fail on a planted fault (`--plant`): two shots played with
inverted windows that the model did not see failed the frames, records, trace and histogram checks;
a second dropped request failed the drop and resend counts; the stream enabled from the register
socket failed the destination, the stream socket's records and the register socket's silence; a
state bit flipped in the harness's link receiver failed the frame check and the harness's own
parity check (`HARNESS FAIL`). The session run outside a namespace of its own, without
`/dev/net/tun` (a private tmpfs on `/dev/net`) and `netns.sh` as a user other than root each
stopped with a message naming the cause, and the PLAY command refused triggers 18 samples apart
with pulses of 16, a sample of 3,000, a pulse past the end of its block and a pulse of 3 samples.

Not run: the session in CI (`.ci/run` does not install iproute2 yet), a session longer than about
1 ms, lane faults, clock faults or resets through the harness, and a flash update over it.
