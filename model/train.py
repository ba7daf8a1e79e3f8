"""Kernel, feature shift and discriminant training on simulated decimated traces."""
import argparse
import math

import numpy as np

from model import fixedpoint, floatpipe, synth
from model.bank import Bank
from model.fixedpoint import NUM_QUBITS, NUM_TONES
from model.floatpipe import FloatBank

WEIGHT_FULL_SCALE = 32767
COEFFICIENT_FULL_SCALE = 32000
# The largest training feature times this factor must fit 16 bits.
FEATURE_HEADROOM = 1.5
SHRINKAGE = 1e-3
CHUNK = 2000
# Margin thresholds T1, T2, T3 sit at these percentiles of the coarse margin of misassigned shots
THRESHOLD_PERCENTILES = (50, 75, 90)
# Calibration labels: each level of each qubit on at least this share of shots, and no pair of
# qubits dependent beyond this chi-square (4 degrees of freedom). Independent labels exceed it with
# probability 1e-5 per pair, about 3e-4 over the 28 pairs.
MINIMUM_LEVEL_SHARE = 0.1
MAXIMUM_LABEL_CHI_SQUARE = 28.5


def table_aligned_poff(rng):
    """Phase offsets on the 1024-entry table grid, so the table address carries them exactly."""
    return [int(value) << 22 for value in rng.integers(0, 1024, NUM_TONES)]


def simulate_decimated(rng, device, shots, length, ftw, poff):
    levels = rng.integers(0, 3, (shots, NUM_QUBITS))
    traces = []
    for start in range(0, shots, CHUNK):
        count = min(CHUNK, shots - start)
        adc_i, adc_q = synth.shots_batch(rng, device, levels[start:start + count], length)
        traces.append(floatpipe.decimated(adc_i, adc_q, ftw, poff, length))
    return levels, np.concatenate(traces)


def fisher_kernel(samples, labels):
    """Complex direction w maximizing between-level over within-level power of w^H x."""
    means = np.array([samples[labels == level].mean(axis=0) for level in range(3)])
    centered = samples - means[labels]
    within = centered.conj().T @ centered / len(samples)
    within += SHRINKAGE * np.real(np.trace(within)) / within.shape[0] * np.eye(within.shape[0])
    weights = np.array([np.mean(labels == level) for level in range(3)])
    overall = weights @ means
    spread = means - overall
    between = (spread.T * weights) @ spread.conj()
    lower = np.linalg.cholesky(within)
    inverse = np.linalg.inv(lower)
    whitened = inverse @ between @ inverse.conj().T
    values, vectors = np.linalg.eigh(whitened)
    direction = inverse.conj().T @ vectors[:, -1]

    # rotate so that level 1 minus level 0 lies on the positive real axis
    separation = np.vdot(direction, means[1] - means[0])
    direction *= separation / abs(separation)
    return direction


def lda_scores(feature, labels):
    """Float coefficients (a1 b1 c1 a2 b2 c2) of the three-class linear discriminant."""
    points = np.stack([feature.real, feature.imag], axis=1)
    means = np.array([points[labels == level].mean(axis=0) for level in range(3)])
    centered = points - means[labels]
    covariance = centered.T @ centered / len(points)
    precision = np.linalg.inv(covariance)
    linear = means @ precision
    constant = -0.5 * np.einsum("ij,ij->i", linear, means)
    first = np.concatenate([linear[1] - linear[0], [constant[1] - constant[0]]])
    second = np.concatenate([linear[2] - linear[1], [constant[2] - constant[1]]])
    return np.concatenate([first, second])


def fixed_scores(feature, coefficients):
    """Integer scores of float features rounded and clamped as the feature scaling does."""
    feat_i = np.clip(np.floor(feature.real + 0.5), -32768, 32767).astype(np.int64)
    feat_q = np.clip(np.floor(feature.imag + 0.5), -32768, 32767).astype(np.int64)
    return fixedpoint.discriminate(feat_i, feat_q, *(int(value) for value in coefficients))


def margin_thresholds(coarse, wrong):
    """T1 to T3 of one qubit from the coarse margins u of its training shots and which of them
    were misassigned: nearest-rank percentiles of the misassigned ones, clamped to 1 to 255."""
    missed = np.sort(np.asarray(coarse)[np.asarray(wrong, dtype=bool)])
    if missed.size == 0:
        return [1] * len(THRESHOLD_PERCENTILES)
    result = []
    for percentile in THRESHOLD_PERCENTILES:
        rank = max(1, math.ceil(percentile / 100.0 * missed.size))
        result.append(int(min(max(missed[rank - 1], 1), fixedpoint.COARSE_MAX)))
    return result


