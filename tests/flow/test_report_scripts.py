"""Report scripts of the place-and-route flow on small planted reports, good and bad."""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LOG = "Info: Critical path report for clock 'dsp_clk'\n"


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", script), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True)


def step(cell, delay, kind="routing"):
    return {"from": {"cell": cell}, "to": {"cell": cell}, "delay": delay, "type": kind}


def path(source, destination, delay):
    return {"from": f"posedge $glbnet${source}", "to": f"posedge $glbnet${destination}",
            "path": [step("launch", 0.5, "clk-to-q"), step("capture", delay - 0.5)]}


def net(clock, arrival, driver="core.control.write_pointer_TRELLIS_FF_Q"):
    event = f"posedge $glbnet${clock}"
    return {"driver": driver, "event": event, "endpoints": [{"cell": "sink", "event": event, "delay": [0.3, arrival]}]}


def report(folder, fmax=None, paths=None, nets=None, drop=(), log=LOG):
    fmax = fmax or {"dsp_clk": (130.0, 125), "rgmii_rxc$TRELLIS_IO_IN": (180.0, 125)}
    content = {
        "fmax": {f"$glbnet${clock}": {"achieved": achieved, "constraint": target}
                 for clock, (achieved, target) in fmax.items()},
        "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
        "critical_paths": paths if paths is not None else [path("rgmii_rxc$TRELLIS_IO_IN", "ctl_clk", 1.6)],
        "detailed_net_timings": nets or [],
    }
    for section in drop:
        del content[section]
    os.makedirs(folder, exist_ok=True)
    json.dump(content, open(os.path.join(folder, "report.json"), "w"))
    open(os.path.join(folder, "nextpnr.log"), "w").write(log)
    return folder


