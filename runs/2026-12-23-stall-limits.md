# Stall limits for nextpnr

The seeds of run 20 routed in 1,238 to 1,679 s under load, yet in runs 16, 17 and 19 a placer or
router made no more progress and the seed was stopped by hand, or would have run until the flow's
3-hour limit. We took the limits of a watchdog from run 20's four
logs (placed and routed beside run 19 and simulations) and from run 19's record, whose logs were
not kept.

## Progress in run 20

`flow/pnr_watchdog.py`'s parsers were run over `run20/full/seed*/nextpnr.log`. The placer figure
is the longest run of iterations in which the worst group's overlap (the largest of COMB, FF, RAM
and MUL) stayed above its best less 1 point; the router figure is the longest wait, in the router's
own seconds, for fewer arcs left than the last minimum.

| Seed | Placer iterations | Longest without a 1-point lower best | Longest wait for fewer arcs | Where |
|---|---|---|---|---|
| 1 | 571 | 71 | 48.0 s | 76 arcs to 0 at 1,301 s |
| 2 | 574 | 73 | 170.7 s | 925 to 469 arcs at 1,453 to 1,624 s |
| 3 | 575 | 71 | 21.2 s | 19,790 to 19,516 arcs at 1,368 s |
| 4 | 573 | 76 | 16.3 s | 1,082 to 455 arcs at 1,228 s |

The plateau of every seed lies at about iteration 130 to 210, where COMB stays near 90%. At the end
of placement RAM falls from 19.6% to 14.3% in 12 iterations before its strict legalisation. Run 19's
seed 2 instead held RAM at 17.4% from about iteration 900 to 3,321, and its seed 1 stayed at 200
arcs from 2,754 s with no log line for 18 minutes.

## Rules

- Placer: stop when the worst group's best overlap has not fallen by 1 point in 200 iterations
  (2.6 times run 20's 76). Run 19's placer stall would have been stopped at about iteration 1,100.
- Router: stop when the arcs left have not gone below their last minimum for 10 minutes (3.5 times
  run 20's 171 s), on the wall clock or on the router's own total time, whichever is longer.

The watchdog reads nextpnr's standard error, which is unbuffered, so a silent router is seen as
silent. It writes `STALL: ...` to `stall.txt`, stops nextpnr (SIGTERM, then SIGKILL after 30 s),
and `flow/pnr.sh` fails the seed's route check with that line; `flow/collect.py` fails the run.

## Checks

| Input | Result |
|---|---|
| The four logs of run 20, replayed with `cat` through the watchdog | no stall, exit 0 |
| Run 20's recovery image (450 iterations, at most 62 without a 1-point lower best) | no stall, exit 0 |
| Run 20, seed 2, with the limit at 77, 70, 65, 60 and 55 iterations | passes at 77, stops at 70 and below |
| Run 20, seed 2, with the limit at 2.9 and 2.8 minutes | passes at 2.9, stops at 2.8 ("held at 925 arcs or more for 171 s") |
| Live nextpnr, discriminator out of context, default limits | exit 0, no stall (43 s) |
| Same, limit 5 iterations | "placer overlap held at 96.6% COMB ... stopped at iteration 5" |
| Same, limit 0.0001 minutes | "router held at 1600 arcs or more for 1 s" |

The flow tests (`tests/flow/test_pnr_watchdog.py`) run `flow/pnr.sh` with a stand-in nextpnr that
prints a written log: run 20, seed 2's overlaps (every 20 iterations and the last 13) with a
router log that rises once and ends on a 170.7 s batch must not stall; run 19's placer stall and
router stall, after which the stand-in waits, must each be stopped and reported, and a silent
router must be stopped on the clock. With the limits raised in `flow/pnr.sh` to 100,000 iterations
and 1,000 minutes, the three stall cases through `flow/pnr.sh` failed on their 120 s time-out and
the others passed.

## Not done

No full-size run has used the watchdog yet. The annealing refinement after the static placer is
not watched; it prints a line every 5 iterations, and run 20's seeds report an SA placement time
of 1,266 to 1,371 s.
