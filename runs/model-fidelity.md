# Model fidelity run

The requirement is that the fixed-point pipeline assigns a different level than the floating-point
pipeline on at most 0.1% of shots. We compare both on the same simulated ADC samples: the fixed
path is the bit-exact integer model of the RTL, and the float path uses the exact 32-bit NCO phase,
no rounding and the kernels and discriminants from the same training before quantization. Each shot
reads all eight qubits with independent, uniformly drawn levels, 64-sample windows (2.048 us) and
kernels over all eight tone streams, trained on 20,000 separate shots.

```
python3 -m model.fidelity --shots 100000 --seed 1
```

It took 74 to 85 s on 15 cores (about 48 s of training, the rest for the shots) and closes with:

```
largest rate 0.0020%: 0.1% target met
largest upper 95% bound 0.0063%: below 0.1%
```

## Result

| Qubit | Disagreements | Rate | Upper 95% | Feature error rms (max), LSB | Fidelity fixed | Fidelity float |
|---|---|---|---|---|---|---|
| 0 | 0 | 0.000% | 0.0030% | 0.90 (4.19) | 0.9800 | 0.9800 |
| 1 | 2 | 0.002% | 0.0063% | 0.94 (4.43) | 0.9752 | 0.9753 |
| 2 | 2 | 0.002% | 0.0063% | 0.87 (3.78) | 0.9820 | 0.9820 |
| 3 | 2 | 0.002% | 0.0063% | 1.02 (4.55) | 0.9742 | 0.9742 |
| 4 | 1 | 0.001% | 0.0047% | 1.12 (5.05) | 0.9598 | 0.9598 |
| 5 | 1 | 0.001% | 0.0047% | 1.02 (4.73) | 0.9770 | 0.9770 |
| 6 | 1 | 0.001% | 0.0047% | 1.10 (5.92) | 0.9782 | 0.9782 |
| 7 | 1 | 0.001% | 0.0047% | 0.86 (4.01) | 0.9763 | 0.9763 |

The upper bound is the one-sided 95% Clopper-Pearson bound. Fidelity is the mean of the diagonal of
the confusion matrix. No feature saturated and 7 of 107.2 million ADC values clipped. The target is
met on every qubit with a margin of about 15 on the upper bound. A run of 1,000,000 shots with seed
2 (`--shots 1000000 --seed 2`, 462 s on a shared machine) gives 5 to 37 disagreements per qubit,
at most 0.0037% (qubit 4, upper bound 0.0049%).

The confusion matrices, P(assigned | prepared), rows prepared 0, 1, 2:

```
qubit 0: 0.9992 0.0008 0.0000 / 0.0243 0.9733 0.0025 / 0.0004 0.0323 0.9674
qubit 4: 0.9986 0.0014 0.0000 / 0.0229 0.9228 0.0543 / 0.0005 0.0416 0.9579
qubit 7: 0.9998 0.0002 0.0000 / 0.0226 0.9736 0.0038 / 0.0006 0.0439 0.9555
```

Decay during the window causes most of the level-1 and level-2 errors. With T1 switched off
(20,000 shots, same kernels) qubit 0 assigns 0.9961 of level 1 and 0.9991 of level 2 correctly,
against 0.9751 and 0.9681 with decay. Qubit 4 is the exception: it still sends 6.2% of level-1
shots to level 2 without decay, so its levels 1 and 2 overlap in the simulated device itself. We
did not trace which of its parameters causes that.

## Phase offsets and the NCO table

The phase offset is the one setting that moves the result. The table address keeps only
POFF[31:22], so an arbitrary POFF rotates each tone by up to 0.35 degrees against the exact NCO, the
same rotation in every shot. At a feature magnitude of about 10,000 LSB that is a shift of tens of
LSB, and it lands on the shots near a decision line. The tone words on the 31.25 MHz grid are
multiples of 2^28 and never truncate. Since the kernel absorbs any constant phase, training
draws POFF on the 1024-entry grid. The formats are unchanged.

| POFF | Worst qubit rate | Worst upper 95% | Feature error rms, LSB |
|---|---|---|---|
| arbitrary 32-bit (`--poff any`) | 0.080% (qubit 4) | 0.096% | 3.1 to 40.0 |
| on the table grid (default) | 0.002% | 0.0063% | 0.86 to 1.12 |

With an arbitrary POFF the target is still met, but only just. A host that computes POFF from a
measured phase must round it to the grid (or train on traces taken by the hardware, which carry the
same truncation).

## Short windows

Windows of 16 samples (`--length 16`) give 6 to 10 disagreements per 100,000 shots (at most 0.010%,
upper bound 0.017%) at fidelities of 0.86 to 0.93. The decimator's rounding leaves about 1.5 LSB rms
on each feature, and with the levels overlapping more, more shots sit near a line. The 8-sample
windows of the CI test run at about 0.04% over all qubits.

## Not modelled or not checked

Amplifier gain drift, ADC offset and IQ imbalance, tones off the 31.25 MHz grid, pulse shaping,
measurement-induced transitions other than T1 decay, thermal population and preparation errors are
not in the simulation, so the fidelity figures are those of this idealized device. The comparison
covers the datapath only. Timing, clock loss and bank swaps are covered by the testbench cases, not
by this run.