def test_report_writes_hold_count(tmp_path):
    folder = report(tmp_path / "seed1")
    result = run("report.py", folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rx_clk" in result.stdout and "TRELLIS_IO_IN" not in result.stdout
    assert json.load(open(folder / "summary.json"))["hold_violations"] == 0


def test_report_fails_on_hold_violation(tmp_path):
    folder = report(tmp_path / "seed1", log=LOG + "Info: 3 Hold/min time violations (-0.120 ns)\n")
    assert run("report.py", folder).returncode == 1
    assert json.load(open(folder / "summary.json"))["hold_violations"] == 3


def test_report_fails_on_missing_section_or_log(tmp_path):
    assert run("report.py", report(tmp_path / "a", drop=("fmax",))).returncode != 0
    assert run("report.py", report(tmp_path / "b", log="Info: Program finished normally.\n")).returncode != 0
    assert run("report.py", tmp_path / "empty").returncode != 0


def test_crossings_take_rx_clk_by_its_pin_name(tmp_path):
    result = run("crossings.py", report(tmp_path / "seed1"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rx_clk -> ctl_clk" in result.stdout


def test_crossings_fail_over_bound_and_unlisted(tmp_path):
    over = report(tmp_path / "over", paths=[path("rgmii_rxc$TRELLIS_IO_IN", "ctl_clk", 40.0)])
    assert "OVER" in run("crossings.py", over).stdout and run("crossings.py", over).returncode == 1
    unlisted = report(tmp_path / "unlisted", paths=[path("jtck", "sdram_core_clk", 1.0)])
    assert run("crossings.py", unlisted).returncode == 1
    assert run("crossings.py", report(tmp_path / "none", paths=[path("dsp_clk", "dsp_clk", 7.0)])).returncode != 0


def test_late_endpoints_list_every_missing_clock(tmp_path):
    folder = report(tmp_path / "seed1", fmax={"dsp_clk": (110.0, 125), "sys_clk": (115.0, 125),
                                              "ctl_clk": (60.0, 50)},
                    nets=[net("dsp_clk", 8.6, "capture.frame_seen_TRELLIS_FF_Q"), net("sys_clk", 8.3),
                          net("ctl_clk", 19.0), net("sys_clk", 7.0)])
    result = run("late_endpoints.py", folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "dsp_clk: endpoints arriving after 8.00 ns" in result.stdout and "capture.frame_seen" in result.stdout
    assert "sys_clk: endpoints arriving after 8.00 ns" in result.stdout and "ctl_clk" not in result.stdout


def test_late_endpoints_fail_without_net_timings_or_late_pins(tmp_path):
    assert run("late_endpoints.py", report(tmp_path / "a", drop=("detailed_net_timings",))).returncode != 0
    missing = report(tmp_path / "b", fmax={"dsp_clk": (110.0, 125)}, nets=[net("dsp_clk", 7.0)])
    assert run("late_endpoints.py", missing).returncode == 1


GOOD_CHECKS = {"route": "pnr: seed 1 routed, nextpnr exited with 0", "hold": "hold violations: 0",
               "bitstream": "ecppack: qrd_top.bit, 1614669 bytes",
               "regions": "check_regions: 19 of 19 regions hold all their cells",
               "crossings": "crossings: 16 within bound, 0 over or unlisted",
               "late_endpoints": "late_endpoints: every clock meets its target",
               "routed_clocks": "routed clock checks: 2 of 2 within bound"}


def verdicts(folder, failed=(), drop=()):
    checks = {name: {"passed": name not in failed, "reason": ("exited with 1: " if name in failed else "") + reason}
              for name, reason in GOOD_CHECKS.items() if name not in drop}
    json.dump(checks, open(folder / "checks.json", "w"))


def full_run(tmp_path, holds=(0, 0, 0), fmax_second=(130.0, 125)):
    for seed, count in zip((1, 2, 3), holds):
        folder = report(tmp_path / "full" / f"seed{seed}",
                        fmax={"dsp_clk": fmax_second if seed == 2 else (130.0, 125),
                              "rgmii_rxc$TRELLIS_IO_IN": (180.0, 125)})
        json.dump({"hold_violations": count}, open(folder / "summary.json", "w"))
        open(folder / "crossings.txt", "w").write("ok       rx_clk -> ctl_clk: 1.60 ns\n")
        open(folder / "summary.txt", "w").write(f"hold violations: {count}\n")
        open(folder / "routed_clocks.txt", "w").write("ok\n")
        verdicts(folder, failed=("hold",) if count else ())
    return tmp_path / "full"


def test_collect_passes_a_clean_run(tmp_path):
    result = run("collect.py", full_run(tmp_path), 1, 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| rx_clk |" in result.stdout and "| regions | pass | pass |" in result.stdout
    assert "Failed checks" not in result.stdout and "release rule met" in result.stdout


def test_collect_reads_hold_count_as_data(tmp_path):
    folder = full_run(tmp_path, holds=(0, 2, 0))
    result = run("collect.py", folder, 1, 2)
    assert result.returncode == 1 and "seed 2: 2 hold violations" in result.stdout
    assert run("collect.py", folder, 1, 2, 3).returncode == 0
    os.remove(folder / "seed1" / "summary.json")
    assert "seed 1: no hold result" in run("collect.py", folder, 1, 2).stdout


def test_collect_fails_on_a_routed_clock_check(tmp_path):
    folder = full_run(tmp_path)
    verdicts(folder / "seed2", failed=("routed_clocks",))
    result = run("collect.py", folder, 1, 2)
    assert result.returncode == 1
    assert "seed 2: exited with 1: routed clock checks: 2 of 2 within bound (routed_clocks.txt)" in result.stdout
    # the known failing check fails the run but leaves the seed in the release rule
    assert "check but the routed clock check: 1 2 (release rule met)" in result.stdout
    verdicts(folder / "seed1", drop=("routed_clocks",))
    result = run("collect.py", folder, 1, 3)
    assert result.returncode == 1 and "no verdict, the check did not run (routed_clocks.txt)" in result.stdout


def test_collect_reports_a_stopped_seed_and_a_missed_clock(tmp_path):
    folder = full_run(tmp_path)
    os.makedirs(folder / "seed4")
    open(folder / "seed4" / "summary.txt", "w").write("pnr: seed 4 stopped, not routed within 3 hours\n")
    result = run("collect.py", folder, 1, 2, 3, 4)
    assert "seed 4: pnr: seed 4 stopped" in result.stdout and result.returncode == 0
    assert "seed 4: no checks.json" in result.stdout
    assert run("collect.py", folder, 4, 1).returncode == 1
    json.dump({"route": {"passed": False, "reason": "exited with 124: pnr: seed 4 stopped, not routed within 3 hours"}},
              open(folder / "seed4" / "checks.json", "w"))
    result = run("collect.py", folder, 1, 2, 3, 4)
    assert "- seed 4: exited with 124: pnr: seed 4 stopped" in result.stdout and result.returncode == 0
    missed = full_run(tmp_path / "missed", fmax_second=(120.0, 125))
    result = run("collect.py", missed, 1, 2)
    assert result.returncode == 1 and "dsp_clk on seed 2" in result.stdout


def test_collect_fails_a_region_check_on_the_committed_seed(tmp_path):
    folder = full_run(tmp_path)
    verdicts(folder / "seed1", failed=("regions",))
    result = run("collect.py", folder, 1, 2, 3)
    assert result.returncode == 1, result.stdout
    assert "seed 1: regions check failed, exited with 1: check_regions" in result.stdout
    assert "| regions | FAIL | pass | pass |" in result.stdout and "release rule not met" in result.stdout


def test_collect_fails_crossings_on_the_only_other_passing_seed(tmp_path):
    folder = full_run(tmp_path, fmax_second=(120.0, 125))
    assert run("collect.py", folder, 1, 2, 3).returncode == 0
    verdicts(folder / "seed3", failed=("crossings",))
    open(folder / "seed3" / "crossings.txt", "w").write("OVER     rx_clk -> ctl_clk: 16.10 ns, bound 15.5 ns\n")
    result = run("collect.py", folder, 1, 2, 3)
    assert result.returncode == 1, result.stdout
    assert "seed 3: crossings check failed" in result.stdout and "seed 3: OVER     rx_clk" in result.stdout
    assert "routed clock check: 1 (release rule not met)" in result.stdout


def test_collect_fails_a_seed_without_verdicts(tmp_path):
    folder = full_run(tmp_path)
    os.remove(folder / "seed2" / "checks.json")
    result = run("collect.py", folder, 1, 2)
    assert result.returncode == 1 and "seed 2: no checks.json" in result.stdout
    assert "| crossings | pass | missing |" in result.stdout


def test_collect_fails_a_missing_check_entry(tmp_path):
    folder = full_run(tmp_path)
    for name in ("route", "hold", "bitstream", "regions", "crossings", "late_endpoints"):
        verdicts(folder / "seed2", drop=(name,))
        result = run("collect.py", folder, 1, 2)
        assert result.returncode == 1, name
        assert f"seed 2: {name} check failed, no verdict, the check did not run" in result.stdout


def test_collect_fails_an_unreadable_checks_file(tmp_path):
    folder = full_run(tmp_path)
    open(folder / "seed1" / "checks.json", "w").write('{"route": {"passed": true, "reason": "ok"},')
    result = run("collect.py", folder, 1, 2)
    assert result.returncode == 1 and "seed 1: checks.json is not JSON" in result.stdout
    json.dump([], open(folder / "seed1" / "checks.json", "w"))
    assert "seed 1: checks.json holds no table of checks" in run("collect.py", folder, 1, 2).stdout
    verdicts(folder / "seed1")
    checks = json.load(open(folder / "seed1" / "checks.json"))
    checks["regions"]["passed"] = "yes"
    json.dump(checks, open(folder / "seed1" / "checks.json", "w"))
    result = run("collect.py", folder, 1, 2)
    assert result.returncode == 1 and "seed 1: regions check failed, unreadable verdict" in result.stdout


def placed(folder, cells, kind="region"):
    design = {"modules": {"qrd_top": {"cells": {
        name: {"type": cell_kind, "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA"}} for name, cell_kind, x, y in cells}}}}
    json.dump(design, open(folder / "placed.json", "w"))
    open(folder / "regions.tsv", "w").write(
        "# region\tx0\ty0\tx1\ty1\tnamed cells\tLUT fill\tcell names\tkind\n"
        f"tone0\t12\t42\t24\t75\t2\t0.5\tcore\\.g_tone\\[0\\]\\.downconverter\\.\t{kind}\n")
    return folder / "placed.json", folder / "regions.tsv"


def test_check_regions_passes_cells_inside(tmp_path):
    files = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 12, 42),
                              ("core.g_tone[0].downconverter.b", "MULT18X18D", 24, 58),
                              ("core.g_tone[1].downconverter.c", "TRELLIS_FF", 90, 5)])
    result = run("check_regions.py", *files)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_regions_fails_a_cell_outside_or_a_lost_cell(tmp_path):
    outside = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 12, 42),
                                ("core.g_tone[0].downconverter.b", "MULT18X18D", 25, 58)])
    result = run("check_regions.py", *outside)
    assert result.returncode == 1 and "X25/Y58" in result.stdout
    lost = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 12, 42)])
    assert run("check_regions.py", *lost).returncode == 1
    assert run("check_regions.py", tmp_path / "none.json", outside[1]).returncode != 0


