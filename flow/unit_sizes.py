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

# Yosys names a mapped cell after a net it drives or reads, and that net may belong to another
# unit, so a cell goes by the source file it came from where that file is used by one unit only.
# Cells from shared files go by name, and the carry cells that nextpnr adds have neither, so they
# go with the cell at the other end of their carry net.
FILE_UNITS = {
    "rtl/capture/": 0,
    "rtl/dsp/snapshot.sv": 1,
    "rtl/dsp/ddc_tone.sv": 2, "rtl/dsp/cic_decimator.sv": 2, "rtl/dsp/nco_sincos.sv": 2,
    "rtl/dsp/kernel_integrator.sv": 3,
    "rtl/dsp/discriminator.sv": 4, "rtl/dsp/margin_compare.sv": 4, "rtl/dsp/histogram.sv": 4,
    "rtl/dsp/histogram_array.sv": 4,
    "rtl/shot/": 5,
    "rtl/trace/": 6,
    "rtl/host/": 7, "rtl/regs/register_core.sv": 7, "rtl/dsp/dsp_units_regs.sv": 7,
    "rtl/top/": 8, "rtl/regs/settings_dsp.sv": 8, "rtl/regs/settings_sys.sv": 8,
}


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
    units = {name: unit_of_cell(name, cell) for name, cell in cells.items()}

    carry_ends = {}
    for name, cell in cells.items():
        for port in ("FCI", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                carry_ends.setdefault(bit, []).append(name)
    # each carry chain is walked once, and its cells without a unit take the first unit found on it
    walked = set()
    for name in cells:
        if units[name] is not None or name in walked:
            continue
        chain, pending, found = {name}, [name], None
        while pending:
            current = pending.pop()
            for port in ("FCI", "FCO"):
                for bit in cells[current].get("connections", {}).get(port, []):
                    for other in carry_ends.get(bit, []):
                        if other in chain:
                            continue
                        chain.add(other)
                        if found is None and units[other] is not None and not other.startswith("$"):
                            found = units[other]
                        pending.append(other)
        for member in chain:
            if units[member] is None:
                units[member] = found
        walked |= chain

    counts = [dict.fromkeys(TYPES, 0) for _ in range(len(UNITS) + 1)]
    for name, cell in cells.items():
        if cell["type"] in TYPES:
            unit = units[name]
            counts[len(UNITS) if unit is None else unit][cell["type"]] += 1
    return counts


def unit_of_cell(name, cell):
    sources = [source for source in cell.get("attributes", {}).get("src", "").split("|")
               if source.startswith("rtl/")]
    for prefix, unit in FILE_UNITS.items():
        if sources and sources[0].startswith(prefix):
            return unit
    if name.startswith("$nextpnr"):
        return None
    return unit_of(name)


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
