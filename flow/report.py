#!/usr/bin/env python3
"""Summary of a nextpnr-ecp5 report: utilization, Fmax per clock and the worst paths."""
import json
import os
import re
import sys

KEEP = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
        "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF"]


def main(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"report: {path} is missing")
    report = json.load(open(path))
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            sys.exit(f"report: section {section} is missing from {path}")

    print("utilization")
    for cell in KEEP:
        if cell in report["utilization"]:
            entry = report["utilization"][cell]
            share = 100.0 * entry["used"] / max(entry["available"], 1)
            print(f"  {cell:14s} {entry['used']:6d} / {entry['available']:6d}  {share:5.1f}%")

    print("fmax")
    failing = 0
    for clock, entry in sorted(report["fmax"].items()):
        status = "met" if entry["achieved"] >= entry["constraint"] else "FAIL"
        failing += status == "FAIL"
        print(f"  {clock:40s} {entry['achieved']:8.2f} MHz  target {entry['constraint']:7.2f}  {status}")

    print("worst paths")
    for path in report["critical_paths"]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] == "logic")
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {path['from']} -> {path['to']}: {total:.2f} ns ({logic:.2f} logic, {len(steps)} steps)")
        print(f"    from {start}")
        print(f"    to   {end}")

    log = os.path.join(folder, "nextpnr.log")
    if os.path.exists(log):
        text = open(log).read()
        holds = re.findall(r".*[Hh]old.*", text)
        for line in holds[-5:]:
            print("  log: " + line.strip())
    print(f"clocks failing: {failing}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".")