def test_check_regions_sites_bind_multipliers_and_memories_only(tmp_path):
    logic_out = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 40, 42),
                                  ("core.g_tone[0].downconverter.b", "MULT18X18D", 24, 58)], kind="sites")
    result = run("check_regions.py", *logic_out)
    assert result.returncode == 0 and "50.0% inside" in result.stdout, result.stdout + result.stderr
    multiplier_out = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 12, 42),
                                       ("core.g_tone[0].downconverter.b", "MULT18X18D", 27, 58)], kind="sites")
    assert run("check_regions.py", *multiplier_out).returncode == 1
    planned = placed(tmp_path, [("core.g_tone[0].downconverter.a", "TRELLIS_COMB", 12, 42),
                                ("core.g_tone[0].downconverter.b", "DP16KD", 27, 70)], kind="plan")
    assert run("check_regions.py", *planned).returncode == 0


def test_check_regions_needs_boxes_unless_the_design_has_no_multipliers(tmp_path):
    design, table = placed(tmp_path, [("host.engine.a", "TRELLIS_COMB", 40, 5)])
    open(table, "w").write("# region\tx0\ty0\tx1\ty1\tnamed cells\tLUT fill\tcell names\tkind\n")
    assert run("check_regions.py", design, table).returncode != 0
    open(table, "a").write("# none: the design has no multipliers\n")
    assert run("check_regions.py", design, table).returncode == 0


def test_collect_fails_a_unit_below_its_out_of_context_target(tmp_path):
    full = full_run(tmp_path)
    report(tmp_path / "ooc" / "shot_control", fmax={"clk": (185.4, 166)})
    result = run("collect.py", full, 1, 2)
    assert result.returncode == 0 and "| shot_control (clk) | 185.4 | 166 |" in result.stdout, result.stdout
    report(tmp_path / "ooc" / "shot_control", fmax={"clk": (165.0, 166)})
    result = run("collect.py", full, 1, 2)
    assert result.returncode == 1 and "Units below their out-of-context target: shot_control (clk)" in result.stdout
    assert "release rule met" in result.stdout
