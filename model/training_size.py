"""Fidelity of a bank retrained on N recorded shots, against the one trained on the full set.

The recording bank has own-tone kernels, as a lab would start. Training traces are the
fixed-point decimated samples that the trace slots hold, with labels drawn independently per
qubit, and every bank is scored on the same independent test shots through the fixed-point
pipeline.
"""
import argparse
import multiprocessing
import time

import numpy as np

from model import fixedpoint, synth, train
from model.fixedpoint import NUM_QUBITS

CHUNK = 2000
FULL_SET = 20000
# A training size is enough when every qubit's fidelity is within a distance of the full set's
DISTANCES = (0.005, 0.01, 0.015, 0.02)


def recorded_chunk(job):
    """Fixed-point decimated traces (shots, tones, L) and labels of one chunk of shots."""
    seed, index, count, device, bank = job
    rng = np.random.default_rng([seed, index])
    levels = rng.integers(0, 3, (count, NUM_QUBITS))
    adc_i, adc_q = synth.shots_batch(rng, device, levels, bank.window_length)
    result = fixedpoint.shots_batch(adc_i, adc_q, bank)
    return levels, result["d_i"] + 1j * result["d_q"], result["states"]


def fidelity(levels, states):
    return np.array([np.mean([np.mean(states[levels[:, q] == s, q] == s) for s in range(3)])
                     for q in range(NUM_QUBITS)])


def record(pool, seed, shots, device, bank):
    jobs = [(seed, index, min(CHUNK, shots - start), device, bank)
            for index, start in enumerate(range(0, shots, CHUNK))]
    parts = pool.map(recorded_chunk, jobs)
    return (np.concatenate([p[0] for p in parts]), np.concatenate([p[1] for p in parts]),
            np.concatenate([p[2] for p in parts]))


def scored(pool, seed, shots, device, bank):
    jobs = [(seed, index, min(CHUNK, shots - start), device, bank)
            for index, start in enumerate(range(0, shots, CHUNK))]
    parts = pool.map(recorded_chunk, jobs)
    return fidelity(np.concatenate([p[0] for p in parts]), np.concatenate([p[2] for p in parts]))


def main():
    parser = argparse.ArgumentParser(description="fidelity against the number of recorded training shots")
    parser.add_argument("--sizes", type=int, nargs="*", default=[500, 1000, 2000, 3000, 5000, 10000])
    parser.add_argument("--test-shots", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    device = synth.default_device()
    recording, _, _ = train.train(device, 64, shots=FULL_SET, seed=args.seed, own_tone_only=True)
    with multiprocessing.Pool(args.workers) as pool:
        levels, traces, _ = record(pool, args.seed + 100, FULL_SET, device, recording)
        rows = [("own tone (recording bank)", scored(pool, args.seed + 200, args.test_shots, device, recording))]
        for size in sorted(set(args.sizes + [FULL_SET])):
            bank, _, _ = train.retrain(recording, traces[:size], levels[:size])
            rows.append((f"{size} shots", scored(pool, args.seed + 200, args.test_shots, device, bank)))
    full = rows[-1][1]
    print(f"{args.test_shots} test shots, recording bank own tone on {FULL_SET} shots, seed {args.seed}")
    print("| Bank | " + " | ".join(f"Q{q}" for q in range(NUM_QUBITS)) + " | Worst distance to full set |")
    print("|---|" + "---|" * NUM_QUBITS + "---|")
    distances = []
    for name, values in rows:
        distance = float(np.max(full - values))
        print(f"| {name} | " + " | ".join(f"{v:.4f}" for v in values) + f" | {distance:.4f} |")
        if name.endswith(" shots"):
            distances.append((int(name.split()[0]), distance))
    for limit in DISTANCES:
        chosen = min(size for size, distance in distances if distance <= limit)
        print(f"smallest training set within {limit} of the full set on every qubit: {chosen} shots")
    print(f"total {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
