# Full-size run 1: first place and route of the whole main path

`make full PNR_FLAGS=--timing-allow-fail` on the tree of commit 9122cd3 (the first commit with the
JTAG bus bridge, so that synthesis keeps the kernel weight memories). The shot and register units
in the tree were an earlier working copy of the ones that landed in 7fe105e, with the same ports
and a slower DSP sequencer. Seeds 1 to 4 ran side by side, one core each, with `--placer static`.
Each took 20 to 29 minutes (seed 2: 334 s of annealing refinement after the static placer and 622 s
of routing). `--timing-allow-fail` was passed so that every seed writes its routed design for this
record. A release run leaves it out.

## Figures

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 125.0 | 81.8 | 83.1 | 83.9 | 87.9 |
| sys_clk | 125.0 | 112.7 | 125.5 | 120.7 | 105.9 |
| ctl_clk | 50.0 | 119.3 | 109.8 | 120.9 | 116.3 |
| sdram_core_clk | 100.0 | 863.6 | 1067.2 | 917.4 | 837.5 |
| jtck | 25.0 | 422.1 | 388.0 | 437.8 | 346.1 |

The ADC edge clock and the RGMII receive clock carry no fabric paths yet, so nextpnr reports no
figure for them. nextpnr-ecp5 0.11.1 has no hold analysis, so no hold slack was measured.

```
Info: 	          TRELLIS_IO:     108/    365    29%
Info: 	              DP16KD:      33/    208    15%
Info: 	          MULT18X18D:     112/    156    71%
Info: 	             IOLOGIC:      21/    224     9%
Info: 	                DCCA:       5/     56     8%
Info: 	          TRELLIS_FF:   27025/  83640    32%
Info: 	        TRELLIS_COMB:   45992/  83640    54%
Info: 	        TRELLIS_RAMW:     453/  10455     4%
```

Out of context at 166 MHz (the ctl unit at 67 MHz would be enough), same commit:

| Unit | Fmax MHz |
|---|---|
| ddc_tone | 176.9 |
| kernel_integrator | 187.0 |
| discriminator | 216.7 |
| dsp_shot_sequencer | 87.4 |
| shot_control | 141.5 |
| register_core | 150.1 |

![placement, seed 2](2026-12-21-full-size-1-seed2.png)

The picture is one pixel block per placed tile, coloured by unit: downconverters light blue,
kernel integrators green, discriminators yellow, capture and clock monitor orange, shot sequencer,
shot control and link dark orange, register core and settings pink, the rest grey. The ADC lanes
enter on the left, the link leaves on the right.

## Long paths and their fixes

Every dsp_clk failure is one path in the DSP shot sequencer, the pairing decision:

```
posedge dsp_clk -> posedge dsp_clk: 12.22 ns (4.11 logic, 55 steps)
  from core.sequencer.pair_age_TRELLIS_FF_Q_3
  to   core.sequencer.pair_load[1]_TRELLIS_FF_Q_20
```

The trigger age compare, the window arithmetic (W, W-24 and the window end) and the spacing test
are all in one cycle. Fix: split the pairing decision over cycles and compute the window
arithmetic in stages. The trigger queue leaves tens of cycles before the NCO load, so the extra
cycles cost no latency. The downconverters, kernels and discriminators do not appear in the
worst paths, and they closed 177 to 217 MHz alone.

The sys_clk failures run from the pending-shot table pointer through the forced-invalid logic of
the stall pulse:

```
posedge sys_clk -> posedge sys_clk: 8.87 ns (2.68 logic, 31 steps)
  from core.control.head_ptr_TRELLIS_FF_Q_3
  to   monitor.stall_..._TRELLIS_FF_Q
```

Fix: register the stall pulse before it reaches the table and mark every pending entry in the
following cycle, and split the table update from the frame build.

The ctl_clk to dsp_clk paths (10.26 ns worst, settings hold register to the DSP copy) are
bundled-data crossings that the four-phase handshake holds stable for at least two dsp_clk
cycles after the request is synchronized. They are not yet checked against that bound by a
script.

## Not checked

Hold slack (no analysis in the tool), the IDDRX2F capture window against the DCO, and the
routed delay of each crossing against its synchronizer bound. The bitstream was packed by
ecppack for every seed but not loaded on hardware.
