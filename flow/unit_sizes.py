#!/usr/bin/env python3
"""Routed cells of each unit of the requirement's resource table, from a routed.json."""
import json
import re
import sys

# unit, hierarchy prefixes, plan LUTs, RAMs, multipliers (requirement's resource table)
UNITS = [
    ("ADC lane capture, alignment", ("capture", "monitor", "spi"), 1200, 0, 0),
    ("Raw snapshot buffer, trigger", ("core.raw_snapshot",), 800, 32, 0),
    ("Tone downconverter, decimator (8)", ("core.g_tone[*]",), 20800, 16, 48),
    ("Multichannel kernel integrator (8)", ("core.g_qubit[*].kernel",), 14400, 16, 48),
    ("Three-level discriminator, histogram (8)", ("core.g_qubit[*].classifier", "core.histograms"), 7200, 64, 16),
    ("Shot control, sequencer link", ("core.control", "core.link", "core.sequencer"), 1500, 4, 0),
    ("Trace capture, SDRAM controller", ("trace",), 2800, 8, 0),
    ("RGMII MAC, register bus, streaming", ("host", "fabric", "host_bridge", "flash", "core.registers",
                                            "core.units_regs"), 3000, 8, 0),
]
TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def unit_of(name):
    generic = re.sub(r"\[\d+\]", "[*]", name)
    for index, (_, prefixes, *_rest) in enumerate(UNITS):
        if any(generic == prefix or generic.startswith(prefix + ".") for prefix in prefixes):
            return index
    return len(UNITS)


def unit_counts(path):
    """Cells of each type by unit, the last entry for cells outside every unit."""
    modules = json.load(open(path))["modules"]
    cells = max(modules.values(), key=lambda module: len(module.get("cells", {})))["cells"]
    if len(cells) < 1000:
        sys.exit(f"unit_sizes: {path} holds no routed design")
    counts = [dict.fromkeys(TYPES, 0) for _ in range(len(UNITS) + 1)]
    for name, cell in cells.items():
        if cell["type"] in TYPES:
            counts[unit_of(name)][cell["type"]] += 1
    return counts


def main(path):
    counts = unit_counts(path)
    rows = [(unit[0], count, unit[2], unit[3], unit[4]) for unit, count in zip(UNITS, counts)]
    rows.append(("Settings copies, counters, clocks and the rest", counts[-1], None, None, None))
    total = {cell_type: sum(count[cell_type] for count in counts) for cell_type in TYPES}
    rows.append(("Total", total, 51700, 148, 112))

    widths = (48, 16, 10, 13, 13)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Unit", "LUT4 (plan)", "FF", "EBR (plan)",
                                                                  "Mult (plan)"), widths)).rstrip())
    print(rule)
    for label, count, luts, rams, mults in rows:
        plan = lambda used, planned: f"{used:,}" + ("" if planned is None else f" ({planned:,})")
        cells_text = (label, plan(count["TRELLIS_COMB"], luts), f"{count['TRELLIS_FF']:,}",
                      plan(count["DP16KD"], rams), plan(count["MULT18X18D"], mults))
        print("  ".join(text.ljust(width) for text, width in zip(cells_text, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1])
