#!/usr/bin/env python3
"""Endpoints that arrive after their clock period, grouped by the instance that drives them."""
import collections
import json
import os
import re
import sys


def main(folder, clock="dsp_clk", period=8.0, depth=5):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"late_endpoints: {path} is missing")
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        sys.exit("late_endpoints: the report has no detailed net timings (--detailed-timing-report)")

    groups = collections.defaultdict(lambda: [0.0, 0])
    for net in report["detailed_net_timings"]:
        if clock not in net.get("event", ""):
            continue
        for endpoint in net["endpoints"]:
            if clock not in endpoint.get("event", clock):
                continue
            arrival = endpoint["delay"][1] if isinstance(endpoint["delay"], list) else endpoint["delay"]
            if arrival <= period:
                continue
            name = ".".join(net["driver"].split(".")[:depth])
            name = re.sub(r"\[\d+\]", "[*]", name)
            name = re.sub(r"_(TRELLIS|LUT4|CCU2C|MULT18X18D|DP16KD).*", "", name)
            group = groups[name]
            group[0] = max(group[0], arrival)
            group[1] += 1

    print(f"{clock}: endpoints arriving after {period} ns, by driving instance")
    for name, (worst, count) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"  {count:6d}  worst {worst:5.2f} ns  {name}")
    print(f"  total {sum(count for _, count in groups.values())}")


if __name__ == "__main__":
    main(sys.argv[1], *(sys.argv[2:3]), *[float(v) for v in sys.argv[3:4]])
