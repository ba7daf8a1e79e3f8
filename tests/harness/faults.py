#!/usr/bin/env python3
"""Harness cases through the host package: trace requests armed from the live trigger count, bank loads cut by a DSP reset and by an ADC clock loss, the stream and register sockets."""
import argparse
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import board_shots as shots  # noqa: E402
from board_shots import RunError, np  # noqa: E402
from control import Harness, HarnessError  # noqa: E402
from model import cases, synth  # noqa: E402
from qrdhost import stream  # noqa: E402
from qrdhost.protocol import DONE, NOT_EXECUTED, OP_HISTOGRAM, Entry, Operation, decode_response, encode_request  # noqa: E402
from qrdhost.regs import address as register_address  # noqa: E402
from qrdhost.transport import QrdError  # noqa: E402

TRACE_LABEL = 0x0016
LATE_LABEL = 0x0116
TRACED_COUNT = 6
LATE_COUNT = 3
# the swap block's first trigger comes 40 us in, after the SWAP write has been applied
SWAP_FIRST = 10000
RESET_POSITION = 40
CLOCK_STOP_NS = 20000
CLOCK_STOP_AFTER_NS = 150000


class ResetInLoad:
    """Puts a RESET_CONTROL write (DSP bit) between two bank writes of the load's third request,
    as a second master would, and hands the package the entries of its own operations only. The
    register protocol serves one host, so the reset has to ride in the load's own requests."""

    def __init__(self, session, plant):
        self.session = session
        self.original = session.request
        self.requests = 0
        self.done = plant
        session.request = self.request

    def request(self, operations, channel=None, repeatable=True):
        bank_writes = all(op.write and op.address >= 0x100000 for op in operations)
        if not self.done and bank_writes:
            self.requests += 1
            if self.requests == 3 and len(operations) > RESET_POSITION:
                self.done = True
                # a request holds at most 128 operations, so the last write waits for the package's retry
                reset = Operation.write_word(register_address("RESET_CONTROL"), 1)
                spliced = operations[:RESET_POSITION] + [reset] + operations[RESET_POSITION:-1]
                entries = self.original(spliced, channel, repeatable)
                self.reset_entry = entries[RESET_POSITION]
                left_out = operations[-1]
                return entries[:RESET_POSITION] + entries[RESET_POSITION + 1:] + [
                    Entry(NOT_EXECUTED, left_out.address, left_out.data)]
        return self.original(operations, channel, repeatable)

    def remove(self):
        self.session.request = self.original


