# Two Ethernet case failures traced to the testbench's op timing

Cases `trace_sys_reset_pending` (failing since the margin merge) and `ctl_reset_after_bank_write`
(failing over Ethernet since release 1.0) were listed as known failures without a cause. We ran both
over Ethernet with the bus accesses, the receive FIFO commits, the host engine's states and the
swap's steps in the log (`+eth_trace +engine_trace`) and found that neither is a design fault. In
both the testbench placed an op somewhere other than where the case meant it to land. The RTL is
unchanged, and both cases now pass over Ethernet.

```
python3 sim/run_tests.py --no-units --no-checks --only trace_sys_reset_pending ctl_reset_after_bank_write --plusarg eth_trace --plusarg engine_trace
```

## trace_sys_reset_pending

The read timed behind the sys reset landed 108.3 ns before the reset ended, so it was refused:

```
[604827000 ps] TB: bus access 000004 lands
[606107000 ps] TB: bus access 000010 lands
[606167000 ps] TB: bus access 000010 ready, error 1
[606215250 ps] TB: rst_sys released at stream sample 7973
TB: RESET_CONTROL landed 80.0 ns from its prediction, the sys reset ended 69.42 ctl cycles after it, the read landed -108.3 ns after the end
```

The receive FIFO passes its committed pointer to `ctl_clk` over a four-phase handshake that starts
again as soon as it ends. With `rx_clk` at 125 MHz and `ctl_clk` at 50 MHz it completes every 160 ns
(8 ctl cycles), at a phase that stays fixed from start-up. In the case's run every one of its 341
frames was seen on the `ctl_clk` side at the same point of that 160 ns cycle, 66 to 210 ns after its
commit, and each of the 53 single-operation requests landed at the register core 580 ns after that,
so on one 160 ns grid. The testbench calibrated the request latency per frame phase taken modulo 80
ns, which puts two frame positions 80 ns apart under one phase. The RESET_CONTROL frame started 24
ns into its 80 ns phase, where the calibration had only seen frames committed 90 ns into the 160 ns
cycle (130 ns to the pointer). This one was committed 10 ns into it and waited 210 ns, so it landed
80 ns after its prediction. The read's own phase had been calibrated at its longer value, so it
landed 80 ns early, and the two together put it 108.3 ns before the end instead of after it. Record
traffic plays no part: the feature packets use the transmit side only, and no other frame was in the
receive FIFO. The margin merge added set-up writes, which moved every later frame against the 160 ns
cycle, and that is why release 1.0 passed. We did not rerun release 1.0 to show this.

The testbench now keeps the latency per phase modulo 160 ns, and it times the read from the write's
landing as seen at the register core instead of from a prediction. The read's request latency (1.3
to 1.4 us) is shorter than the reset, so there is time. The calibration still stops after ten 80 ns
phases, as before, so every case's stream starts where it did.

## ctl_reset_after_bank_write

The SWAP op (sample 17391) reached the register core at sample 18066, 175 samples after the trigger
of shot 2 at 17891. Shot 2 therefore ran on bank 1 (trigger to frame 775 ns, bank flag 1, bank 1's
levels), and shots 3 to 5 ran on bank 0. That is the specified rule. A swap is applied at the first
trigger after its request whose answer time clears the last pending answer by 4 cycles, and bank 0
is the slower bank, so the rule put no further wait on it. The op was late because of the op runner.
After the ctl reset it waited for the held read's response (request 50, answered at 271.50 us) and
then sent the ID read and waited for that too (request 51, 271.51 to 274.06 us). So the SWAP, due to
go out at sample 17062 (its sample less the 329-sample lead), went out at 17738.

```
[274077000 ps] TB: ops 306 to 306 (samples 17391 to 17391) sent at sample 17738
[275387000 ps] TB: bus access 000003 lands
[275413000 ps] TB: levels 0x5704 of shot 2 sent at stream sample 18072
```

The held op's response and the ID read are now checked in a separate process, and the op runner goes
on as soon as the reset ends. The end of the stimulus waits for that process. The SWAP then goes out
at sample 17062 and lands at 17386. It is forwarded 4 ctl cycles later, reaches shot control at
17413 and is applied at the trigger of shot 2, and all four bank 0 shots answer 931 to 935 ns after
their triggers:

```
[272667000 ps] TB: bus access 000003 lands
[272747000 ps] TB: swap to bank 0 forwarded at stream sample 17406
[272775250 ps] TB: swap request at shot control, stream sample 17413
[274719250 ps] TB: swap applied at stream sample 17899
```

## Before and after

| Case | Before | After |
|---|---|---|
| `trace_sys_reset_pending` | read 108.3 ns before the sys reset ends, refused | read 51.7 ns after the end, case passes |
| `ctl_reset_after_bank_write` | SWAP lands at sample 18066, shot 2 on bank 1 | SWAP lands at 17386, all four shots on bank 0, case passes |
| 12 cases needing the first cycle after a dsp, sys or tx reset | read lands 4 cycles before to 3.5 cycles after the end (listed figures) | read lands 2.3 (dsp) or 2.6 (sys, tx) cycles after the end on every run, still listed |
| `ctl_reset_bank_write` | held write lands 34 to 39 cycles after the reset (listed figures) | 33 to 37 cycles, still listed |

With the calibration error gone, the remaining reset cases fail for a single reason. A
single-operation request can land only on the 160 ns grid, the timed read lands 72 cycles after
RESET_CONTROL, and the first cycle after the reset is cycle 70 (dsp reset ending 69.70 cycles after
the write, sys and tx resets 69.42 cycles after it).

Every short case (94) was run over Ethernet on the final testbench: 80 pass, and the 14 that fail
are exactly those left in the known failures. The 16 bus port runs pass as well (that build does not
include the Ethernet code that changed), and so do the 162 variants. The 28 checker tests of the top
level each still catch their planted fault. The unit testbenches, which the change does not touch,
were not rerun. A copy of the testbench that stopped waiting for the RESET_CONTROL write after 2 ns
failed `reset_sys` with "RESET_CONTROL write for sys did not land within 10 us", which shows that
the new wait fails when no landing is seen.
