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

## Not finished when this record was written

Seeds 2 to 4 (so the release rule's second seed), the recovery image, the units out of context, the
netlist smoke test and the flash file of this run. The design without the margin was stopped by
hand in its routing, as in run 16, so the margin's growth is that of run 16's packed designs. The
release rule is therefore not yet shown to be met on the landed code: it needs one of seeds 2 to 4
of this commit.

![placement of seed 1](2026-12-23-full-size-17-seed1.png)
