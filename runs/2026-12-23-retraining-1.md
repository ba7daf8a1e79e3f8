# Retraining run 1: own-tone bank, 5,000 traced shots, retrained bank on harness_top

We ran the whole retraining loop against the RTL on the simulation harness, with the host package
(`qrdhost`) doing everything a lab host would do over Ethernet. The recording bank was the model's
own-tone bank of 64-sample kernels (`model.cases.bank_settings(64, own_tone=True)`, window delay 0,
`ANSWER_LATENCY` 316). The package loaded it into bank 1 and swapped it in, and a calibration
block of 40,512 shots in independent uniform levels was played, a shot every 3.104 µs (776
samples, so that each pulse has rung down before the next window). A trace request for 5,000
shots at stride 8 was armed from the live `triggers` counter: the package read 34, added its lead
of 64 and asked for shot 98 on. Every slot was read while the block played, as the done pointer
passed it, and freed. The traces were joined with the prepared levels by shot number
(`qrdhost.calibrate.join_traces`), `model.train.retrain` trained new kernels, shifts,
discriminants and thresholds on them, and the package loaded the result into bank 0 and swapped
to it in a block of 64 shots. A verification block of 3,000 shots followed.

```
refused as it must be: labels of two qubits are correlated (chi-square 10000.0 > 28.5, Cramer's V 1.000); prepare joint states that vary independently
run: 140709 us simulated, 1930 s wall (74 us per wall second in the simulation)
RETRAINING RUN PASS
```

Every feature record and link frame of the 43,608 shots equalled the model for the bank that the
record's flag names (states, margin levels, features, saturation, flags, label, slot), all 5,000
slots equalled the model's decimated samples of the played ADC samples, every traced record was
traced, complete and named the next slot, and no other record was traced. The swap to the
retrained bank took effect on the third shot of its block, and every record after it carries bank
0. The counters read 43,608 triggers and 43,608 valid answers. The stream had no gap or restart,
the register socket got no datagram it had not asked for, and no request timed out or was resent.
The model refused the traces once with qubit 1 labelled like qubit 0 before training on the real
labels.

## Choice of N

The plumbing runs at N = 200 simulated 12.1 ms in 142 to 165 s (75 to 88 µs per wall second), so
N = 5,000 was estimated at about 33 minutes and taken. In the model's training-size study
(20,000 test shots, seed 1) a bank retrained on 5,000 shots lies at most 0.0069 below the bank
trained on the full 20,000 on every qubit (0.0123 for 3,000).

