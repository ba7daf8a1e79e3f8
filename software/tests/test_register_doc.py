"""The register map against the register tables of the interface document."""
import itertools
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT / "software") not in sys.path:
    sys.path.insert(0, str(ROOT / "software"))

from qrdhost.registers import REGISTER_MAP  # noqa: E402

INTERFACE = ROOT / "doc" / "interface.rst"

# index letters of the address expressions, with their ranges from the document's text
INDEX_RANGES = {"t": range(8), "q": range(8), "m": range(64), "k": range(1, 4), "a": range(4096)}

# rows that name something other than a map record
ROW_NAMES = {"counters": None, "page buffer": "FLASH_PAGE_BUFFER", "kernel weight": "KERNEL_WEIGHT"}

# records that no register table lists, with the slave range that the document gives them
OUTSIDE_TABLES = {"SNAPSHOT_SAMPLE": "snapshot samples"}


@dataclass
class Row:
    section: str
    cells: dict
    line: int


@dataclass
class DocRegister:
    name: str
    addresses: list
    line: int
    access: str | None = None
    reset: object = "unstated"
    domain: str | None = None
    width: int | None = None
    spans: set = field(default_factory=set)
    range: tuple | None = None


def headings(lines):
    found = {}
    for number, (text, underline) in enumerate(zip(lines, lines[1:])):
        if (text.strip() and re.fullmatch(r"([=\-^~])\1+", underline) and len(underline) == len(text)
                and not re.fullmatch(r"[=\s]+", text)):
            found[number] = text.strip()
    return found


def simple_tables(text):
    """Every simple table as (section, header cells, rows); a row whose first cell is empty
    continues the row above."""
    lines = text.splitlines()
    titles = headings(lines)
    border = re.compile(r"=+( +=+)+")
    tables, section, number = [], "", 0
    while number < len(lines):
        if number in titles:
            section = titles[number]
        if not border.fullmatch(lines[number]):
            number += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[number])]

        def split(line):
            cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            return [cell.replace("\\-", "-") for cell in cells]

        header, number = [], number + 1
        while not border.fullmatch(lines[number]):
            header.append(split(lines[number]))
            number += 1
        names = [" ".join(part for part in column if part) for column in zip(*header)]
        rows, number = [], number + 1
        while not border.fullmatch(lines[number]):
            if lines[number].strip():
                cells = split(lines[number])
                if cells[0] or not rows:
                    rows.append(Row(section, dict(zip(names, cells)), number + 1))
                else:
                    for name, cell in zip(names, cells):
                        if cell:
                            rows[-1].cells[name] = f"{rows[-1].cells[name]} {cell}".strip()
            number += 1
        tables.append((section, names, rows))
        number += 1
    return tables


def addresses(expression):
    """Word addresses or offsets of an address cell: a value, "A to B", or an expression in the
    index letters such as "0x0080 + 4q + k - 1"; "0 to 5" inside an expression is a further index."""
    expression = expression.strip()
    whole = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", expression)
    if whole:
        return [{"": value} for value in range(int(whole.group(1), 16), int(whole.group(2), 16) + 1)], ""
    ranges = dict(INDEX_RANGES)
    inner = re.search(r"(\d+) to (\d+)", expression)
    if inner:
        ranges["r"] = range(int(inner.group(1)), int(inner.group(2)) + 1)
        expression = expression.replace(inner.group(0), "r")
    python = re.sub(r"0x[0-9A-Fa-f]+", lambda match: str(int(match.group(0), 16)), expression)
    python = re.sub(r"(\d+)([a-z])", r"\1*\2", python)
    letters = sorted(set(re.findall(r"\b[a-z]\b", python)))
    values = []
    code = compile(python, "<address>", "eval")
    for combination in itertools.product(*(ranges[letter] for letter in letters)):
        bound = dict(zip(letters, combination))
        values.append({"": eval(code, {}, bound), **bound})
    multiple = "r" if "r" in letters else "k" if "k" in letters else ""
    return values, multiple


