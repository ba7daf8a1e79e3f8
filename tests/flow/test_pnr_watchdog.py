"""flow/pnr_watchdog.py and flow/pnr.sh on written nextpnr logs: stalls of the placer and the router
are stopped and reported, a normal run is not."""
import json
import os
import signal
import subprocess
import sys
import time

import pytest

from test_pnr_verdicts import ECPPACK, ROOT, design, tool

WATCHDOG = os.path.join(ROOT, "flow", "pnr_watchdog.py")

# The stand-in prints $FAKE_PROGRESS as nextpnr's log, then either ends like test_pnr_verdicts' one or,
# with $FAKE_HANG, waits as a stalled nextpnr would until it is stopped.
NEXTPNR = r"""#!/usr/bin/env bash
set -eu
while [ $# -gt 0 ]; do
  case $1 in
    --report) cp "$FAKE_ROUTE/report.json" "$2"; shift ;;
    --write) cp "$FAKE_ROUTE/routed.json" "$2"; shift ;;
    --textcfg) echo ".device LFE5U-85F" > "$2"; shift ;;
    --log) cp "$FAKE_ROUTE/nextpnr.log" "$2"; shift ;;
    --json|--lpf|--placer|--seed|--threads|--pre-place|--post-route|--placed-svg|--package|--speed) shift ;;
  esac
  shift
done
cat "$FAKE_PROGRESS" >&2
if [ -n "${FAKE_HANG:-}" ]; then exec sleep 150; fi
cp "$FAKE_ROUTE/regions.tsv" "$FLOORPLAN_REGIONS"
cp "$FAKE_ROUTE/clock_delays.json" "$QRD_CLOCK_DELAYS"
"""


def placer(overlaps):
    """Static placer lines, one iteration for each (COMB, FF, RAM) overlap in percent."""
    lines = ["Info: Running Static placer..."]
    for iteration, (comb, flops, ram) in enumerate(overlaps):
        lines += [f"Info: iter={iteration} steplen=1.000000 a=1.000000 penalty=[0.00, 0.00, 0.00, 0.00]",
                  "Info:    system potential: 5000.000000 hpwl: 465000.000000",
                  f"Info: overlap: COMB={comb:.1f}%, FF={flops:.1f}%, RAM={ram:.1f}%, MUL=0.0%"]
    return lines


# Overlaps of full-size run 20, seed 2 (COMB, FF, RAM in percent) every 20 iterations from 0 to 560,
# then every iteration to the end at 573, where the RAM group is legalised
RUN_20_EVERY_20 = [(99.8, 99.5, 96.1), (98.6, 97.7, 98.3), (96.6, 94.5, 96.1), (94.8, 91.9, 95.7),
                   (92.8, 90.2, 93.5), (91.2, 88.3, 91.3), (90.6, 87.2, 90.4), (89.7, 86.3, 89.1),
                   (89.9, 86.1, 89.6), (89.8, 85.5, 87.8), (89.1, 84.9, 85.2), (88.5, 83.8, 84.3),
                   (88.2, 83.2, 85.7), (86.3, 80.9, 81.7), (84.4, 78.0, 79.1), (81.3, 73.3, 78.3),
                   (77.1, 68.7, 74.8), (73.4, 63.5, 74.8), (69.3, 57.9, 73.5), (63.7, 52.2, 68.3),
                   (58.1, 45.3, 65.2), (52.4, 38.5, 59.1), (47.2, 32.4, 55.2), (40.2, 25.2, 51.3),
                   (32.9, 18.6, 46.1), (26.0, 13.4, 43.5), (20.3, 9.5, 39.6), (15.3, 6.3, 28.7),
                   (11.8, 4.4, 19.6)]
RUN_20_TAIL = [(11.6, 4.4, 18.7), (11.5, 4.6, 19.1), (11.4, 4.4, 18.7), (11.3, 4.2, 18.3), (11.0, 4.2, 18.3),
               (10.7, 4.2, 17.8), (10.5, 4.0, 16.1), (10.8, 3.9, 15.7), (10.4, 3.9, 16.5), (10.3, 3.9, 15.7),
               (10.1, 3.7, 15.2), (10.0, 3.6, 14.3), (10.0, 3.5, 0.0)]


def normal_placer():
    overlaps = []
    for start, end in zip(RUN_20_EVERY_20, RUN_20_EVERY_20[1:]):
        overlaps += [tuple(a + (b - a) * step / 20 for a, b in zip(start, end)) for step in range(20)]
    overlaps += RUN_20_EVERY_20[-1:] + RUN_20_TAIL
    return placer(overlaps) + ["Info: Strict legalising 58451 cells...", "Info: Running simulated annealing placer"]


def router(points):
    """Router1 progress lines, one for each (arcs left, total seconds)."""
    lines = ["Info: Routing 258364 arcs.",
             "Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |",
             "Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|"]
    previous = 0.0
    for number, (arcs, total) in enumerate(points, 1):
        lines.append(f"Info: {number * 1000:10d} | {number * 200:8d} {number * 800:10d} |  200   800 |"
                     f" {arcs:9d}| {total - previous:10.2f} {total:10.2f}|")
        previous = total
    return lines


def normal_router():
    # run 20, seed 2: arcs left rise once early, and the last batch takes 170.7 s
    points = [(258184, 25.8), (257310, 27.6), (247573, 62.3), (247927, 64.5), (247724, 67.3)]
    points += [(247000 - 600 * step, 70.0 + 3.1 * step) for step in range(1, 400)]
    points += [(925, 1453.3), (469, 1624.0), (0, 1679.0)]
    return router(points) + ["Info: Routing complete.", "Info: Router1 time 1678.97s"]


