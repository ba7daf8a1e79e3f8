"""Margin growth by unit on planted designs: the routed and packed release build and the packed
build without the margin."""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def design(folder, name, classifier_luts, control_luts, rest_luts, classifier_ebr=0):
    cells = {f"filler{index}": {"type": "TRELLIS_FF"} for index in range(1000)}
    for index in range(classifier_luts):
        cells[f"core.g_qubit[{index % 8}].classifier.lut{index}"] = {"type": "TRELLIS_COMB"}
    for index in range(classifier_ebr):
        cells[f"core.g_qubit[0].classifier.ram{index}"] = {"type": "DP16KD"}
    for index in range(control_luts):
        cells[f"core.control.lut{index}"] = {"type": "TRELLIS_COMB"}
    for index in range(rest_luts):
        cells[f"core.settings_dsp.lut{index}"] = {"type": "TRELLIS_COMB"}
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump({"modules": {"qrd_top": {"cells": cells}}}, handle)
    return path


def run(after, before, routed=None):
    """margin_growth.py with the release build routed (the packed one unless given) and packed."""
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "margin_growth.py"), routed or after, after,
                           before], capture_output=True, text=True)


def test_growth_within_allowance(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    result = run(after, before)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "margin growth +700 LUT4 against 720 (within)" in result.stdout
    assert "margin growth +140 LUT4 against 150 (within)" in result.stdout


def test_settings_growth_counts_against_discriminators(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3400, 721)
    result = run(after, before)
    assert result.returncode == 1
    assert "+721 LUT4 against 720 (OVER)" in result.stdout


def test_shot_control_over_allowance(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11000, 3551, 500)
    result = run(after, before)
    assert result.returncode == 1
    assert "+151 LUT4 against 150 (OVER)" in result.stdout


def test_added_ebr_fails(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11000, 3400, 500, classifier_ebr=1)
    assert run(after, before).returncode == 1


def test_routed_counts_differing_from_packed_fail(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    routed = design(tmp_path, "routed.json", 11501, 3540, 700)
    result = run(after, before, routed)
    assert result.returncode == 1
    assert "routed and packed counts differ" in result.stdout
