#!/usr/bin/env python3
"""Retraining on harness_top through the host package: traces of an own-tone bank, retraining, swap and verification."""
import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import board_shots as shots  # noqa: E402
from board_shots import RunError, np  # noqa: E402
from control import Harness, HarnessError  # noqa: E402
from model import cases, synth, train  # noqa: E402
from qrdhost import calibrate, stream  # noqa: E402
from qrdhost.transport import QrdError  # noqa: E402

LABEL = 0x5EED
STRIDE = 8
BLOCK_SHOTS = 1000
WARM_UP_SHOTS = 32
SWAP_SHOTS = 64
# The warm-up block's first trigger comes 100 us after it starts, so that the swap to the
# recording bank is applied before any shot (bank 0 holds no settings after reset)
WARM_UP_FIRST = 25000
SLOTS_PER_READ = 64

# Fidelity per qubit of a bank retrained on N shots (model/training_size.py, 20,000 test shots, seed 1)
MODEL_FIDELITY = {
    "own tone": [0.9810, 0.9780, 0.9809, 0.9781, 0.9662, 0.9782, 0.9775, 0.9775],
    2000: [0.9769, 0.9608, 0.9699, 0.9557, 0.9429, 0.9582, 0.9620, 0.9673],
    3000: [0.9789, 0.9696, 0.9745, 0.9665, 0.9523, 0.9654, 0.9683, 0.9721],
    5000: [0.9805, 0.9745, 0.9766, 0.9736, 0.9576, 0.9680, 0.9718, 0.9756],
    10000: [0.9816, 0.9775, 0.9782, 0.9763, 0.9624, 0.9704, 0.9750, 0.9765],
    20000: [0.9816, 0.9781, 0.9789, 0.9765, 0.9646, 0.9709, 0.9754, 0.9771],
}


def split(count, size=BLOCK_SHOTS):
    return [min(size, count - first) for first in range(0, count, size)]


