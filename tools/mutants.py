#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, and check that every row is caught.

draw:  picks lines at random (seeded) from the design and constraint files and gives each one a
       fault from the fixed operator list; rows are appended to the table, never rewritten.
check: applies each row to its own copy of the tree and runs the row's check there; a row whose
       check still passes is a fault that escaped, and the run fails.
"""
import argparse
import concurrent.futures
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants.tsv"
# rows shown to be equivalent to the design: "id reason" per line; each must still escape
EQUIVALENT = "tests/mutants_equivalent.txt"
# rows whose line a later change of the design removed: "id reason" per line; each must still fail
# to apply, and the changed file has a row of its own drawn after the change
RETIRED = "tests/mutants_retired.txt"
COLUMNS = ["id", "file", "operator", "occurrence", "line", "check"]

# operator: (pattern, replacement); applied to the first match on the line
OPERATORS = {
    "invert-if": (r"\bif \((.+)\)", r"if (!(\1))"),
    "plus-to-minus": (r" \+ ", " - "),
    "minus-to-plus": (r" - ", " + "),
    "less-to-less-equal": (r" < ", " <= "),
    "greater-equal-to-greater": (r" >= ", " > "),
    "equal-to-not-equal": (r" == ", " != "),
    "bit-select-shift": (r"\[(\d+)\]", lambda m: f"[{int(m.group(1)) + 1}]"),
    "decimal-plus-one": (r"(?<![\w'.])(\d+)'d(\d+)", lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}"),
    "lpf-frequency-halved": (r"FREQUENCY (NET|PORT) (\"[^\"]+\") ([\d.]+) MHz",
                             lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz"),
    "lpf-io-type-swap": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    # Python: a condition without parentheses, up to the colon that ends the line or meets a comment
    "python-invert-if": (r"\b(if|elif) (.+):(?=\s*(#|$))", r"\1 not (\2):"),
    "python-integer-plus-one": (r"(?<![\w.])(\d+)(?![\w.])", lambda m: str(int(m.group(1)) + 1)),
}
CONSTRAINT_OPERATORS = ["lpf-frequency-halved", "lpf-io-type-swap"]
PYTHON_OPERATORS = ["python-invert-if", "python-integer-plus-one", "plus-to-minus", "minus-to-plus",
                    "less-to-less-equal", "greater-equal-to-greater", "equal-to-not-equal", "bit-select-shift"]
RTL_OPERATORS = [name for name in OPERATORS if name not in CONSTRAINT_OPERATORS and not name.startswith("python")]

DESIGN_CHECK = "python3 sim/run_tests.py --jobs 4 --no-checks --only {units} shots_l64_2p5us trigger_positions"
SOURCES = {
    "rtl/dsp/ddc_tone.sv": "unit_ddc_tone",
    "rtl/dsp/cic_decimator.sv": "unit_ddc_tone",
    "rtl/dsp/nco_sincos.sv": "unit_ddc_tone",
    "rtl/dsp/kernel_integrator.sv": "unit_kernel_integrator",
    "rtl/dsp/discriminator.sv": "unit_discriminator",
    "rtl/dsp/margin_compare.sv": "unit_discriminator",
    "rtl/shot/dsp_shot_sequencer.sv": "discarded_trigger_pairing spacing_violation",
}
# Units checked by their own testbench only, since the top-level cases do not reach them
UNIT_CHECK = "python3 sim/run_tests.py --jobs 4 --no-cases --no-checks --only {units}"
UNIT_SOURCES = {
    "rtl/host/flash_controller.sv": "unit_flash_controller",
    "rtl/dsp/histogram.sv": "unit_histogram",
    "rtl/dsp/histogram_array.sv": "unit_histogram",
    "rtl/dsp/dsp_units_regs.sv": "unit_histogram unit_snapshot",
    "rtl/dsp/snapshot.sv": "unit_snapshot",
    "rtl/trace/trace_sdram.sv": "unit_trace_unit",
    "rtl/trace/trace_staging.sv": "unit_trace_unit",
    "rtl/trace/trace_host.sv": "unit_trace_unit",
    "rtl/shot/shot_control.sv": "unit_shot_control",
    "rtl/shot/shot_record.sv": "unit_shot_control",
    "rtl/shot/sequencer_link.sv": "unit_shot_control",
    "rtl/regs/settings_dsp.sv": "unit_bank_registers",
    "rtl/capture/clock_monitor.sv": "unit_clock_monitor",
}
CONSTRAINT_CHECK = "flow/check_constraints.sh build/pins"
# Flow scripts checked by their tests on planted files
FLOW_SOURCES = {
    "flow/check_multiboot.py": "python3 -m pytest -q tests/flow",
}
# Host software, checked by its own tests; a pattern names every module of the package
PYTHON_SOURCES = {
    "software/qrdhost/*.py": "python3 -m pytest -q tests/host",
}

# The capture has no testbench of its own, so its faults are checked by the cases that train and check the lanes
CASE_SOURCES = {
    # PHY management and the register limits are reached only by their own cases
    "rtl/host/host_registers.sv": ("python3 sim/run_tests.py --jobs 4 --no-checks --no-units --only phy_management "
                                   "register_limits eth_frame_faults shots_l1_2p5us"),
    "rtl/capture/adc_capture.sv": ("python3 sim/run_tests.py --jobs 4 --no-checks --no-units --only lane_drift_1bit "
                                   "lane_slip lanes_exchanged frame_slip host_retrain shots_l64_2p5us"),
    "rtl/capture/adc_spi.sv": ("python3 sim/run_tests.py --jobs 4 --no-checks --no-units --only lane_drift_1bit "
                               "lane_slip lanes_exchanged frame_slip host_retrain shots_l64_2p5us"),
    # the event counters, read back by the cases that count pairing and spacing errors and resets
    "rtl/cdc/cdc_gray_counter.sv": ("python3 sim/run_tests.py --jobs 4 --no-checks --no-units --only "
                                    "discarded_trigger_pairing spacing_violation counters_through_resets"),
}

# Host front end: the Ethernet cases and one plain case, all reached over the RGMII pins
HOST_CHECK = ("python3 sim/run_tests.py --jobs 4 --no-checks --no-units --only eth_frame_faults eth_replay_cache "
              "eth_stream_flood eth_arp_icmp shots_l1_2p5us")
for name in ("rgmii_rx", "host_engine", "mac_tx", "feature_packetizer", "frame_fifo", "host_registers",
             "bus_fabric"):
    SOURCES[f"rtl/host/{name}.sv"] = None


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for number, text in enumerate(open(TABLE), 1):
        if text.startswith("#") or not text.strip():
            continue
        fields = text.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {TABLE}:{number} has {len(fields)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def mutate(text, operator):
    pattern, replacement = OPERATORS[operator]
    return re.sub(pattern, replacement, text, count=1)


def candidates(path, operator):
    lines = open(path).read().split("\n")
    found = []
    for number, line in enumerate(lines):
        if path.endswith(".sv"):
            code = line.split("//")[0].split("#")[0]
        elif path.endswith(".py"):
            code = line.split("#")[0]
        else:
            code = line
        if code.strip() and mutate(code, operator) != code:
            found.append(line.strip())
    return found


def python_check(path):
    for pattern, command in PYTHON_SOURCES.items():
        if fnmatch.fnmatch(path, pattern):
            return command
    return None


def operators_for(path):
    return PYTHON_OPERATORS if path.endswith(".py") else RTL_OPERATORS


def check_for(path):
    if path.endswith(".lpf"):
        return CONSTRAINT_CHECK
    if python_check(path):
        return python_check(path)
    if path in UNIT_SOURCES:
        return UNIT_CHECK.format(units=UNIT_SOURCES[path])
    if path in FLOW_SOURCES:
        return FLOW_SOURCES[path]
    if path in CASE_SOURCES:
        return CASE_SOURCES[path]
    return HOST_CHECK if SOURCES[path] is None else DESIGN_CHECK.format(units=SOURCES[path])


def draw(count, seed, files):
    rows = read_table()
    rng = random.Random(seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    if files:
        # one row for each named design file, no constraint row
        for name in files:
            if name not in SOURCES and name not in UNIT_SOURCES and name not in FLOW_SOURCES \
                    and name not in CASE_SOURCES and not python_check(name):
                sys.exit(f"mutants: {name} has no check")
            if not os.path.exists(name):
                sys.exit(f"mutants: {name} does not exist")
        plan = [(name, rng.choice(operators_for(name))) for name in files]
    else:
        design_files = [name for name in SOURCES if os.path.exists(name)]
        plan = [("constraints/qrd.lpf", rng.choice(CONSTRAINT_OPERATORS))]
        while len(plan) < count:
            plan.append((rng.choice(design_files), rng.choice(RTL_OPERATORS)))

    new_rows = []
    for path, operator in plan:
        lines = candidates(path, operator)
        # a file with no line for the drawn operator draws another operator; the bound stops a file
        # that no operator applies to
        for _ in range(100 if files else 0):
            if lines:
                break
            operator = rng.choice(operators_for(path))
            lines = candidates(path, operator)
        if not lines:
            continue
        line = rng.choice(lines)
        occurrence = [text for text in lines].count(line)
        check = check_for(path)
        new_rows.append({"id": str(next_id), "file": path, "operator": operator,
                         "occurrence": str(occurrence), "line": line, "check": check})
        next_id += 1

    exists = os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if not exists:
            handle.write("# Planted faults, drawn by tools/mutants.py; rows are only ever added.\n")
            handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in new_rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    print(f"mutants: drew {len(new_rows)} rows into {TABLE}")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit("mutants: git ls-files failed")
    return [name for name in listing.stdout.split("\n") if name and os.path.isfile(name)]


def apply(row, folder):
    path = os.path.join(folder, row["file"])
    if not os.path.exists(path):
        return f"{row['file']} is missing"
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if line.strip() == row["line"]:
            changed = mutate(line, row["operator"])
            if changed == line:
                return "operator no longer applies"
            lines[index] = changed
            open(path, "w").write("\n".join(lines))
            return None
    return "line not found"


def run_one(row, work, files):
    folder = os.path.join(work, f"mutant{row['id']}")
    shutil.rmtree(folder, ignore_errors=True)
    for name in files:
        target = os.path.join(folder, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    os.makedirs(os.path.join(folder, "build"), exist_ok=True)
    problem = apply(row, folder)
    if problem:
        return f"cannot apply: {problem}", False
    start = time.time()
    with open(os.path.join(folder, "check.log"), "w") as log:
        code = subprocess.run(row["check"], shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print(f"mutant {row['id']}: check ran {seconds:.0f} s", flush=True)
    # pytest exits with 1 on failed tests and 2 on a module that no longer imports; 3 to 5 say that no
    # test ran (a missing folder among them), which must not count as a catch
    if row["check"].startswith("python3 -m pytest") and code > 2:
        return f"check could not run (pytest exit code {code})", False
    return ("caught", True) if code != 0 else ("ESCAPED", False)


def check_weight(row):
    """Rough cost of a row's check: top-level cases, then unit testbenches, then scripts."""
    command = row["check"]
    if "sim/run_tests.py" not in command:
        return 0
    return 1 if "--no-cases" in command else 2


