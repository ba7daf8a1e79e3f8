# Margin fidelity run

The confidence margin gives each qubit a level from 0 (doubtful) to 3, by counting how many of its
three thresholds the coarse margin u reaches. This run shows, for the model's simulated device,
whether the misassigned shots gather in the low levels, how often the fixed-point level differs
from the floating-point one, and where the margins lie, so that the widths of the specification's
section "Confidence margin" can be checked against them. It is the model fidelity run with the
margin added: the same 100,000 shots (seed 1, 64-sample windows,
kernels over all eight tones trained on 20,000 shots). It was run on the model with the tone
pairs decimated on staggered windows, as the image does, so its assignment tables are those of
the run record "Staggered tone pairs" (at most 2 disagreements in 100,000 per qubit).

```
python3 -m model.fidelity --shots 100000 --seed 1 --workers 3
```

It took 95 s with three workers (46 s of training). The thresholds are the trained ones: for each
qubit T1, T2 and T3 are the 50th, 75th and 90th percentile (nearest rank) of u over the training
shots that the fixed-point discriminant assigns wrongly, with the training features rounded and
clamped to 16 bits.

## Levels

Share of the 100,000 shots at each level, and in brackets the misassigned share among them:

| Qubit | T1 T2 T3 | Level 0 | Level 1 | Level 2 | Level 3 |
|---|---|---|---|---|---|
| 0 | 77 123 157 | 7.70% (12.47%) | 26.01% (1.90%) | 29.46% (0.70%) | 36.83% (0.45%) |
| 1 | 60 105 142 | 9.86% (12.64%) | 26.89% (2.13%) | 30.31% (0.94%) | 32.93% (0.56%) |
| 2 | 45 84 118 | 8.15% (12.27%) | 26.22% (1.97%) | 32.58% (0.82%) | 33.04% (0.55%) |
| 3 | 45 87 120 | 7.78% (15.74%) | 24.40% (2.45%) | 29.64% (1.06%) | 38.18% (0.69%) |
| 4 | 24 59 92 | 6.07% (29.06%) | 16.59% (5.73%) | 26.45% (1.46%) | 50.89% (0.72%) |
| 5 | 35 81 128 | 7.03% (24.58%) | 21.37% (3.81%) | 34.75% (1.24%) | 36.85% (0.80%) |
| 6 | 39 78 125 | 6.01% (18.24%) | 17.68% (3.36%) | 38.28% (1.27%) | 38.02% (0.60%) |
| 7 | 49 86 118 | 7.88% (15.11%) | 22.83% (2.69%) | 30.44% (1.23%) | 38.86% (0.54%) |

The errors do gather at the bottom. Level 0 holds 6 to 10% of the shots and misassigns 12 to 29% of
them, while level 3 misassigns 0.45 to 0.80%. A sequencer that repeats a reset only after a level-0
shot repeats it after 6 to 10% of the shots and catches about half of the errors (qubit 0: 7.70% x
12.47% = 0.96% of its shots, out of 1.83% misassigned). Qubit 4, whose levels 1
and 2 overlap in the simulated device itself (model fidelity run), has the lowest thresholds
and the worst level 0.

## Fixed against floating point

| Qubit | Level differs | Rate | Upper 95% | Of them with the same state |
|---|---|---|---|---|
| 0 | 48 | 0.048% | 0.061% | 48 |
| 1 | 51 | 0.051% | 0.064% | 51 |
| 2 | 37 | 0.037% | 0.049% | 37 |
| 3 | 44 | 0.044% | 0.057% | 44 |
| 4 | 39 | 0.039% | 0.051% | 39 |
| 5 | 31 | 0.031% | 0.042% | 31 |
| 6 | 36 | 0.036% | 0.048% | 36 |
| 7 | 33 | 0.033% | 0.044% | 33 |

The float level uses the same integer thresholds on the float scores (true negation, no units),
and a float feature counts as saturated where the fixed path would clamp it (none did). Every
level difference is on a shot whose state agrees, so none comes from the at most 2 state
disagreements per qubit. Because the thresholds are whole units, floor(m / 2^20) >= T holds
exactly when m >= T x 2^20, and the units add no rounding of their own: the differences come from
the feature and coefficient rounding (about 1 LSB of feature rms) moving m across a threshold,
and from the one's complement. There are 31 to 51 per qubit against at most 2 state
disagreements, because the thresholds sit where shots are dense, not at the tails. The rate is a model figure only and is not
held to the 0.1% bound of the assignments.

## Margins

The margin m in log2 units, over all shots of a qubit and over its misassigned shots:

| Qubit | 1st percentile | Median | Misassigned median | 99th percentile | Misassigned shots |
|---|---|---|---|---|---|
| 0 | 24.7 | 27.1 | 26.2 | 28.0 | 1826 |
| 1 | 23.7 | 26.9 | 25.7 | 27.9 | 2289 |
| 2 | 23.5 | 26.6 | 25.5 | 27.7 | 1967 |
| 3 | 23.2 | 26.7 | 25.4 | 27.8 | 2400 |
| 4 | 22.1 | 26.5 | 24.5 | 27.9 | 3469 |
| 5 | 22.6 | 26.8 | 25.0 | 28.0 | 3267 |
| 6 | 23.3 | 26.8 | 25.5 | 27.8 | 2406 |
| 7 | 23.7 | 26.7 | 25.6 | 27.7 | 2387 |
| all | 23.2 | 26.8 | 25.4 | 27.9 | 20011 |

The percentiles are nearest-rank. The specification had quoted 2^22.7, 2^26.5, 2^28.3 and
about 2^25 from a sample that was never recorded. These figures replace them. The 99th percentile
stays below 2^28, where u saturates at 255, and the trained thresholds lie between 24 and 157
units. A first run before the staggered windows gave the same overall percentiles within 0.1.

## Not checked

The levels of the short top-level cases are computed by the same model, with thresholds chosen from
each case's own margins, and the testbench compares them with the image's frames and records bit
by bit. The fidelity run itself is a model figure only: the image's levels are checked on the cases,
not on these 100,000 shots.