class Cases:
    def __init__(self, harness, args):
        self.harness = harness
        self.args = args
        self.failures = []
        self.figures = []
        self.played = 0
        self.rng = np.random.default_rng(args.seed)
        self.device = synth.default_device()

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}", flush=True)
        return condition

    def step(self, name):
        print(f"== {name} (simulated {self.harness.time_ps() / 1e6:.1f} us)", flush=True)

    def block(self, bank, count, first=shots.FIRST_TRIGGER):
        return shots.make_block(self.rng, self.device, bank, shots.balanced_levels(self.rng, count), first=first)

    def play(self, block, name):
        player = shots.Player(self.harness, [block], name)
        first = self.played
        self.played += len(block.triggers)
        player.start()
        return player, first

    def finish(self, player, count):
        player.join()
        player.check()
        self.harness.idle(20000)
        receiver = self.board.receiver
        deadline = time.monotonic() + 300.0
        while sum(len(chunk) for chunk in receiver.chunks) < count and time.monotonic() < deadline:
            receiver.collect(timeout=0.2)
        records = receiver.take()
        if len(records) != count:
            raise RunError(f"{len(records)} feature records for {count} shots")
        return records

    def check_block(self, what, block, bank, bank_index, records, first, traced=None, label=0):
        model = shots.expected(block, bank)
        numbers = (first + np.arange(len(records))) & 0xFFFF
        self.check(np.array_equal(records["shot"].astype(np.int64), numbers), f"{what}: records out of trigger order")
        wrong = shots.record_mismatches(records, model, [bank_index] * len(records), traced, label)
        self.check(not wrong, f"{what}: {len(wrong)} records differ from the model, first {wrong[:2]}")
        frames = shots.link_frames(self.harness, first, len(records))
        wrong = shots.frame_mismatches(frames, model, first)
        self.check(len(frames) == len(records) and not wrong,
                   f"{what}: {len(frames)} link frames, {len(wrong)} differ from the model, first {wrong[:2]}")

    def load_swap_check(self, what, bank, disturb):
        """Loads the shadow bank with a disturbance running, swaps before a block of shots and checks
        that every record and frame of the block is the model's for that bank."""
        board = self.board
        shots.wait_aligned(board)
        started = self.harness.time_ps()
        disturbance = disturb()
        report = board.load_bank(bank)
        if hasattr(disturbance, "join"):
            disturbance.join()
        if hasattr(disturbance, "remove"):
            disturbance.remove()
        simulated = (self.harness.time_ps() - started) / 1e6
        self.figures.append(f"{what}: bank {report.bank} loaded in {report.attempts} attempts, {simulated:.0f} us "
                            f"simulated, first failure: {report.failures[0] if report.failures else 'none'}")
        print(self.figures[-1], flush=True)
        self.check(report.attempts >= 2, f"{what}: the load did not fail ({report.attempts} attempt)")

        shots.wait_aligned(board)
        block = self.block(bank, 24, first=SWAP_FIRST)
        player, first = self.play(block, "swap")
        swap = board.swap()
        records = self.finish(player, len(block.triggers))
        self.check(swap.bank == report.bank and swap.first_shot == first,
                   f"{what}: swap to bank {swap.bank} first seen on shot {swap.first_shot}, expected {report.bank} "
                   f"from {first}")
        self.check_block(what, block, bank, report.bank, records, first)
        return report

    def run(self):
        harness = self.harness
        plant = self.args.plant
        bank = cases.bank_settings(16)
        other = cases.bank_settings(16, own_tone=True)

        harness.start()
        self.step("board up")
        self.board = shots.open_board()
        board = self.board
        shots.wait_aligned(board)
        board.write("PATTERN_INTERVAL", 0)
        board.start_stream()

        self.step("bulk response header")
        # a three-operation register read first, so that a count left over from it would show
        board.trace_pointers()
        channel = board.transport.channel
        channel.send(encode_request(OP_HISTOGRAM, 0xB17E, [Operation.read(0x200000)], reserved=0x0BAD))
        data = channel.receive(30.0)
        self.check(data is not None and data[3] == 1 and data[4:8] == bytes.fromhex("b17e0bad"),
                   f"bulk response bytes 3 to 7: {None if data is None else data[3:8].hex()}, request 01b17e0bad")
        if data is not None:
            self.check(decode_response(data).entries[0].status == DONE, "histogram bulk read refused")

        # Fault 20: a DSP reset, then an ADC clock loss, in the middle of a bank load
        self.step("bank load cut by a DSP reset (RESET_CONTROL bit 0)")
        injected = {}

        def reset_in_load():
            injected["reset"] = ResetInLoad(board.session, plant == "noreset")
            return injected["reset"]

        self.load_swap_check("load with a DSP reset", bank, reset_in_load)
        entry = getattr(injected["reset"], "reset_entry", None)
        self.check(plant == "noreset" or (entry is not None and entry.status == DONE),
                   f"RESET_CONTROL write inside the load: {entry}")

        self.step("bank load cut by an ADC clock loss (DCO stopped)")
        losses_before = board.session.read(shots.counter_address("CLOCK_LOSSES"))

        def clock_loss():
            start = harness.time_ps()
            control = harness.connect()

            def stop_clock():
                while int(control.request("TIME")) < start + CLOCK_STOP_AFTER_NS * 1000:
                    time.sleep(0.05)
                control.request(f"DCO_STOP {CLOCK_STOP_NS}")
                control.close()

            thread = threading.Thread(target=stop_clock, daemon=True)
            thread.start()
            return thread

        self.load_swap_check("load with an ADC clock loss", other, clock_loss)
        losses = board.session.read(shots.counter_address("CLOCK_LOSSES")) - losses_before
        self.check(losses == 1, f"{losses} ADC clock losses counted for one stop of the DCO")

        # Fault 16: trace requests armed from the live trigger count
        self.step("trace request armed from the live trigger count")
        block = self.block(other, 120)
        player, first = self.play(block, "traced")
        request = board.arm_traces(TRACED_COUNT, 8, TRACE_LABEL, lead=-1 if plant == "late" else None)
        records = self.finish(player, len(block.triggers))
        offset = (request.first - first) & 0xFFFF
        traced = {offset + 8 * k: (request.write_pointer + k) & 0x7FFF for k in range(TRACED_COUNT)}
        self.figures.append(f"trace request: TRIGGERS read {request.triggers}, first shot {request.first} "
                            f"(lead {(request.first - request.triggers) & 0xFFFF}), block shots {first} to "
                            f"{first + len(block.triggers) - 1}")
        print(self.figures[-1], flush=True)
        traced_records = np.nonzero((records["flags"] & (stream.TRACED | stream.NO_SLOT)) != 0)[0].tolist()
        self.check(traced_records == sorted(traced), f"traced records at block shots {traced_records}, "
                                                     f"requested {sorted(traced)}")
        if traced_records == sorted(traced):
            self.check_block("traced block", block, other, self.active_bank(), records, first,
                             traced, TRACE_LABEL)
            words = board.read_slots(sorted(traced.values()))
            model = shots.trace_words(block, sorted(traced), other)
            wrong = [slot for slot, expected in zip(sorted(traced.values()), model)
                     if not np.array_equal(words[slot], expected)]
            self.check(not wrong, f"trace slots {wrong} differ from the model's decimated samples")
            board.free_slots((request.write_pointer + TRACED_COUNT) & 0xFFFF)

        self.step("trace request armed late")
        block = self.block(other, 40)
        player, first = self.play(block, "late")
        while board.session.read(shots.counter_address("TRIGGERS")) < first + 4:
            time.sleep(0.05)
        late = board.arm_traces(LATE_COUNT, 8, LATE_LABEL, lead=-1)
        records = self.finish(player, len(block.triggers))
        flagged = int(np.count_nonzero((records["flags"] & (stream.TRACED | stream.NO_SLOT)) != 0))
        _, write_pointer, _ = board.trace_pointers()
        status = board.read("TRACE_STATUS")
        self.figures.append(f"late request: first shot {late.first} with TRIGGERS at {late.triggers}; {flagged} "
                            f"records traced, write pointer {late.write_pointer} -> {write_pointer}, TRACE_STATUS "
                            f"0x{status:08x}")
        print(self.figures[-1], flush=True)
        self.check(flagged == 0 and write_pointer == late.write_pointer and status == (LATE_COUNT << 16) | 1,
                   "a request armed after its first shot traced something or did not stay waiting")
        self.check_block("late block", block, other, self.active_bank(), records, first)

        # Fault 19: records only on the stream socket
        self.step("stream and register sockets")
        stray = shots.stray_register_datagrams(board)
        refused = board.session.counts.refused + board.bulk.counts.refused
        summary = board.stop_stream()
        self.figures.append(f"sockets: {summary['records']} records on the stream socket for {self.played} shots, "
                            f"{stray} stray datagrams on the register socket, {refused} unmatched responses")
        print(self.figures[-1], flush=True)
        self.check(summary["records"] == self.played and stray == 0 and refused == 0 and summary["gaps"] == 0,
                   f"stray {stray}, unmatched {refused}, stream summary {summary}")
        board.close()

    def active_bank(self):
        return self.board.bank_state()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(shots.ROOT / "build" / "harness" / "faults"))
    parser.add_argument("--binary", help="harness_top to run (default: the one of make harness)")
    parser.add_argument("--seed", type=int, default=16)
    parser.add_argument("--plant", choices=("late", "noreset"),
                        help="a fault the cases must report: late arms the first request one shot behind the "
                        "trigger count; noreset leaves the DSP reset out of the first load")
    args = parser.parse_args()

    harness = Harness(args.work, **({"binary": args.binary} if args.binary else {}))
    run = Cases(harness, args)
    started = time.monotonic()
    try:
        run.run()
        stats = harness.stats()
        harness.stop()
    except (HarnessError, RunError, QrdError, OSError, ValueError) as error:
        harness.kill()
        print(f"HARNESS CASES FAIL: {type(error).__name__}: {error}")
        if harness.log_path.exists():
            print("\n".join(harness.log_path.read_text(errors="replace").splitlines()[-10:]))
        return 1
    for figure in run.figures:
        print(f"figure: {figure}")
    print(f"cases: {stats['time_ps'] / 1e6:.0f} us simulated, {time.monotonic() - started:.0f} s wall")
    if run.failures:
        print(f"HARNESS CASES FAIL: {len(run.failures)} checks failed")
        return 1
    print("HARNESS CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
