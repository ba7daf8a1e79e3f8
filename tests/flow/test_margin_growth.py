"""Margin growth on planted designs: each charged unit alone with and without the margin, and the
whole design by unit (the routed and packed release build and the packed build without the margin)."""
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


# packed counts of each charged unit alone: LUT4, FF, EBR and multipliers without and with the margin
UNITS_WITHIN = {"discriminators": ((12793, 11954, 66, 16), (13437, 13060, 66, 16)),
                "shot_control": ((4110, 3927, 2, 0), (4257, 4100, 2, 0))}


def units(folder, counts=UNITS_WITHIN):
    """utilization.txt of each unit and build, in the lines that nextpnr's packer writes."""
    for unit, builds in counts.items():
        for build, (luts, flops, rams, multipliers) in zip(("without", "with"), builds):
            path = os.path.join(folder, "units", unit, build)
            os.makedirs(path, exist_ok=True)
            with open(os.path.join(path, "utilization.txt"), "w") as handle:
                handle.write(f"Info: \t              DP16KD:    {rams:4}/    208    31%\n"
                             f"Info: \t          MULT18X18D:    {multipliers:4}/    156    10%\n"
                             f"Info: \t          TRELLIS_FF:   {flops:5}/  83640    15%\n"
                             f"Info: \t        TRELLIS_COMB:   {luts:5}/  83640    16%\n")
    return os.path.join(folder, "units")


def run(after, before, routed=None, unit_folder=None):
    """margin_growth.py with the release build routed (the packed one unless given) and packed."""
    if unit_folder is None:
        unit_folder = units(os.path.dirname(after))
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "margin_growth.py"), routed or after, after,
                           before, unit_folder], capture_output=True, text=True)


def test_growth_within_allowance(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    result = run(after, before)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "margin growth +700 LUT4 against 720 (within)" in result.stdout
    assert "margin growth +140 LUT4 against 150 (within)" in result.stdout
    assert "margin growth out of context +644 LUT4 against 720 (within)" in result.stdout
    assert "margin growth out of context +147 LUT4 against 150 (within)" in result.stdout
    assert result.stdout.count("(within)") == 4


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


def test_unit_alone_over_allowance_fails(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    for unit, luts, allowance in (("discriminators", 12793 + 721, 720), ("shot_control", 4110 + 151, 150)):
        counts = dict(UNITS_WITHIN)
        without, with_margin = counts[unit]
        counts[unit] = (without, (luts,) + with_margin[1:])
        result = run(after, before, unit_folder=units(tmp_path / unit, counts))
        assert result.returncode == 1, result.stdout
        assert f"out of context {luts - without[0]:+,} LUT4 against {allowance} (OVER)" in result.stdout
        assert result.stdout.count("(within)") == 3


def test_unit_alone_with_added_multiplier_fails(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    counts = dict(UNITS_WITHIN, discriminators=((12793, 11954, 66, 16), (13000, 13060, 66, 17)))
    result = run(after, before, unit_folder=units(tmp_path, counts))
    assert result.returncode == 1
    assert "out of context +207 LUT4 against 720 (OVER)" in result.stdout


def test_unit_alone_that_did_not_grow_fails(tmp_path):
    # the same counts with and without the margin: QRD_NO_MARGIN did not reach the unit
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    counts = dict(UNITS_WITHIN, shot_control=((4110, 3927, 2, 0), (4110, 3927, 2, 0)))
    result = run(after, before, unit_folder=units(tmp_path, counts))
    assert result.returncode == 1
    assert "+0 LUT4 against 150 (FAIL, the build without the margin is not smaller)" in result.stdout


def test_unit_alone_not_counted_fails(tmp_path):
    before = design(tmp_path, "before.json", 11000, 3400, 500)
    after = design(tmp_path, "after.json", 11500, 3540, 700)
    folder = units(tmp_path)
    os.remove(os.path.join(folder, "discriminators", "without", "utilization.txt"))
    with open(os.path.join(folder, "shot_control", "with", "utilization.txt")) as handle:
        lines = handle.readlines()
    with open(os.path.join(folder, "shot_control", "with", "utilization.txt"), "w") as handle:
        handle.writelines(lines[:-1])
    result = run(after, before, unit_folder=folder)
    assert result.returncode == 1
    assert result.stdout.count("is missing or incomplete (FAIL)") == 2
    assert result.stdout.count("(within)") == 2
