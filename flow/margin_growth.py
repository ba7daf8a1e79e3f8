#!/usr/bin/env python3
"""Growth of the confidence margin in its two charged units, each cut out of the readout core and
synthesized with and without QRD_NO_MARGIN (flow/margin_units.sh), and by unit in the whole design
against the same design built without the margin. The build without the margin is counted packed,
which gives the routed counts because placement and routing add and remove no cell; that is checked
here on the release build, whose routed and packed counts must agree in every unit before anything
is counted."""
import os
import re
import sys

from unit_sizes import TYPES, UNITS, unit_counts

DISCRIMINATORS, SHOT_CONTROL, REST = 4, 5, len(UNITS)
# a tenth of the requirement's figures for the two units
ALLOWANCE = {DISCRIMINATORS: 720, SHOT_CONTROL: 150}
# release 1.0, seed 1 of full-size run 14 routed again from the same netlist and counted by this
# tool (specification, Resources and timing)
RELEASE_1_0 = {DISCRIMINATORS: 11804, SHOT_CONTROL: 3819}


# folder of each charged unit under the out-of-context build
UNIT_FOLDERS = {DISCRIMINATORS: "discriminators", SHOT_CONTROL: "shot_control"}
UTILIZATION = re.compile(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):\s+(\d+)/")


def packed_counts(path):
    """Cell counts of one packed unit from its utilization lines, or None if any is missing."""
    if not os.path.isfile(path):
        return None
    counts = {}
    for line in open(path):
        found = UTILIZATION.match(line.strip())
        if found:
            counts[found.group(1)] = int(found.group(2))
    return counts if sorted(counts) == sorted(TYPES) else None


def out_of_context(folder):
    """Verdict lines for the units alone; a unit that cannot be counted fails."""
    failed = False
    widths = (48, 12, 12, 8, 8, 8)
    rule = "  ".join("=" * width for width in widths)
    print("Each charged unit alone (flow/margin_units.sh), packed:")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Unit", "LUT4 without", "LUT4 with", "LUT4 +", "FF +", "EBR, mult +"), widths)).rstrip())
    print(rule)
    verdicts = []
    for index, name in UNIT_FOLDERS.items():
        label = UNITS[index][0]
        before, after = (packed_counts(os.path.join(folder, name, build, "utilization.txt"))
                         for build in ("without", "with"))
        if before is None or after is None:
            verdicts.append(f"{label}: out of context, not counted, a utilization.txt under {folder}/{name} "
                            f"is missing or incomplete (FAIL)")
            failed = True
            continue
        growth = {kind: after[kind] - before[kind] for kind in TYPES}
        row = (label, f"{before['TRELLIS_COMB']:,}", f"{after['TRELLIS_COMB']:,}", f"{growth['TRELLIS_COMB']:+,}",
               f"{growth['TRELLIS_FF']:+,}", f"{growth['DP16KD']:+} {growth['MULT18X18D']:+}")
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        # no growth at all means that QRD_NO_MARGIN did not reach the unit, so nothing was measured
        if growth["TRELLIS_COMB"] <= 0:
            verdict = "FAIL, the build without the margin is not smaller"
        elif growth["TRELLIS_COMB"] > ALLOWANCE[index] or growth["DP16KD"] or growth["MULT18X18D"]:
            verdict = "OVER"
        else:
            verdict = "within"
        failed |= verdict != "within"
        verdicts.append(f"{label}: margin growth out of context {growth['TRELLIS_COMB']:+,} LUT4 against "
                        f"{ALLOWANCE[index]} ({verdict})")
    print(rule)
    for line in verdicts:
        print(line)
    print()
    return failed


def main(with_margin_routed, with_margin_packed, without_margin_packed, units_folder):
    failed = out_of_context(units_folder)

    print("Whole design, by unit:")
    after, packed, before = (unit_counts(with_margin_routed), unit_counts(with_margin_packed),
                             unit_counts(without_margin_packed))
    if after != packed:
        print("margin_growth: the release build's routed and packed counts differ by unit, so a packed "
              "design does not stand for a routed one")
        return 1
    growth = [{kind: after[index][kind] - before[index][kind] for kind in TYPES} for index in range(len(after))]
    labels = [unit[0] for unit in UNITS] + ["Settings copies, counters, clocks and the rest"]

    widths = (48, 12, 12, 8, 8, 8)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Unit", "LUT4 without", "LUT4 with", "LUT4 +", "FF +", "EBR, mult +"), widths)).rstrip())
    print(rule)
    for index, label in enumerate(labels):
        row = (label, f"{before[index]['TRELLIS_COMB']:,}", f"{after[index]['TRELLIS_COMB']:,}",
               f"{growth[index]['TRELLIS_COMB']:+,}", f"{growth[index]['TRELLIS_FF']:+,}",
               f"{growth[index]['DP16KD']:+} {growth[index]['MULT18X18D']:+}")
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    # Threshold registers and settings copies sit outside both units, so the rest's growth is
    # counted against the discriminators' allowance, the unit that owns them.
    charged = {DISCRIMINATORS: growth[DISCRIMINATORS]["TRELLIS_COMB"] + max(growth[REST]["TRELLIS_COMB"], 0),
               SHOT_CONTROL: growth[SHOT_CONTROL]["TRELLIS_COMB"]}
    for index, allowance in ALLOWANCE.items():
        hard = growth[index]["DP16KD"] or growth[index]["MULT18X18D"]
        verdict = "within" if charged[index] <= allowance and not hard else "OVER"
        failed |= verdict == "OVER"
        print(f"{labels[index]}: margin growth {charged[index]:+,} LUT4 against {allowance} ({verdict}), "
              f"{after[index]['TRELLIS_COMB'] - RELEASE_1_0[index]:+,} LUT4 against release 1.0")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: margin_growth.py WITH_MARGIN_ROUTED_JSON WITH_MARGIN_PACKED_JSON WITHOUT_MARGIN_PACKED_JSON "
                 "UNITS_FOLDER")
    sys.exit(main(*sys.argv[1:]))
