# nextpnr-ecp5 --pre-place script: multiplier and EBR sites and unit boxes beside the multiplier rows
import collections
import os
import re

# The LFE5U-85F has its multipliers in three rows across the die, not in columns. We bind each
# downconverter's and each qubit's (kernel and classifier) multipliers to a run of consecutive
# sites in one row, and their EBRs to the memory row below, and draw a box around each unit that
# grows up and down from its row until its logic fills TARGET_FILL of it.
# The boxes are a plan that the region check measures against. Made into nextpnr regions
# (FLOORPLAN_LOGIC_REGIONS=1) they stall the static placer's spreading at about 29% LUT overlap,
# and the heap placer's legaliser cannot place a chain into them, so by default they are not.
TARGET_FILL = 0.70
logic_regions = os.environ.get("FLOORPLAN_LOGIC_REGIONS", "0") == "1"
region_units = set(os.environ.get("FLOORPLAN_REGION_UNITS", "").split())
fixed_sites = os.environ.get("FLOORPLAN_FIXED_SITES", "1") == "1"
LOGIC_TOP, LOGIC_BOTTOM = 2, 93

# multiplier sites per unit, by row (0 top) and first site counted from the left
TONE_PLACES = {0: (2, 4), 1: (2, 10), 2: (2, 16), 3: (2, 22),
               4: (1, 4), 5: (1, 10), 6: (1, 16), 7: (1, 22)}
QUBIT_PLACES = {0: (1, 28), 1: (1, 36), 2: (1, 44),
                3: (2, 28), 4: (2, 36), 5: (2, 44),
                6: (0, 36), 7: (0, 44)}
TONE_SITES, QUBIT_SITES = 6, 8

# units beside their pins, as rectangles x0, y0, x1, y1 (see the pin plan)
PIN_UNITS = {
    "capture": ((2, 26, 11, 93), [r"capture\."]),
    "shot_control": ((100, 60, 124, 93),
                     [r"core\.control\.(?!record\.)", r"core\.link\.", r"core\.frame_error_count\.",
                      r"core\.pattern_fail_count\.", r"core\.retrain_count\."]),
    # the feature record, between the table at the link and the histograms in the lower band
    "shot_record": ((76, 62, 99, 93), [r"core\.control\.record\."]),
    "host": ((24, 2, 86, 22), [r"host\.", r"host_bridge\.", r"fabric\.", r"trace\."]),
}

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}


def name_of(value):
    return value if isinstance(value, str) else str(value)


# device grid from the chip database
sites = collections.defaultdict(collections.Counter)
multiplier_rows = collections.defaultdict(list)
memory_rows = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = name_of(ctx.getBelType(bel))
    if kind not in PLACEABLE:
        continue
    location = ctx.getBelLocation(bel)
    sites[kind][(location.x, location.y)] += 1
    if kind == "MULT18X18D":
        multiplier_rows[location.y].append((location.x, location.z, name_of(bel)))
    elif kind == "DP16KD":
        memory_rows[location.y].append((location.x, location.z, name_of(bel)))
rows = sorted(multiplier_rows)
for y in list(multiplier_rows) + list(memory_rows):
    (multiplier_rows if y in multiplier_rows else memory_rows)[y].sort()


def capacity(kind, x0, y0, x1, y1):
    return sum(count for (x, y), count in sites[kind].items() if x0 <= x <= x1 and y0 <= y <= y1)


# cells of each unit. nextpnr's iterators work in for statements only, not in comprehensions.
cells_by_unit = collections.defaultdict(list)
patterns = []
for tone in TONE_PLACES:
    patterns.append((f"tone{tone}", re.compile(re.escape(f"core.g_tone[{tone}].downconverter."))))
for qubit in QUBIT_PLACES:
    patterns.append((f"qubit{qubit}", re.compile(re.escape(f"core.g_qubit[{qubit}].") + r"(kernel|classifier)\.")))
for unit, (_, expressions) in PIN_UNITS.items():
    patterns += [(unit, re.compile(expression)) for expression in expressions]

for name, cell in ctx.cells:
    if name_of(cell.type) not in PLACEABLE:
        continue
    for unit, pattern in patterns:
        if pattern.match(name):
            cells_by_unit[unit].append((name, name_of(cell.type)))
            break


# A carry chain is placed as one piece, so its unnamed head and tail cells follow the region of
# its named cells. The heap placer cannot legalise a chain whose root lies outside its members' region.
def port_net(cell, wanted):
    for key, port in cell.ports:
        if key == wanted:
            return port.net
    return None


named = {name: unit for unit, members in cells_by_unit.items() for name, _ in members}
unit_of = dict(named)
for name, cell in ctx.cells:
    if name_of(cell.type) != "TRELLIS_COMB":
        continue
    carry_in = port_net(cell, "FCI")
    if carry_in is not None and carry_in.driver.cell is not None:
        continue
    chain, member = [], cell
    while member is not None:
        chain.append(member.name)
        carry = port_net(member, "FCO")
        member = None
        if carry is not None:
            for index in range(len(carry.users)):
                if carry.users[index].port == "FCI":
                    member = carry.users[index].cell
    units = collections.Counter(named[link] for link in chain if link in named)
    if units:
        unit = units.most_common(1)[0][0]
        for link in chain:
            unit_of[link] = unit
cells_by_unit = collections.defaultdict(list)
for name, unit in unit_of.items():
    cells_by_unit[unit].append((name, name_of(ctx.cells[name].type)))
named_count = collections.Counter(named.values())


