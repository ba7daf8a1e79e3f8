"""Fixed-point against floating-point assignments, and three-level assignment fidelity."""
import argparse
import math
import multiprocessing
import time

import numpy as np

from model import fixedpoint, floatpipe, synth, train
from model.fixedpoint import NUM_QUBITS

CHUNK = 2000


def binomial_upper(failures, trials, confidence=0.95):
    """One-sided Clopper-Pearson upper bound on a rate."""
    if failures >= trials:
        return 1.0

    def cdf(rate):
        total = 0.0
        for count in range(failures + 1):
            total += math.exp(math.lgamma(trials + 1) - math.lgamma(count + 1) - math.lgamma(trials - count + 1)
                              + count * math.log(rate) + (trials - count) * math.log1p(-rate))
        return total

    low, high = failures / trials, 1.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if cdf(middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


def run_chunk(job):
    seed, index, count, device, bank, float_bank = job
    rng = np.random.default_rng([seed, index])
    levels = rng.integers(0, 3, (count, NUM_QUBITS))
    adc_i, adc_q = synth.shots_batch(rng, device, levels, bank.window_length)
    fixed = fixedpoint.shots_batch(adc_i, adc_q, bank)
    floating = floatpipe.shots_batch(adc_i, adc_q, float_bank)
    clipped = int(np.sum((adc_i <= synth.ADC_MIN) | (adc_i >= synth.ADC_MAX)
                      | (adc_q <= synth.ADC_MIN) | (adc_q >= synth.ADC_MAX)))
    feature_error = np.concatenate([(fixed["feat_i"] - floating["feature"].real),
                                    (fixed["feat_q"] - floating["feature"].imag)])
    return {
        "levels": levels.astype(np.int8),
        "fixed": fixed["states"].astype(np.int8),
        "float": floating["states"].astype(np.int8),
        "margin": fixed["margin"],
        "fixed_level": fixed["levels"].astype(np.int8),
        "float_level": floating["levels"].astype(np.int8),
        "sat": fixed["sat"].sum(axis=0),
        "clipped": clipped,
        "samples": adc_i.size,
        "error_square": np.sum(feature_error.astype(float) ** 2, axis=0),
        "error_max": np.abs(feature_error).max(axis=0),
    }


def confusion(levels, states):
    matrix = np.zeros((3, 3))
    for prepared in range(3):
        chosen = states[levels == prepared]
        for assigned in range(3):
            matrix[prepared, assigned] = np.mean(chosen == assigned)
    return matrix


def log2_percentiles(values):
    return [math.log2(max(float(np.percentile(values, p, method="nearest")), 1.0)) for p in (1, 50, 99)]


def margin_report(prepared, states, float_states, thresholds, margins, fixed_level, float_level):
    """Tables of the confidence margin: levels by qubit, fixed against float, margin percentiles."""
    shots = len(prepared)
    wrong = states != prepared
    print("Margin levels with the trained thresholds: share of shots (misassigned among them)")
    print()
    print("| Qubit | T1 T2 T3 | Level 0 | Level 1 | Level 2 | Level 3 |")
    print("|---|---|---|---|---|---|")
    for qubit in range(NUM_QUBITS):
        cells = []
        for level in range(4):
            chosen = fixed_level[:, qubit] == level
            count = int(chosen.sum())
            rate = f"{np.mean(wrong[chosen, qubit]):.2%}" if count else "-"
            cells.append(f"{count / shots:.2%} ({rate})")
        print(f"| {qubit} | {' '.join(map(str, thresholds[qubit]))} | " + " | ".join(cells) + " |")
    print()
    print("| Qubit | Level differs, fixed against float | Rate | Upper 95% | Of them with the same state |")
    print("|---|---|---|---|---|")
    for qubit in range(NUM_QUBITS):
        differs = fixed_level[:, qubit] != float_level[:, qubit]
        count = int(differs.sum())
        same = int(np.sum(differs & (states[:, qubit] == float_states[:, qubit])))
        print(f"| {qubit} | {count} | {count / shots:.3%} | {binomial_upper(count, shots):.3%} | {same} |")
    print()
    print("Margin m in log2 units: 1st percentile, median, median of the misassigned shots, 99th percentile")
    print()
    print("| Qubit | 1st | Median | Misassigned median | 99th | Misassigned |")
    print("|---|---|---|---|---|---|")
    for qubit in list(range(NUM_QUBITS)) + [None]:
        values = margins.ravel() if qubit is None else margins[:, qubit]
        missed = margins[wrong] if qubit is None else margins[wrong[:, qubit], qubit]
        first, median, last = log2_percentiles(values)
        middle = log2_percentiles(missed)[1] if missed.size else float("nan")
        label = "all" if qubit is None else str(qubit)
        print(f"| {label} | {first:.1f} | {median:.1f} | {middle:.1f} | {last:.1f} | {missed.size} |")


def main():
    parser = argparse.ArgumentParser(description="fixed-point against float assignments and fidelity")
    parser.add_argument("--shots", type=int, default=100000)
    parser.add_argument("--length", type=int, default=64)
    parser.add_argument("--train-shots", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=15)
    parser.add_argument("--poff", choices=("table", "any"), default="table",
                        help="phase offsets on the NCO table grid, or arbitrary 32-bit values")
    args = parser.parse_args()

    started = time.time()
    device = synth.default_device()
    poff = None
    if args.poff == "any":
        poff = [int(v) for v in np.random.default_rng([args.seed, 99]).integers(0, 1 << 32, 8, dtype=np.uint64)]
    bank, float_bank, report = train.train(device, args.length, shots=args.train_shots, seed=args.seed, poff=poff)
    trained = time.time()
    print(f"trained L={args.length} on {args.train_shots} shots in {trained - started:.0f} s")
    print("feature shifts", bank.feature_shift)
    print("poff", [hex(v) for v in bank.poff])

    jobs = []
    for index, start in enumerate(range(0, args.shots, CHUNK)):
        jobs.append((args.seed + 1000, index, min(CHUNK, args.shots - start), device, bank, float_bank))
    with multiprocessing.Pool(args.workers) as pool:
        parts = pool.map(run_chunk, jobs)
    levels = np.concatenate([part["levels"] for part in parts])
    fixed = np.concatenate([part["fixed"] for part in parts])
    floating = np.concatenate([part["float"] for part in parts])
    saturated = sum(part["sat"] for part in parts)
    clipped = sum(part["clipped"] for part in parts)
    samples = sum(part["samples"] for part in parts)
    error_rms = np.sqrt(sum(part["error_square"] for part in parts) / (2 * len(levels)))
    error_max = np.max([part["error_max"] for part in parts], axis=0)
    shots = len(levels)
    print(f"evaluated {shots} shots in {time.time() - trained:.0f} s with {args.workers} workers")
    print(f"ADC samples clipped: {clipped} of {samples * 2}")
    print()
    print("| Qubit | Disagreements | Rate | Upper 95% | Feature error rms (max) | Saturated | "
          "Fidelity fixed | Fidelity float |")
    print("|---|---|---|---|---|---|---|---|")
    worst = 0.0
    worst_rate = 0.0
    for qubit in range(NUM_QUBITS):
        count = int(np.sum(fixed[:, qubit] != floating[:, qubit]))
        upper = binomial_upper(count, shots)
        worst = max(worst, upper)
        worst_rate = max(worst_rate, count / shots)
        fidelity_fixed = np.trace(confusion(levels[:, qubit], fixed[:, qubit])) / 3
        fidelity_float = np.trace(confusion(levels[:, qubit], floating[:, qubit])) / 3
        print(f"| {qubit} | {count} | {count / shots:.5%} | {upper:.4%} | {error_rms[qubit]:.2f} "
              f"({error_max[qubit]:.2f}) | {int(saturated[qubit])} | {fidelity_fixed:.4f} | {fidelity_float:.4f} |")
    print()
    print("Confusion matrices of the fixed-point pipeline, P(assigned | prepared), rows prepared 0 1 2:")
    for qubit in range(NUM_QUBITS):
        matrix = confusion(levels[:, qubit], fixed[:, qubit])
        rows = " / ".join(" ".join(f"{value:.4f}" for value in row) for row in matrix)
        print(f"qubit {qubit}: {rows}")
    print()
    margin_report(levels, fixed, floating, bank.thresholds, *(np.concatenate([part[key] for part in parts])
                                                     for key in ("margin", "fixed_level", "float_level")))
    print()
    print(f"largest rate {worst_rate:.4%}: 0.1% target {'met' if worst_rate <= 0.001 else 'NOT met'}")
    print(f"largest upper 95% bound {worst:.4%}: {'below' if worst <= 0.001 else 'NOT below'} 0.1%")
    print(f"total {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
