"""Register map loader, and its agreement with the reference model's bank registers."""
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
for path in (ROOT, ROOT / "software"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from qrdhost.registers import DONE, ERROR, REGISTER_MAP, RegisterMap  # noqa: E402
from model import bank as model_bank  # noqa: E402


# lookups

def test_named_addresses():
    assert REGISTER_MAP.address("ID") == 0x000000
    assert REGISTER_MAP.address("PATTERN_INTERVAL") == 0x000005
    assert REGISTER_MAP.address("COUNTER", index="overruns") == 0x000017
    assert REGISTER_MAP.address("COUNTER", index=13) == 0x00001D
    assert REGISTER_MAP.address("ETHERNET_COUNTER", index="feature records lost") == 0x00004F
    assert REGISTER_MAP.address("FLASH_PAGE_BUFFER", index=63) == 0x00013F
    assert REGISTER_MAP.address("HISTOGRAM_BIN", index=(2, 0x41)) == 0x202041
    assert REGISTER_MAP.address("SNAPSHOT_SAMPLE", index=20479) == 0x304FFF


def test_bank_addresses():
    assert REGISTER_MAP.address("FTW", bank=0, index=7) == 0x100007
    assert REGISTER_MAP.address("WINDOW_LENGTH", bank=1) == 0x110011
    assert REGISTER_MAP.address("C2", bank=1, index=3) == 0x110020 + 8 * 3 + 5
    assert REGISTER_MAP.address("T3", bank=0, index=7) == 0x100080 + 4 * 7 + 2
    assert REGISTER_MAP.address("KERNEL_WEIGHT", bank=1, index=(5, 63, 2)) == 0x111000 + 0x200 * 5 + 8 * 63 + 2
    for name, bank, index in [("ID", 0, None), ("FTW", None, 0), ("FTW", 2, 0), ("FTW", 0, 8), ("FTW", 0, None),
                              ("KERNEL_WEIGHT", 0, (8, 0, 0)), ("COUNTER", None, "no such counter")]:
        with pytest.raises(ValueError):
            REGISTER_MAP.address(name, bank=bank, index=index)
    with pytest.raises(KeyError):
        REGISTER_MAP.address("NO_SUCH_REGISTER")
    assert REGISTER_MAP.get("NO_SUCH_REGISTER") is None


def test_record_attributes():
    record = REGISTER_MAP.get("WINDOW_LENGTH")
    assert (record.name, record.address, record.width, record.reset, record.access) == ("WINDOW_LENGTH", 0x11, 7, 0, "RW")
    assert record.range == (1, 64) and record.scope == "bank" and record.count == 1 and record.stride == 1
    assert record.fields == {"WINDOW_LENGTH": (6, 0)}
    weight = REGISTER_MAP.get("KERNEL_WEIGHT")
    assert weight.fields == {"re": (31, 16), "im": (15, 0)} and weight.count == 4096 and weight.range is None
    assert REGISTER_MAP.get("T1").stride == 4 and REGISTER_MAP.get("A1").stride == 8
    assert REGISTER_MAP.get("COUNTER").domain_of("pairing errors") == "dsp"


def test_decode_round_trip():
    for word in REGISTER_MAP.words():
        register, bank, index = REGISTER_MAP.decode(word.address)
        assert (register.name, bank, index) == (word.register.name, word.bank, word.index)
        assert REGISTER_MAP.address(register.name, bank=bank,
                                    index=None if register.count == 1 else index) == word.address


def test_holes_decode_to_nothing():
    holes = REGISTER_MAP.holes()
    for first, last in holes:
        for address in {first, (first + last) // 2, last}:
            assert REGISTER_MAP.decode(address) is None
            assert not REGISTER_MAP.readable(address) and not REGISTER_MAP.writable(address)
    mapped = sum(last - first + 1 for first, last in holes)
    assert mapped + len(REGISTER_MAP.words()) == 1 << 24


def test_stated_holes():
    for address in [0x06, 0x0F, 0x1E, 0x1F, 0x29, 0x2F, 0x37, 0x3B, 0x3F, 0x58, 0x5F, 0x6A, 0x6F, 0x70, 0xFF, 0x140,
                    0x100013, 0x100017, 0x100026, 0x100027, 0x110060, 0x11007F, 0x100083, 0x11009F, 0x1000A0,
                    0x100FFF, 0x102000, 0x11FFFF, 0x120000, 0x208000, 0x305000, 0xFFFFFF]:
        assert REGISTER_MAP.decode(address) is None, hex(address)


def test_read_and_write_rules():
    assert REGISTER_MAP.readable(0x000004) and REGISTER_MAP.writable(0x000004)
    assert not REGISTER_MAP.readable(0x101234) and REGISTER_MAP.writable(0x101234)
    assert REGISTER_MAP.readable(0x000000) and not REGISTER_MAP.writable(0x000000)
    assert REGISTER_MAP.readable(0x300000) and not REGISTER_MAP.writable(0x300000)
    words = {word.address: word for word in REGISTER_MAP.words(active_bank=0)}
    assert words[0x100011].write == ERROR and words[0x110011].write == DONE
    assert words[0x110011].write_outcome(64) == DONE and words[0x110011].write_outcome(65) == ERROR
    assert words[0x110011].write_outcome(0x80 | 5) == DONE
    assert words[0x111000].read == ERROR and words[0x111000].read_value is None
    assert words[0x000004].read == DONE and words[0x000004].read_value == 0
    assert words[0x000002].kept == 0x2 and words[0x000005].kept == 0xFFFFFFFF


def test_table_checks(tmp_path):
    text = (ROOT / "software" / "qrdhost" / "register_map.json").read_text()
    planted = tmp_path / "map.json"
    planted.write_text(text.replace('"address": "0x000069"', '"address": "0x000068"'))
    with pytest.raises(ValueError, match="share address 0x000068"):
        RegisterMap(planted)
    planted.write_text(text.replace('"reset": "1024"', '"reset": "0x4000"'))
    with pytest.raises(ValueError, match="SNAPSHOT_PRETRIGGER: reset 0x4000 wider than 14 bits"):
        RegisterMap(planted)


# the reference model

def bank_width_mismatches(register_map):
    problems = []
    for offset in range(register_map.bank_stride):
        found = register_map.decode(register_map.bank_base + offset)
        expected = model_bank.bank_register_width(offset)
        if found is None:
            if expected is not None:
                problems.append(f"offset 0x{offset:04x}: unmapped, model {expected} bits")
            continue
        register = found[0]
        width = register.width if register.readable else 0
        if width != expected:
            problems.append(f"{register.name} at offset 0x{offset:04x}: {width} bits, model {expected}")
    return problems


def test_bank_widths_agree_with_the_model():
    assert not bank_width_mismatches(REGISTER_MAP)


def test_bank_offsets_agree_with_the_model():
    assert REGISTER_MAP.bank_base == model_bank.BANK_BASE and REGISTER_MAP.bank_stride == model_bank.BANK_STRIDE
    assert REGISTER_MAP.address("WINDOW_DELAY", bank=0) == model_bank.bank_address(0, model_bank.WINDOW_DELAY_OFFSET)
    assert REGISTER_MAP.address("T2", bank=1, index=4) == model_bank.bank_address(1, model_bank.threshold_offset(4, 2))
    assert (REGISTER_MAP.address("KERNEL_WEIGHT", bank=1, index=(3, 17, 6))
            == model_bank.weight_address(1, 3, 17, 6))
    for position, name in enumerate(model_bank.COEFFICIENT_NAMES):
        assert REGISTER_MAP.get(name.upper()).width == model_bank.COEFFICIENT_BITS[position]
        assert REGISTER_MAP.address(name.upper(), bank=0, index=2) == model_bank.bank_address(
            0, model_bank.COEFFICIENT_OFFSET + 8 * 2 + position)


def test_planted_width_fails_the_model_agreement(tmp_path):
    text = (ROOT / "software" / "qrdhost" / "register_map.json").read_text()
    original = '"name": "FEATURE_SHIFT", "scope": "bank", "address": "0x0018", "count": 8, "index": [["qubit", 8]], "access": "RW",\n     "reset": "0", "domain": "dsp", "width": 5}'
    assert text.count(original) == 1
    planted = tmp_path / "map.json"
    planted.write_text(text.replace(original, original.replace('"width": 5', '"width": 6')))
    assert bank_width_mismatches(RegisterMap(planted)) == [f"FEATURE_SHIFT at offset 0x{offset:04x}: 6 bits, model 5"
                                                         for offset in range(0x18, 0x20)]
