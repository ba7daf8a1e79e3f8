# Seed 2 congestion

Seed 2 of release 1.0 (commit 7feb014) routed in 4,828 s in full-size run 15 against 18 to 19
minutes for the other seeds, and nextpnr's log gives only the count of overused wires. We routed
seeds 1 and 2 of that netlist again with nextpnr's debug output, which names every wire that the
router rips up, and counted the rip-ups by tile and wire kind as the log streamed (the log itself
would have run to several GB and was not kept):

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/qrd_top.json \
  --lpf constraints/qrd.lpf --placer static --seed N --threads 1 --pre-place flow/floorplan.py \
  --debug --write routed.json --report report.json | (rip-up counter)
```

The debug output changes nothing of the result: seed 1 gave run 14's figures exactly (`sys_clk`
130.12, `dsp_clk` 138.68 MHz) and seed 2 run 15's (135.06 and 138.68 MHz). Both ran beside other
work at a load of 30 to 80, so their times are longer than in runs 14 and 15.

| Seed | Router time | Rip-ups | Tiles with over 100 rip-ups | Rip-ups in X28-44, Y36-50 |
|---|---|---|---|---|
| 1 | 1,722 s | 100,772 | 55 | 14,628 (15%) |
| 2 | 7,486 s | 120,077 | 94 | 20,462 (17%) |

Seed 2 rips up only 19% more wires but takes four times as long, so the time goes into the search
for each arc through crowded tiles rather than into more rounds. Both seeds crowd the same place,
the middle of the die left of centre (X31 to 40, Y38 to 48), and seed 2 more so and over a wider
area, with a second band along the top right (picture: rip-ups per tile, seed 1 left, seed 2
right, red above 160).

![rip-ups per tile](2026-12-23-seed2-congestion-ripups.png)

The wires that seed 2 uses in X33 to 40, Y40 to 48 belong mostly to the host front end's
`ctl_clk` logic: the stream settings that cross to `sys_clk` (1,801 wire segments), the engine's
request source (929), the transmit FIFO's write data (over 1,200), the `ctl_clk` clock, the register
core's bank copy and the receive FIFO's read data. In both seeds 1,222 of the host's 5,029 LUT4
sit in X28 to 44, Y36 to 50, although its box lies at the top of the die (Y2 to 22): the static
placer draws the engine and the transmit FIFO towards the feature records of shot control and the
settings copies of the DSP units, and they meet the DSP rows' own traffic there. The wire kinds
ripped up most are the LUT inputs and the 6- and 2-tile horizontal and vertical wires, in the same
order in both seeds.

## Cures tried

Splitting the feature record off shot control into its own part (`shot_record`, with its own box
between the link and the histograms) changed where the records leave. On the netlist of commit
1471bab (full-size run 16) the four seeds routed in 1,126, 1,173, 2,936 and 1,971 s on a loaded
machine, so seed 2 is now among the fastest and no seed takes more than 2.6 times the fastest.

Holding the host in its box as a nextpnr region (`FLOORPLAN_REGION_UNITS=host`, the others as a
plan only) was tried on seeds 1 and 2 of the same netlist and made things worse: the placed
wirelength rose from 564,000 and 566,000 to 643,000 and 638,000, the placer's estimate fell to 88
and 94 MHz on `dsp_clk`, and after 1,900 s of routing each seed still had about 120,000 arcs
left, when the seeds without the region had finished. Both were stopped there. The option stays in
`flow/floorplan.py`, off by default.

## Not done

The host's pull towards the middle is not removed at its cause: the stream settings and the
feature records still join the host to the middle and right of the die. Run 16's slowest seed (3)
still took 2.6 times as long as its fastest, which the flow's 3-hour limit covers with room.
