"""Top-level case that walks the host register map through the register bus."""
import argparse
import os
import sys
from pathlib import Path

import numpy as np

from model.cases import FIRST_TRIGGER, SHOT_PERIOD, bank_settings, periodic
from model.host_cases import HostCase

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "software"))

from qrdhost.registers import DONE, ERROR, RegisterMap  # noqa: E402

GENERATOR = "model/register_map_cases.py"
WORD = 0xFFFFFFFF

# What the testbench has brought about before the first op: Ethernet up, the ADC aligned and the
# sys_clk phase trained. STATUS reads 0x81 then, and PHY_CONTROL keeps its 10 ms power-up reset
# (bit 31) while the interrupt input (bit 29) follows the PHY model. The ADC clock starts after the
# PLL locks, so the clock monitor has counted one loss.
START_VALUES = {("STATUS", "STATUS"): (0x81, 0xFF), ("PHY_CONTROL", "PHY_CONTROL"): (0, 0x47FFFFFF),
                ("COUNTER", "clock losses"): (1, WORD)}

# counters that the register traffic itself moves, so only their completion is checked
MOVING = {("ETHERNET_COUNTER", "frames received"), ("ETHERNET_COUNTER", "frames sent")}

# Every access and its outcome come from the host register table, so the case checks the table
# against the RTL's decode. Registers whose write has an action are handled one by one instead, and
# the generator stops on an action register that is not listed here.
ACTIONS = {
    "CONTROL": "bit 0 written last before the stream, so the retraining ends before the first shot",
    "SWAP": "a swap to the bank in use is refused; the set-up's swap to bank 1 is read back once applied",
    "RESET_CONTROL": "written with 0 only; the domain resets have cases of their own",
    "STREAM_CONTROL": "written with 0 only; the testbench turns the stream on after the set-up",
    "TRACE_START": "written with TRACE_COUNT 0, which leaves TRACE_STATUS idle",
    "SNAPSHOT_CONTROL": "a stop while idle, which completes and changes nothing",
    "HISTOGRAM_CLEAR": "clears every qubit after bins were written, which then read 0",
    "ADDRESS_HIGH": "rewritten with its reset value, since the host reaches the board through it",
    "MAC_LOW": "rewritten with its reset value, since the host reaches the board through it",
    "IP_ADDRESS": "rewritten with its reset value, since the host reaches the board through it",
    "PHY_CONTROL": "written without bits 30 and 31, which leaves the last transaction's fields at 0",
    "FLASH_COMMAND": "unknown codes only: refused, read back, and flagged in FLASH_STATUS",
    "FLASH_RECONFIGURE": "a value other than the key, which is refused",
    "STAGING_FILL": "any write clears the deepest fill, which is 0 before any trace",
}


def walking(size):
    """0, every power of two below size, and size - 1."""
    picks = {0, size - 1}
    bit = 1
    while bit < size:
        picks.add(bit)
        bit <<= 1
    return sorted(picks)


