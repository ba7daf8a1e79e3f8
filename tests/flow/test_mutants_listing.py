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
