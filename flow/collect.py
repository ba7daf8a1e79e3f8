#!/usr/bin/env python3
"""Table of a full-size run: Fmax per clock and seed, utilization, unit timing."""
import json
import os
import sys

import nextpnr_report


def load(folder):
    if not os.path.exists(os.path.join(folder, "report.json")):
        return None
    report = nextpnr_report.load(folder, "collect")
    report["fmax"] = nextpnr_report.fmax(report)
    return report


# Checks that flow/pnr.sh records in checks.json for every seed of the main image. The routed
# clock check is kept apart because it fails on every seed until the untimed clock cells have a
# board figure, so it fails the run on any seed but does not take a seed out of the release rule.
CHECKS = ("route", "hold", "bitstream", "regions", "crossings", "late_endpoints")
ROUTED_CLOCKS = "routed_clocks"


def verdicts(folder):
    """Verdict of every check in a seed's checks.json, or the reason why there are none."""
    path = os.path.join(folder, "checks.json")
    if not os.path.exists(path):
        return None, "no checks.json"
    try:
        checks = json.load(open(path))
    except ValueError as error:
        return None, f"checks.json is not JSON ({error})"
    if not isinstance(checks, dict):
        return None, "checks.json holds no table of checks"
    table = {}
    for name in CHECKS + (ROUTED_CLOCKS,):
        entry = checks.get(name)
        if entry is None:
            table[name] = (False, "no verdict, the check did not run")
        elif not isinstance(entry, dict) or not isinstance(entry.get("passed"), bool):
            table[name] = (False, f"unreadable verdict {json.dumps(entry)}")
        else:
            table[name] = (entry["passed"], str(entry.get("reason", "no reason given")))
    return table, None


def failure(folder):
    """The reason that flow/pnr.sh gave for a seed without a report."""
    path = os.path.join(folder, "summary.txt")
    lines = [line.strip() for line in open(path) if line.startswith("pnr:")] if os.path.exists(path) else []
    return lines[0] if lines else "no report and no reason"