def grow(unit, row, first, count):
    xs = [x for x, _, _ in multiplier_rows[rows[row]][first:first + count]]
    if len(xs) < count:
        raise RuntimeError(f"floorplan: row {row} has no multiplier sites {first} to {first + count - 1}")
    x0, x1 = max(xs[0] - 1, 2), min(xs[-1] + 1, 124)
    need = collections.Counter(kind for _, kind in cells_by_unit[unit])
    y0 = y1 = rows[row]
    while True:
        fits = all(capacity(kind, x0, y0, x1, y1) * (TARGET_FILL if kind.startswith("TRELLIS") else 1.0) >= used
                   for kind, used in need.items())
        if fits:
            return x0, y0, x1, y1
        if y0 <= LOGIC_TOP and y1 >= LOGIC_BOTTOM:
            raise RuntimeError(f"floorplan: {unit} does not fit in columns {x0} to {x1}")
        if (y1 - rows[row] <= rows[row] - y0 or y0 <= LOGIC_TOP) and y1 < LOGIC_BOTTOM:
            y1 += 1
        else:
            y0 -= 1


regions = {}
multipliers_used = False
for _, cell in ctx.cells:
    multipliers_used = multipliers_used or name_of(cell.type) == "MULT18X18D"
for tone, (row, first) in TONE_PLACES.items():
    regions[f"tone{tone}"] = grow(f"tone{tone}", row, first, TONE_SITES)
for qubit, (row, first) in QUBIT_PLACES.items():
    regions[f"qubit{qubit}"] = grow(f"qubit{qubit}", row, first, QUBIT_SITES)
for unit, (box, _) in PIN_UNITS.items():
    regions[unit] = box

# Multipliers and their units' EBRs go on fixed sites. The static placer keeps bound cells where
# they are, so each unit's logic is drawn to its own multipliers from the first iteration and
# the legalisation of the DSP and EBR cells no longer moves them away from it.
def bind(unit, kind, candidates, centre):
    members = sorted(name for name, member_kind in cells_by_unit[unit] if member_kind == kind)
    free = [site for site in candidates if ctx.checkBelAvail(site[2])]
    free.sort(key=lambda site: abs(site[0] - centre))
    if len(free) < len(members):
        raise RuntimeError(f"floorplan: {unit} needs {len(members)} {kind} sites, {len(free)} are free")
    for name, (_, _, bel) in zip(members, sorted(free[:len(members)])):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
    return len(members)


# each multiplier row takes its EBRs from the memory row below it
memory_below = {y: min((m for m in memory_rows if m > y), default=max(memory_rows)) for y in rows}
bound = collections.Counter()
for unit, places, count in ([(f"tone{t}", place, TONE_SITES) for t, place in TONE_PLACES.items()] +
                            [(f"qubit{q}", place, QUBIT_SITES) for q, place in QUBIT_PLACES.items()]):
    if not cells_by_unit[unit]:
        continue
    row, first = places
    run = multiplier_rows[rows[row]][first:first + count]
    used = sum(kind == "MULT18X18D" for _, kind in cells_by_unit[unit])
    if used != count:
        raise RuntimeError(f"floorplan: {unit} has {used} multipliers, its sites are {count}")
    if not fixed_sites:
        continue
    bound[unit] += bind(unit, "MULT18X18D", run, 0)
    x0, _, x1, _ = regions[unit]
    memories = [site for site in memory_rows[memory_below[rows[row]]] if x0 <= site[0] <= x1]
    bound[unit] += bind(unit, "DP16KD", memories, (run[0][0] + run[-1][0]) / 2)

# constrain and log
listing = os.environ.get("FLOORPLAN_REGIONS", "regions.tsv")
with open(listing, "w") as table:
    table.write("# region\tx0\ty0\tx1\ty1\tnamed cells\tLUT fill\tcell names\tkind\n")
    for unit, (x0, y0, x1, y1) in regions.items():
        members = cells_by_unit[unit]
        # the recovery image has no datapath, so only its host region is made
        if not members and not multipliers_used:
            print(f"floorplan: no cells match region {unit}, region not made")
            continue
        if not members:
            raise RuntimeError(f"floorplan: no cells match region {unit}")
        # the static placer's legaliser searches without end for a cell whose region has no site for it
        for kind, used in collections.Counter(kind for _, kind in members).items():
            if capacity(kind, x0, y0, x1, y1) < used:
                raise RuntimeError(f"floorplan: region {unit} has {capacity(kind, x0, y0, x1, y1)} {kind} sites "
                                   f"for {used} cells")
        made = logic_regions or unit in region_units
        if made:
            ctx.createRectangularRegion(unit, x0, y0, x1, y1)
            for name, _ in members:
                ctx.constrainCellToRegion(name, unit)
        luts = sum(kind == "TRELLIS_COMB" for _, kind in members)
        fill = luts / max(capacity("TRELLIS_COMB", x0, y0, x1, y1), 1)
        print(f"floorplan: {unit:13s} X{x0}-{x1} Y{y0}-{y1}  {len(members):6d} cells "
              f"({len(members) - named_count[unit]} by carry chain, {bound[unit]} on fixed sites)  "
              f"LUT fill {100 * fill:5.1f}%")
        expression = "|".join(pattern.pattern for name, pattern in patterns if name == unit)
        kind = "region" if made else "sites" if bound[unit] else "plan"
        table.write(f"{unit}\t{x0}\t{y0}\t{x1}\t{y1}\t{named_count[unit]}\t{fill:.3f}\t{expression}\t{kind}\n")
    if not multipliers_used:
        table.write("# none: the design has no multipliers\n")
print(f"floorplan: multiplier rows at Y{', Y'.join(str(y) for y in rows)}; regions listed in {listing}")
