"""Register map of the readout discriminator, loaded from the hand-written table register_map.json."""
import json
from dataclasses import dataclass
from pathlib import Path

DATA = Path(__file__).with_name("register_map.json")
ADDRESS_SPACE = 1 << 24
ACCESSES = ("RO", "RW", "WO")
SCOPES = ("global", "bank")

# outcomes of an access, as the register bus reports them
DONE = "done"
ERROR = "bus error"


def number(text):
    return None if text is None else int(str(text), 0)


@dataclass(frozen=True)
class Register:
    name: str
    scope: str
    address: int
    width: int
    fields: dict
    reset: int | None
    access: str
    range: tuple | None
    count: int
    stride: int
    domain: str | tuple
    entries: tuple | None = None
    index_names: tuple = ()
    index_sizes: tuple = ()
    read: str = "value"
    kept: int = 0
    action: str | None = None
    condition: str | None = None

    @property
    def mask(self):
        return (1 << self.width) - 1

    @property
    def readable(self):
        """A read completes; write-only registers other than the kernel weights read as 0."""
        return self.read != "error"

    @property
    def writable(self):
        return self.access in ("RW", "WO")

    def flat_index(self, index=None):
        """Entry number from an int, a tuple over index_names, or an entry name."""
        if index is None:
            if self.count != 1:
                raise ValueError(f"{self.name} has {self.count} entries, an index is needed")
            return 0
        if isinstance(index, str):
            if not self.entries or index not in self.entries:
                raise ValueError(f"{self.name} has no entry named {index!r}")
            return self.entries.index(index)
        if isinstance(index, tuple):
            if len(index) != len(self.index_sizes):
                raise ValueError(f"{self.name} is indexed by {', '.join(self.index_names) or 'one number'}")
            flat = 0
            for value, size, name in zip(index, self.index_sizes, self.index_names):
                if not 0 <= value < size:
                    raise ValueError(f"{self.name}: {name} {value} outside 0 to {size - 1}")
                flat = flat * size + value
            return flat
        if not 0 <= index < self.count:
            raise ValueError(f"{self.name}: index {index} outside 0 to {self.count - 1}")
        return int(index)

    def offset(self, index=None):
        return self.address + self.flat_index(index) * self.stride

    def domain_of(self, index=0):
        return self.domain[self.flat_index(index)] if isinstance(self.domain, tuple) else self.domain

    def entry_name(self, index=0):
        if self.entries:
            return self.entries[self.flat_index(index)]
        return self.name if self.count == 1 else f"{self.name}[{self.flat_index(index)}]"

    def accepts(self, value):
        """The stated range, checked on the bits within the width; other bits are ignored."""
        if self.range is None:
            return True
        low, high = self.range
        return low <= (value & self.mask) <= high

    def field(self, value, name):
        msb, lsb = self.fields[name]
        return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


@dataclass(frozen=True)
class Word:
    """One mapped word address with what a read and a write of it do in normal operation.

    read_value is the value a read returns after reset, or None where it is not fixed. A write
    that completes keeps the written bits in `kept`, so a read that follows returns
    value & kept; registers with an action have kept 0 and need their own expectation.
    """
    address: int
    register: Register
    bank: int | None
    index: int
    read: str
    read_value: int | None
    write: str
    kept: int

    def write_outcome(self, value):
        if self.write == ERROR or not self.register.accepts(value):
            return ERROR
        return DONE


