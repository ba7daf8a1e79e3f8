"""The register table's loader refuses addresses outside the 24-bit word address space."""
from pathlib import Path

import pytest

from qrdhost.registers import RegisterMap

TABLE = Path(__file__).resolve().parents[2] / "software" / "qrdhost" / "register_map.json"


@pytest.mark.parametrize("address", ["0x1000000", "0x1000001"])
def test_address_past_the_word_space_refused(tmp_path, address):
    planted = tmp_path / "map.json"
    planted.write_text(TABLE.read_text().replace('"address": "0x000069"', f'"address": "{address}"'))
    with pytest.raises(ValueError, match="beyond the 24-bit word address"):
        RegisterMap(planted)


def test_last_word_of_the_space_taken(tmp_path):
    planted = tmp_path / "map.json"
    planted.write_text(TABLE.read_text().replace('"address": "0x000069"', '"address": "0xFFFFFF"'))
    assert RegisterMap(planted).decode(0xFFFFFF)[0].name == "READS_REFUSED"
