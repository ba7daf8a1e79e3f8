# Margin fidelity run

The confidence margin gives each qubit a level from 0 (doubtful) to 3, by counting how many of its
three thresholds the coarse margin u reaches. This run shows, for the model's simulated device,
whether the misassigned shots gather in the low levels, how often the fixed-point level differs
from the floating-point one, and where the margins lie, so that the widths of the specification's
section "Confidence margin" can be checked against them. It is the model fidelity run with the
margin added: the same 100,000 shots (seed 1, 64-sample windows,
kernels over all eight tones trained on 20,000 shots), and its assignment tables came out
unchanged.

```
python3 -m model.fidelity --shots 100000 --seed 1 --workers 3
```

It took 216 s with three workers (69 s of training). The thresholds are the trained ones: for each
qubit T1, T2 and T3 are the 50th, 75th and 90th percentile (nearest rank) of u over the training
shots that the fixed-point discriminant assigns wrongly, with the training features rounded and
clamped to 16 bits.

## Levels

Share of the 100,000 shots at each level, and in brackets the misassigned share among them:

| Qubit | T1 T2 T3 | Level 0 | Level 1 | Level 2 | Level 3 |
|---|---|---|---|---|---|
| 0 | 54 89 118 | 8.41% (11.80%) | 20.91% (2.20%) | 26.77% (1.12%) | 43.90% (0.57%) |
| 1 | 41 75 115 | 8.18% (15.45%) | 20.89% (2.84%) | 38.13% (1.15%) | 32.80% (0.55%) |
| 2 | 47 86 130 | 6.39% (13.61%) | 23.20% (2.05%) | 41.77% (0.75%) | 28.64% (0.51%) |
| 3 | 40 85 134 | 6.18% (19.88%) | 19.87% (3.35%) | 37.78% (1.27%) | 36.17% (0.56%) |
| 4 | 20 45 89 | 6.34% (31.96%) | 11.07% (8.76%) | 31.44% (1.93%) | 51.15% (0.82%) |
| 5 | 54 89 131 | 8.06% (14.78%) | 18.93% (2.48%) | 35.71% (1.05%) | 37.30% (0.71%) |
| 6 | 62 106 153 | 8.23% (13.40%) | 21.12% (2.47%) | 35.65% (1.03%) | 35.00% (0.54%) |
| 7 | 39 69 99 | 6.82% (16.27%) | 20.01% (3.11%) | 32.46% (1.22%) | 40.71% (0.59%) |

The errors do gather at the bottom. Level 0 holds 6 to 8% of the shots and misassigns 12 to 32% of
them, while level 3 misassigns 0.5 to 0.8%. A sequencer that repeats a reset only after a level-0
shot repeats it after 6 to 8% of the shots and catches about half of the errors (qubit 0: 8.41% x
11.80% = 0.99% of its shots, out of 2.00% misassigned). Qubit 4, whose levels 1
and 2 overlap in the simulated device itself (model fidelity run), has the lowest thresholds
and the worst level 0.

## Fixed against floating point

| Qubit | Level differs | Rate | Upper 95% | Of them with the same state |
|---|---|---|---|---|
| 0 | 41 | 0.041% | 0.053% | 41 |
| 1 | 37 | 0.037% | 0.049% | 37 |
| 2 | 46 | 0.046% | 0.059% | 46 |
| 3 | 52 | 0.052% | 0.066% | 52 |
| 4 | 27 | 0.027% | 0.037% | 27 |
| 5 | 45 | 0.045% | 0.058% | 45 |
| 6 | 36 | 0.036% | 0.048% | 36 |
| 7 | 45 | 0.045% | 0.058% | 45 |

The float level uses the same integer thresholds on the float scores (true negation, no units),
and a float feature counts as saturated where the fixed path would clamp it (none did). Every
level difference is on a shot whose state agrees, so none comes from the at most 2 state
disagreements per qubit. Because the thresholds are whole units, floor(m / 2^20) >= T holds
exactly when m >= T x 2^20, and the units add no rounding of their own: the differences come from
the feature and coefficient rounding (about 1 LSB of feature rms) moving m across a threshold,
and from the one's complement. There are 27 to 52 per qubit against at most 2 state
disagreements, because the thresholds sit where shots are dense, not at the tails. The rate is a model figure only and is not
held to the 0.1% bound of the assignments.

## Margins

The margin m in log2 units, over all shots of a qubit and over its misassigned shots:

| Qubit | 1st percentile | Median | Misassigned median | 99th percentile | Misassigned shots |
|---|---|---|---|---|---|
| 0 | 23.9 | 26.8 | 25.8 | 27.8 | 2003 |
| 1 | 23.0 | 26.6 | 25.3 | 27.6 | 2476 |
| 2 | 24.0 | 26.7 | 25.6 | 27.7 | 1805 |
| 3 | 23.1 | 26.9 | 25.4 | 27.9 | 2579 |
| 4 | 21.7 | 26.5 | 24.3 | 27.9 | 4024 |
| 5 | 23.6 | 26.8 | 25.7 | 28.0 | 2302 |
| 6 | 23.9 | 27.1 | 25.9 | 28.0 | 2182 |
| 7 | 23.5 | 26.5 | 25.4 | 27.5 | 2370 |
| all | 23.2 | 26.7 | 25.4 | 27.9 | 19741 |

The percentiles are nearest-rank. The specification had quoted 2^22.7, 2^26.5, 2^28.3 and
about 2^25 from a sample that was never recorded. These figures replace them. The 99th percentile
stays below 2^28, where u saturates at 255, and the trained thresholds lie between 20 and 153
units.

## Not checked

The levels of the short top-level cases are computed by the same model, with thresholds chosen from
each case's own margins. No RTL computes a level yet, so nothing here compares the model with the
image.