def bit_spans(text):
    text = re.sub(r"\bMAC \[\d+:\d+\]", "", text)
    spans = set()
    for match in re.finditer(r"\[(\d+)(?::(\d+))?\]", text):
        msb = int(match.group(1))
        spans.add((msb, int(match.group(2)) if match.group(2) else msb))
    return spans


def reset_value(text):
    text = text.strip()
    if text in ("-", ""):
        return None
    if text.lower() == "below":
        return "below"
    return int(text.replace(",", ""), 0)


def bits_tables(tables):
    """Bit tables of single registers (``FLASH_STATUS``, and PHY_CONTROL's Write and Read table)."""
    found = {}
    for section, names, rows in tables:
        if names and names[0] == "Bits":
            owner = re.sub(r"`", "", names[1]) if names[1].startswith("``") else section.split()[0]
            if names[1:] == ["Write", "Read"]:
                owner = "PHY_CONTROL"
            found[owner] = {span for row in rows for span in bit_spans(f"[{row.cells['Bits'].strip('[]')}]")}
    return found


def document_registers(text):
    """Every register that the register tables list, keyed by map name."""
    tables = simple_tables(text)
    bit_tables = bits_tables(tables)
    found = {}
    group = {}
    for section, names, rows in tables:
        key = names[0] if names else ""
        if key == "Address" and "Counter" in names:
            kind = "counter"
        elif key == "Offset" and "Name" in names:
            kind = "bank"
        elif key == "Address" and "Name" in names:
            kind = "global"
        elif key == "Address" and section == "Histograms":
            kind = "bins"
        else:
            continue
        for row in rows:
            cells = row.cells
            if kind == "bins":
                name_text = "HISTOGRAM_BIN"
            else:
                name_text = cells.get("Name") or cells.get("Counter")
            names_in_row = re.findall(r"``(\w+)``", name_text)
            plain = name_text if not names_in_row else ""
            values, multiple = addresses(cells[key])
            if not names_in_row:
                label = next((text for text in ROW_NAMES if plain.startswith(text)), None)
                if kind == "counter" or (label is None and not re.fullmatch(r"[A-Z_]+", plain)):
                    names_in_row = [plain]
                elif label is not None:
                    if ROW_NAMES[label] is None:
                        group = {"Access": cells.get("Access"), "Reset": cells.get("Reset")}
                        continue
                    names_in_row = [ROW_NAMES[label]]
                else:
                    names_in_row = [plain]
            if kind == "counter":
                cells = {**group, **cells}
            width_cell = cells.get("Width", "")
            widths = [int(value) for value in re.findall(r"^\d+|(?<=, )\d+(?=,|$)", width_cell)]
            for position, name in enumerate(names_in_row):
                if multiple and len(names_in_row) > 1:
                    start = min(value[multiple] for value in values)
                    mine = [value[""] for value in values if value[multiple] - start == position]
                else:
                    mine = [value[""] for value in values]
                entry = DocRegister(name, mine, row.line, access=cells.get("Access"),
                                    domain=(cells.get("Domain") or cells.get("Used on") or "").split(" ")[0] or None)
                if "Reset" in cells or "Default" in cells:
                    entry.reset = reset_value(cells.get("Reset", cells.get("Default")))
                fields_text = cells.get("Fields") or cells.get("Meaning") or ""
                if fields_text.strip().lower() == "below" and name in bit_tables:
                    entry.spans = bit_tables[name]
                else:
                    entry.spans = bit_spans(fields_text) or bit_spans(width_cell)
                if kind == "bank":
                    entry.width = widths[position] if len(widths) > 1 else widths[0] if widths else None
                    if entry.width is None and entry.spans:
                        entry.width = max(msb for msb, _ in entry.spans) + 1
                    limits = re.search(r"(\d+) to (\d+)", width_cell)
                    entry.range = (int(limits.group(1)), int(limits.group(2))) if limits else None
                else:
                    entry.width = max(msb for msb, _ in entry.spans) + 1 if entry.spans else 32
                found.setdefault(name, []).append(entry)
    return found, tables