def fit(flat, levels, length, own_tone_only=False):
    """Kernels, feature shifts, discriminants and margin thresholds of every qubit from decimated
    traces flattened sample major (shots, L * 8) and the prepared levels (shots, 8)."""
    weight_float = np.zeros((NUM_QUBITS, length, NUM_TONES), dtype=np.complex128)
    weight_re = np.zeros((NUM_QUBITS, length, NUM_TONES), dtype=np.int64)
    weight_im = np.zeros((NUM_QUBITS, length, NUM_TONES), dtype=np.int64)
    shift = []
    coefficient_float = np.zeros((NUM_QUBITS, 6))
    coefficient_fixed = np.zeros((NUM_QUBITS, 6), dtype=np.int64)
    thresholds = []
    report = []
    for qubit in range(NUM_QUBITS):
        labels = levels[:, qubit]
        if own_tone_only:
            columns = np.arange(length) * NUM_TONES + qubit
        else:
            columns = np.arange(length * NUM_TONES)
        direction = fisher_kernel(flat[:, columns], labels)
        kernel = np.zeros(length * NUM_TONES, dtype=np.complex128)
        kernel[columns] = direction.conj()

        # weights at full scale
        peak = max(np.abs(kernel.real).max(), np.abs(kernel.imag).max())
        kernel *= WEIGHT_FULL_SCALE / peak
        weight_float[qubit] = kernel.reshape(length, NUM_TONES)
        weight_re[qubit] = np.clip(np.round(kernel.real), -32768, 32767).astype(np.int64).reshape(length, NUM_TONES)
        weight_im[qubit] = np.clip(np.round(kernel.imag), -32768, 32767).astype(np.int64).reshape(length, NUM_TONES)

        # feature shift
        total = flat @ kernel
        largest = max(np.abs(total.real).max(), np.abs(total.imag).max())
        qubit_shift = max(0, math.ceil(math.log2(largest * FEATURE_HEADROOM / 32767.0)))
        if qubit_shift > 31:
            raise ValueError("feature shift beyond 31")
        shift.append(qubit_shift)
        feature = total / 2.0 ** qubit_shift

        # discriminant with one scale for both functions
        scores = lda_scores(feature, labels)
        scale = COEFFICIENT_FULL_SCALE / np.abs(scores[[0, 1, 3, 4]]).max()
        coefficient_float[qubit] = scores * scale
        coefficient_fixed[qubit] = np.round(scores * scale).astype(np.int64)
        for index in (2, 5):
            if abs(coefficient_fixed[qubit, index]) >= 1 << 31:
                raise ValueError("discriminant offset beyond 32 bits")

        state, _, _ = floatpipe.discriminate(feature[:, None], coefficient_float[qubit][None, :])

        # margin thresholds from the misassigned training shots
        fixed_state, score1, score2 = fixed_scores(feature, coefficient_fixed[qubit])
        coarse = fixedpoint.coarse_margin(fixedpoint.margin(fixed_state, score1, score2))
        thresholds.append(margin_thresholds(coarse, fixed_state != labels))

        report.append({"qubit": qubit, "shift": qubit_shift, "largest_feature": largest / 2.0 ** qubit_shift,
                       "train_accuracy": float(np.mean(state[:, 0] == labels)), "thresholds": thresholds[-1]})

    return {"weight_float": weight_float, "weight_re": weight_re, "weight_im": weight_im, "shift": shift,
            "coefficient_float": coefficient_float, "coefficient_fixed": coefficient_fixed,
            "thresholds": thresholds, "report": report}


def trained_banks(fitted, ftw, poff, window_delay, window_length, answer_latency):
    """Bank and FloatBank from fitted weights and the settings they were recorded with."""
    coefficient_fixed = fitted["coefficient_fixed"]
    bank = Bank(ftw=list(ftw), poff=list(poff), window_delay=window_delay, window_length=window_length,
                answer_latency=answer_latency, feature_shift=fitted["shift"],
                a1=[int(v) for v in coefficient_fixed[:, 0]], b1=[int(v) for v in coefficient_fixed[:, 1]],
                c1=[int(v) for v in coefficient_fixed[:, 2]], a2=[int(v) for v in coefficient_fixed[:, 3]],
                b2=[int(v) for v in coefficient_fixed[:, 4]], c2=[int(v) for v in coefficient_fixed[:, 5]],
                weight_re=fitted["weight_re"], weight_im=fitted["weight_im"], thresholds=fitted["thresholds"])
    bank.check()
    float_bank = FloatBank(ftw=list(ftw), poff=list(poff), window_length=window_length,
                           feature_shift=fitted["shift"], weight=fitted["weight_float"],
                           coefficient=fitted["coefficient_float"], thresholds=fitted["thresholds"])
    return bank, float_bank


