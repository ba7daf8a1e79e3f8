"""Initial value check on planted designs: one good design and one fault each."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_initial_values.py"

# a reset flop (status) whose value a flop without reset (copy) takes, and one that nothing samples
DESIGN = """
module top (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out,
  output logic alone
);
  logic status;
  logic copy;

  {initial}

  always_ff @(posedge clk or posedge rst)
    if (rst) status <= 1'b1;
    else     status <= in;

  always_ff @(posedge clk or posedge rst)
    if (rst) alone <= 1'b0;
    else     alone <= in;

  always_ff @(posedge clk)
    copy <= status ^ in;

  assign out = copy;
endmodule
"""


def check(tmp_path, initial):
    source = tmp_path / "top.sv"
    netlist = tmp_path / "top.json"
    source.write_text(DESIGN.format(initial=initial))
    subprocess.run(["yosys", "-q", "-p", f"read_slang {source} --top top; proc; flatten; write_json {netlist}"],
                   check=True, capture_output=True)
    return subprocess.run([sys.executable, str(CHECK), "--top", "top", str(netlist)], capture_output=True, text=True)


def test_initial_value_of_the_reset_value_passes(tmp_path):
    result = check(tmp_path, "initial status = 1'b1;")
    assert result.returncode == 0, result.stdout
    assert "0 faulty bits" in result.stdout


def test_sampled_flop_without_initial_value_fails(tmp_path):
    result = check(tmp_path, "")
    assert result.returncode == 1
    assert "status:" in result.stdout and "no initial value" in result.stdout
    assert "alone" not in result.stdout


def test_initial_value_other_than_the_reset_value_fails(tmp_path):
    result = check(tmp_path, "initial begin status = 1'b1; alone = 1'b1; end")
    assert result.returncode == 1
    assert "alone:" in result.stdout and "initial value 1, reset value 0" in result.stdout


def test_sampled_flop_with_a_wrong_initial_value_fails(tmp_path):
    result = check(tmp_path, "initial status = 1'b0;")
    assert result.returncode == 1
    assert "status:" in result.stdout
