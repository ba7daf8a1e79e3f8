"""The same pipeline in floating point: exact NCO phase, no rounding, unquantized weights."""
from dataclasses import dataclass, field

import numpy as np

from model.fixedpoint import (CIC_TAPS, DECIMATION, DECIMATOR_SHIFT, FILTER_SPAN, LEAD, MARGIN_SHIFT,
                              MIXER_SHIFT, NUM_QUBITS, NUM_TONES, STROBE_OFFSET, THRESHOLDS, pair_lead)

# The fixed mixer multiplies by a table of amplitude 32767 and drops 12 bits,
# the decimator has a gain of 512 and drops 10, so the float path keeps the
# same units to make features directly comparable.
MIXER_GAIN = 32767.0 / (1 << MIXER_SHIFT)
DECIMATOR_GAIN = 1.0 / (1 << DECIMATOR_SHIFT)


@dataclass
class FloatBank:
    ftw: list
    poff: list
    window_length: int
    feature_shift: list
    weight: np.ndarray           # (qubits, L, tones) complex, in fixed-point weight units
    coefficient: np.ndarray      # (qubits, 6) a1 b1 c1 a2 b2 c2, in fixed-point units
    thresholds: list = field(default_factory=lambda: [[0] * THRESHOLDS for _ in range(NUM_QUBITS)])


def mixer_phase(offsets, ftw, poff):
    """Exact NCO phase in cycles for samples at n - W = offsets."""
    word = (int(poff) + np.asarray(offsets, dtype=np.int64) * int(ftw)) % (1 << 32)
    return word / float(1 << 32)


def decimated(adc_i, adc_q, ftw, poff, length):
    """Complex decimated samples (shots, tones, L) from samples W - 30 .. W + 8L - 1.

    Each tone pair has its own window, W less its pair's lead, as in the fixed-point path.
    """
    signal = np.asarray(adc_i, dtype=float) + 1j * np.asarray(adc_q, dtype=float)
    taps = CIC_TAPS.astype(float) * DECIMATOR_GAIN
    result = np.zeros(signal.shape[:-1] + (NUM_TONES, length), dtype=np.complex128)
    for tone in range(NUM_TONES):
        first = pair_lead(tone) - FILTER_SPAN - LEAD
        offsets = np.arange(first, first + signal.shape[-1])
        ends = np.arange(length) * DECIMATION + STROBE_OFFSET - first
        index = ends[:, None] - np.arange(len(CIC_TAPS))[None, :]
        rotation = np.exp(-2j * np.pi * mixer_phase(offsets, ftw[tone], poff[tone])) * MIXER_GAIN
        mixed = signal * rotation
        result[..., tone, :] = mixed[..., index] @ taps
    return result


def features(d, bank):
    """Complex features (shots, qubits) before any rounding: F / 2^S."""
    shots, tones, length = d.shape
    flat = d.transpose(0, 2, 1).reshape(shots, length * tones)
    weight = bank.weight[:, :length].reshape(NUM_QUBITS, length * tones)
    total = flat @ weight.T
    return total / np.power(2.0, np.asarray(bank.feature_shift, dtype=float))


def discriminate(feature, coefficient):
    """Three-level decision on complex features (shots, qubits) with float coefficients."""
    a1, b1, c1, a2, b2, c2 = coefficient.T
    score1 = a1 * feature.real + b1 * feature.imag + c1
    score2 = a2 * feature.real + b2 * feature.imag + c2
    state = np.where((score2 >= 0) & (score1 + score2 >= 0), 2, np.where(score1 >= 0, 1, 0))
    return state, score1, score2


def margin(state, score1, score2):
    """Winning score minus the best other one, with true negation."""
    total = score1 + score2
    x = np.select([state == 0, state == 1], [-score1, score1], score2)
    y = np.select([state == 0, state == 1], [-total, -score2], total)
    return np.minimum(x, y)


def saturated(feature):
    """Features that the fixed path would clamp: beyond 16 bits after rounding."""
    limit_low, limit_high = -32768.5, 32767.5
    return ((feature.real < limit_low) | (feature.real >= limit_high)
            | (feature.imag < limit_low) | (feature.imag >= limit_high))


def levels(state, margins, sat, thresholds):
    """Level of every shot and qubit; a threshold T is reached at m >= T * 2^20."""
    units = margins / float(1 << MARGIN_SHIFT)
    result = np.zeros(state.shape, dtype=np.int64)
    for qubit in range(NUM_QUBITS):
        for threshold in thresholds[qubit]:
            if threshold:
                result[:, qubit] += units[:, qubit] >= threshold
    return np.where(sat, 0, result)


def shots_batch(adc_i, adc_q, bank):
    d = decimated(adc_i, adc_q, bank.ftw, bank.poff, bank.window_length)
    feature = features(d, bank)
    state, score1, score2 = discriminate(feature, bank.coefficient)
    margins = margin(state, score1, score2)
    sat = saturated(feature)
    return {"states": state, "feature": feature, "score1": score1, "score2": score2, "margin": margins,
            "sat": sat, "levels": levels(state, margins, sat, bank.thresholds), "d": d}