def write(folder, name, lines):
    path = folder / name
    path.write_text("\n".join(lines) + "\n")
    return path


def pnr(tmp_path, progress, hang=False):
    tools = tmp_path / "tools"
    tools.mkdir(parents=True, exist_ok=True)
    tool(tools, "nextpnr-ecp5", NEXTPNR)
    tool(tools, "ecppack", ECPPACK)
    synthesized = tmp_path / "qrd_top.json"
    synthesized.write_text("{}")
    environment = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", FAKE_ROUTE=str(design(tmp_path / "route")),
                       FAKE_PROGRESS=str(progress))
    if hang:
        environment["FAKE_HANG"] = "1"
    out = tmp_path / "seed1"
    # A watchdog that misses the stall leaves the stand-in waiting, so the test fails on a time-out
    # and stops the whole process group that it started.
    process = subprocess.Popen([os.path.join(ROOT, "flow", "pnr.sh"), str(synthesized), str(out), "1"], cwd=ROOT,
                               env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=120)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        pytest.fail("pnr.sh did not stop the stalled stand-in within 120 s")
    result = subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr)
    return result, json.load(open(out / "checks.json")), out


def test_normal_run_is_not_stopped(tmp_path):
    progress = write(tmp_path, "progress.log", normal_placer() + normal_router())
    result, checks, out = pnr(tmp_path, progress)
    assert result.returncode == 0, result.stdout + result.stderr
    assert checks["route"]["passed"] and not (out / "stall.txt").exists()
    assert "Routing complete" in result.stderr


def test_placer_stall_is_stopped_and_reported(tmp_path):
    # run 19, seed 2: RAM overlap held at 17.4% from about iteration 900
    overlaps = [(99.8 - 0.09 * iteration, 99.0 - 0.1 * iteration, 96.0 - 0.087 * iteration) for iteration in range(900)]
    overlaps += [(10.5 + 0.3 * (iteration % 3), 4.0, 17.4) for iteration in range(2500)]
    progress = write(tmp_path, "progress.log", placer(overlaps))
    start = time.monotonic()
    result, checks, out = pnr(tmp_path, progress, hang=True)
    assert time.monotonic() - start < 60
    assert result.returncode == 1
    stall = (out / "stall.txt").read_text()
    assert stall.startswith("STALL: placer overlap held at 17.4% RAM"), stall
    assert stall.endswith("not 1 point lower in 200 iterations, stopped at iteration 1100\n")
    assert not checks["route"]["passed"] and "STALL: placer" in checks["route"]["reason"]
    assert (out / "summary.txt").read_text().startswith("pnr: seed 1 stopped, STALL: placer")


def test_router_stall_is_stopped_and_reported(tmp_path):
    # run 19, seed 1: 200 arcs left at 2,754 s of routing, then no progress
    points = [(258000 - 650 * step, 7.0 * step) for step in range(1, 394)] + [(200, 2754.0)]
    points += [(200 + step % 30, 2754.0 + 60.0 * step) for step in range(1, 30)]
    progress = write(tmp_path, "progress.log", normal_placer() + router(points))
    result, checks, out = pnr(tmp_path, progress, hang=True)
    assert result.returncode == 1
    stall = (out / "stall.txt").read_text()
    assert stall.startswith("STALL: router held at 200 arcs or more for 600 s"), stall
    assert "STALL: router" in checks["route"]["reason"]


def test_silent_router_is_stopped_on_the_clock(tmp_path):
    # nextpnr prints nothing while it stays on its last arcs, so the wall clock decides
    progress = write(tmp_path, "progress.log", router([(1000, 10.0), (200, 10.5)]))
    stall = tmp_path / "stall.txt"
    start = time.monotonic()
    result = subprocess.run([sys.executable, WATCHDOG, "--stall", str(stall), "--router-minutes", "0.05", "--",
                             "bash", "-c", f"cat {progress} >&2; exec sleep 90"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and time.monotonic() - start < 30
    assert stall.read_text().startswith("STALL: router held at 200 arcs or more for ")


def test_exit_status_passes_through(tmp_path):
    stall = tmp_path / "stall.txt"
    result = subprocess.run([sys.executable, WATCHDOG, "--stall", str(stall), "--", "bash", "-c", "exit 124"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 124 and not stall.exists()


def test_collect_fails_a_stalled_seed(tmp_path):
    progress = write(tmp_path, "progress.log", normal_placer() + normal_router())
    (tmp_path / "full").mkdir()
    for seed in (1, 2, 3):
        pnr(tmp_path / f"run{seed}", progress)
        os.rename(tmp_path / f"run{seed}" / "seed1", tmp_path / "full" / f"seed{seed}")
    collect = [sys.executable, os.path.join(ROOT, "flow", "collect.py"), str(tmp_path / "full"), "1", "2", "3"]
    clean = subprocess.run(collect, cwd=ROOT, capture_output=True, text=True)
    assert "Stopped in place and route" not in clean.stdout

    overlaps = [(99.0, 99.0, 96.0 - iteration % 2) for iteration in range(400)]
    stalled = write(tmp_path, "stalled.log", placer(overlaps))
    pnr(tmp_path / "run4", stalled, hang=True)
    os.rename(tmp_path / "run4" / "seed1", tmp_path / "full" / "seed4")
    result = subprocess.run(collect + ["4"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "- seed 4: STALL: placer overlap held at 99.0% COMB" in result.stdout, result.stdout
