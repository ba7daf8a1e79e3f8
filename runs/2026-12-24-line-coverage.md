# Line coverage of the release code

The release rule asks that the testbenches cover 90% of the RTL's lines. The runner's coverage
result had been recorded as passed whatever its figure, files that no coverage build read were left
out of the count, and the recovery testbench was built without line coverage, so
`rtl/top/qrd_recovery.sv` and the two modules only it uses never entered the figure. The README's
96.5% came from commit bde0974, the code of release 1.0.

## Changes

`merge_coverage` in `sim/run_tests.py` now fails below 90% (compared on the integer counts, the
figure shown floored to 0.1%). It reads the dependency file that Verilator writes for every coverage
build, and a file under `rtl/` that no build read counts every one of its text lines as missed. A
file that a build read without a coverage point (a package, `qrd_ports.svh`) adds no line. The
recovery testbench is built with `--coverage-line` and its run merged with the others. Every run
that was started must leave a coverage file, and a failed top-level build fails the result.

The coverage run takes 27 to 30 minutes at four jobs and 7,300 to 8,300 CPU s, against CI's plain
simulations of 652 s wall on 12 jobs, and CI already takes 23 minutes against its 20-minute aim.
It is therefore the target `make coverage` (the runner with `--coverage --no-checks` into
`build/sim-coverage`), which `make results` runs. CI runs the check's self-test,
`tests/flow/test_coverage_check.py`, in `flow-test`.

## Measurement

The run used the RTL of commit db69eed with this branch's runner, from a copy of the tree whose
only other difference was Verilator `-j 4` in place of `-j 8`, beside other work (load average 6
to 25):

```
python3 sim/run_tests.py --build-dir build/sim-coverage --jobs 4 --coverage --no-checks
PASS coverage (0.0 s) rtl/ line coverage 97.0% (4485 of 4620), at or above the 90% target, 1 files not built
total time 1801 s
283 passed, 0 failed
Elapsed (wall clock) time (h:mm:ss or m:ss): 30:01.74
```

User and system time came to 8,270 s. `make coverage JOBS=4` then ran in the same copy (with the
object cache of the Makefile) at a load of 1 to 20 and gave the same table, exit code 0, in 27:23
of wall time and 7,293 CPU s. The 297 runs were 97 short cases, 162 variants, 17 bus port
runs, 17 unit testbenches, the recovery testbench and the three host model runs, which have no RTL.
The 15 listed known failures failed as listed and wrote their coverage like the others.

| Folder | Lines | Hit | Percent |
|---|---|---|---|
| `rtl/capture` | 630 | 620 | 98.4 |
| `rtl/cdc` | 51 | 51 | 100.0 |
| `rtl/core` | 6 | 6 | 100.0 |
| `rtl/dsp` | 1,103 | 1,047 | 94.9 |
| `rtl/host` | 1,243 | 1,207 | 97.1 |
| `rtl/regs` | 300 | 278 | 92.7 |
| `rtl/shot` | 756 | 751 | 99.3 |
| `rtl/top` | 98 | 94 | 95.9 |
| `rtl/trace` | 433 | 431 | 99.5 |
| Total | 4,620 | 4,485 | 97.0 |

Files below 95%:

| File | Lines | Hit | Percent |
|---|---|---|---|
| `rtl/dsp/dp16kd_cell.sv` (not built) | 30 | 0 | 0.0 |
| `rtl/dsp/margin_compare.sv` | 9 | 0 | 0.0 |
| `rtl/host/bulk_refuse.sv` | 7 | 4 | 57.1 |
| `rtl/host/bus_fabric.sv` | 67 | 52 | 77.6 |
| `rtl/regs/register_core.sv` | 187 | 166 | 88.8 |
| `rtl/host/rgmii_rx.sv` | 113 | 103 | 91.2 |
| `rtl/top/phase_trainer.sv` | 63 | 59 | 93.7 |
| `rtl/dsp/dsp_units_regs.sv` | 283 | 266 | 94.0 |

Two of these are misses of the measure rather than of the testbenches. `dp16kd_cell.sv` declares
the DP16KD black box for synthesis only, inside `ifdef SYNTHESIS`, so no simulation reads it and
its 30 lines count as missed. The 9 lines of `margin_compare.sv` are the constant functions that
set its LUT contents, which run only at elaboration.

## Before and after

The same coverage files, merged under each rule:

| Rule | Figure | Lines | Result |
|---|---|---|---|
| Before: recovery testbench without coverage, files no build read left out | 97.8% | 4,473 of 4,575 | passed whatever the figure |
| Files no build read count every line, recovery testbench without coverage | 89.1% | 4,473 of 5,016 | fails |
| Both changes (`make coverage`) | 97.0% | 4,485 of 4,620 | passes |

Without the recovery testbench's coverage, `qrd_recovery.sv` (363 lines), `bulk_refuse.sv` (30)
and `bus_error_slave.sv` (18) count as missed, and the figure falls below the target.

## The check seen to fail

`tests/flow/test_coverage_check.py` merges planted coverage files of a small `rtl/` tree with
Verilator's `verilator_coverage`. A figure of 75.0% and one of 89.5% fail, 90.0% passes, a file
that no build read counts every line as missed (16.6%, fails), and a run without a coverage file
fails. With the comparison planted as always passing (the old rule), three of its five tests failed:

```
FAILED tests/flow/test_coverage_check.py::test_low_figure_fails - AssertionEr...
FAILED tests/flow/test_coverage_check.py::test_target_passes_and_just_under_fails
FAILED tests/flow/test_coverage_check.py::test_file_no_build_read_counts_every_line
3 failed, 2 passed in 2.22s
```

With the files that no build read left out again, `test_file_no_build_read_counts_every_line`
failed. On the runner itself, a coverage run of one unit testbench exited with code 1:

```
FAIL coverage (0.0 s) rtl/ line coverage 0.6% (100 of 14288), below the 90% target, 54 files not built
1 passed, 1 failed
```

The figure was also merged from subsets of the measured runs: the unit testbenches alone gave
31.5% and case `shots_l1_2p5us` alone 72.9%, and both failed.

## Not checked

The check runs in `make test` only as its self-test. Both runs used Verilator `-j 4`, so the
build times at CI's `-j 8` were not measured. The planted-input runs (`check/...`), the
long cases and the netlist were not part of the figure. Verilator's line coverage counts procedural
statements and branches, not continuous assignments or instances, so a file made mostly of those
(`qrd_top.sv`, 8 of its 629 text lines) weighs little. The figure is for commit db69eed, and RTL
that lands later needs `make coverage` again.