def slave_ranges(tables):
    for section, names, rows in tables:
        if names[:2] == ["Word addresses", "Slave"]:
            ranges = {}
            for row in rows:
                match = re.fullmatch(r"(0x[0-9A-F]+)(?: to (0x[0-9A-F]+))?", row.cells["Word addresses"])
                if match:
                    first = int(match.group(1), 16)
                    ranges[row.cells["Slave"]] = (first, int(match.group(2) or match.group(1), 16))
            return ranges
    return {}


def stated_unmapped(text):
    """Addresses that a sentence of the register map calls unmapped, with whether they are offsets."""
    section = text[text.index("\nRegister map\n"):text.index("\nShadow and active banks\n")]
    found = []
    for sentence in re.findall(r"(?:Addresses|Offsets) [^.]* are unmapped\.", " ".join(section.split())):
        offsets = sentence.startswith("Offsets")
        sentence = re.sub(r"\(0x[0-9A-F]+, 0x[0-9A-F]+ and so on\)", "", sentence)
        for first, last in re.findall(r"(0x[0-9A-F]+)(?: to (0x[0-9A-F]+))?", sentence):
            found.append((int(first, 16), int(last or first, 16), offsets))
    return found


def map_entries(register_map, name):
    """(record, entry numbers) of a name from the document: a record or a named entry of one."""
    record = register_map.get(name)
    if record is not None:
        return record, list(range(record.count))
    for record in register_map:
        if record.entries and name in record.entries:
            return record, [record.entries.index(name)]
    return None, []


