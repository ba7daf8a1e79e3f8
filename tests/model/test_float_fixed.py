"""Fixed-point and floating-point pipelines agree on a small run."""
import numpy as np
import pytest

from model import fixedpoint, floatpipe, synth, train


@pytest.fixture(scope="module")
def run():
    device = synth.default_device()
    bank, float_bank, _ = train.train(device, 8, shots=2000, seed=3)
    rng = np.random.default_rng(33)
    levels = rng.integers(0, 3, (4000, 8))
    adc_i, adc_q = synth.shots_batch(rng, device, levels, 8)
    return levels, fixedpoint.shots_batch(adc_i, adc_q, bank), floatpipe.shots_batch(adc_i, adc_q, float_bank)


def test_features_agree_to_a_few_lsb(run):
    _, fixed, floating = run
    error_i = fixed["feat_i"] - floating["feature"].real
    error_q = fixed["feat_q"] - floating["feature"].imag
    assert np.abs(error_i).max() < 16 and np.abs(error_q).max() < 16
    assert np.sqrt(np.mean(error_i ** 2)) < 3.0
    assert not fixed["sat"].any()


def test_assignments_disagree_on_at_most_a_thousandth(run):
    _, fixed, floating = run
    # 8-sample windows leave the levels overlapping, so the budget is taken over all qubits
    assert np.mean(fixed["states"] != floating["states"]) <= 0.001


def test_trained_discriminants_separate_levels(run):
    levels, fixed, _ = run
    accuracy = np.mean(fixed["states"] == levels, axis=0)
    assert accuracy.min() > 0.6
