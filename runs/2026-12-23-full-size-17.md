# Full-size run 17

`make full` from a clean clone of commit 50735ff, the landed code of release 1.1, without
`--timing-allow-fail`. The only change from run 16 is the NCO's table address selection, which
takes select flops of its own beside the tables (design review, finding 166). The pins and the
clock constraints are release 1.0's (`git diff 7feb014 -- constraints/` is empty). The run shared
the machine with the CI check and a planted-fault check, and it had not ended when this record was
written: seed 1 had finished with all its checks, and seeds 2 to 4 were still in their last
routing arcs.

## Seed 1

| Clock | Target | Run 17, seed 1 | Run 16, seed 1 |
|---|---|---|---|
| dsp_clk | 125 | 136.54 | 112.93 |
| sys_clk | 125 | 146.86 | 137.17 |
| ctl_clk | 50 | 64.03 | 62.02 |
| sdram_core_clk | 100 | 130.51 | 123.59 |
| rx_clk | 125 | 176.09 | 169.38 |
| jtck | 25 | 330.80 | 321.54 |

Every clock is met on the committed seed, with 9% to spare on `dsp_clk`. Hold is clean, all 17
crossings are within their bounds and all 20 regions hold their cells. Routing took 1,684 s on the
loaded machine. The worst paths no longer involve the NCO:

```
dsp_clk -> dsp_clk: 7.32 ns (1.08 logic, 15 steps)
  from capture.rst_dsp_TRELLIS_FF_Q
  to   core.dsp_settings.threshold_qubit_q_TRELLIS_FF_Q_6
sys_clk -> sys_clk: 6.81 ns (1.08 logic, 15 steps)
  from core.histograms.command_TRELLIS_FF_Q_51
  to   core.histograms.op_bin_TRELLIS_FF_Q_16
```

The design takes 62,574 LUT4 (74.8%) and 43,554 flip-flops, 125 LUT4 more than run 16 for the
NCO select flops' logic and mapping. The phase trainer's routed check fails as on every seed
(README, known issue 2), so `make full` ends with a failure in any case.

## Seeds 2 to 4

These finished routing just before landing (1,726, 1,468 and 1,832 s); their clocks, hold,
crossings and regions were read from their summaries.

| Seed | dsp_clk | sys_clk | ctl_clk | sdram_core_clk | rx_clk | jtck | Hold, crossings, regions |
|---|---|---|---|---|---|---|---|
| 2 | 126.49 | 137.27 | 65.24 | 124.97 | 170.33 | 312.30 | 0, 17 of 17, 20 of 20 |
| 3 | **111.26** | 129.10 | 63.54 | 118.46 | 172.06 | 298.24 | 0, 17 of 17, 20 of 20 |
| 4 | **121.64** | 134.73 | 61.13 | 128.82 | 174.92 | 329.60 | 0, 17 of 17, 20 of 20 |

Seed 2 meets every clock, so the release rule (the committed seed and one of three others) holds
on seeds 1 and 2. Seed 3 misses `dsp_clk` on the NCO's `load_odd` flop into the phase
accumulator's lower half (8.99 ns, 0.54 ns of logic), the same long net from the load flop as in
run 16 but to its other loads, and seed 4 on the DSP sequencer's pairing counter (8.22 ns, a
carry chain). The downconverter's load flop still sits among its many loads away from the tables,
so the load selection would need its own copies too.

## Not finished when this record was written

The recovery image, the units out of context, the netlist smoke test, the flash file and
`collect.py`'s summary of this run. The design without the margin was stopped by hand in its
routing, as in run 16, so the margin's growth is that of run 16's packed designs.

![placement of seed 1](2026-12-23-full-size-17-seed1.png)
