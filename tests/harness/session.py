#!/usr/bin/env python3
"""Session against harness_top through the host package qrdhost: a host that restarts, lost frames,
bank loads and swaps, the feature stream, a trace and a histogram read, all against the model. Runs
inside the namespace that sim/harness/netns.sh makes (make harness-test)."""
import argparse
import json
import os
import random
import resource
import select
import socket
import struct
import subprocess
import sys
import threading
import time
from pathlib import Path

# One BLAS thread: idle BLAS threads spin, and they took twice the simulation's CPU time
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "software"))
sys.path.insert(0, str(ROOT / "sim" / "harness"))

from control import BOARD_ADDRESS, REGISTER_PORT, Harness, HarnessError  # noqa: E402
from model import cases, fixedpoint, synth  # noqa: E402
from qrdhost import stream  # noqa: E402
from qrdhost.board import Board, bank_writes, readback_addresses  # noqa: E402
from qrdhost.protocol import DONE, Operation, QrdError  # noqa: E402
from qrdhost.regs import address as register_address  # noqa: E402
from qrdhost.transport import Settings  # noqa: E402

ID_VALUE = 0x51524401
TRACE_LABEL = 0x1234
PATTERN_INTERVAL_LONG = 498000
SHOTS_FIRST = 6
SHOTS_SECOND = 4
SECOND_WINDOW_DELAY = 24
STREAM_BUFFER = 65536

# Wall-clock limits. A register exchange takes a few microseconds of simulated time, well under a
# second of wall time, and a request of 128 operations about 0.7 s on a loaded machine.
ANSWER_SECONDS = 3.0
LOST_FRAME_SECONDS = 1.0
START_SECONDS = 300.0
STREAM_SECONDS = 30.0


class SessionError(Exception):
    pass


def settings(work):
    # The lock goes in the work folder, because every harness answers at the same address and
    # sessions in other namespaces would otherwise hold each other off.
    return Settings(timeout=ANSWER_SECONDS, bulk_timeout=ANSWER_SECONDS, bank_wait=STREAM_SECONDS,
                    swap_timeout=STREAM_SECONDS, runtime_folder=str(work))


def icmp_checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    total = (total >> 16) + (total & 0xFFFF)
    total += total >> 16
    return ~total & 0xFFFF


def ping(number, timeout=ANSWER_SECONDS):
    """One ICMP echo to the board; returns its wall time in seconds, or None without a reply."""
    with socket.socket(socket.AF_INET, socket.SOCK_RAW, socket.IPPROTO_ICMP) as raw:
        data = bytes(range(32))
        header = struct.pack(">BBHHH", 8, 0, 0, 0x5144, number)
        packet = struct.pack(">BBHHH", 8, 0, icmp_checksum(header + data), 0x5144, number) + data
        start = time.monotonic()
        raw.sendto(packet, (BOARD_ADDRESS, 0))
        while time.monotonic() - start < timeout:
            raw.settimeout(max(timeout - (time.monotonic() - start), 0.01))
            try:
                reply, source = raw.recvfrom(2048)
            except socket.timeout:
                return None
            icmp = reply[(reply[0] & 0x0F) * 4:]
            if source[0] == BOARD_ADDRESS and icmp[0] == 0 and struct.unpack(">HH", icmp[4:8]) == (0x5144, number) \
                    and icmp[8:] == data:
                return time.monotonic() - start
    return None


# First host

def first_host(work, seed):
    """The host before the restart, in a process of its own: takes the board up, then ends."""
    random.seed(seed)
    start = time.monotonic()
    board = Board(BOARD_ADDRESS, settings=settings(work))
    board.open()
    opened = time.monotonic() - start
    probe_kept = board.session.probe_kept
    deadline = time.monotonic() + START_SECONDS
    while (board.read("STATUS") & 0x81) != 0x81:
        if time.monotonic() > deadline:
            raise SessionError("the ADC never aligned or sys_clk never trained")
    identity = board.read("ID")
    last = (board.session.next_sequence - 1) & 0xFFFF
    counts = board.session.counts
    board.close()
    print(json.dumps({"identity": identity, "probe_kept": probe_kept, "last": last, "requests": counts.requests,
                      "timeouts": counts.timeouts, "opened_ms": round(1000 * opened)}))


# Shots and what the model expects of them