def main(folder, seeds):
    reports = {seed: load(os.path.join(folder, f"seed{seed}")) for seed in seeds}
    missing = [seed for seed, report in reports.items() if report is None]
    clocks = sorted({clock for report in reports.values() if report for clock in report["fmax"]})

    failed_clocks = []
    unclean = set(missing)
    print("| Clock | Target MHz | " + " | ".join(f"seed {seed}" for seed in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    for clock in clocks:
        target = next(r["fmax"][clock]["constraint"] for r in reports.values() if r and clock in r["fmax"])
        cells = []
        for seed in seeds:
            report = reports[seed]
            if report is None or clock not in report["fmax"]:
                cells.append("missing")
            else:
                achieved = report["fmax"][clock]["achieved"]
                cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
                if achieved < target:
                    failed_clocks.append(f"{clock} on seed {seed}")
                    unclean.add(seed)
        print(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")

    first = next((r for r in reports.values() if r), None)
    if first:
        print("\n| Resource | Used | Available |\n|---|---|---|")
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
                     "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"):
            entry = first["utilization"].get(cell)
            if entry:
                print(f"| {cell} | {entry['used']} | {entry['available']} |")

    units_missing = []
    units_slow = []
    units = sorted(os.listdir(os.path.join(folder, "..", "ooc"))) if os.path.isdir(os.path.join(folder, "..", "ooc")) else []
    if units:
        print("\n| Unit (out of context) | Fmax MHz | Target MHz |\n|---|---|---|")
        for unit in units:
            report = load(os.path.join(folder, "..", "ooc", unit))
            if report is None:
                print(f"| {unit} | missing | |")
                units_missing.append(unit)
                continue
            for clock, entry in report["fmax"].items():
                slow = entry["achieved"] < entry["constraint"]
                print(f"| {unit} ({clock}) | {entry['achieved']:.1f}{' FAIL' if slow else ''} | {entry['constraint']:.0f} |")
                if slow:
                    units_slow.append(f"{unit} ({clock})")

    # verdicts that flow/pnr.sh wrote for each seed
    tables = {seed: verdicts(os.path.join(folder, f"seed{seed}")) for seed in seeds}
    failed_checks = []
    for seed in seeds:
        table, problem = tables[seed]
        if table is None:
            failed_checks.append(f"seed {seed}: {problem}")
            unclean.add(seed)
            continue
        for name in CHECKS:
            passed, reason = table[name]
            if not passed:
                failed_checks.append(f"seed {seed}: {name} check failed, {reason}")
                unclean.add(seed)
    print("\n| Check | " + " | ".join(f"seed {seed}" for seed in seeds) + " |")
    print("|---|" + "---|" * len(seeds))
    for name in CHECKS + (ROUTED_CLOCKS,):
        cells = []
        for seed in seeds:
            table = tables[seed][0]
            cells.append("missing" if table is None else "pass" if table[name][0] else "FAIL")
        print(f"| {name} | " + " | ".join(cells) + " |")
    if failed_checks:
        print("\nFailed checks:\n")
        for line in failed_checks:
            print(f"- {line}")

    over = []
    for seed in seeds:
        listing = os.path.join(folder, f"seed{seed}", "crossings.txt")
        if os.path.exists(listing):
            over += [f"seed {seed}: {line.strip()}" for line in open(listing) if line.startswith(("OVER", "UNLISTED"))]
    if over:
        print("\nClock crossings over their bound:\n")
        for line in over:
            print(f"- {line}")

    holds = []
    for seed in seeds:
        result = nextpnr_report.summary(os.path.join(folder, f"seed{seed}"))
        if result is None or "hold_violations" not in result:
            holds.append(f"seed {seed}: no hold result")
            unclean.add(seed)
        elif result["hold_violations"]:
            holds.append(f"seed {seed}: {result['hold_violations']} hold violations")
            unclean.add(seed)
    print("\nHold: nextpnr's hold check on every seed (flow/hold_selftest.sh shows it catches a planted hazard)")
    for line in holds:
        print(f"- {line}")

    routed = []
    for seed in seeds:
        if reports[seed] is None:
            continue
        table, problem = tables[seed]
        if table is None:
            routed.append(f"seed {seed}: {problem}")
        elif not table[ROUTED_CLOCKS][0]:
            routed.append(f"seed {seed}: {table[ROUTED_CLOCKS][1]} (routed_clocks.txt)")
    if routed:
        print("\nRouted checks of the clock monitor and the phase trainer:\n")
        for line in routed:
            print(f"- {line}")

    if missing or units_missing:
        print("\nWithout a report:\n")
        for seed in missing:
            table = tables[seed][0]
            reason = table["route"][1] if table and not table["route"][0] else failure(os.path.join(folder, f"seed{seed}"))
            print(f"- seed {seed}: {reason}")
        for unit in units_missing:
            print(f"- unit {unit} (out of context)")
    # a seed that flow/pnr_watchdog.py stopped fails the run, even when the release rule holds without it
    stalls = []
    for seed in seeds:
        path = os.path.join(folder, f"seed{seed}", "stall.txt")
        if os.path.exists(path):
            lines = [line.strip() for line in open(path) if line.strip()]
            stalls += [f"seed {seed}: {line}" for line in lines or ["STALL: stall.txt is empty"]]
    if stalls:
        print("\nStopped in place and route for want of progress:\n")
        for line in stalls:
            print(f"- {line}")
    if failed_clocks:
        print(f"\nClocks below their target: {', '.join(failed_clocks)}")
    # a unit alone must keep a third in hand; a miss fails the run but not the release rule's count
    if units_slow:
        print(f"\nUnits below their out-of-context target: {', '.join(units_slow)}")

    # release rule: every clock, hold and check met on the committed seed and on at least one other
    clean = [seed for seed in seeds if seed not in unclean]
    released = bool(seeds) and seeds[0] in clean and len(clean) >= 2
    print(f"\nSeeds meeting every clock, hold and check but the routed clock check: {' '.join(clean) or 'none'} "
          f"({'release rule met' if released else 'release rule not met'})")
    if not released or units_missing or units_slow or routed or stalls:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