class RegisterMap:
    """Global records carry a word address and bank records an offset, whose word address is
    bank_base + bank * bank_stride + offset. For example address("T2", bank=1, index=3) is 0x11008d
    and address("COUNTER", index="overruns") is 0x000017."""

    def __init__(self, path=DATA):
        table = json.loads(Path(path).read_text())
        self.bank_base = number(table["bank_base"])
        self.bank_stride = number(table["bank_stride"])
        self.banks = int(table["banks"])
        self.registers = [self._record(item) for item in table["registers"]]
        self.by_name = {}
        for register in self.registers:
            if register.name in self.by_name:
                raise ValueError(f"register {register.name} listed twice")
            self.by_name[register.name] = register
        self._check_overlaps()
        self._decoded = None

    def _record(self, item):
        name = item["name"]
        width = int(item["width"])
        count = int(item.get("count", 1))
        index = item.get("index") or ([] if count == 1 else [["entry", count]])
        fields = {key: tuple(bits) for key, bits in (item.get("fields") or {name: [width - 1, 0]}).items()}
        domain = item["domain"]
        entries = tuple(item["entries"]) if item.get("entries") else None
        access = item["access"]
        read = item.get("read", "zero" if access == "WO" else "value")
        kept = number(item.get("kept"))
        if kept is None:
            kept = (1 << width) - 1 if access == "RW" else 0
        record = Register(
            name=name, scope=item["scope"], address=number(item["address"]), width=width, fields=fields,
            reset=number(item.get("reset")), access=access,
            range=tuple(item["range"]) if item.get("range") else None, count=count,
            stride=int(item.get("stride", 1)), domain=tuple(domain) if isinstance(domain, list) else domain,
            entries=entries, index_names=tuple(part[0] for part in index), index_sizes=tuple(part[1] for part in index),
            read=read, kept=kept, action=item.get("action"), condition=item.get("condition"))

        # table sanity
        problems = []
        if record.scope not in SCOPES:
            problems.append(f"scope {record.scope}")
        if access not in ACCESSES:
            problems.append(f"access {access}")
        if read not in ("value", "zero", "error"):
            problems.append(f"read {read}")
        if not 1 <= width <= 32:
            problems.append(f"width {width}")
        for field_name, (msb, lsb) in fields.items():
            if not 0 <= lsb <= msb < width:
                problems.append(f"field {field_name} [{msb}:{lsb}] outside the width")
        if record.reset is not None and record.reset & ~record.mask:
            problems.append(f"reset 0x{record.reset:x} wider than {width} bits")
        if kept & ~record.mask:
            problems.append("kept bits beyond the width")
        if record.range is not None and not 0 <= record.range[0] <= record.range[1] <= record.mask:
            problems.append(f"range {record.range}")
        sizes = 1
        for size in record.index_sizes:
            sizes *= size
        if sizes != count:
            problems.append(f"index sizes {record.index_sizes} against {count} entries")
        if isinstance(record.domain, tuple) and len(record.domain) != count:
            problems.append("one domain per entry needed")
        if entries is not None and len(entries) != count:
            problems.append("one name per entry needed")
        if problems:
            raise ValueError(f"register {name}: " + ", ".join(problems))
        return record

    # addresses

    def _bases(self, register):
        if register.scope == "global":
            return [(None, 0)]
        return [(bank, self.bank_base + bank * self.bank_stride) for bank in range(self.banks)]

    def _intervals(self):
        """(first, last, register, bank) of every record in every bank."""
        for register in self.registers:
            for bank, base in self._bases(register):
                first = base + register.address
                yield first, first + (register.count - 1) * register.stride, register, bank

    def _spans(self):
        """Mapped (first, last, name) ranges in address order, a strided record entry by entry."""
        spans = []
        for first, last, register, bank in self._intervals():
            if register.stride == 1:
                spans.append((first, last, register.name))
            else:
                spans += [(address, address, register.name) for address in range(first, last + 1, register.stride)]
        return sorted(spans)

    def _check_overlaps(self):
        for register in self.registers:
            if register.scope == "bank" and register.offset(register.count - 1) >= self.bank_stride:
                raise ValueError(f"register {register.name} runs past the end of its bank")
        previous = None
        for first, last, name in self._spans():
            if last >= ADDRESS_SPACE:
                raise ValueError(f"register {name} beyond the 24-bit word address")
            if previous is not None and first <= previous[1]:
                raise ValueError(f"{name} and {previous[2]} share address 0x{first:06x}")
            previous = (first, last, name) if previous is None or last > previous[1] else previous

    def __iter__(self):
        return iter(self.registers)

    def __getitem__(self, name):
        return self.by_name[name]

    def get(self, name, default=None):
        return self.by_name.get(name, default)

    def names(self):
        return [register.name for register in self.registers]

    def address(self, name, bank=None, index=None):
        register = self.by_name.get(name)
        if register is None:
            raise KeyError(f"no register {name}")
        if register.scope == "bank":
            if bank not in range(self.banks):
                raise ValueError(f"{name} is a bank register, bank 0 to {self.banks - 1} needed")
            return self.bank_base + bank * self.bank_stride + register.offset(index)
        if bank is not None:
            raise ValueError(f"{name} is a global register and takes no bank")
        return register.offset(index)

    def decode(self, address):
        """(register, bank, entry number) of a word address, or None where nothing is mapped."""
        if self._decoded is None:
            self._decoded = {}
            for first, last, register, bank in self._intervals():
                for index, mapped in enumerate(range(first, last + 1, register.stride)):
                    self._decoded[mapped] = (register, bank, index)
        return self._decoded.get(address)

    def readable(self, address):
        found = self.decode(address)
        return found is not None and found[0].readable

    def writable(self, address):
        found = self.decode(address)
        return found is not None and found[0].writable

    def holes(self):
        """Unmapped word addresses as (first, last) ranges over the whole 24-bit space."""
        holes, next_free = [], 0
        for first, last, _ in self._spans():
            if first > next_free:
                holes.append((next_free, first - 1))
            next_free = max(next_free, last + 1)
        if next_free < ADDRESS_SPACE:
            holes.append((next_free, ADDRESS_SPACE - 1))
        return holes

    def words(self, active_bank=0):
        """Every mapped word address in address order with its reads and writes after reset.

        Writes to the active bank are refused; read-only registers refuse writes and the kernel
        weights refuse reads. Ranges and the conditions of single registers (TRACE_READ_POINTER,
        FLASH_* while busy) are left to Word.write_outcome and to the caller.
        """
        found = []
        for first, last, register, bank in self._intervals():
            for index, address in enumerate(range(first, last + 1, register.stride)):
                read = ERROR if register.read == "error" else DONE
                read_value = 0 if register.read == "zero" else register.reset if read == DONE else None
                write = DONE if register.writable and bank != active_bank else ERROR
                found.append(Word(address, register, bank, index, read, read_value, write,
                                  register.kept if write == DONE else 0))
        found.sort(key=lambda word: word.address)
        return found


REGISTER_MAP = RegisterMap()