def train(device, length, window_delay=0, shots=20000, seed=1, own_tone_only=False, poff=None,
          answer_latency=0):
    """Trained (Bank, FloatBank, report) for one window length."""
    rng = np.random.default_rng(seed)
    ftw = [synth.tone_ftw(tone) for tone in range(NUM_TONES)]
    poff = table_aligned_poff(rng) if poff is None else list(poff)
    levels, traces = simulate_decimated(rng, device, shots, length, ftw, poff)
    flat = traces.transpose(0, 2, 1).reshape(shots, length * NUM_TONES)
    fitted = fit(flat, levels, length, own_tone_only)
    bank, float_bank = trained_banks(fitted, ftw, poff, window_delay, length, answer_latency)
    return bank, float_bank, fitted["report"]


def train_on_traces(levels, traces, ftw, poff, window_delay=0, answer_latency=0, own_tone_only=False):
    """Trained (Bank, FloatBank, report) from decimated traces (shots, tones, L) and their levels
    (shots, qubits), recorded with the tone settings ftw and poff."""
    levels = np.asarray(levels, dtype=np.int64)
    traces = np.asarray(traces)
    shots, _, length = traces.shape
    flat = traces.transpose(0, 2, 1).reshape(shots, length * NUM_TONES)
    fitted = fit(flat, levels, length, own_tone_only)
    bank, float_bank = trained_banks(fitted, ftw, poff, window_delay, length, answer_latency)
    return bank, float_bank, fitted["report"]


def label_dependence(levels):
    """Largest chi-square of independence of the prepared levels over every pair of qubits, with
    the Cramer's V of that pair (0 independent, 1 equal)."""
    levels = np.asarray(levels, dtype=np.int64)
    shots = len(levels)
    largest = (0.0, 0.0)
    for first in range(NUM_QUBITS):
        for second in range(first + 1, NUM_QUBITS):
            table = np.zeros((3, 3))
            np.add.at(table, (levels[:, first], levels[:, second]), 1)
            expected = table.sum(axis=1, keepdims=True) * table.sum(axis=0, keepdims=True) / shots
            used = expected > 0
            chi_square = float(np.sum((table[used] - expected[used]) ** 2 / expected[used]))
            largest = max(largest, (chi_square, math.sqrt(chi_square / (shots * 2))))
    return largest


def check_labels(levels):
    """Refuse calibration labels that let a kernel fit its neighbours' tones: every qubit needs
    every level on at least a tenth of the shots, and no pair of qubits may be dependent."""
    levels = np.asarray(levels)
    for qubit in range(NUM_QUBITS):
        shares = [np.mean(levels[:, qubit] == level) for level in range(3)]
        if min(shares) < MINIMUM_LEVEL_SHARE:
            raise ValueError(f"qubit {qubit}: level shares {[round(s, 3) for s in shares]}, "
                             f"each must be at least {MINIMUM_LEVEL_SHARE}")
    chi_square, cramer = label_dependence(levels)
    if chi_square > MAXIMUM_LABEL_CHI_SQUARE:
        raise ValueError(f"labels of two qubits are correlated (chi-square {chi_square:.1f} > "
                         f"{MAXIMUM_LABEL_CHI_SQUARE}, Cramer's V {cramer:.3f}); prepare joint states "
                         f"that vary independently")


def retrain(recording, traces, levels):
    """Bank trained on traces recorded with the bank `recording`: complex decimated samples
    (shots, 8 tones, L) as read from the trace slots, and the prepared levels (shots, 8).

    Only kernels, feature shifts, discriminants and margin thresholds are trained. The tone
    frequencies, phase offsets, window delay, window length and answer latency stay those of the
    recording bank, because the traces were taken with them.
    """
    traces = np.asarray(traces)
    shots, tones, length = traces.shape
    if tones != NUM_TONES or length != recording.window_length:
        raise ValueError(f"traces of {tones} tones and {length} samples do not match the recording bank "
                         f"({recording.window_length} samples)")
    check_labels(levels)
    flat = traces.transpose(0, 2, 1).reshape(shots, length * NUM_TONES).astype(np.complex128)
    fitted = fit(flat, np.asarray(levels, dtype=np.int64), length)
    bank, float_bank = trained_banks(fitted, recording.ftw, recording.poff, recording.window_delay,
                                     recording.window_length, recording.answer_latency)
    return bank, float_bank, fitted["report"]


def main():
    parser = argparse.ArgumentParser(description="train kernels and discriminants for one window length")
    parser.add_argument("--length", type=int, default=64)
    parser.add_argument("--delay", type=int, default=0)
    parser.add_argument("--shots", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--own-tone", action="store_true")
    parser.add_argument("--out", help="bank settings as JSON")
    args = parser.parse_args()
    bank, _, report = train(synth.default_device(), args.length, args.delay, args.shots, args.seed, args.own_tone)
    for row in report:
        print(f"qubit {row['qubit']}: shift {row['shift']}, largest feature {row['largest_feature']:.0f}, "
              f"training accuracy {row['train_accuracy']:.4f}, thresholds {row['thresholds']}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(bank.to_json())


if __name__ == "__main__":
    main()
