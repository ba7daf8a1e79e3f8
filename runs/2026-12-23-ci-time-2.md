# CI time 2: reused objects in the planted-fault rows, a short PHY reset

The CI check of commit 14bb02f took 38 minutes beside other runs, and most of it went into the
planted-fault rows: 57 row checks added up to 17,952 s, of which the 27 rows whose check runs
top-level cases took 16,780 s. Each of those rows verilated and compiled the whole top-level
testbench again (about 580 CPU s), although its copy of the tree differs from the clean one in a
single line. The simulations also carried `phy_management`, which simulated the 10 ms PHY reset
twice (124 s of a single core on an idle machine).

## Measurements

The machine was shared, so every figure gives the CPU time (user and system of the process and its
children, from `/usr/bin/time` or `os.times`) beside the wall time and the load average. All runs
kept to four jobs: four runs at a time and Verilator `-j 4` (CI uses `-j 8`), through a copy of the
tree with that one flag changed. "Before" is commit 8fb8f9e, "after" is this branch.

| Part | Before: wall, CPU | After: wall, CPU | Load average |
|---|---|---|---|
| constraints | 0.3 s, 0.2 s | same | 22 |
| hold-check | 4 s, 3 s | same | 22 |
| flow-test | | 49 s, 45 s (four new tests) | 22 to 24 |
| model-test | | 64 s, 77 s | 24 |
| lint | | 59 s, 58 s | 27 |
| synth | | 329 s, 403 s | 24 to 4 |
| pack | | 21 s, 21 s | 4 |
| sim-build (21 testbenches, cold cache) | part did not exist | 173 s, 1,101 s | 2.9 to 8.6 |
| sim (337 tests) | 747 s, 3,697 s | 805 s, 3,235 s | 2.7 to 5.4, then 8.6 to 20 |
| mutants, one row at a time | not run whole | stopped after 22 of 27 top-level rows, 3,431 s | 3 to 70 |

Lint, model-test, flow-test, synth and pack are not changed by this work, so they were measured
once. The parts of one row were measured in copies of the tree made as `tools/mutants.py` makes
them:

| Row check | Before: wall, CPU | After: wall, CPU | Load average |
|---|---|---|---|
| top-level testbench build alone | 150 s, about 370 s | 59 s, 64 s (row 4) | 2 to 4 |
| row 3 (discriminator, unit testbench and 11 top-level runs) | 173 s, 482 s | 87 s, 163 s | 2 to 4 |
| `phy_management` | 124 s | 10.9 s | 3 before, 25 after |
| `long_phy_management` in `make sim-long` | | 129 s | 20 |