class MapWalk:
    def __init__(self, case, register_map, rng):
        self.case = case
        self.map = register_map
        self.rng = rng
        self.use_bank(0)
        self.current = {}

    def use_bank(self, bank):
        self.words = {word.address: word for word in self.map.words(active_bank=bank)}

    def read(self, sample, address, value=None, mask=WORD):
        if value is None:
            self.case.read(sample, address, 0, 0)
        else:
            self.case.read(sample, address, value & mask, mask)

    def refused_read(self, sample, address):
        self.case.ops.append((sample, f"RE {address:06x}"))

    def write(self, sample, address, value, refused=False):
        self.case.reg_write(sample, address, value & WORD, expect_error=refused)

    def expected(self, address):
        """Value a read should return now, with its mask, from what was written or the reset."""
        word = self.words[address]
        key = (word.register.name, word.register.entry_name(word.index))
        if address in self.current:
            return self.current[address]
        if key in START_VALUES:
            return START_VALUES[key]
        if key in MOVING or word.read_value is None:
            return None, 0
        return word.read_value, WORD

    def check(self, sample, address):
        if self.words[address].read == ERROR:
            self.refused_read(sample, address)
        else:
            self.read(sample, address, *self.expected(address))

    def store(self, sample, address, value):
        """Writes value, refused or not as the map says, and keeps what a read should return."""
        word = self.words[address]
        outcome = word.write_outcome(value)
        self.write(sample, address, value, refused=outcome == ERROR)
        if outcome == DONE and word.read == DONE and word.register.read == "value":
            self.current[address] = (value & word.kept, WORD)
        return outcome

    # groups of accesses

    def plain_rw(self, sample, addresses, restore=True):
        """Width, range and aliasing of plain read-write words: all ones, the range's edges, then
        a distinct value in every word before any is read back, and the reset value again. Words
        that refuse writes get one refused write and a read that shows it changed nothing."""
        taken = []
        for address in addresses:
            word = self.words[address]
            register = word.register
            self.store(sample, address, WORD)
            self.check(sample, address)
            if word.write == ERROR:
                continue
            taken.append(address)
            if register.range is not None:
                low, high = register.range
                self.store(sample, address, high | (~register.mask & WORD))
                self.check(sample, address)
                for outside in (high + 1, low - 1):
                    if 0 <= outside <= register.mask:
                        self.store(sample, address, outside)
                        self.check(sample, address)
                self.store(sample, address, low)
                self.check(sample, address)
        for address in taken:
            self.store(sample, address, self.distinct(self.words[address].register))
        for address in taken:
            self.check(sample, address)
        if restore:
            for address in taken:
                reset = self.words[address].register.reset
                if reset is not None:
                    self.store(sample, address, reset)

    def distinct(self, register):
        while True:
            value = int(self.rng.integers(0, 1 << 32))
            if register.range is not None:
                low, high = register.range
                value = (value & ~register.mask & WORD) | int(self.rng.integers(low, high + 1))
            if register.accepts(value) and value & register.kept:
                return value

    def read_only(self, sample, addresses):
        for address in addresses:
            self.check(sample, address)
            self.write(sample, address, WORD, refused=True)

    def holes(self, sample):
        for first, last in self.map.holes():
            self.refused_read(sample, first)
            if last != first:
                self.refused_read(sample, last)
            self.write(sample, (first + last) // 2, WORD, refused=True)


def register_words(register_map, name, bank=None):
    register = register_map[name]
    return [register_map.address(name, bank=bank, index=None if register.count == 1 else index)
            for index in range(register.count)]


def array_sample(register_map, name, bank=None):
    """Addresses of a large array: every index digit at 0, its powers of two and its top."""
    register = register_map[name]
    picks = set()
    for position, size in enumerate(register.index_sizes):
        for value in walking(size):
            index = [0] * len(register.index_sizes)
            index[position] = value
            picks.add(tuple(index))
    picks.add(tuple(size - 1 for size in register.index_sizes))
    return sorted(register_map.address(name, bank=bank, index=pick if len(pick) > 1 else pick[0]) for pick in picks)


def case_register_map(register_map):
    case = HostCase("register_map", "every register of the host register map read at reset, written and read "
                    "back (kept to its width, ranges, a distinct value in each), refused where read-only or in "
                    "the bank in use, every kernel weight of both banks written, and every unmapped hole "
                    "refused", 310)
    walk = MapWalk(case, register_map, np.random.default_rng(310))
    missing = [register.name for register in register_map if register.action and register.name not in ACTIONS]
    if missing:
        raise SystemExit(f"registers with an action and no handling here: {', '.join(missing)}")

    large = {"HISTOGRAM_BIN", "SNAPSHOT_SAMPLE", "KERNEL_WEIGHT"}
    plain, fixed = [], []
    for register in register_map:
        if register.scope != "global" or register.name in large or register.name in ACTIONS:
            continue
        if register.access == "RO":
            fixed += register_words(register_map, register.name)
        elif register.access == "RW" and register.condition is None:
            plain += register_words(register_map, register.name)
    bank_words = {bank: [address for register in register_map if register.scope == "bank" and register.name not in large
                         for address in register_words(register_map, register.name, bank)] for bank in (0, 1)}

    # reset values
    start = 0
    for address in fixed + plain + bank_words[0] + bank_words[1]:
        walk.check(start, address)
    for name in ACTIONS:
        for address in register_words(register_map, name):
            walk.check(start, address)
    for address in array_sample(register_map, "HISTOGRAM_BIN") + array_sample(register_map, "SNAPSHOT_SAMPLE"):
        walk.check(start, address)
    for bank in (0, 1):
        for address in array_sample(register_map, "KERNEL_WEIGHT", bank):
            walk.check(start, address)

    # read-only words refuse writes, the unmapped holes refuse everything
    walk.read_only(start, fixed)
    for address in array_sample(register_map, "SNAPSHOT_SAMPLE")[:2]:
        walk.write(start, address, WORD, refused=True)
    walk.holes(start)

    # plain read-write words, the flash page buffer among them
    walk.plain_rw(start, plain)
    read_pointer = register_map.address("TRACE_READ_POINTER")
    walk.store(start, read_pointer, 0)
    walk.write(start, read_pointer, 1, refused=True)
    walk.check(start, read_pointer)

    # histogram bins, then a clear of every qubit
    bins = array_sample(register_map, "HISTOGRAM_BIN")
    for address in bins:
        walk.store(start, address, walk.distinct(register_map["HISTOGRAM_BIN"]))
    for address in bins:
        walk.check(start, address)
    clear = register_map.address("HISTOGRAM_CLEAR")
    walk.write(start, clear, 0xFF)
    walk.check(start, clear)
    for address in bins:
        walk.current[address] = (0, WORD)
        walk.check(start, address)
    walk.current[register_map.address("HISTOGRAM_STATUS")] = (0xFF00, 0xFFFE)

    # action registers
    actions(walk, register_map, start)

    # bank 0 is in use after reset, so all its writes are refused; bank 1 takes everything
    walk.plain_rw(start, bank_words[0] + array_sample(register_map, "KERNEL_WEIGHT", 0))
    walk.plain_rw(start, bank_words[1], restore=False)
    for address in bank_words[1]:
        walk.store(start, address, 0)

    # every weight of bank 1: the set-up writes those that are not 0, and the rest are written here
    settings = bank_settings(64)
    weights = register_words(register_map, "KERNEL_WEIGHT", 1)
    loaded = {address: data for address, data in settings.writes(1)}
    if set(weights) - set(loaded):
        raise SystemExit("the 64-sample bank does not cover every kernel weight")
    for address in weights:
        if loaded[address] == 0:
            walk.write(start, address, 0)

    # read-only words again: nothing written above may have moved them
    for address in fixed:
        walk.check(start, address)

    # the retraining, last before the set-up
    control = register_map.address("CONTROL")
    walk.write(start, control, WORD)
    walk.read(start, control, 0x2)

    case.setup(settings)
    shots = periodic(case, FIRST_TRIGGER, 4)

    # once the swap has been applied bank 1 is in use and bank 0 takes writes
    after = shots[2]
    swap = register_map.address("SWAP")
    walk.read(after, swap, 0x0101, 0xFF0F)
    walk.read(after, register_map.address("STATUS"), 0x08, 0x38)
    walk.read(after, register_map.address("COUNTER", index="retrains"), 1)
    walk.current = {}
    walk.use_bank(1)
    later = shots[-1] + SHOT_PERIOD
    walk.plain_rw(later, bank_words[0], restore=False)
    for address in register_words(register_map, "KERNEL_WEIGHT", 0):
        walk.write(later, address, int(walk.rng.integers(0, 1 << 32)))
    for address in [bank_words[1][0]] + array_sample(register_map, "KERNEL_WEIGHT", 1)[:4]:
        walk.write(later, address, WORD, refused=True)
    case.notes.append("bank 0 is written only after the swap to bank 1 has been applied, so no shot uses it")
    for name, handling in ACTIONS.items():
        case.notes.append(f"{name}: {handling}")
    return case


def actions(walk, register_map, start):
    address = register_map.address

    # swap to the bank in use
    walk.write(start, address("SWAP"), 0, refused=True)
    walk.read(start, address("SWAP"), 0)

    walk.write(start, address("RESET_CONTROL"), 0)
    walk.read(start, address("RESET_CONTROL"), 0)

    walk.write(start, address("STREAM_CONTROL"), 0)
    walk.read(start, address("STREAM_CONTROL"), 0)

    walk.write(start, address("TRACE_COUNT"), 0)
    walk.write(start, address("TRACE_START"), WORD)
    walk.read(start, address("TRACE_START"), 0)
    walk.read(start, address("TRACE_STATUS"), 0)

    walk.write(start, address("SNAPSHOT_CONTROL"), 0x4)
    walk.read(start, address("SNAPSHOT_CONTROL"), 0)

    for name in ("ADDRESS_HIGH", "MAC_LOW", "IP_ADDRESS"):
        walk.write(start, address(name), register_map[name].reset)
        walk.read(start, address(name), register_map[name].reset)

    walk.write(start, address("PHY_CONTROL"), 0x07FFFFFF)
    walk.read(start, address("PHY_CONTROL"), 0, 0x07FFFFFF)

    # unknown flash codes: refused, yet read back and flagged (error and argument)
    for code in (0xFFFFFFF8, 0):
        walk.write(start, address("FLASH_COMMAND"), code, refused=True)
        walk.read(start, address("FLASH_COMMAND"), code & register_map["FLASH_COMMAND"].mask)
        walk.read(start, address("FLASH_STATUS"), 0x0A)
    walk.current[address("FLASH_STATUS")] = (0x0A, WORD)

    walk.write(start, address("FLASH_RECONFIGURE"), 0, refused=True)
    walk.read(start, address("FLASH_RECONFIGURE"), 0)

    walk.write(start, address("STAGING_FILL"), WORD)
    walk.read(start, address("STAGING_FILL"), 0)


def case_snapshot_register_rules(register_map):
    case = HostCase("snapshot_register_rules", "SNAPSHOT_STATUS reads 0 after power-up with no arm, and a "
                    "SNAPSHOT_PRETRIGGER write within 0 to 10,239 is taken whatever the bits above [13:0]", 311)
    walk = MapWalk(case, register_map, np.random.default_rng(311))
    status = register_map.address("SNAPSHOT_STATUS")
    walk.check(0, status)
    pretrigger = register_map.address("SNAPSHOT_PRETRIGGER")
    high = register_map["SNAPSHOT_PRETRIGGER"].range[1]
    walk.store(0, pretrigger, high | 0xFFFFC000)
    walk.check(0, pretrigger)
    for upper in (1, 0x2A5):
        walk.store(0, pretrigger, upper << 14 | 100)
        walk.check(0, pretrigger)
    walk.store(0, pretrigger, register_map["SNAPSHOT_PRETRIGGER"].reset)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 2)
    return case


CASES = [case_register_map, case_snapshot_register_rules]


def main():
    parser = argparse.ArgumentParser(description="write the register map case from the host register table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="comma-separated case names")
    parser.add_argument("--map", type=Path, help="register table to use instead of the package's own")
    args = parser.parse_args()
    register_map = RegisterMap(args.map) if args.map else RegisterMap()
    wanted = set(args.only.split(",")) if args.only else None
    for maker in CASES:
        case = maker(register_map)
        if wanted and case.name not in wanted:
            continue
        case.build()
        case.save(os.path.join(args.out, case.name))
        for name in ("adc.hex", "ops.txt", "expect.txt", "case.txt", "records.txt"):
            path = os.path.join(args.out, case.name, name)
            text = open(path).read().replace("model/cases.py", GENERATOR).replace("model/host_cases.py", GENERATOR)
            open(path, "w").write(text)
        operations = sum(1 for _, text in case.ops if not text.startswith("EV"))
        print(f"{case.name}: {len(case.shots)} shots, {case.total} samples, {operations} register operations")


if __name__ == "__main__":
    main()