The first run at N = 5,000 (commit d217901) passed with the same figures but took 2,596 s, of which
521 s went to checks after the calibration block. The check recomputed the model's state words of
all 40,512 shots for every record (491 s), and the driver took apart the harness's `FRAMES` answer
line by line with a copy of the rest each time. Both were fixed (0d9c635: the words once per check,
the frames from the harness's own frame file), and the second run, reported here, took 1,930 s of
wall time, 32 s of it spent preparing the shots and the recording bank's results before the start.
A third run, with the host package as merged at commit aeb2670 (it now reads the `COUNTER` entries
itself), passed with the same figures in 2,084 s (140.8 ms simulated, 67 µs per wall second during
the calibration block).

| Phase | Simulated (µs) | Wall (s) | µs per wall second |
|---|---|---|---|
| start, ADC alignment | 77.1 | 0.9 | 86 |
| recording bank load (4,195 writes, 99 reads) | 1,675.1 | 17.5 | 96 |
| stream on, swap to the recording bank (32 shots) | 239.8 | 2.8 | 85 |
| calibration block, 40,512 shots, 5,000 traced and read | 125,879.8 | 1,710.8 | 74 |
| calibration records, traces and checks | 239.2 | 2.9 | 83 |
| training and the correlated-label refusal | 1,092.3 | 11.2 | 97 |
| retrained bank load | 1,676.4 | 16.8 | 100 |
| swap between shots (64 shots) | 274.8 | 3.1 | 89 |
| verification block, 3,000 shots | 9,524.4 | 129.2 | 74 |
| counters and stray datagrams | 9.9 | 0.1 | 84 |
| total | 140,688.8 | 1,895.4 | 74 |

The slot reads kept pace with the trace writes (10.2 MB in the block's 125.9 ms, where a traced
shot every 24.8 µs writes 82.5 MB/s), so the run has no read phase after the block.

## Fidelity

Assignment fidelity per qubit against the prepared levels: the recording bank from the 40,512
calibration records, the retrained bank from the 3,000 verification records, and the model's
training-size figures. The last column is the model's assignment of the same 3,000 verification
shots with the recording bank, for comparison on equal shots. With about 1,000 shots per prepared
level, a verification figure has a standard error of about 0.003.

| Qubit | Recording bank, calibration records | Retrained, verification records | Model, retrained on 5,000 | Model, own tone | Recording bank on the verification shots (model) |
|---|---|---|---|---|---|
| Q0 | 0.9789 | 0.9840 | 0.9805 | 0.9810 | 0.9836 |
| Q1 | 0.9771 | 0.9753 | 0.9745 | 0.9780 | 0.9779 |
| Q2 | 0.9813 | 0.9787 | 0.9766 | 0.9809 | 0.9837 |
| Q3 | 0.9772 | 0.9691 | 0.9736 | 0.9781 | 0.9810 |
| Q4 | 0.9636 | 0.9555 | 0.9576 | 0.9662 | 0.9615 |
| Q5 | 0.9740 | 0.9715 | 0.9680 | 0.9782 | 0.9744 |
| Q6 | 0.9769 | 0.9734 | 0.9718 | 0.9775 | 0.9754 |
| Q7 | 0.9782 | 0.9722 | 0.9756 | 0.9775 | 0.9736 |

As the model predicts for this device, retraining on 5,000 shots does not beat the own-tone bank.
On the same verification shots the retrained bank is 0.0004 above it on Q0 and 0.0014 to 0.0119
below it on the others (Q3 most), where the study puts the 5,000-shot bank 0.0005 to 0.0102 below
the own-tone one. The retrained figures lie within 0.0045 of
the study's 5,000-shot row. The run's point is the exactness of the loop, which held.

## Two faults in the host engine's bulk response

The first plumbing run stopped at the first slot read: the package's bulk reader sent every read
nine times and matched none of the answers. A bulk read skips the sequence check, and that check is
where the host engine sets the response's count and bytes 4 to 7, so a bulk response carried those
of the last register request (`51 52 82 01 15 fc 00 00` for a request with number 0x1234, and a
count of 3 after a three-register read). The interface says that bytes 4 to 7 are those of the
request. The testbench's host and the harness session send bulk reads with number 0 and check
neither field, and the long cases' reader matches by opcode only, so nothing had seen it. The
engine now sets the count and bytes 4 to 7 from the bulk request itself (commits 582e518 and
ede1e32). `make harness-faults` checks both after a three-register read, and on the
harness built before the fix it failed with `bulk response bytes 3 to 7: 0384eb0000, request
01b17e0bad`.

## Harness cases (`make harness-faults`)

One session of 2.56 ms simulated in 33 to 35 s of wall time, on the merged package:

```
figure: load with a DSP reset: bank 1 loaded in 2 attempts, 632 us simulated, first failure: ['827 writes with status [1, 2], first 0x11125d']
figure: load with an ADC clock loss: bank 0 loaded in 2 attempts, 675 us simulated, first failure: ['739 writes with status [1, 2], first 0x101435', 'ADC clock lost during the load']
figure: trace request: TRIGGERS read 51, first shot 115 (lead 64), block shots 48 to 167
figure: late request: first shot 173 with TRIGGERS at 174; 0 records traced, write pointer 6 -> 6, TRACE_STATUS 0x00030001
figure: sockets: 208 records on the stream socket for 208 shots, 0 stray datagrams on the register socket, 0 unmatched responses
HARNESS CASES PASS
```

A `RESET_CONTROL` DSP reset between two bank writes and a 20 µs stop of the DCO (the new
`DCO_STOP` command of the harness) each made the bank writes after them fail, the package loaded
the bank again, and after the swap every record and frame of a 24-shot block equalled the model for
that bank (a 16-sample trained bank, then the own-tone one). One clock loss was counted. A request
armed from the live count traced exactly the six requested shots, in the next slots, with traces
equal to the model's, and a request armed one shot late traced nothing and stayed waiting for the
shot number to come round, which is the interface's outcome. The stream and register sockets are
also checked by the CI session's step 8 of `make harness-test`, whose planted `stream` fault
fails it.

## Checks seen to fail

| Plant | What failed |
|---|---|
| `retrain.py --plant trace` (one bit of the first slot read flipped) | `slot 0 (calibration shot 66): first differing word 100`, 1 of 200 slots |
| `retrain.py --plant model` (verification against the recording bank) | 62 records and frames of the swap block, 300 of 300 of the verification block |
| `faults.py --plant late` (the first request armed a shot behind the count) | `traced records at block shots [], requested [0, 8, 16, 24, 32, 40]` |
| `faults.py --plant noreset` (no DSP reset in the load) | `load with a DSP reset: the load did not fail (1 attempt)` |
| `faults.py` on the harness without the host engine fix | the bulk header check, then the package's own refusal of the response |

The plants ran at N = 200 with 300 verification shots.

## Not checked, or weak

- The shots are 3.104 µs apart, not the 2.5 µs of the requirement, so that every shot is as
  independent as the model's. The stream at 2.176 µs is covered by `long_stream_2p176us`.
- The DSP reset rides in one of the load's own requests, because the register protocol serves one
  host at a time. A reset between two requests leaves no trace in the package's checks, which is
  harmless because `rst_dsp` keeps the bank settings and weights.
- No CI case checks the count and bytes 4 to 7 of a bulk response. The check lives in
  `make harness-faults`, outside CI.
- The verification fidelity rests on 3,000 shots (standard error about 0.003), so it cannot
  resolve the study's differences of 0.001.
- The harness does not run in CI, and nothing here tests lane faults, resets other than the DSP
  reset, or a flash update.
