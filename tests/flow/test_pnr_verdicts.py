"""flow/pnr.sh with stand-ins for nextpnr-ecp5 and ecppack: the verdicts it writes to checks.json."""
import json
import os
import stat
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ROUTED = os.path.join(ROOT, "tests", "cases", "flow", "routed_clocks", "routed")
LOG = "Info: Critical path report for clock 'dsp_clk'\nInfo: Program finished normally.\n"

# The stand-in copies the files of $FAKE_ROUTE into the places that pnr.sh names and exits
# with $FAKE_STATUS, so every check after it reads a small planted design.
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
cp "$FAKE_ROUTE/regions.tsv" "$FLOORPLAN_REGIONS"
if [ -e "$FAKE_ROUTE/clock_delays.json" ]; then cp "$FAKE_ROUTE/clock_delays.json" "$QRD_CLOCK_DELAYS"; fi
exit "${FAKE_STATUS:-0}"
"""
ECPPACK = r"""#!/usr/bin/env bash
if [ -n "${FAKE_PACK_FAILS:-}" ]; then echo "ecppack: cannot read $2" >&2; exit 1; fi
echo bits > "$3"
"""


def tool(folder, name, text):
    path = folder / name
    path.write_text(text)
    path.chmod(path.stat().st_mode | stat.S_IXUSR)


def design(folder, crossing_ns=1.6, multiplier_x=24, log=LOG):
    folder.mkdir(parents=True)
    report = json.load(open(os.path.join(ROUTED, "report.json")))
    crossing = {"from": "posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN", "to": "posedge $glbnet$ctl_clk",
                "path": [{"from": {"cell": "launch"}, "to": {"cell": "launch"}, "delay": 0.5, "type": "clk-to-q"},
                         {"from": {"cell": "launch"}, "to": {"cell": "capture"}, "delay": crossing_ns - 0.5,
                          "type": "routing"}]}
    report.update({"fmax": {"$glbnet$dsp_clk": {"achieved": 130.0, "constraint": 125}},
                   "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
                   "critical_paths": report["critical_paths"] + [crossing]})
    json.dump(report, open(folder / "report.json", "w"))
    cells = {"core.g_tone[0].downconverter.a": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X12/Y42/SLICEA"}},
             "core.g_tone[0].downconverter.b": {"type": "MULT18X18D",
                                                "attributes": {"NEXTPNR_BEL": f"X{multiplier_x}/Y58/MULT18_0"}}}
    json.dump({"modules": {"qrd_top": {"cells": cells}}}, open(folder / "routed.json", "w"))
    (folder / "regions.tsv").write_text(
        "# region\tx0\ty0\tx1\ty1\tnamed cells\tLUT fill\tcell names\tkind\n"
        "tone0\t12\t42\t24\t75\t2\t0.5\tcore\\.g_tone\\[0\\]\\.downconverter\\.\tregion\n")
    (folder / "nextpnr.log").write_text(log)
    (folder / "clock_delays.json").write_text(open(os.path.join(ROUTED, "clock_delays.json")).read())
    return folder


def pnr(tmp_path, route, status=0, pack_fails=False):
    tools = tmp_path / "tools"
    tools.mkdir(parents=True, exist_ok=True)
    tool(tools, "nextpnr-ecp5", NEXTPNR)
    tool(tools, "ecppack", ECPPACK)
    synthesized = tmp_path / "qrd_top.json"
    synthesized.write_text("{}")
    out = tmp_path / "seed1"
    environment = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", FAKE_ROUTE=str(route),
                       FAKE_STATUS=str(status))
    if pack_fails:
        environment["FAKE_PACK_FAILS"] = "1"
    result = subprocess.run([os.path.join(ROOT, "flow", "pnr.sh"), str(synthesized), str(out), "1"],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    checks = json.load(open(out / "checks.json")) if (out / "checks.json").exists() else None
    return result, checks, out


def failed(checks):
    return sorted(name for name, entry in checks.items() if not entry["passed"])


def test_pnr_writes_a_verdict_for_every_check(tmp_path):
    result, checks, out = pnr(tmp_path, design(tmp_path / "good"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(checks) == ["bitstream", "crossings", "hold", "late_endpoints", "regions", "route", "routed_clocks"]
    # the assumed 0 to 2.0 ns of untimed clock cells fails the routed clock check on every design
    assert failed(checks) == ["routed_clocks"]
    assert checks["routed_clocks"]["reason"] == "exited with 1: routed clock checks: 1 of 2 within bound"
    assert checks["regions"]["reason"] == "check_regions: 1 of 1 regions hold all their cells"
    assert "pnr: a routed clock check failed or could not run" in open(out / "summary.txt").read()


def test_pnr_fails_each_planted_fault_in_its_own_check(tmp_path):
    cases = {"regions": dict(multiplier_x=25), "crossings": dict(crossing_ns=40.0),
             "hold": dict(log=LOG + "Info: 3 Hold/min time violations (-0.120 ns)\n")}
    for name, fault in cases.items():
        result, checks, out = pnr(tmp_path / name, design(tmp_path / name / "route", **fault))
        assert failed(checks) == sorted([name, "routed_clocks"]), (name, checks)
        assert checks[name]["reason"].startswith("exited with 1: "), checks[name]
    assert checks["hold"]["reason"] == "exited with 1: hold violations: 3"

    result, checks, out = pnr(tmp_path / "pack", design(tmp_path / "pack" / "route"), pack_fails=True)
    assert result.returncode == 1 and failed(checks) == ["bitstream", "routed_clocks"]
    assert "cannot read" in checks["bitstream"]["reason"]


def test_pnr_fails_a_check_that_crashed_or_had_no_report(tmp_path):
    route = design(tmp_path / "route", log="Info: Program finished normally.\n")
    os.remove(route / "clock_delays.json")
    result, checks, out = pnr(tmp_path, route)
    assert result.returncode == 1
    assert failed(checks) == ["hold", "routed_clocks"]
    assert "has no timing analysis" in checks["hold"]["reason"]
    assert checks["routed_clocks"]["reason"].startswith("exited with 2: routed clock checks:")


def test_pnr_records_a_seed_that_did_not_route(tmp_path):
    route = design(tmp_path / "route")
    result, checks, out = pnr(tmp_path, route, status=124)
    assert result.returncode == 1 and checks == {
        "route": {"passed": False, "reason": "exited with 124: pnr: seed 1 stopped, not routed within 3 hours"}}
    os.remove(route / "report.json")
    result, checks, out = pnr(tmp_path, route, status=1)
    assert checks["route"]["reason"] == "exited with 1: pnr: seed 1 failed, nextpnr exited with 1"


def test_collect_reads_the_verdicts_that_pnr_writes(tmp_path):
    route = design(tmp_path / "route")
    for seed in (1, 2):
        pnr(tmp_path / "full" / f"run{seed}", route)
        os.rename(tmp_path / "full" / f"run{seed}" / "seed1", tmp_path / "full" / f"seed{seed}")
    collect = [sys.executable, os.path.join(ROOT, "flow", "collect.py"), str(tmp_path / "full"), "1", "2"]
    result = subprocess.run(collect, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1 and "(release rule met)" in result.stdout, result.stdout + result.stderr
    assert "seed 2: exited with 1: routed clock checks: 1 of 2 within bound" in result.stdout

    pnr(tmp_path / "full" / "run3", design(tmp_path / "outside", multiplier_x=25))
    os.replace(tmp_path / "full" / "run3" / "seed1" / "checks.json", tmp_path / "full" / "seed1" / "checks.json")
    result = subprocess.run(collect, cwd=ROOT, capture_output=True, text=True)
    assert "seed 1: regions check failed, exited with 1: check_regions: 0 of 1 regions" in result.stdout
    assert "(release rule not met)" in result.stdout


def test_pnr_reports_a_seed_that_missed_only_its_frequency(tmp_path):
    # nextpnr's own lines when a clock misses without --timing-allow-fail (full-size run 10, seed 1)
    missed = LOG + ("ERROR: Max frequency for clock                 '$glbnet$dsp_clk': 120.55 MHz (FAIL at 125.00 MHz)\n"
                    "ERROR: Max frequency for clock                 '$glbnet$sys_clk': 123.40 MHz (FAIL at 125.00 MHz)\n"
                    "0 warnings, 2 errors\n")
    result, checks, out = pnr(tmp_path, design(tmp_path / "route", log=missed), status=1)
    assert checks["route"]["passed"], checks
    assert sorted(checks) == ["bitstream", "crossings", "hold", "late_endpoints", "regions", "route", "routed_clocks"]
    assert (out / "qrd_top.bit").exists()

    # any other exit of nextpnr is a failed route with no reports
    result, checks, out = pnr(tmp_path / "other", design(tmp_path / "other" / "route",
                                                          log=LOG + "ERROR: Unable to find legal placement\n"), status=1)
    assert result.returncode == 1 and sorted(checks) == ["route"], checks
