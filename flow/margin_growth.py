#!/usr/bin/env python3
"""Growth of the confidence margin by unit: the release build against the same build with
QRD_NO_MARGIN, and the release build against release 1.0's routed seed 1. The build without the
margin is counted packed, which gives the routed counts because placement and routing add and
remove no cell; that is checked here on the release build, whose routed and packed counts must agree
in every unit before anything is counted."""
import sys

from unit_sizes import TYPES, UNITS, unit_counts

DISCRIMINATORS, SHOT_CONTROL, REST = 4, 5, len(UNITS)
# a tenth of the requirement's figures for the two units
ALLOWANCE = {DISCRIMINATORS: 720, SHOT_CONTROL: 150}
# release 1.0, seed 1 of full-size run 14 routed again from the same netlist and counted by this
# tool (specification, Resources and timing)
RELEASE_1_0 = {DISCRIMINATORS: 11804, SHOT_CONTROL: 3819}


def main(with_margin_routed, with_margin_packed, without_margin_packed):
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
    failed = False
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
    if len(sys.argv) != 4:
        sys.exit("usage: margin_growth.py WITH_MARGIN_ROUTED_JSON WITH_MARGIN_PACKED_JSON WITHOUT_MARGIN_PACKED_JSON")
    sys.exit(main(*sys.argv[1:]))
