"""tools/mutants.py check on a planted table: equivalent and retired rows are accepted only as listed."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.path.join(ROOT, "tools", "mutants.py")


def tree(folder, rows, equivalent="", retired=""):
    """A git tree with one design file, the table and its two listings."""
    os.makedirs(os.path.join(folder, "rtl"))
    os.makedirs(os.path.join(folder, "tests"))
    with open(os.path.join(folder, "rtl", "unit.sv"), "w") as handle:
        handle.write("module unit;\n  assign y = a + b;\nendmodule\n")
    with open(os.path.join(folder, "tests", "mutants.tsv"), "w") as handle:
        handle.write("# id\tfile\toperator\toccurrence\tline\tcheck\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for name, text in (("mutants_equivalent.txt", equivalent), ("mutants_retired.txt", retired)):
        with open(os.path.join(folder, "tests", name), "w") as handle:
            handle.write(text)
    subprocess.run(["git", "init", "-q", folder], check=True)
    return folder


def check(folder):
    return subprocess.run([sys.executable, TOOL, "check", "--work", os.path.join(folder, "work"), "--jobs", "1"],
                          cwd=folder, capture_output=True, text=True)


def test_caught_row_passes(tmp_path):
    folder = tree(str(tmp_path / "t"), [("1", "rtl/unit.sv", "plus-to-minus", "1", "assign y = a + b;",
                                         "grep -q 'a + b' rtl/unit.sv")])
    result = check(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mutant 1 (rtl/unit.sv, plus-to-minus): caught" in result.stdout


def test_missing_line_fails_unless_retired(tmp_path):
    row = ("1", "rtl/unit.sv", "plus-to-minus", "1", "assign z = a + b;", "true")
    result = check(tree(str(tmp_path / "plain"), [row]))
    assert result.returncode == 1
    assert "cannot apply: line not found" in result.stdout
    result = check(tree(str(tmp_path / "listed"), [row], retired="1 the line was removed\n"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "listed as retired" in result.stdout


def test_retired_row_that_applies_fails(tmp_path):
    row = ("1", "rtl/unit.sv", "plus-to-minus", "1", "assign y = a + b;", "grep -q 'a + b' rtl/unit.sv")
    result = check(tree(str(tmp_path / "t"), [row], retired="1 the line was removed\n"))
    assert result.returncode == 1
    assert "but listed as retired" in result.stdout


def test_escaped_row_passes_only_as_equivalent(tmp_path):
    row = ("1", "rtl/unit.sv", "plus-to-minus", "1", "assign y = a + b;", "true")
    assert check(tree(str(tmp_path / "plain"), [row])).returncode == 1
    result = check(tree(str(tmp_path / "listed"), [row], equivalent="1 no effect\n"))
    assert result.returncode == 0, result.stdout + result.stderr


# Python host package: its rows come from the Python operators and are checked by its own tests

PROTOCOL = """def frame_length(words, header=2):
    if words == 0:  # an empty request still has its header
        return header
    return header + words + 1
"""
PROTOCOL_TEST = """import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "software"))
from qrdhost.protocol import frame_length


def test_frame_length():
    assert frame_length(0) == 2
    assert frame_length(3) == 6
"""


def python_tree(folder, rows=(), with_tests=True):
    os.makedirs(os.path.join(folder, "software", "qrdhost"))
    os.makedirs(os.path.join(folder, "tests"))
    with open(os.path.join(folder, "software", "qrdhost", "protocol.py"), "w") as handle:
        handle.write(PROTOCOL)
    if with_tests:
        os.makedirs(os.path.join(folder, "tests", "host"))
        with open(os.path.join(folder, "tests", "host", "test_protocol.py"), "w") as handle:
            handle.write(PROTOCOL_TEST)
    with open(os.path.join(folder, "tests", "mutants.tsv"), "w") as handle:
        handle.write("# id\tfile\toperator\toccurrence\tline\tcheck\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    subprocess.run(["git", "init", "-q", folder], check=True)
    return folder


def load_tool():
    sys.path.insert(0, os.path.dirname(TOOL))
    try:
        import mutants
    finally:
        sys.path.pop(0)
    return mutants


def test_python_operators():
    mutants = load_tool()
    assert mutants.mutate("    if words == 0:  # empty", "python-invert-if") == "    if not (words == 0):  # empty"
    assert mutants.mutate("    elif a[1:]:", "python-invert-if") == "    elif not (a[1:]):"
    assert mutants.mutate("    return header + words + 1", "python-integer-plus-one") == \
        "    return header + words + 2"
    assert mutants.mutate("x = 0x1F + value_2 + 1.5", "python-integer-plus-one") == "x = 0x1F + value_2 + 1.5"
    # the SystemVerilog operators keep their lists, so the design files draw as before
    assert not any(name.startswith("python") for name in mutants.RTL_OPERATORS)


def test_python_draw(tmp_path):
    folder = python_tree(str(tmp_path / "t"))
    for seed in range(1, 9):
        result = subprocess.run([sys.executable, TOOL, "draw", "--seed", str(seed), "--files",
                                 "software/qrdhost/protocol.py"], cwd=folder, capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
    mutants = load_tool()
    rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(folder, "tests", "mutants.tsv"))
            if not line.startswith("#")]
    assert len(rows) == 8
    source = PROTOCOL.split("\n")
    for number, path, operator, _, line, command in rows:
        assert (path, command) == ("software/qrdhost/protocol.py", "python3 -m pytest -q tests/host")
        assert operator in mutants.PYTHON_OPERATORS
        changed = [mutants.mutate(text, operator) if text.strip() == line else text for text in source]
        assert changed != source, f"row {number} changes nothing"
        compile("\n".join(changed), "protocol.py", "exec")


def test_python_row_caught(tmp_path):
    row = ("1", "software/qrdhost/protocol.py", "python-invert-if", "1", "if words == 0:  # an empty request "
           "still has its header", "python3 -m pytest -q tests/host")
    result = check(python_tree(str(tmp_path / "t"), [row]))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mutant 1 (software/qrdhost/protocol.py, python-invert-if): caught" in result.stdout


def test_python_row_without_tests_fails(tmp_path):
    row = ("1", "software/qrdhost/protocol.py", "python-integer-plus-one", "1", "return header + words + 1",
           "python3 -m pytest -q tests/host")
    result = check(python_tree(str(tmp_path / "t"), [row], with_tests=False))
    assert result.returncode == 1
    assert "check could not run (pytest exit code 4)" in result.stdout