def shot_block(bank, rng, count, spacing=200, first=100):
    """ADC samples with `count` shots, one trigger in slot 1 and one on an odd sample, the prepared
    levels, and each trigger's expected result."""
    triggers = [(first + k * spacing + (k == 2), 1 if k == count - 2 else 0) for k in range(count)]
    levels = [[int(v) for v in rng.integers(0, 3, 8)] for _ in triggers]
    total = triggers[-1][0] + fixedpoint.MIN_DELAY + bank.window_delay + 8 * bank.window_length + 400
    pulses = [(fixedpoint.window_start(sample, bank.window_delay), bank.window_length, shot_levels)
              for (sample, _), shot_levels in zip(triggers, levels)]
    adc_i, adc_q = synth.stream(rng, synth.default_device(), total, pulses)
    results = [fixedpoint.shot_result(adc_i, adc_q, sample, bank) for sample, _ in triggers]
    return adc_i, adc_q, triggers, levels, results


def invert_window(adc_i, trigger, bank):
    start = fixedpoint.window_start(trigger[0], bank.window_delay)
    window = slice(start, start + 8 * bank.window_length)
    adc_i[window] = -adc_i[window].clip(-2047, 2047)


def expected_record(number, result, bank_index, traced=False):
    """Record fields as qrdhost.stream.RECORD_DTYPE gives them; the slot is 0 for the traced shot."""
    return {"shot": number, "states": result["state_word"], "label": TRACE_LABEL if traced else 0,
            "saturation": sum(1 << q for q, flag in enumerate(result["sats"]) if flag),
            "flags": stream.VALID | (stream.TRACED if traced else 0) | (stream.BANK if bank_index else 0),
            "word2": result["level_word"], "features": [list(pair) for pair in result["features"]]}


def record_fields(record, traced):
    fields = {name: int(record[name]) for name in ("shot", "states", "label", "saturation", "flags", "word2")}
    if not traced:
        # the slot field is defined only for a traced shot
        fields["word2"] &= ~0x7FFF0000
    fields["features"] = record["features"].astype(int).tolist()
    return fields


# Session

