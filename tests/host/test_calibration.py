"""Calibration labels and retraining on a small simulated set."""
import struct

import numpy as np
import pytest

from fake_board import record_words
from model import fixedpoint, floatpipe, synth, train
from model.bank import Bank
from qrdhost import calibrate, stream
from qrdhost.transport import QrdError

LENGTH = 16
TRAINING_SHOTS = 1500
TEST_SHOTS = 600
LABEL = 0x2A


def recording_bank():
    rng = np.random.default_rng(2)
    weights = np.zeros((8, LENGTH, 8), dtype=np.int64)
    for qubit in range(8):
        weights[qubit, :, qubit] = 20000
    return Bank(ftw=[synth.tone_ftw(tone) for tone in range(8)], poff=train.table_aligned_poff(rng), window_delay=9,
                window_length=LENGTH, answer_latency=150, feature_shift=[12] * 8, a1=[1] * 8, b1=[0] * 8, c1=[0] * 8,
                a2=[1] * 8, b2=[0] * 8, c2=[-100] * 8, weight_re=weights, weight_im=np.zeros_like(weights),
                thresholds=[[5, 6, 7]] * 8)


def simulate(bank, levels, seed):
    rng = np.random.default_rng(seed)
    adc_i, adc_q = synth.shots_batch(rng, synth.default_device(), levels, LENGTH)
    traces = floatpipe.decimated(adc_i, adc_q, bank.ftw, bank.poff, LENGTH)
    traces = np.clip(np.round(traces.real), -32768, 32767) + 1j * np.clip(np.round(traces.imag), -32768, 32767)
    return adc_i, adc_q, traces


@pytest.fixture(scope="module")
def recorded():
    bank = recording_bank()
    levels = np.random.default_rng(4).integers(0, 3, (TRAINING_SHOTS, 8))
    _, _, traces = simulate(bank, levels, 5)
    test_levels = np.random.default_rng(6).integers(0, 3, (TEST_SHOTS, 8))
    adc_i, adc_q, _ = simulate(bank, test_levels, 7)
    return bank, levels, traces, test_levels, adc_i, adc_q


def accuracy(bank, recorded):
    _, _, _, test_levels, adc_i, adc_q = recorded
    states = fixedpoint.shots_batch(adc_i, adc_q, bank)["states"]
    return np.mean(states == test_levels, axis=0)


def assert_recording_settings_kept(bank, recording):
    assert list(bank.ftw) == list(recording.ftw)
    assert list(bank.poff) == list(recording.poff)
    assert (bank.window_delay, bank.window_length, bank.answer_latency) == (9, LENGTH, 150)
    assert bank.weight_re.shape == (8, LENGTH, 8)


# Label rule

def independent_levels(shots=3000, seed=8):
    return np.random.default_rng(seed).integers(0, 3, (shots, 8))


def copied(levels):
    levels[:, 3] = levels[:, 0]
    return levels


def half_copied(levels):
    levels[::2, 5] = levels[::2, 2]
    return levels


def shifted(levels):
    levels[:, 1] = (levels[:, 6] + 1) % 3
    return levels


def all_alike(levels):
    return np.zeros_like(levels)


def level_missing(levels):
    levels[:, 4] = levels[:, 4] % 2
    return levels


LABEL_CHECKS = [train.check_labels, calibrate.check_labels]


@pytest.mark.parametrize("check", LABEL_CHECKS, ids=["model", "package"])
def test_independent_labels_accepted(check):
    check(independent_levels())


@pytest.mark.parametrize("check", LABEL_CHECKS, ids=["model", "package"])
@pytest.mark.parametrize("spoil", [copied, half_copied, shifted, all_alike, level_missing])
def test_dependent_labels_refused(check, spoil):
    with pytest.raises((ValueError, QrdError)):
        check(spoil(independent_levels()))


# Retraining

def test_model_retrain_keeps_recording_settings(recorded):
    recording, levels, traces = recorded[:3]
    bank, _, _ = train.retrain(recording, traces, levels)
    assert_recording_settings_kept(bank, recording)
    assert np.all(accuracy(bank, recorded) > 0.7)


def test_model_retrain_refuses_alike_labels(recorded):
    recording, levels, traces = recorded[:3]
    with pytest.raises(ValueError):
        train.retrain(recording, traces, np.zeros_like(levels))


def slot_words(trace):
    words = np.zeros((64, 8), dtype=np.uint32)
    in_phase = trace.real.astype(np.int64) & 0xFFFF
    quadrature = trace.imag.astype(np.int64) & 0xFFFF
    words[:LENGTH] = (in_phase << 16 | quadrature).T
    return words.reshape(512)


def trace_set(recorded, prepared):
    """Records and slots of a request whose shot n was prepared as prepared[n mod P]."""
    _, _, traces = recorded[:3]
    shots = np.arange(len(traces))
    body = b"".join(struct.pack(">11I", *record_words(shot, label=LABEL, flags=0x03, slot=shot)) for shot in shots)
    records = np.frombuffer(body, dtype=stream.RECORD_DTYPE)
    slots = {int(shot): slot_words(traces[shot]) for shot in shots}
    return calibrate.join_traces(records, slots, prepared, LABEL)


def test_calibrate_path_keeps_recording_settings(recorded):
    recording, levels = recorded[:2]
    joined = trace_set(recorded, levels)
    assert np.array_equal(joined.levels, levels)
    bank, _ = calibrate.retrain(recording, joined)
    assert_recording_settings_kept(bank, recording)
    assert np.all(accuracy(bank, recorded) > 0.7)


@pytest.mark.parametrize("spoil", [copied, all_alike])
def test_calibrate_path_refuses_dependent_labels(recorded, spoil):
    recording, levels = recorded[:2]
    joined = trace_set(recorded, spoil(levels.copy()))
    with pytest.raises(calibrate.CorrelatedLabels):
        calibrate.retrain(recording, joined)
