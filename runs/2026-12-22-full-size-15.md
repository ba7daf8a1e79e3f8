# Full-size run 15: release 1.0 again, seed 2 routes when left to the flow and meets every clock

`make full` from a fresh clone of commit 7feb014 (release 1.0), without `--timing-allow-fail`,
to correct run 14's record. Run 14 stopped seed 2 by hand after 55 minutes of routing, which the
flow does not do: `flow/pnr.sh` stops a seed only after 3 hours. This run leaves every seed to the
flow.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125.0 | 138.7 | 138.7 | 140.4 | 131.5 |
| sys_clk | 125.0 | 130.1 | 135.1 | 122.9 | 133.7 |
| ctl_clk | 50.0 | 60.8 | 60.2 | 66.2 | 61.8 |
| sdram_core_clk | 100.0 | 133.7 | 138.2 | 128.9 | 138.0 |
| rx_clk | 125.0 | 164.7 | 170.7 | 161.1 | 166.5 |
| jtck | 25.0 | 443.5 | 446.0 | 489.5 | 485.4 |

Seeds 1, 3 and 4 give run 14's figures exactly, to the LUT (61,432 LUT4 and 44,385 flip-flops
on seed 1), so the flow is repeatable from a clean clone. Hold shows no violation on any of them.
Seed 3 again misses `sys_clk` on the trigger to swap decision to answer time path of shot control.
The routed clock check fails on every seed as before (README known issue 2).

Seed 2's placement estimated 93.1 MHz for `sys_clk` and 94.9 MHz for `dsp_clk`. Its router took
4,828 s, against 18 to 19 minutes for seeds 1, 3 and 4, and was still clearing overused wires late
in the run:

```
Info:     449000 |   104096     333182 |  504   494 |        40|    1024.47    3524.28|
Info:     450000 |   104544     333734 |  448   552 |        33|     579.41    4103.68|
Info: Router1 time 4828.46s
```

Once routed it meets every clock, with no hold violation, 16 of 16 crossings within bound and 19
of 19 boxes holding their bound cells. So seeds 1, 2 and 4 meet every clock and `flow/collect.py`
ends with "Seeds meeting every clock, hold and check but the routed clock check: 1 2 4 (release
rule met)". Run 14's stop by hand had made seed 2 look failed. Its slow routing points at
congestion in that seed's placement and not at an unroutable design. The overused wires were not
located, because nextpnr's router log gives only their number.

The per-unit routed counts of seed 1 (`flow/unit_sizes.py`) are in the specification, Resources and
timing, as release 1.0's figures.

![placement, seed 2](2026-12-22-full-size-15-seed2.png)

The recovery image met every clock as in run 14 (ctl 79.6, sys 189.2, rx 185.0, jtck 363.5 MHz),
the netlist smoke test passed (`shots_l1_2p5us`, 15 valid shots, 299.3 to 303.3 ns, netlist build
1,102 s) and all 16 units were timed out of context.

The flash file was packed with seed 1's primary and the recovery image, and its layout check
passed.

## Not shown

The bitstreams are not shown on a board. The routed clock check of the phase trainer stays open
until the clock cells' delay is measured on the board.