class Session:
    def __init__(self, harness, banks, work):
        self.harness = harness
        self.banks = banks
        self.work = work
        self.failures = []
        self.figures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}", flush=True)

    def step(self, name):
        simulated = self.harness.time_ps() / 1e6
        print(f"== {name} (simulated {simulated:.1f} us, wall {time.monotonic() - self.start:.1f} s)", flush=True)

    def run(self, seed, plant=None):
        self.start = time.monotonic()
        harness = self.harness
        rng = np.random.default_rng(seed)

        self.step("board up")
        replies = None
        deadline = time.monotonic() + START_SECONDS
        while replies is None and time.monotonic() < deadline:
            try:
                replies = ping(1)
            except OSError:
                # the kernel gave up on ARP while the board was still in reset, and tries again
                time.sleep(0.2)
        if replies is None:
            raise SessionError("no echo reply from the board")
        echo = [ping(number) for number in range(2, 5)]
        self.check(all(value is not None for value in echo), "an echo request went unanswered")
        self.figures.append(f"echo round trip {', '.join(f'{v * 1000:.0f}' for v in echo if v)} ms wall")

        self.step("first host: ARP, session probe, alignment, ID")
        harness.ip("neighbour", "flush", "dev", harness.tap)
        first = subprocess.run([sys.executable, __file__, "--first-host", "--work", str(self.work),
                                "--seed", str(seed)], capture_output=True, text=True, timeout=2 * START_SECONDS)
        if first.returncode != 0:
            raise SessionError(f"first host ended with code {first.returncode}: {first.stderr.strip()[-500:]}")
        before = json.loads(first.stdout.strip().splitlines()[-1])
        self.figures.append(f"ARP and session probe {before['opened_ms']} ms wall")
        self.check(before["identity"] == ID_VALUE, f"ID reads 0x{before['identity']:08x}")
        self.check(not before["probe_kept"], "the first host's probe was answered out of sequence on a fresh board")
        self.check(before["timeouts"] == 0, f"first host: {before['timeouts']} time-outs")

        self.step("second host takes up the kept number")
        random.seed(seed + 1)
        board = Board(BOARD_ADDRESS, settings=settings(self.work))
        self.board = board
        session = board.session
        if plant == "restart":
            # a host that guesses the next number instead of asking for the kept one
            session.lock.acquire()
            session.start(probe=before["last"] + 1)
        else:
            board.open()
        self.check(session.probe_kept, "the second host's probe was not answered with status 3")
        self.check(session.next_sequence == (before["last"] + 1) & 0xFFFF,
                   f"second host continues at {session.next_sequence}, the first host's last request was "
                   f"{before['last']}")
        value = board.read("ID")
        self.check(value == ID_VALUE, f"ID reads 0x{value:08x} in the second session")

        self.step("register round trip with a lost request and a lost response")
        # A short time-out here, since every lost frame costs one in simulated time
        session.settings.timeout = LOST_FRAME_SECONDS
        counts = dict(session.counts.__dict__)
        number = session.next_sequence
        harness.drop("to_board", 2 if plant == "drop" else 1, REGISTER_PORT)
        board.write("PATTERN_INTERVAL", PATTERN_INTERVAL_LONG)
        # A repeat that ran again would read back the 0 that it writes, the kept response the old value
        harness.drop("from_board", 1, REGISTER_PORT)
        address = register_address("PATTERN_INTERVAL")
        operations = [Operation.read(address), Operation.write_word(address, 0)]
        if plant == "kept":
            # a host that gives up on the lost response and sends the request under the next number
            session.settings.retries = 0
            try:
                session.execute(operations)
            except QrdError:
                pass
            session.settings.retries = settings(self.work).retries
            session.next_sequence = (session.next_sequence + 1) & 0xFFFF
        entries = session.execute(operations)
        session.settings.timeout = ANSWER_SECONDS
        value = board.read("PATTERN_INTERVAL")
        stats = harness.stats()
        resends = session.counts.resends - counts["resends"]
        timeouts = session.counts.timeouts - counts["timeouts"]
        self.check([entry.status for entry in entries] == [DONE, DONE] and entries[0].data == PATTERN_INTERVAL_LONG,
                   f"read and write after the lost response: {entries}, expected the kept read of "
                   f"{PATTERN_INTERVAL_LONG}")
        self.check(value == 0, f"PATTERN_INTERVAL reads {value}, expected 0")
        self.check(stats["dropped_to_board"] == 1 and stats["dropped_from_board"] == 1,
                   f"dropped {stats['dropped_to_board']} requests and {stats['dropped_from_board']} responses")
        self.check(resends == 2 and timeouts == 2, f"{resends} requests sent again after {timeouts} time-outs, "
                                                   "expected 2 and 2")
        self.check(session.next_sequence == (number + 3) & 0xFFFF,
                   f"three requests took the numbers {number} to {(session.next_sequence - 1) & 0xFFFF}")

        self.step("feature stream on from the stream socket")
        if plant == "stream":
            receiver = stream.StreamReceiver(BOARD_ADDRESS, receive_buffer=STREAM_BUFFER).start()
            board.receiver = receiver
            board.write("STREAM_CONTROL", 1)
        else:
            receiver = board.start_stream(receive_buffer=STREAM_BUFFER)
        destination = board.read("STREAM_DESTINATION_HIGH")
        self.check(destination >> 16 == receiver.port,
                   f"stream destination port {destination >> 16}, the stream socket has {receiver.port}")

        bank_first, bank_second = self.banks
        self.load("bank 1", bank_first, 1)
        shots = self.swap_and_play(1, bank_first, rng, 0, SHOTS_FIRST, plant, traced=None)
        self.load("bank 0", bank_second, 0)

        self.step("trace request for one shot")
        request = board.arm_traces(1, stride=8, label=TRACE_LABEL, lead=1)
        traced = SHOTS_FIRST + 1
        self.check(request.first == traced and request.triggers == SHOTS_FIRST,
                   f"trace request for shot {request.first} after {request.triggers} triggers")
        shots += self.swap_and_play(0, bank_second, rng, SHOTS_FIRST, SHOTS_SECOND, plant, traced=traced)

        self.step("link frames and records")
        harness.idle(20000)
        self.check_frames(shots)
        self.check_records(receiver, shots)
        valid = board.read("COUNTER", index="valid answers")
        self.check(valid == len(shots), f"{valid} valid answers counted for {len(shots)} shots")

        self.step("trace of the traced shot")
        slots = board.wait_traces(request, STREAM_SECONDS)
        self.check(slots == [0], f"traced slots {slots}, expected [0]")
        words = board.read_slots(slots[:1]).get(slots[0]) if slots else None
        result = next(result for number, _, result, _ in shots if number == traced)
        expected = fixedpoint.trace_words(result["d_i"], result["d_q"])
        expected += [0] * (512 - len(expected))
        wrong = [k for k in range(512) if words is None or int(words[k]) != expected[k]]
        self.check(not wrong, f"trace slot 0: {len(wrong)} words differ from the model, first word {wrong[:1]}")

        self.step("histogram bulk read")
        counts, read_shot = board.histograms([0])
        expected = np.zeros(4096, dtype=np.int64)
        for _, _, result, _ in shots:
            expected[fixedpoint.histogram_address(*result["features"][0])] += 1
        seen = counts.reshape(-1)
        self.check(np.array_equal(seen, expected),
                   f"qubit 0 bins {[(int(k), int(seen[k])) for k in np.nonzero(seen)[0]]}, model "
                   f"{[(int(k), int(expected[k])) for k in np.nonzero(expected)[0]]}")
        self.check(read_shot == shots[-1][0], f"histogram read shot {read_shot}, expected {shots[-1][0]}")
        self.figures.append(f"bulk reads {board.bulk.counts.requests}, sent again {board.bulk.counts.resends}")

        self.step("stream off")
        summary = board.stop_stream()
        self.check(summary["records"] == len(shots) and summary["gaps"] == 0 and summary["restarts"] == 0,
                   f"stream receiver summary {summary}")
        counts = session.counts
        self.figures.append(f"register requests {counts.requests}, time-outs {counts.timeouts}, sent again "
                            f"{counts.resends}, refused {counts.refused}, status 2 {counts.not_executed}")
        board.close()

    def load(self, name, bank, index):
        self.step(f"{name} loaded and read back")
        report = self.board.load_bank(bank)
        writes = len(bank_writes(bank, index))
        reads = len(readback_addresses(index))
        self.check(report.bank == index and report.attempts == 1 and report.writes == writes and report.reads == reads,
                   f"load of {name}: {report}, expected bank {index} in one attempt with {writes} writes and "
                   f"{reads} reads")

    def swap_and_play(self, index, bank, rng, first, count, plant, traced):
        """Swaps to bank `index` and plays a block once the SWAP write has been answered, so that
        the swap falls between the last shot before and the first of the block."""
        self.step(f"swap to bank {index} and a block of {count} shots")
        board = self.board
        number = board.session.next_sequence
        outcome = {}

        def swap():
            try:
                outcome["report"] = board.swap()
            except (QrdError, OSError) as error:
                outcome["error"] = error

        worker = threading.Thread(target=swap, name="swap")
        if plant != "swap" or index == 1:
            worker.start()

        # Board.swap reads SWAP, then writes it
        deadline = time.monotonic() + STREAM_SECONDS
        while board.session.next_sequence != (number + 2) & 0xFFFF and worker.is_alive():
            if time.monotonic() > deadline:
                raise SessionError("the SWAP write was not answered")
            time.sleep(0.005)

        adc_i, adc_q, triggers, levels, results = shot_block(bank, rng, count)
        numbers = list(range(first, first + count))
        if plant == "shot":
            # the board gets one shot of each block with its window inverted, the model the original
            adc_i = adc_i.copy()
            invert_window(adc_i, triggers[1 if traced is not None else 3], bank)
        played = self.harness.play(adc_i, adc_q, triggers)
        self.check(played["pattern_samples"] == 0, f"{played['pattern_samples']} samples replaced by the ADC pattern")
        self.check(len(played["triggers"]) == count, f"{len(played['triggers'])} trigger edges at the pins")
        if worker.is_alive():
            worker.join(STREAM_SECONDS + 10)
        report = outcome.get("report")
        self.check(report is not None and report.bank == index and report.first_shot == first,
                   f"swap to bank {index}: {outcome}, expected bank {index} from shot {first}")
        agree = sum(result["states"][q] == shot_levels[q] for result, shot_levels in zip(results, levels)
                    for q in range(8))
        self.figures.append(f"block on bank {index}: model states equal to the prepared levels on {agree} of "
                            f"{8 * count} qubit shots")
        return [(number, index, result, number == traced) for number, result in zip(numbers, results)]

    def check_frames(self, shots):
        frames = self.harness.frames()
        self.check(len(frames) == len(shots), f"{len(frames)} link frames for {len(shots)} triggers")
        for frame, (number, _, result, _) in zip(frames, shots):
            self.check(frame["parity"] == "good" and frame["reserved"] == 0 and frame["overrun"] == 0,
                       f"link frame {number}: {frame}")
            self.check(frame["shot"] == number and frame["states"] == result["state_word"]
                       and frame["levels"] == result["level_word"],
                       f"link frame {number}: shot {frame['shot']} states {frame['states']:04x} levels "
                       f"{frame['levels']:04x}, model {number} {result['state_word']:04x} {result['level_word']:04x}")
        answers = [(frame["start_ps"] - frame["trigger_ps"]) / 1000 for frame in frames if frame["trigger"] >= 0]
        if answers:
            self.figures.append(f"trigger to frame at the pins {min(answers):.1f} to {max(answers):.1f} ns "
                                f"(ANSWER_LATENCY {self.banks[0].answer_latency} and "
                                f"{self.banks[1].answer_latency})")

    def check_records(self, receiver, shots):
        deadline = time.monotonic() + STREAM_SECONDS
        while receiver.count("records") < len(shots) and time.monotonic() < deadline:
            time.sleep(0.05)
        receiver.collect(timeout=2 * receiver.flush_interval)
        records = np.concatenate(receiver.chunks) if receiver.chunks else np.zeros(0, dtype=stream.RECORD_DTYPE)
        self.check(len(records) == len(shots), f"{len(records)} feature records on the stream socket for "
                                               f"{len(shots)} triggers")
        for record, (number, index, result, traced) in zip(records, shots):
            seen = record_fields(record, traced)
            expected = expected_record(number, result, index, traced)
            self.check(seen == expected, f"record {number}: {seen}, model {expected}")
        for name in ("gaps", "restarts", "malformed", "foreign"):
            self.check(receiver.count(name) == 0, f"stream receiver counted {receiver.count(name)} {name}")

        # nothing else may arrive on the register socket
        sock = self.board.transport.channel.sock
        stray = []
        while select.select([sock], [], [], 0)[0]:
            stray.append(sock.recvfrom(2048)[1])
        self.check(not stray, f"datagrams on the register socket from {stray}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "harness" / "session"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--plant", choices=("shot", "drop", "stream", "link", "restart", "kept", "swap"),
                        help="a fault that the session must report: shot plays one window of each block inverted, "
                        "which the model does not see; drop loses two requests instead of one; stream enables the "
                        "stream from the register socket; link flips a state bit of link frame 2 in the harness's "
                        "receiver; restart has the second host guess the next number; kept sends the request "
                        "whose response was lost again under a new number; swap leaves out the second swap")
    parser.add_argument("--first-host", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.first_host:
        first_host(Path(args.work).resolve(), args.seed)
        return 0

    harness = Harness(args.work, plusargs=["+corrupt_link_frame=2"] if args.plant == "link" else [])
    wall = time.monotonic()
    session = None
    # trained before the start, since the simulation runs on while the host computes
    banks = (cases.bank_settings(8), cases.bank_settings(8, delay=SECOND_WINDOW_DELAY))
    try:
        harness.start()
        session = Session(harness, banks, harness.work)
        session.run(args.seed, args.plant)
        stats = harness.stats()
        text = harness.stop()
    except (HarnessError, SessionError, QrdError, OSError, subprocess.TimeoutExpired) as error:
        harness.kill()
        print(f"HARNESS SESSION FAIL: {type(error).__name__}: {error}")
        if harness.log_path.exists():
            print("\n".join(harness.log_path.read_text(errors="replace").splitlines()[-10:]))
        return 1
    for line in text.splitlines():
        if line.startswith("HARNESS:"):
            print(line)
    for figure in session.figures:
        print(f"figure: {figure}")
    own = resource.getrusage(resource.RUSAGE_SELF)
    children = resource.getrusage(resource.RUSAGE_CHILDREN)
    others = children.ru_utime + children.ru_stime - stats["cpu_s"]
    print(f"session: {stats['time_ps'] / 1e6:.0f} us simulated, {time.monotonic() - wall:.1f} s wall, CPU "
          f"{stats['cpu_s']:.1f} s in the simulation, {own.ru_utime + own.ru_stime:.1f} s in the driver, "
          f"{others:.1f} s in the first host, the stream receiver and the tools")
    if session.failures:
        print(f"HARNESS SESSION FAIL: {len(session.failures)} checks failed")
        return 1
    print("HARNESS SESSION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
