# CI time: parts side by side

`make test` took 31 minutes (1921 s) on the 15-core build machine, over the 20-minute aim. Its
parts ran one after another, and only the simulations and the planted-fault rows used more than
one core. The synthesis (one Yosys process) ran alone for six minutes while 14 cores were idle.

## Where the time went

Each part was first run on its own from an empty build folder, with the Makefile's settings of
commit b82a531. Other place-and-route runs and simulations shared the machine, so the load average
is given with each figure.

| Part | Time | Load average (start, end) |
|---|---|---|
| lint | 38 s | 0.3, 1.7 |
| constraints | 0.3 s | 1.7 |
| hold-check | 4 s | 1.7 |
| flow-test | 7 s | 1.8 |
| model-test | 77 s | 1.8, 2.9 |
| synth | 370 s | 2.9, 22 |
| pack | 22 s | 22, 20 |
| sim (12 jobs) | 570 s | 20 to 33 |
| mutants (3 rows at a time) | stopped after 1235 s with 27 of 38 rows done | 17 to 36 |

The planted-fault run was stopped to keep the machine for the final run. Eight of the eleven
rows left were top-level rows, which took 8 to 13 minutes each in the final run, so the part
would have taken well over 25 minutes on its own.

Most of the planted-fault time goes into the 17 rows whose check runs top-level cases. Each
builds the top-level testbench with its fault and runs `shots_l64_2p5us`, `trigger_positions` and
their nine variants, or the listed Ethernet and lane cases. Every one of these checks also built
the testbench with the direct bus port, which none of them uses. In the simulations, the Ethernet
models were built before the top level started, and the checker tests waited for every case to
end although each needs only its base case.

## Changes

- `make test` runs all nine parts at once through an inner `make -k -j`, with pack waiting for
  synth. Each part writes its own log in `build/test`. At the end the logs are printed in a fixed
  order, then one line for each part with its time, and any failed part fails `make test`.
- The planted-fault rows run eight at a time instead of three, top-level rows first.
- `sim/run_tests.py` runs every build and run from one queue ordered by priority: builds first,
  then cases, longest first. A checker test starts when its base case has run, and a memory model
  check when its unit testbench has run. The bus port testbench is built only when one of its
  cases is selected, which removes one top-level build from each of the 17 top-level rows.
- `make sim` writes into `$(BUILD)/sim` as the other rules do.

No test, case or row was removed, and each gives the same verdict.

## Result

The final run was `.ci/run` in a fresh clone of commit 2868ca7 with an empty HOME
(`env -i PATH=$PATH HOME= CI=true TMPDIR=/tmp bash .ci/run`). Five full-size nextpnr runs and
other simulations shared the machine, at a load average of 23 to 34.

```
test: lint passed (121 s)
test: constraints passed (0 s)
test: hold-check passed (10 s)
test: flow-test passed (14 s)
test: model-test passed (190 s)
test: sim passed (1000 s)
test: synth passed (834 s)
test: pack passed (45 s)
test: mutants passed (1463 s)
```

The simulations reported 316 passed, 0 failed, with the 13 listed known failures. All 38
planted-fault rows behaved as listed (31 caught, 7 escaped and listed as equivalent).

| | Before | After |
|---|---|---|
| `make test` wall time | 1921 s (31 min) | 1466 s (24.4 min) |
| Load average during the run | not recorded | 23 to 34 |
| CPU time of the whole run | not recorded | 14,781 s (1008% of one core on average) |
| Top-level builds per top-level planted-fault row | 2 | 1 |

The 20-minute aim was not met in this run. The run used ten cores on average because the
other work held the rest. Its 14,781 s of CPU time spread over 15 cores is 16.4 minutes, so the
aim may be within reach on a machine without other load. That has not been measured. The
planted-fault rows are the longest part (their checks add up to 11,530 s), and they end about
eight minutes after the simulations.

A flow test that always fails was planted once in a clone of commit a02bf5c and `make test` was
run with `TEST_PARTS="constraints hold-check flow-test lint synth pack"`. It exited with code 2,
and its last lines were:

```
test: flow-test FAILED (16 s), see .../build/plant/test/flow-test.log
test: lint passed (61 s)
test: synth passed (658 s)
test: pack passed (27 s)
```

## On an idle machine

`.ci/run` in a fresh clone of commit bde0974 (the code of 7feb014) with an empty HOME, with
nothing else running on the machine, took 885 s (14.8 minutes), within the aim. 316 tests passed
with the 13 listed known failures, and 40 of 40 planted-fault rows behaved as listed.

```
test: lint passed (81 s)
test: constraints passed (0 s)
test: hold-check passed (6 s)
test: flow-test passed (83 s)
test: model-test passed (119 s)
test: sim passed (608 s)
test: synth passed (556 s)
test: pack passed (17 s)
test: mutants passed (883 s)
```

Beside a full-size run the same suite took 27 to 30 minutes (commits d42b537 and 7feb014).
