"""flow/margin_units.sh and the cut in flow/synth.sh refuse a unit or an instance they cannot find,
so that a renamed instance cannot leave a unit to be measured empty."""
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def test_kept_instance_that_is_missing_fails(tmp_path):
    environment = dict(os.environ, SYNTH_KEEP="g_qubit*.classifier no_such_instance")
    result = subprocess.run([os.path.join(ROOT, "flow", "synth.sh"), "readout_core", "flow/rtl.f", str(tmp_path)],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0
    assert "less than the minimum number 1: readout_core/no_such_instance" in result.stdout + result.stderr
    assert not (tmp_path / "readout_core.json").exists()


def test_unknown_unit_or_build_fails(tmp_path):
    for arguments in (["kernels", "with"], ["discriminators", "both"]):
        result = subprocess.run([os.path.join(ROOT, "flow", "margin_units.sh"), *arguments, str(tmp_path)],
                                cwd=ROOT, capture_output=True, text=True, timeout=60)
        assert result.returncode == 2, result.stderr
