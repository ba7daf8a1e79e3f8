# Full-size run 23: the findings' mends without the answer time change

`make full` from a clean clone of commit b1e0313, which holds every mend of the findings on
release 1.2 except the answer time and the wider pairing window: the capture's one-cycle frame
error pulse (finding 202), the link that sends a started frame whole through a sys reset (200),
the preamble's receive errors (201), initial values on the asynchronous-reset flops (204), the
snapshot registers (205) and the feature record kept through a sys reset (210). It ran to learn
whether these alone keep the clocks, before the answer time change was laid out in run 24, and
shared the machine with run 24 and a CI check for most of its 67 minutes (load average up to 49).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125 | 133.2 | 125.1 | 127.5 | 129.3 |
| sys_clk | 125 | 127.0 | 122.8 FAIL | 126.2 | 123.7 FAIL |
| ctl_clk | 50 | 71.4 | 72.5 | 70.9 | 73.1 |
| sdram_core_clk | 100 | 128.1 | 118.3 | 128.9 | 126.8 |
| rx_clk | 125 | 169.6 | 175.4 | 173.1 | 174.9 |
| jtck | 25 | 348.4 | 345.1 | 318.1 | 363.4 |

Seeds 1 and 3 meet every clock, so the release rule held, but `sys_clk` missed on seeds 2 and 4.
The worst `sys_clk` paths were shot control's staging drop mark, a 32-to-1 select of `dropped` by
the header's slot (seeds 1 and 2, 1.08 ns logic and the rest route), and the histogram increment
of run 22 (seeds 3 and 4). Neither path was changed by the mends, so the misses are placement
noise on paths that were already close:

```
seed 2  sys_clk -> sys_clk: 8.14 ns (1.08 logic, 15 steps)
    from core.control.header_TRELLIS_FF_Q_11
    to   core.control.header_drop_mark_TRELLIS_FF_Q
seed 4  sys_clk -> sys_clk: 8.09 ns (1.44 logic, 19 steps)
    from core.histograms.g_qubit[0].qubit_histogram.ebr_held_TRELLIS_FF_Q_26
    to   core.histograms.g_qubit[0].qubit_histogram.write_count_TRELLIS_FF_Q_15
```

Hold was clean and 17 of 17 crossings and 20 of 20 regions passed on every seed. The recovery
image met every clock (sys 177.8 MHz), every unit met its target out of context (shot control
175.5 MHz with the record mend), the netlist smoke test passed (291.25 to 295.25 ns to
bit-time 7), the flash file had its layout, and the margin growth was +670 of 720 and +144 of
150 LUT4 (+714 and +139 on the units alone). The routed clock check fails on the phase trainer as
on every run (known issue 2). The RTL of this run was not landed on its own; run 24 lays out the
same code with the answer time change.

![seed 1 placement](2026-12-24-full-size-23-seed1.png)