def compare(text, register_map=REGISTER_MAP):
    """Every difference between the document's register tables and the map, one line each."""
    documented, tables = document_registers(text)
    problems = []
    seen = set()
    for name, entries in documented.items():
        record, indices = map_entries(register_map, name)
        mapped = [record.offset(index) for index in indices] if record else []
        if record is None:
            problems.append(f"{name} (line {entries[0].line}): in the document, not in the map")
            continue
        seen.add(record.name)
        addresses_found = sorted(address for entry in entries for address in entry.addresses)
        entry = entries[0]
        if addresses_found != sorted(mapped):
            problems.append(f"{name} (line {entry.line}): addresses {describe(addresses_found)} in the document, "
                            f"{describe(sorted(mapped))} in the map")
        if entry.access != record.access:
            problems.append(f"{name} (line {entry.line}): access {entry.access} in the document, {record.access} in the map")
        if entry.reset not in ("unstated", "below") and entry.reset != record.reset:
            problems.append(f"{name} (line {entry.line}): reset {entry.reset} in the document, {record.reset} in the map")
        domain = record.domain_of(indices[0])
        if entry.domain and entry.domain != domain:
            problems.append(f"{name} (line {entry.line}): domain {entry.domain} in the document, {domain} in the map")
        if entry.width != record.width:
            problems.append(f"{name} (line {entry.line}): width {entry.width} in the document, {record.width} in the map")
        spans = set(record.fields.values())
        if entry.spans - spans:
            missing = ", ".join(f"[{msb}:{lsb}]" for msb, lsb in sorted(entry.spans - spans))
            problems.append(f"{name} (line {entry.line}): fields {missing} in the document, not in the map")
        if record.scope == "bank" and entry.range != record.range:
            problems.append(f"{name} (line {entry.line}): range {entry.range} in the document, {record.range} in the map")

    slaves = slave_ranges(tables)
    for name, slave in OUTSIDE_TABLES.items():
        record = register_map.get(name)
        first, last = slaves.get(slave, (None, None))
        if record is None or (record.address, record.offset(record.count - 1)) != (first, last):
            problems.append(f"{name}: not the document's {slave} range")
        seen.add(name)
    for record in register_map:
        if record.name not in seen:
            problems.append(f"{record.name}: in the map, not in the document's register tables")

    for first, last, offsets in stated_unmapped(text):
        for address in {first, last, (first + last) // 2}:
            targets = [register_map.bank_base + bank * register_map.bank_stride + address
                       for bank in range(register_map.banks)] if offsets else [address]
            for target in targets:
                found = register_map.decode(target)
                if found is not None:
                    problems.append(f"0x{target:06x}: unmapped in the document, {found[0].name} in the map")
    return problems


def describe(values):
    if not values:
        return "none"
    if values == list(range(values[0], values[-1] + 1)):
        return f"0x{values[0]:x} to 0x{values[-1]:x}" if len(values) > 1 else f"0x{values[0]:x}"
    return f"{len(values)} from 0x{values[0]:x} to 0x{values[-1]:x}"


# tests

def test_map_matches_the_interface_tables():
    problems = compare(INTERFACE.read_text())
    assert not problems, "\n".join(problems)


def test_every_register_table_is_read():
    documented, _ = document_registers(INTERFACE.read_text())
    for name in ("ID", "PATTERN_INTERVAL", "triggers", "traces without a slot", "FTW", "C2", "T3", "KERNEL_WEIGHT",
                 "TRACE_STATUS", "FLASH_RECONFIGURE", "FLASH_PAGE_BUFFER", "HISTOGRAM_READ_SHOT", "PHY_CONTROL",
                 "feature records lost", "READS_REFUSED", "HISTOGRAM_BIN"):
        assert name in documented, name
    assert documented["T3"][0].addresses[:2] == [0x82, 0x86]
    assert documented["FLASH_STATUS"][0].width == 25 and documented["PHY_CONTROL"][0].width == 32
    assert documented["WINDOW_LENGTH"][0].range == (1, 64)


PLANTS = [
    # (text in the document, planted text, the one problem expected)
    ("``WINDOW_LENGTH``                               7, 1 to 64",
     "``WINDOW_LENGTH``                               8, 1 to 64", r"WINDOW_LENGTH \(line \d+\): width 8 in the document, 7"),
    ("0x000023  ``TRACE_COUNT``          RW ", "0x000023  ``TRACE_COUNT``          RO ",
     r"TRACE_COUNT \(line \d+\): access RO in the document, RW in the map"),
    ("0x000052              ``FLASH_COUNT``         RW      256 ", "0x000052              ``FLASH_COUNT``         RW      255 ",
     r"FLASH_COUNT \(line \d+\): reset 255 in the document, 256 in the map"),
    ("0x000069  ``READS_REFUSED``", "0x00006A  ``READS_REFUSED``",
     r"READS_REFUSED \(line \d+\): addresses 0x6a in the document, 0x69 in the map"),
    ("16, 16, 32, 16, 16, 32", "16, 16, 32, 16, 16, 16", r"C2 \(line \d+\): width 16 in the document, 32 in the map"),
    ("0x00001A  clock losses            sys", "0x00001A  clock losses            ctl",
     r"clock losses \(line \d+\): domain ctl in the document, sys in the map"),
    ("Addresses 0x58 to 0x5F are unmapped.", "Addresses 0x57 to 0x5F are unmapped.",
     r"0x000057: unmapped in the document, FLASH_RECONFIGURE in the map"),
]


def test_planted_mismatches_are_found():
    text = INTERFACE.read_text()
    for original, planted, message in PLANTS:
        assert text.count(original) == 1, f"the plant's text is not once in the document: {original!r}"
        problems = compare(text.replace(original, planted))
        assert len(problems) == 1 and re.match(message, problems[0]), f"{planted!r}: {problems}"


def test_missing_row_is_found():
    text = INTERFACE.read_text()
    row = next(line for line in text.splitlines() if "``SNAPSHOT_LEVEL``" in line and line.startswith("0x"))
    problems = compare(text.replace(row + "\n", ""))
    assert problems == ["SNAPSHOT_LEVEL: in the map, not in the document's register tables"]