class Run:
    def __init__(self, harness, args):
        self.harness = harness
        self.args = args
        self.failures = []
        self.figures = {}
        self.phases = shots.Phases(harness)
        self.prepared = []          # levels of every trigger, in trigger order

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}", flush=True)
        return condition

    def gather(self, count, timeout=600.0):
        """The next count records of the stream, in arrival order."""
        receiver = self.board.receiver
        deadline = time.monotonic() + timeout
        while sum(len(chunk) for chunk in receiver.chunks) < count and time.monotonic() < deadline:
            receiver.collect(timeout=0.2)
        records = receiver.take()
        if len(records) < count:
            raise RunError(f"{len(records)} feature records for {count} shots")
        if len(records) > count:
            raise RunError(f"{len(records)} feature records for {count} shots: more than the shots played")
        return records

    def play(self, blocks, name):
        first = len(self.prepared)
        for block in blocks:
            self.prepared += [tuple(int(v) for v in row) for row in block.levels]
        player = shots.Player(self.harness, blocks, name)
        player.start()
        return player, first

    def check_records(self, what, records, first, model, bank_flags, traced=None, label=0):
        numbers = (first + np.arange(len(records))) & 0xFFFF
        order = np.nonzero(records["shot"].astype(np.int64) != numbers)[0]
        self.check(order.size == 0, f"{what}: record {order[:1]} out of trigger order")
        wrong = shots.record_mismatches(records, model, bank_flags, traced, label)
        self.check(not wrong, f"{what}: {len(wrong)} records differ from the model, first {wrong[:2]}")
        frames = shots.link_frames(self.harness, first, len(records))
        self.check(len(frames) == len(records), f"{what}: {len(frames)} link frames for {len(records)} shots")
        wrong = shots.frame_mismatches(frames, model, first)
        self.check(not wrong, f"{what}: {len(wrong)} link frames differ from the model, first {wrong[:2]}")
        return len(records)

    def run(self):
        args = self.args
        harness = self.harness
        rng = np.random.default_rng(args.seed)
        device = synth.default_device()
        recording = cases.bank_settings(64, own_tone=True)
        calibration_shots = STRIDE * args.shots + 512

        # Shots and the recording bank's results, before the simulation starts
        wall = time.monotonic()
        warm_up = [shots.make_block(rng, device, recording, shots.balanced_levels(rng, WARM_UP_SHOTS),
                                    first=WARM_UP_FIRST)]
        calibration = [shots.make_block(rng, device, recording, shots.balanced_levels(rng, count))
                       for count in split(calibration_shots)]
        swap_block = [shots.make_block(rng, device, recording, shots.balanced_levels(rng, SWAP_SHOTS))]
        verification = [shots.make_block(rng, device, recording, shots.balanced_levels(rng, count))
                        for count in split(args.verify)]
        warm_up_model = shots.expected(warm_up[0], recording)
        calibration_model = [shots.expected(block, recording) for block in calibration]
        self.figures["preparation_s"] = time.monotonic() - wall
        print(f"{len(calibration)} calibration blocks of {calibration_shots} shots and {args.verify} verification "
              f"shots prepared in {self.figures['preparation_s']:.0f} s", flush=True)

        harness.start()
        self.phases.start("start, ADC alignment")
        self.board = shots.open_board()
        board = self.board
        shots.wait_aligned(board)
        board.write("PATTERN_INTERVAL", 0)

        self.phases.start("recording bank load (own tone, 64 samples)")
        report = board.load_bank(recording)
        self.figures["recording_load"] = {"bank": report.bank, "attempts": report.attempts, "writes": report.writes,
                                          "reads": report.reads}
        self.check(report.attempts == 1, f"recording bank took {report.attempts} loads: {report.failures}")

        self.phases.start("stream on, swap to the recording bank")
        board.start_stream()
        player, first = self.play(warm_up, "warmup")
        swap = board.swap()
        player.join()
        player.check()
        harness.idle(20000)
        records = self.gather(WARM_UP_SHOTS)
        recording_index = report.bank
        self.check(swap.bank == recording_index and swap.first_shot == first,
                   f"swap to bank {swap.bank} first seen on shot {swap.first_shot}, expected {recording_index} "
                   f"from shot {first}")
        self.check_records("warm-up", records, first, warm_up_model, [recording_index] * len(records))

        self.phases.start(f"calibration block ({calibration_shots} shots, {args.shots} traced) with slot reads")
        player, calibration_first = self.play(calibration, "calibration")
        request = board.arm_traces(args.shots, STRIDE, LABEL)
        self.figures["trace_request"] = {"first": request.first, "triggers_read": request.triggers,
                                         "lead": (request.first - request.triggers) & 0xFFFF,
                                         "write_pointer": request.write_pointer}
        offset = (request.first - calibration_first) & 0xFFFF
        if offset + STRIDE * (args.shots - 1) >= calibration_shots:
            raise RunError(f"trace request from shot {request.first} runs past the calibration block")
        slot_words = self.read_slots_while_playing(player, request)
        player.join()
        player.check()
        harness.idle(20000)
        self.phases.start("calibration records, traces and checks")
        records = self.gather(calibration_shots)
        model = shots.Expected(*(np.concatenate([getattr(part, name) for part in calibration_model])
                                 for name in ("states", "levels", "features", "saturation")))
        traced_index = (request.first - calibration_first) & 0xFFFF
        traced = {traced_index + STRIDE * k: (request.write_pointer + k) & 0x7FFF for k in range(args.shots)}
        self.check_records("calibration", records, calibration_first, model, [recording_index] * len(records),
                           traced, LABEL)
        self.check(len(slot_words) == args.shots, f"{len(slot_words)} slots read for {args.shots} traced shots")
        wrong_slots = self.check_traces(calibration, traced, slot_words, recording)
        self.figures["traces_checked"] = len(traced) - wrong_slots

        # join with the prepared states by shot number (the shot number is the trigger's index here)
        prepared = np.zeros((1 << 16, 8), dtype=np.int64)
        prepared[np.arange(len(self.prepared)) & 0xFFFF] = np.array(self.prepared)
        trace_set = calibrate.join_traces(records, slot_words, prepared, LABEL)
        expected_shots = sorted((calibration_first + index) & 0xFFFF for index in traced)
        self.check(sorted(trace_set.shots.tolist()) == expected_shots and trace_set.skipped_invalid == 0
                   and not trace_set.released, f"joined {len(trace_set.shots)} traces, {trace_set.skipped_invalid} "
                   f"invalid, {len(trace_set.released)} slots without a record")
        calibration_levels = np.array(self.prepared[calibration_first:calibration_first + calibration_shots])
        before = shots.fidelity(calibration_levels, stream.states(records))
        self.figures["fidelity_before"] = before.tolist()
        self.figures["fidelity_before_shots"] = len(records)

        self.phases.start("training (host) and the correlated-label refusal")
        correlated = trace_set.levels.copy()
        correlated[:, 1] = correlated[:, 0]
        try:
            train.retrain(recording, trace_set.traces, correlated)
            self.check(False, "retrain accepted labels with qubit 1 prepared like qubit 0")
        except ValueError as error:
            self.figures["refusal"] = str(error)
            print(f"refused as it must be: {error}", flush=True)
        retrained, _, training_report = train.retrain(recording, trace_set.traces, trace_set.levels)
        self.figures["training"] = [{"qubit": row["qubit"], "shift": row["shift"],
                                     "train_accuracy": row["train_accuracy"], "thresholds": row["thresholds"]}
                                    for row in training_report]
        kept = all(getattr(retrained, name) == getattr(recording, name) for name in
                   ("ftw", "poff", "window_delay", "window_length", "answer_latency"))
        self.check(kept, "the retrained bank changed a tone, phase, window or latency setting")
        verification_bank = recording if args.plant == "model" else retrained
        swap_models = {recording_index: shots.expected(swap_block[0], recording),
                       1 - recording_index: shots.expected(swap_block[0], verification_bank)}
        verification_model = [shots.expected(block, verification_bank) for block in verification]

        self.phases.start("retrained bank load into the shadow bank")
        report = board.load_bank(retrained)
        self.figures["retrained_load"] = {"bank": report.bank, "attempts": report.attempts, "writes": report.writes,
                                          "reads": report.reads}
        self.check(report.attempts == 1 and report.bank == 1 - recording_index,
                   f"retrained bank into bank {report.bank} after {report.attempts} loads: {report.failures}")

        self.phases.start(f"swap between shots ({SWAP_SHOTS}-shot block)")
        player, swap_first = self.play(swap_block, "swap")
        swap = board.swap()
        player.join()
        player.check()
        harness.idle(20000)
        records = self.gather(SWAP_SHOTS)
        flags = stream.bank_flags(records)
        changes = np.nonzero(np.diff(flags))[0]
        self.check(swap.bank == report.bank and flags[0] == recording_index and flags[-1] == report.bank
                   and changes.size == 1 and int(records["shot"][changes[0] + 1]) == swap.first_shot,
                   f"bank flags of the swap block {flags.tolist()}, swap report {swap}")
        self.figures["swap_shot"] = None if swap.first_shot is None else (swap.first_shot - swap_first) & 0xFFFF
        old, new = swap_models[recording_index], swap_models[1 - recording_index]
        use_old = flags == recording_index
        mixed = shots.Expected(np.where(use_old[:, None], old.states, new.states),
                               np.where(use_old[:, None], old.levels, new.levels),
                               np.where(use_old[:, None, None], old.features, new.features),
                               np.where(use_old, old.saturation, new.saturation))
        self.check_records("swap block", records, swap_first, mixed, flags)

        self.phases.start(f"verification block ({args.verify} shots)")
        player, verification_first = self.play(verification, "verification")
        player.join()
        player.check()
        harness.idle(20000)
        records = self.gather(args.verify)
        model = shots.Expected(*(np.concatenate([getattr(part, name) for part in verification_model])
                                 for name in ("states", "levels", "features", "saturation")))
        checked = self.check_records("verification", records, verification_first, model, [report.bank] * len(records))
        self.figures["verification_records"] = checked
        verification_levels = np.array(self.prepared[verification_first:verification_first + args.verify])
        after = shots.fidelity(verification_levels, stream.states(records))
        self.figures["fidelity_after"] = after.tolist()
        # the model's assignments of the same shots, with the retrained bank and the recording one
        recorded_model = [shots.expected(block, recording) for block in verification]
        self.figures["fidelity_verification_recording_bank"] = shots.fidelity(
            verification_levels, np.concatenate([part.states for part in recorded_model])).tolist()

        self.phases.start("counters and stray datagrams")
        triggers = board.session.read(shots.counter_address("TRIGGERS"))
        valid = board.session.read(shots.counter_address("VALID_ANSWERS"))
        total = len(self.prepared)
        self.check(triggers == total and valid == total, f"{triggers} triggers and {valid} valid answers counted "
                                                         f"for {total} shots")
        stray = shots.stray_register_datagrams(board)
        summary = board.stop_stream()
        self.check(stray == 0 and board.session.counts.refused == 0 and summary["gaps"] == 0
                   and summary["restarts"] == 0, f"{stray} stray datagrams on the register socket, "
                   f"{board.session.counts.refused} refused responses, stream summary {summary}")
        self.figures["stream"] = summary
        self.figures["register_counts"] = vars(board.session.counts)
        self.phases.end()
        self.figures["phases"] = self.phases.rows
        board.close()

        with open(harness.work / "prepared_states.txt", "w") as handle:
            handle.write("# trigger shot levels q0..q7\n")
            for index, levels in enumerate(self.prepared):
                handle.write(f"{index} {index & 0xFFFF} {' '.join(str(v) for v in levels)}\n")

    def read_slots_while_playing(self, player, request):
        """Reads every slot of the request as the done pointer passes it, while the block plays."""
        board = self.board
        words = {}
        pointer = request.write_pointer
        end = (request.write_pointer + request.count) & 0xFFFF
        while pointer != end:
            _, _, done = board.trace_pointers()
            ready = (done - pointer) & 0xFFFF
            if ready:
                batch = [(pointer + k) & 0xFFFF for k in range(min(ready, SLOTS_PER_READ))]
                words.update(board.read_slots(batch))
                pointer = (batch[-1] + 1) & 0xFFFF
                board.free_slots(pointer)
                continue
            if not player.is_alive():
                self.harness.idle(20000)
                _, _, done = board.trace_pointers()
                if done == pointer:
                    status = board.read("TRACE_STATUS")
                    raise RunError(f"trace request stopped at slot {pointer}, TRACE_STATUS 0x{status:08x}")
            time.sleep(0.2)
        if self.args.plant == "trace":
            first = sorted(words)[0]
            words[first] = words[first].copy()
            words[first][100] ^= 1
        return words

    def check_traces(self, blocks, traced, slot_words, bank):
        """Every read-back slot against the model's decimated samples of the played shot."""
        offsets = np.cumsum([0] + [len(block.triggers) for block in blocks])
        indices = np.array(sorted(traced))
        owners = np.searchsorted(offsets, indices, side="right") - 1
        wrong = 0
        for block_index, block in enumerate(blocks):
            mine = indices[owners == block_index]
            if not mine.size:
                continue
            model = shots.trace_words(block, mine - offsets[block_index], bank)
            for index, expected in zip(mine, model):
                words = slot_words.get(traced[int(index)])
                if words is not None and np.array_equal(np.asarray(words, dtype=np.uint32), expected):
                    continue
                wrong += 1
                if wrong <= 3:
                    differ = None if words is None else int(np.nonzero(np.asarray(words) != expected)[0][0])
                    self.check(False, f"slot {traced[int(index)]} (calibration shot {index}): first differing "
                                      f"word {differ}")
        self.check(wrong == 0, f"{wrong} of {len(traced)} slots differ from the model's decimated samples")
        return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(shots.ROOT / "build" / "harness" / "retrain"))
    parser.add_argument("--shots", type=int, default=5000, help="traced calibration shots (N)")
    parser.add_argument("--verify", type=int, default=3000, help="verification shots (M)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=("trace", "model"),
                        help="a fault the run must report: trace flips one bit of the first slot read back; model "
                        "checks the verification block against the recording bank instead of the loaded one")
    args = parser.parse_args()

    harness = Harness(args.work)
    run = Run(harness, args)
    started = time.monotonic()
    try:
        run.run()
        stats = harness.stats()
        harness.stop()
    except (HarnessError, RunError, QrdError, OSError, ValueError) as error:
        harness.kill()
        print(f"RETRAINING RUN FAIL: {type(error).__name__}: {error}")
        if harness.log_path.exists():
            print("\n".join(harness.log_path.read_text(errors="replace").splitlines()[-10:]))
        return 1
    run.figures["harness"] = stats
    run.figures["wall_s"] = time.monotonic() - started
    run.figures["failures"] = run.failures
    run.figures["shots"] = args.shots
    run.figures["verify"] = args.verify
    (harness.work / "figures.json").write_text(json.dumps(run.figures, indent=1, default=str))

    print(run.phases.table())
    model_row = MODEL_FIDELITY.get(args.shots)
    print("| Qubit | Recording bank (calibration records) | Retrained (verification records) | Model, "
          f"{args.shots} shots |")
    print("|---|---|---|---|")
    for qubit in range(8):
        model_text = f"{model_row[qubit]:.4f}" if model_row else "-"
        print(f"| Q{qubit} | {run.figures['fidelity_before'][qubit]:.4f} | {run.figures['fidelity_after'][qubit]:.4f} "
              f"| {model_text} |")
    print(f"run: {stats['time_ps'] / 1e6:.0f} us simulated, {run.figures['wall_s']:.0f} s wall "
          f"({stats['time_ps'] / 1e6 / max(stats['wall_s'], 1e-9):.0f} us per wall second in the simulation)")
    if run.failures:
        print(f"RETRAINING RUN FAIL: {len(run.failures)} checks failed")
        return 1
    print("RETRAINING RUN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