CPU time is not free of the load either. The same uncached top-level build took 582 CPU s at a
load of 7 to 9 and about 370 s at 2 to 4 (row 3's 482 s less its runs and its unit build), so the
two sim figures, taken at different loads, differ by more than the change. Their simulated work
differs by `phy_management` alone (124 s before, 11.5 s after) and by where the builds run.

With the cache on, row 4's top-level build found 16 of its 17 compiler calls in the cache, and
row 3's builds 18 of 21:

```
row 3 cache yes wall 86.69 user 157.42 sys 6.14
  Hits:              18 /  21 (85.71%)
  Misses:             3 /  21 (14.29%)
row 3 cache no wall 173.18 user 473.61 sys 9.19
```

## Changes

Verilator writes the names of its source files into the C++ it generates, so two copies of the
tree in different folders never compiled to the same C++. `sim/run_tests.py` now names the tree's
files relative to the tree, and with `QRD_OBJECT_CACHE` set it compiles through ccache into that
folder (Verilator's makefiles honour `OBJCACHE`). The Makefile sets it to `build/ccache`, so a CI
run starts with an empty cache. A new part, `sim-build` (`run_tests.py --build-only`), builds
every testbench of the short cases first, and `sim` and `mutants` start when it has ended. A row's
build then recompiles only the few generated files that its changed line touches. ccache hashes
the generated C++, so the mutated RTL is always compiled. Row 3 shows it: with the cache on, its
unit testbench and all 11 top-level runs failed as before (`ERROR: link frame 0 (shot 0): states
0x1550, expected valid 0x2560`). The simulations pay for the order with one more verilation of
each testbench, in which every compiler call is a cache hit. It took 25 s of wall time for the
top level, 18 s with the bus port and 51 s for all unit testbenches together, against 144 s, 58 s
and 302 s for the cold builds before.

Lighter C++ optimization was tried on the top-level testbench and rejected. At `-O0` the build
took 52 s instead of 202 s of wall time, but a top-level case ran 51 to 58 s instead of 7 to 10 s
(load 15 to 24 for both). With the cache a row compiles so little that the slower runs cost far
more than the build saves.

The short cases' testbench now gives the image `PHY_RESET_CYCLES` = 20,000 (400 µs) through the
define `QRD_PHY_RESET_CYCLES`, so no case needs its own build. `phy_management` is written for
that count and keeps every path: the reads, the writes, the refused write during a transaction,
the reset released 20,002 cycles after the accepted write (the testbench's window of −0.5 to +3
cycles around the listed count), the interrupt bit and the MDIO read that the PHY ignores in
reset. The MDIO read during the power-up reset ends at 106 µs, well inside the 400 µs. A first
try with 5,000 cycles failed exactly there (`ERROR: mdio phy: read of register 2 gave 0xffff on
the line, driven 0x0000`, then `phy_resetn fell 2 times, expected 1`), because the power-up reset
had ended before the host's first access. The RTL default stays 500,000 cycles (10 ms), and the
same case with that count, `long_phy_management`, runs in `make sim-long`, whose testbench is
built without the define. Its files equal the old `phy_management` apart from the name and the
generator line. It passed (`phy_resetn released 500002.00 ctl cycles after the last start of its
count`). With the short count the PHY now leaves reset 400 µs into every short case. All 337
short tests passed with 20,000 cycles (the sim figure above), and the other 336 also with 5,000.

Row 50 (`host_registers.sv`) keeps its check and was caught with the short count and the cache
on: `ERROR: mdio phy: write turnaround 11, expected 10` in `phy_management`.

## Result

The planted-fault part was run one row at a time in a copy of this branch (Verilator `-j 4`),
after `sim-build` had filled its cache. It was stopped at 15:30 to leave time for this record,
after 22 of the 27 rows whose check builds the top level. Each of them behaved as listed: 19
caught, and rows 19, 22 and 34 escaped as listed equivalent. Their checks took 83 to 284 s each,
3,431 s together (156 s a row), while the load went from 3 to 70 in the last ten minutes.

```
mutant 3: check ran 129 s
mutant 19: check ran 284 s
mutant 28: check ran 91 s
mutant 50: check ran 111 s
```

Before this change the same kind of row took 173 s alone on an idle machine (row 3), and 621 s on
average in the CI check of 14bb02f, eight at a time beside other runs. Row 19 (`bus_fabric.sv`)
took longest because its top-level build found less in the cache (271 s of build). Why its line
touches more of the generated C++ was not looked into. Rows 53, 54, 56, 57 and 58 and the 30 rows that check a
unit testbench, the constraints or a flow script were not run. Those small rows took 1,172 s
together in the CI check of 14bb02f and gain less, because their builds are small.

The whole CI check was not timed, so whether it now meets the 20-minute aim is not shown. The
parts that changed cost about 1,100 CPU s of builds before the simulations and rows start, the
simulations about as before less 113 s, and each top-level row about a third of its former CPU
time (row 3: 163 s against 482 s).

## Not checked

`.ci/run` and the whole `make test` were not run: with eight rows at a time and Verilator `-j 8`
they use far more than the four jobs allowed on the shared machine. The figures above are the
parts run one after another, so the wall time of the whole check with its parts side by side on
15 cores is not measured. How the cache behaves with eight rows compiling into it at once (ccache
locks its files, so the outcome should be the same) was not seen. `make sim-long` ran only
`long_phy_management`. When the make test failure path was tried on a tree whose `qrd_pkg.sv`
does not parse, `sim-build` failed (0 passed, 21 failed) and `sim` was reported as not run, and
`make test` exited with code 2.
