"""Line coverage check of sim/run_tests.py on planted coverage files of a small rtl/ tree, and on a
small Verilator build whose runs stop early."""
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "sim"))

import run_tests  # noqa: E402


def tree(tmp_path, files):
    """rtl/ files of the given line counts under a fresh root."""
    root = tmp_path / "tree"
    for name, lines in files.items():
        path = root / "rtl" / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(f"// line {number}\n" for number in range(1, lines + 1)))
    return root


def build(root, name, sources):
    """An obj folder whose Verilator dependency file names the sources read."""
    obj_dir = root / "build" / name / "obj"
    obj_dir.mkdir(parents=True)
    (obj_dir / f"V{name}__ver.d").write_text(f"{obj_dir}/V{name}.cpp : /usr/bin/verilator_bin " + " ".join(sources) + "\n")
    return obj_dir


def run(root, name, source, hits):
    """A run folder with a coverage file in Verilator's format, one line point per (line, count)."""
    run_dir = root / "build" / "runs" / name
    run_dir.mkdir(parents=True)
    module = Path(source).stem
    points = [f"C '\x01f\x02{source}\x01l\x02{line}\x01n\x020\x01t\x02line\x01page\x02v_line/{module}"
              f"\x01o\x02block\x01S\x02{line}\x01h\x02tb.{module}' {count}\n" for line, count in hits]
    (run_dir / "coverage.dat").write_text("# SystemC::Coverage-3\n" + "".join(points))
    return run_dir


def check(root, run_dirs, obj_dirs):
    result = run_tests.merge_coverage(run_dirs, obj_dirs, root=root, out_dir=root / "build" / "coverage")
    summary = (root / "build" / "coverage" / "summary.txt")
    return result, summary.read_text() if summary.exists() else ""


def test_low_figure_fails(tmp_path):
    root = tree(tmp_path, {"unit/a.sv": 40})
    hits = [(line, 1 if line <= 25 else 0) for line in range(11, 31)]
    result, summary = check(root, [run(root, "case", "rtl/unit/a.sv", hits)], [build(root, "top", ["rtl/unit/a.sv"])])
    assert not result.passed, result.detail
    assert "75.0% (15 of 20), below the 90% target" in result.detail
    assert "result = FAIL" in summary
    assert "rtl/unit 20 15 75.0" in summary


def test_target_passes_and_just_under_fails(tmp_path):
    root = tree(tmp_path, {"unit/a.sv": 250})
    obj_dir = build(root, "top", ["rtl/unit/a.sv"])
    at_target = run(root, "at", "rtl/unit/a.sv", [(line, 0 if line > 180 else 3) for line in range(1, 201)])
    result, summary = check(root, [at_target], [obj_dir])
    assert result.passed, result.detail
    assert "rtl_line_coverage = 90.0%" in summary

    under = run(root, "under", "rtl/unit/a.sv", [(line, 0 if line > 179 else 3) for line in range(1, 201)])
    result, _ = check(root, [under], [obj_dir])
    assert not result.passed
    assert "89.5% (179 of 200)" in result.detail


def test_runs_join_their_hits(tmp_path):
    root = tree(tmp_path, {"unit/a.sv": 30})
    first = run(root, "first", "rtl/unit/a.sv", [(line, line % 2) for line in range(1, 21)])
    second = run(root, "second", "rtl/unit/a.sv", [(line, 1 - line % 2) for line in range(1, 21)])
    result, _ = check(root, [first, second], [build(root, "top", ["rtl/unit/a.sv"])])
    assert result.passed, result.detail
    assert "100.0% (20 of 20)" in result.detail


def test_file_no_build_read_counts_every_line(tmp_path):
    root = tree(tmp_path, {"unit/a.sv": 30, "top/image.sv": 100, "unit/unit_pkg.sv": 12})
    covered = run(root, "case", "rtl/unit/a.sv", [(line, 1) for line in range(1, 21)])
    obj_dir = build(root, "top", ["rtl/unit/unit_pkg.sv", "rtl/unit/a.sv", "sim/tb/tb_top.sv"])
    result, summary = check(root, [covered], [obj_dir])
    assert not result.passed
    assert "16.6% (20 of 120)" in result.detail and "1 files not built" in result.detail
    assert "rtl/top/image.sv 100 0 0.0 not built" in summary
    assert "unit_pkg" not in summary

    # the same image read by a second build with its own coverage
    image = run(root, "image", "rtl/top/image.sv", [(line, 1) for line in range(1, 41)])
    result, summary = check(root, [covered, image], [obj_dir, build(root, "image", ["rtl/top/image.sv"])])
    assert result.passed, result.detail
    assert not [line for line in summary.splitlines() if line.endswith(" not built")]


