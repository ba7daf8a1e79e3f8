# Shot control split and margin levels

Out-of-context runs of shot control, its new record part and the link at 166 MHz
(`flow/ooc.sh <unit> 166 DIR`), before and after three changes to the unit: the margin levels
from the DSP side into the pending table and the link's M fields, the feature record split off
into `shot_record` for placement, and an insertion stage behind the accepted trigger. The
margin's own growth is the unit against the same tree synthesized with `QRD_NO_MARGIN` (the same
commands with `-D QRD_NO_MARGIN` added to the `read_slang` line of `flow/synth.sh`). Nothing here
was placed on the full device.

## Cause

Every late `sys_clk` path since full-size run 8 lay in shot control, and the last one, seed 3 of
runs 14 and 15, went from the trigger synchronizer through the trigger's acceptance and the swap
decision to the answer time that the trigger writes into the pending table:

```
seed 3, sys_clk: 8.14 ns
  core.control.trigger_sync (X97/Y73) -> trigger_accept (X79/Y73) -> swap_apply (X55/Y50)
  -> answer_time (X110/Y48) -> entry_answer LUT RAM write data (X111/Y45)   1.12 ns logic, 7.02 routing
```

The margin adds a 16-bit field to every pending entry and two cycles of work after the states,
and the allowance for shot control with the link is 150 LUT4.

## Fix

The bank and answer time of a new entry are now selected by the registered swap terms, and the
accepted trigger is written into the table a cycle later from an insertion stage, so the trigger
edge drives only that stage's enables and the state beside it. Answers are exact from
`ANSWER_LATENCY` = 5 (was 4). The feature store, its two EBRs and the record assembly moved into
`shot_record` (`core.control.record`), fed only from flops, with a box of its own in
`flow/floorplan.py`. Matching, the store decision and the head registers were not split, so the
result's path gains no cycle. The record leaves a cycle later (8 cycles after the frame request).

The first version of the margin logic grew the unit by 272 TRELLIS_COMB against the same tree
without it (2,888 against 2,616) and fell to 167.6 MHz on the shot compare into the head
registers:

```
  clk   167.62 MHz  target  166.00  met
  from stored_shot_TRELLIS_FF_Q_2
  to   head_ok_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_..._TRELLIS_FF_Q      1.48 ns logic, 4.49 ns routing
```

It kept a flag per entry, compared the bundle with both the result being stored and the one
stored before, and bypassed a same-cycle store into the head registers. The version kept compares
the bundle once with the result placed last, writes a store a cycle after its decision from
registers, clears an entry's levels through the table's own write port at the result's store,
and lets the frame read the entry at the issue. The link merges the levels into its shift
register instead of keeping a copy.

## Figures

| Unit | TRELLIS_COMB | TRELLIS_FF | RAMW | EBR | Fmax MHz | Worst path |
|---|---|---|---|---|---|---|
| `shot_control` before (3f8d234) | 2,617 | 2,727 | 36 | 2 | 185.2 | feature EBR to its output register |
| `shot_control` now, `QRD_NO_MARGIN` | 2,614 | 2,791 | 36 | 2 | 185.8 | the same |
| `shot_control` now | 2,736 | 2,914 | 44 | 2 | 184.2 | the same |
| `shot_record` now (inside the line above) | 284 | 1,133 | 0 | 2 | 185.8 | the same |
| `sequencer_link` before | 38 | 25 | 0 | 0 | 495.8 | `frame_valid` to `link_d0` |
| `sequencer_link` now | 52 | 25 | 0 | 0 | 375.4 | between its frame counter flops |

The margin adds 122 TRELLIS_COMB to shot control and 14 to the link, 136 out of context against
the allowance of 150. The split and the insertion stage together change the unit by -3
TRELLIS_COMB and +64 flip-flops. Every unit meets the 166 MHz target, the third above `sys_clk`.
The link alone cannot be synthesized without the margin, because its levels are a port, so its
growth is taken against the release link. In the whole design with `QRD_NO_MARGIN` the levels are
constant 0 and Yosys removes its margin logic.

The floorplan script was run on the whole design's synthesis (seed 1, stopped after the pre-place
step): the new box holds 1,385 cells at 4.9% LUT fill, and shot control's box 4,392.

```
floorplan: shot_control  X100-124 Y60-93    4544 cells (152 by carry chain, 0 on fixed sites)  LUT fill  41.0%
floorplan: shot_record   X76-99 Y62-93    1385 cells (0 by carry chain, 0 on fixed sites)  LUT fill   4.9%
```

## Checks

`unit/shot_control` now holds the link and checks every frame bit against the interface
specification, the levels around their deadline, record word 2 and two bank swaps. Each of its new
checks was seen to fail on a planted fault in a copy of the tree (listed in the commit messages).
While writing it we found that a trigger in the first three cycles after a swap request took the
swap with the previous target's answer time or fit test (design review), which is fixed. `make
model` passed (both models and their planted faults). No rule that the shot model checks has
changed: the head and matching timing are as before, and the insertion stage moves within one of
the model's 4-cycle slots. The planted-fault rows 11, 14 and 39 in shot control are still caught,
and row 12 still escapes as listed.

The short shot, back-to-back, clock-loss, dropout, swap and trace cases ran on commit 33aaf2a
(`python3 sim/run_tests.py --jobs 3 --only shots back_to_back clock_loss dropout swap trace
unit_shot_control`): 208 passed, 0 failed, and the four listed known failures among them failed as
listed. The latency over their valid shots is 296.0 to 304.0 ns at the link pins in simulation, as
before the changes, since the states' path has not changed. The levels in these cases are all 0,
because the DSP sequencer does not send them yet.

The other short cases ran on commit 4c64fae (the same RTL) with `--no-units --only` and their
names: 84 passed, and the nine listed known failures among them failed as listed. One checker test
failed as inconclusive, `check/answer_latency`, because in that selection the only case with two
banks is `ctl_reset_after_bank_write`, a listed failure that already prints the message the
checker waits for. In the run above it passed on `swap_window_lengths`. The four-state run
(`flow/four_state.sh build/four_state`, 100 µs in Icarus, commit ccba5cb) printed `X-CHECK PASS`.

## Not shown

No full-size run has placed or routed this tree, so the split's effect on the late `sys_clk` paths
and on seed 2's routing time, and the margin's routed growth in the whole design, are not
measured. In the whole design of this tree the DSP sequencer still ties the levels bundle to 0,
so Yosys removes shot control's margin logic: synthesized with and without `QRD_NO_MARGIN`
(`flow/synth.sh qrd_top`, commit f82ac4e) it has 44,534 flip-flops and 255 TRELLIS_DPR16X4 both
times, and 36,372 against 36,438 LUT4. The margin's growth in the whole design can only be
measured once the bundle is driven. That synthesis packs (`flow/pack.sh`): 61,578 TRELLIS_COMB,
44,449 flip-flops, 147 EBRs and 112 multipliers. The floorplan check used a synthesis of the
first version of the margin logic.
