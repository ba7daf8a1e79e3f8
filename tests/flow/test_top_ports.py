"""qrd_top and qrd_recovery share one pin file, so Yosys must see the same ports on both."""
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RECOVERY = Path("rtl") / "top" / "qrd_recovery.sv"
INCLUDE = '`include "qrd_ports.svh"\n'
PORT = re.compile(r"^(input|output|inout) \[(\d+):(\d+)\] (\w+)$")


def ports(root, top, out, defines=()):
    """Port list of one elaborated top as (direction, msb, lsb, name), in declaration order."""
    cells = subprocess.check_output(["yosys-config", "--datdir"], text=True).strip() + "/ecp5/cells_bb.v"
    listing = out / f"ports_{top}_{'_'.join(defines) or 'board'}.txt"
    flags = " ".join(f"-D {define}" for define in defines)
    script = (f"read_slang -v {cells} -v flow/ccu2c_blackbox.v {flags} -f flow/rtl.f --top {top}; hierarchy -check -top {top}; "
              f"tee -q -o {listing} portlist {top}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=root, capture_output=True, text=True)
    assert result.returncode == 0, f"yosys failed on {top}:\n{result.stdout}{result.stderr}"

    lines = listing.read_text().splitlines()
    assert lines[0] == f"module {top}", f"unexpected portlist header {lines[0]!r}"
    found = []
    for line in lines[1:]:
        match = PORT.match(line.strip())
        assert match, f"unparsed portlist line {line!r}"
        found.append(match.groups())
    assert len(found) >= 30, f"{top}: only {len(found)} ports listed"
    return found


def differences(primary, recovery):
    named_primary = {port[3]: port for port in primary}
    named_recovery = {port[3]: port for port in recovery}
    lines = []
    for name in sorted(set(named_primary) | set(named_recovery)):
        if named_primary.get(name) != named_recovery.get(name):
            lines.append(f"{name}: qrd_top {named_primary.get(name)}, qrd_recovery {named_recovery.get(name)}")
    if not lines and primary != recovery:
        lines.append("same ports in another order")
    return lines


@pytest.fixture(scope="module")
def primary_ports(tmp_path_factory):
    out = tmp_path_factory.mktemp("primary")
    return {defines: ports(ROOT, "qrd_top", out, defines) for defines in [(), ("QRD_HOST_BUS_PORT",)]}


@pytest.mark.parametrize("defines", [(), ("QRD_HOST_BUS_PORT",)], ids=["board", "bus_port"])
def test_same_ports(primary_ports, defines, tmp_path):
    assert differences(primary_ports[defines], ports(ROOT, "qrd_recovery", tmp_path, defines)) == []


def planted_tree(tmp_path, edit):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    (tmp_path / "flow").mkdir()
    shutil.copy(ROOT / "flow" / "rtl.f", tmp_path / "flow")
    shutil.copy(ROOT / "flow" / "ccu2c_blackbox.v", tmp_path / "flow")
    source = (tmp_path / RECOVERY).read_text()
    assert source.count(INCLUDE) == 1, "qrd_recovery no longer includes the shared port list"
    (tmp_path / RECOVERY).write_text(edit(source))
    return tmp_path


def test_planted_extra_port(primary_ports, tmp_path):
    tree = planted_tree(tmp_path, lambda text: text.replace(INCLUDE, INCLUDE + "  ,\n  input  logic        spare_pin\n"))
    found = differences(primary_ports[()], ports(tree, "qrd_recovery", tree))
    assert found == ["spare_pin: qrd_top None, qrd_recovery ('input', '0', '0', 'spare_pin')"]


def test_planted_width(primary_ports, tmp_path):
    shared = (ROOT / "rtl" / "top" / "qrd_ports.svh").read_text()
    narrow = shared.replace("output logic [4:0]  link_data,", "output logic [3:0]  link_data,")
    assert narrow != shared, "link_data is no longer declared as the planted fault expects"
    tree = planted_tree(tmp_path, lambda text: text.replace(INCLUDE, narrow))
    found = differences(primary_ports[()], ports(tree, "qrd_recovery", tree))
    assert found == ["link_data: qrd_top ('output', '4', '0', 'link_data'), qrd_recovery ('output', '3', '0', 'link_data')"]