def listed_rows(path):
    """Rows named in a listing of "id reason" lines."""
    if not os.path.exists(path):
        return {}
    listed = {}
    for text in open(path):
        if text.strip() and not text.startswith("#"):
            number, _, reason = text.strip().partition(" ")
            listed[number] = reason
    return listed


def check(rows, work, jobs):
    files = tracked_files()
    equivalent = listed_rows(EQUIVALENT)
    retired = listed_rows(RETIRED)
    # rows whose check builds the top level start first, so that none of them is left alone at the end
    order = sorted(rows, key=check_weight, reverse=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = dict(zip((row["id"] for row in order), pool.map(lambda row: run_one(row, work, files), order)))
    results = [verdicts[row["id"]] for row in rows]
    # an equivalent row must escape; if its check catches it, the listing is wrong
    results = [(("escaped, listed as equivalent", True) if verdict == "ESCAPED" else
                ("caught, but listed as equivalent", False)) if row["id"] in equivalent else (verdict, good)
               for row, (verdict, good) in zip(rows, results)]
    # a retired row's line is gone; if it still applies, the listing is wrong
    results = [((f"{verdict}, listed as retired", True) if verdict == "cannot apply: line not found" else
                (f"{verdict}, but listed as retired", False)) if row["id"] in retired else (verdict, good)
               for row, (verdict, good) in zip(rows, results)]
    failures = 0
    for row, (verdict, good) in zip(rows, results):
        failures += not good
        print(f"mutant {row['id']} ({row['file']}, {row['operator']}): {verdict}")
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=3)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="*", default=[], help="draw one row in each of these design files")
    checking = sub.add_parser("check")
    checking.add_argument("--work", default="build/mutants")
    checking.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.files)
        return 0
    rows = read_table()
    if not rows:
        sys.exit("mutants: the table is empty")
    return check(rows, args.work, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
