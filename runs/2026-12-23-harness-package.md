# Simulation harness: the session through the host package

The harness session (`make harness-test`) now reaches the board only through `qrdhost`, over the
package's own UDP sockets. A first host in its own process takes the board up and ends, and a
second host takes up the kept number from a status 3 response. A write loses its request and a
read-and-clear loses its response, and both are recovered by the package's repeats under the same
number. Two banks are loaded with `Board.load_bank` and swapped in between blocks, and the swaps are
confirmed by the records' bank flag. The stream runs on the package's receiver socket, a traced slot
is read with `read_slots`, and the 4,096 bins of qubit 0 are read with `histograms`. Every frame,
record, trace word and bin is compared with the model of the bank that the shot used.

## What failed first

The first sessions stopped at the bank load with `KeyError: 'no register TRIGGERS'`. The package
names each counter (`TRIGGERS`, `CLOCK_LOSSES`, `VALID_ANSWERS`), as its stand-in map does, but the
project's register map, which replaces the stand-in once installed, holds them as the entries of
`COUNTER` and `ETHERNET_COUNTER`. `load_bank`, `health`, `arm_traces` and `statistics` failed
therefore, and so did three of the package's own smoke tests (`make model-test`). A name mapping
in the package let the session go on, and the package's own later commit, which reads the counters
by entry, replaced it.

The session then stopped at the trace read:

```
== trace of the traced shot (simulated 1153.7 us, wall 11.8 s)
HARNESS SESSION FAIL: NoResponse: bulk read 0x02 of 0x000000 unanswered after 9 sends
```

The board did answer every request, but with the wrong header:

```
sent      51 52 02 01 00 01 00 00 ...
received  51 52 82 03 00 01 00 00 00 00 00 00 00 00 00 00 + 1,024 bytes
```

The interface (Ethernet register protocol, Bulk reads) gives a bulk response the request's header
with bit 7 of the opcode set, bytes 4 to 7 included. The host engine filled the count byte and
bytes 4 to 7 from the last register request (count 3 of a pointer read, and its number), because
those fields are set only on the register path. The package matches a bulk response by opcode,
count, address and number, so it refused each one and sent the request again. The old session and
the testbench's host matched bulk responses by opcode alone, and the testbench's bulk reads run
only against its image stub, so neither saw it. The host engine now takes the count and bytes 4 to
7 from the bulk request. The testbench host sends its bulk reads under a tag and checks the count
and bytes 4 to 7 of the response. That check failed on a stub that changes byte 5, and it runs
only against the stub, so the image's bulk path over Ethernet is checked by the harness session
alone.

| Step | Before | After |
|---|---|---|
| Bank load (`load_bank`) | `KeyError: 'no register TRIGGERS'` | 611 writes and 99 reads in one attempt per bank |
| Trace read (`read_slots`) | 9 sends of each half, every response refused (count 3) | 2 bulk reads, 512 words equal to the model |
| Histogram read (`histograms`) | not reached | 16 bulk reads, every bin equal to the model's count |
| `software/tests` | 3 failed, 32 passed | 37 passed (with the package's later commits) |

## Figures

```
HARNESS: simulated 1352.5 us in 14.0 s wall, 14.0 s CPU (96.7 us per wall second)
figure: ARP and session probe 67 ms wall
figure: trigger to frame at the pins 771.2 to 867.2 ns (ANSWER_LATENCY 92 and 104)
figure: bulk reads 18, sent again 0
figure: register requests 36, time-outs 2, sent again 2, refused 0, status 2 0
session: 1352 us simulated, 14.4 s wall, CPU 14.0 s in the simulation, 0.9 s in the driver, 0.5 s in the first host, the stream receiver and the tools
HARNESS SESSION PASS
```

| Session | Simulated | Wall | CPU (simulation, driver, rest) | Command |
|---|---|---|---|---|
| Raw UDP session (before) | 1,081 µs | 11.6 s (12.3 s for make) | 11.3, 0.8 s | `make harness-test` on 4e725d6 |
| Package session | 1,352 µs | 14.4 s (15.1 s for make) | 14.0, 0.9, 0.5 s | `make harness-test` |
| Package session, seeds 1 to 3 | 1,356 to 1,377 µs | 14.6 to 15.5 s | 14.1 to 14.9, 1.0 to 1.7, 0.6 to 1.1 s | `session.py --seed 1` (2, 3) in `netns.sh` |
| Package session after merging the package's later commits | 1,285 µs | 22.2 s (23.4 s for make) | 21.3, 1.2, 1.0 s | `make harness-test`, load average 10 to 13 |
| The same with the package's counter fix | 1,339 µs | 17.0 s (18.4 s for make) | 16.1, 1.4, 0.8 s | `make harness-test` |

The harness build itself took 41 to 50 s (4 jobs) after each RTL change. The two lost frames cost
one time-out each. The session sets the package's time-out to 1 s for them and to 3 s elsewhere,
so together they take about 2 s of wall time and 200 µs of simulated time.

## Planted faults

Every plant failed the session, on the first package and again after each merge of its later commits:

| Plant | Failed checks |
|---|---|
| `restart` (second host guesses its number) | status 3 missing, next number 2 past the first host's last |
| `kept` (lost response sent again under a new number) | the read returned 0 instead of the kept 498,000, 1 resend, numbers |
| `drop` (two requests lost) | drop counts, 3 resends after 3 time-outs |
| `swap` (second swap left out) | swap report, 4 frames, 4 records, the trace, the histogram |
| `shot` (one window per block inverted) | 2 frames, 2 records, the trace, the histogram |
| `stream` (enabled from the register socket) | destination, both swaps, no records, datagrams on the register socket (103 s, two swap time-outs) |
| `link` (state bit flipped in the harness) | frame 2 and the harness's parity check |

## Checked and not checked

On the changed host engine the unit testbenches and the short top-level cases passed
(`python3 sim/run_tests.py --jobs 4`: 341 passed, 0 failed, the 15 listed known failures, 1,492 s
beside other runs), and the RTL lint is clean (`flow/lint.sh`). The rest of
`make test` (synthesis, pack, flow tests, the planted-fault rows) was not run on this branch.
The session still covers about 1.4 ms only, with 8-sample banks, and it takes no reset, clock fault
or flash update through the harness.