def test_run_without_coverage_file_fails(tmp_path):
    root = tree(tmp_path, {"unit/a.sv": 30})
    covered = run(root, "case", "rtl/unit/a.sv", [(line, 1) for line in range(1, 21)])
    silent = root / "build" / "runs" / "silent"
    silent.mkdir(parents=True)
    result, _ = check(root, [covered, silent], [build(root, "top", ["rtl/unit/a.sv"])])
    assert not result.passed
    assert "1 of 2 runs wrote no coverage" in result.detail
    result, _ = check(root, [], [])
    assert not result.passed


# A Verilator build with coverage, through the testbenches' own main loop

COUNTER = """module counter (input logic clock, input int stop_at, output logic [7:0] count);
  initial count = '0;
  always_ff @(posedge clock) begin
    count <= count + 8'd1;
    if (int'(count) == stop_at) $error("counter: stopped at %0d", count);
  end
endmodule
"""

TESTBENCH = """module tb_stop;
  logic       clock = 1'b0;
  logic [7:0] count;
  int         stop_at = -1;
  counter dut (.clock, .stop_at, .count);
  initial begin
    void'($value$plusargs("stop_at=%d", stop_at));
    if ($test$plusargs("hang")) forever #5 clock = ~clock;
    repeat (40) #5 clock = ~clock;
    $display("TB PASS");
    $finish;
  end
endmodule
"""


@pytest.fixture(scope="module")
def stopping_build(tmp_path_factory):
    root = tmp_path_factory.mktemp("verilated")
    (root / "rtl" / "unit").mkdir(parents=True)
    (root / "rtl" / "unit" / "counter.sv").write_text(COUNTER)
    (root / "tb_stop.sv").write_text(TESTBENCH)
    obj_dir = root / "build" / "tb_stop" / "obj"
    binary, _ = run_tests.verilate("tb_stop", [str(root / "tb_stop.sv"), str(root / "rtl" / "unit" / "counter.sv")],
                                   obj_dir, root / "build.log", extra_flags=["--coverage-line"], libraries=False)
    assert binary is not None, (root / "build.log").read_text()
    return root, binary, obj_dir


def simulate(root, binary, name, plusargs, timeout=60):
    run_dir = root / "build" / "runs" / name
    run_dir.mkdir(parents=True)
    command = [str(binary), *plusargs, f"+verilator+coverage+file+{run_dir / 'coverage.dat'}"]
    passed, detail, _ = run_tests.run_binary(command, run_dir / "run.log", timeout)
    return run_dir, passed, detail


def test_run_stopped_on_error_writes_coverage(stopping_build):
    root, binary, obj_dir = stopping_build
    full, passed, detail = simulate(root, binary, "full", [])
    assert passed, detail
    assert (full / "coverage.dat").exists()

    # $error ends the run in Verilator's fatal path, which must still leave the counts
    stopped, passed, detail = simulate(root, binary, "stopped", ["+stop_at=5"])
    assert not passed
    assert "exit code 1" in detail or "%Error" in detail, detail
    assert "counter: stopped at 5" in (stopped / "run.log").read_text()
    assert (stopped / "coverage.dat").exists()
    result, _ = check(root, [full, stopped], [obj_dir])
    assert "wrote no coverage" not in result.detail
    assert "rtl/ line coverage" in result.detail, result.detail
    result, _ = check(root, [stopped], [obj_dir])
    assert "rtl/ line coverage" in result.detail, result.detail

    # a run killed at its time limit leaves no file, and the check fails
    killed, passed, detail = simulate(root, binary, "killed", ["+hang"], timeout=3)
    assert not passed and "timeout" in detail
    assert not (killed / "coverage.dat").exists()
    result, _ = check(root, [full, stopped, killed], [obj_dir])
    assert not result.passed
    assert "1 of 3 runs wrote no coverage" in result.detail
