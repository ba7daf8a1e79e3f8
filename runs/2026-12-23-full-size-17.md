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

## Not finished when this record was first written

The recovery image, the units out of context, the netlist smoke test, the flash file and
`collect.py`'s summary of this run. The design without the margin was stopped by hand in its
routing, as in run 16, so the margin's growth is that of run 16's packed designs.

## Finished after landing

The run went on to its end; these figures were read from its folder afterwards.

- Recovery image: ctl 76.04, jtck 326.16, rx 188.01, sys 195.24 MHz, no hold violation, no
  clock failing (the recovery design has no margin and is the same as in run 16).
- Units out of context, every one above its target: downconverter 190.8, discriminator 201.5,
  DSP sequencer 203.7, kernel integrator 176.9, shot control 177.0, shot record 185.8,
  histograms 173.1 MHz against 166; the trace unit's `sdram_core_clk` 143.2 against 133; the
  `ctl_clk` units 86.6 to 285.7 against 67.
- Netlist smoke (`shots_l1_2p5us` on the synthesized netlist, build 2,649 s): passed, 15 valid
  shots, 291.25 to 295.25 ns to bit-time 7.
- Flash file from seed 1 and the recovery image: layout as specified.
- `collect.py`: release rule met on seeds 1 and 2; `make full` exits with a failure for the
  routed clock check of the phase trainer (known issue 2) and for the growth, which the flow could
  not count without the routed design without the margin.
- Growth, counted afterwards on the packed netlists of this run's two syntheses (`flow/margin_growth.py`
  with the packed design standing for the routed one, whose counts agree with seed 1's routed
  counts in every unit): discriminators with histograms +683 and rest +59, charged 742 LUT4
  against 720, **missed**; shot control with the link +132 of 150 (design review, finding 169).

![placement of seed 1](2026-12-23-full-size-17-seed1.png)
