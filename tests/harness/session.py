#!/usr/bin/env python3
"""Session against harness_top over a TAP device: ping, registers with lost frames, the feature
stream, a block of shots checked against the model, and a histogram bulk read. Runs inside the
namespace that sim/harness/netns.sh makes (make harness-test)."""
import argparse
import os
import resource
import socket
import struct
import sys
import time
from pathlib import Path

# One BLAS thread: idle BLAS threads spin, and they took twice the simulation's CPU time
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "sim" / "harness"))

from control import BOARD_ADDRESS, REGISTER_PORT, STREAM_PORT, Harness, HarnessError  # noqa: E402
from model import cases, fixedpoint, synth  # noqa: E402

ID = 0x000000
STATUS = 0x000001
SWAP = 0x000003
PATTERN_INTERVAL = 0x000005
TRIGGERS = 0x000010
VALID_ANSWERS = 0x000011
STREAM_CONTROL = 0x000020
STREAM_DESTINATION_HIGH = 0x000044
HISTOGRAM_READ_SHOT = 0x00003A
TRACE_FIRST = 0x000021
TRACE_STRIDE = 0x000022
TRACE_COUNT = 0x000023
TRACE_START = 0x000024
TRACE_DONE_POINTER = 0x000027
TRACE_LABEL = 0x1234
TRACED_SHOT = 1
HISTOGRAM_BASE = 0x200000
ID_VALUE = 0x51524401
RECORD_WORDS = 11

# Wall-clock limits. A register exchange takes a few microseconds of simulated time, well under a
# second of wall time at the harness's speed.
ANSWER_SECONDS = 3.0
START_SECONDS = 300.0


class SessionError(Exception):
    pass


# Register protocol over plain UDP sockets, kept small so that the host package can replace it

class Board:
    def __init__(self, sock=None):
        self.socket = sock or socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sequence = 1
        self.resent = 0

    def exchange(self, payload, match, timeout=ANSWER_SECONDS, tries=3):
        """Sends a request and returns the first datagram that `match` accepts, sending it again
        after each timeout."""
        for _ in range(tries):
            self.socket.sendto(payload, (BOARD_ADDRESS, REGISTER_PORT))
            deadline = time.monotonic() + timeout
            while time.monotonic() < deadline:
                self.socket.settimeout(max(deadline - time.monotonic(), 0.01))
                try:
                    data, source = self.socket.recvfrom(2048)
                except socket.timeout:
                    break
                if source == (BOARD_ADDRESS, REGISTER_PORT) and match(data):
                    return data
            self.resent += 1
        raise SessionError(f"no response after {tries} tries")

    def operations(self, ops, timeout=ANSWER_SECONDS):
        """ops: (write, address, data); returns (status, data) per entry."""
        header = struct.pack(">HBBHH", 0x5152, 0x01, len(ops), self.sequence, 0)
        body = b"".join(struct.pack(">Q", (int(write) << 63) | (address << 32) | data) for write, address, data in ops)
        number = self.sequence

        def match(data):
            return len(data) >= 8 and data[2] == 0x81 and struct.unpack(">H", data[4:6])[0] == number

        response = self.exchange(header + body, match, timeout)
        self.sequence = (self.sequence + 1) & 0xFFFF
        entries = []
        for k in range(len(ops)):
            value = struct.unpack(">Q", response[8 + 8 * k:16 + 8 * k])[0]
            entries.append((value >> 56, value & 0xFFFFFFFF))
        return entries

    def read(self, address):
        status, data = self.operations([(0, address, 0)])[0]
        if status != 0:
            raise SessionError(f"read 0x{address:06x}: status {status}")
        return data

    def write(self, address, data):
        status, _ = self.operations([(1, address, data)])[0]
        if status != 0:
            raise SessionError(f"write 0x{address:06x}: status {status}")

    def write_many(self, writes):
        for first in range(0, len(writes), 128):
            chunk = writes[first:first + 128]
            for (address, _), (status, _) in zip(chunk, self.operations([(1, a, d) for a, d in chunk])):
                if status != 0:
                    raise SessionError(f"write 0x{address:06x}: status {status}")

    def bulk_read(self, opcode, address):
        payload = struct.pack(">HBBHHQ", 0x5152, opcode, 1, 0, 0, address << 32)
        response = self.exchange(payload, lambda data: len(data) >= 16 and data[2] == opcode | 0x80)
        status = response[8]
        if status != 0:
            raise SessionError(f"bulk read 0x{opcode:02x} at 0x{address:06x}: status {status}")
        if len(response) != 16 + 1024:
            raise SessionError(f"bulk read of {len(response)} bytes")
        return list(struct.unpack(">256I", response[16:]))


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


# Shots and what the model expects of them

def shot_block(bank, seed, count=6, spacing=200, first=100):
    """ADC samples with `count` shots, one trigger in slot 1 and one on an odd sample, the prepared
    levels, and each trigger's expected result."""
    rng = np.random.default_rng(seed)
    triggers = [(first + k * spacing + (k == 2), 1 if k == 4 else 0) for k in range(count)]
    levels = [[int(v) for v in rng.integers(0, 3, 8)] for _ in triggers]
    total = triggers[-1][0] + fixedpoint.MIN_DELAY + bank.window_delay + 8 * bank.window_length + 400
    pulses = [(fixedpoint.window_start(sample, bank.window_delay), bank.window_length, shot_levels)
              for (sample, _), shot_levels in zip(triggers, levels)]
    adc_i, adc_q = synth.stream(rng, synth.default_device(), total, pulses)
    results = [fixedpoint.shot_result(adc_i, adc_q, sample, bank) for sample, _ in triggers]
    return adc_i, adc_q, triggers, levels, results


def expected_record(number, result, bank_index, label=0, slot=None):
    sats = sum(1 << q for q, flag in enumerate(result["sats"]) if flag)
    traced = 0 if slot is None else 0x02 | slot << 16
    words = [number << 16 | result["state_word"], label << 16 | sats << 8 | bank_index << 3 | 1 | (traced & 0x02),
             (traced & 0x7FFF0000) | result["level_word"]]
    words += [(feat_i & 0xFFFF) << 16 | (feat_q & 0xFFFF) for feat_i, feat_q in result["features"]]
    return words


def stream_records(sock, wanted, timeout):
    records = []
    deadline = time.monotonic() + timeout
    while len(records) < wanted:
        sock.settimeout(max(deadline - time.monotonic(), 0.01))
        try:
            data, source = sock.recvfrom(2048)
        except socket.timeout:
            break
        if source != (BOARD_ADDRESS, STREAM_PORT):
            continue
        magic, count, _ = struct.unpack(">HHI", data[:8])
        if magic != 0x5153 or len(data) != 8 + 4 * RECORD_WORDS * count:
            raise SessionError(f"feature packet with magic 0x{magic:04x}, {count} records in {len(data)} bytes")
        for k in range(count):
            records.append(list(struct.unpack(f">{RECORD_WORDS}I", data[8 + 44 * k:8 + 44 * (k + 1)])))
    return records


# Session

class Session:
    def __init__(self, harness, bank):
        self.harness = harness
        self.bank = bank
        self.board = Board()
        self.failures = []
        self.figures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}", flush=True)

    def step(self, name):
        print(f"== {name} (simulated {self.harness.time_ps() / 1e6:.1f} us, wall {time.monotonic() - self.start:.1f} s)",
              flush=True)

    def run(self, seed, plant=None):
        self.start = time.monotonic()
        harness = self.harness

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

        self.step("ARP and ID read")
        harness.ip("neighbour", "flush", "dev", harness.tap)
        start = time.monotonic()
        value = self.board.read(ID)
        self.figures.append(f"ARP and ID read {1000 * (time.monotonic() - start):.0f} ms wall")
        self.check(value == ID_VALUE, f"ID reads 0x{value:08x}")

        self.step("ADC aligned")
        deadline = time.monotonic() + START_SECONDS
        while (self.board.read(STATUS) & 0x81) != 0x81:
            if time.monotonic() > deadline:
                raise SessionError("the ADC never aligned or sys_clk never trained")
        self.figures.append(f"aligned at {harness.time_ps() / 1e6:.0f} us simulated")

        self.step("register round trip with a lost request and a lost response")
        # the pattern check would take over the ADC for a while during the block, so it is turned off
        harness.drop("to_board", 2 if plant == "drop" else 1, REGISTER_PORT)
        self.board.write(PATTERN_INTERVAL, 0)
        harness.drop("from_board", 1, REGISTER_PORT)
        value = self.board.read(PATTERN_INTERVAL)
        stats = harness.stats()
        self.check(value == 0, f"PATTERN_INTERVAL reads {value} after its write was sent again")
        self.check(stats["dropped_to_board"] == 1 and stats["dropped_from_board"] == 1,
                   f"dropped {stats['dropped_to_board']} requests and {stats['dropped_from_board']} responses")
        self.check(self.board.resent == 2, f"{self.board.resent} requests sent again, expected 2")

        self.step("bank 1 load and swap")
        bank = self.bank
        self.board.write_many(bank.writes(1, thresholds=True))
        self.board.write(SWAP, 1)

        self.step("feature stream on from the stream socket")
        stream = Board(socket.socket(socket.AF_INET, socket.SOCK_DGRAM))
        stream.socket.bind(("", 0))
        writer = self.board if plant == "stream" else stream
        writer.sequence = self.board.sequence
        writer.write(STREAM_CONTROL, 1)
        self.board.sequence = writer.sequence
        destination = self.board.read(STREAM_DESTINATION_HIGH)
        self.check(destination >> 16 == stream.socket.getsockname()[1],
                   f"stream destination port {destination >> 16}, the stream socket has {stream.socket.getsockname()[1]}")

        self.step("trace request for one shot")
        self.board.write_many([(TRACE_FIRST, TRACED_SHOT), (TRACE_STRIDE, 8), (TRACE_COUNT, 1),
                               (TRACE_START, TRACE_LABEL)])

        self.step("block of shots")
        adc_i, adc_q, triggers, levels, results = shot_block(bank, seed)
        if plant == "shot":
            # the board gets shots 1 and 3 with changed windows, the model the originals
            adc_i = adc_i.copy()
            for shot in (TRACED_SHOT, 3):
                start = fixedpoint.window_start(triggers[shot][0], bank.window_delay)
                window = slice(start, start + 8 * bank.window_length)
                adc_i[window] = -adc_i[window].clip(-2047, 2047)
        played = harness.play(adc_i, adc_q, triggers)
        self.check(played["pattern_samples"] == 0, f"{played['pattern_samples']} samples replaced by the ADC pattern")
        self.check(len(played["triggers"]) == len(triggers), f"{len(played['triggers'])} trigger edges at the pins")
        harness.idle(20000)

        frames = harness.frames()
        self.check(len(frames) == len(triggers), f"{len(frames)} link frames for {len(triggers)} triggers")
        for number, (frame, result) in enumerate(zip(frames, results)):
            self.check(frame["parity"] == "good" and frame["reserved"] == 0 and frame["overrun"] == 0,
                       f"link frame {number}: {frame}")
            self.check(frame["shot"] == number and frame["states"] == result["state_word"]
                       and frame["levels"] == result["level_word"],
                       f"link frame {number}: shot {frame['shot']} states {frame['states']:04x} levels "
                       f"{frame['levels']:04x}, model {number} {result['state_word']:04x} {result['level_word']:04x}")
        agree = sum(result["states"][q] == shot_levels[q] for result, shot_levels in zip(results, levels) for q in range(8))
        self.figures.append(f"model states equal to the prepared levels on {agree} of {8 * len(results)} qubit shots")
        answers = [(frame["start_ps"] - frame["trigger_ps"]) / 1000 for frame in frames if frame["trigger"] >= 0]
        if answers:
            self.figures.append(f"trigger to frame at the pins {min(answers):.1f} to {max(answers):.1f} ns "
                                f"(ANSWER_LATENCY {bank.answer_latency})")

        records = stream_records(stream.socket, len(triggers), timeout=60.0)
        self.check(len(records) == len(triggers), f"{len(records)} feature records on the stream socket for "
                                                  f"{len(triggers)} triggers")
        for number, (record, result) in enumerate(zip(records, results)):
            expected = expected_record(number, result, 1, *((TRACE_LABEL, 0) if number == TRACED_SHOT else ()))
            if number != TRACED_SHOT:
                # the slot field is defined only for a traced shot
                record = record[:2] + [record[2] & ~0x7FFF0000] + record[3:]
            self.check(record == expected, f"record {number}: {' '.join(f'{w:08x}' for w in record)}, model "
                                            f"{' '.join(f'{w:08x}' for w in expected)}")
        self.board.socket.setblocking(False)
        try:
            stray = self.board.socket.recvfrom(2048)
            self.check(False, f"datagram on the register socket from {stray[1]}")
        except BlockingIOError:
            pass
        self.board.socket.setblocking(True)
        valid = self.board.read(VALID_ANSWERS)
        self.check(valid == len(triggers), f"{valid} valid answers counted")

        self.step("trace of the traced shot from slot 0")
        deadline = time.monotonic() + START_SECONDS
        while self.board.read(TRACE_DONE_POINTER) < 1:
            if time.monotonic() > deadline:
                raise SessionError("the traced shot's slot was never done")
        words = self.board.bulk_read(0x02, 0) + self.board.bulk_read(0x02, 1)
        traced = results[TRACED_SHOT]
        expected = fixedpoint.trace_words(traced["d_i"], traced["d_q"])
        expected += [0] * (512 - len(expected))
        wrong = [k for k in range(512) if words[k] != expected[k]]
        self.check(not wrong, f"trace slot 0: {len(wrong)} words differ from the model, first word {wrong[:1]}")

        self.step("histogram bulk read")
        first_bin = fixedpoint.histogram_address(*results[0]["features"][0])
        base = first_bin & ~255
        counts = self.board.bulk_read(0x05, HISTOGRAM_BASE + base)
        read_shot = self.board.read(HISTOGRAM_READ_SHOT)
        expected = [0] * 256
        for result in results:
            address = fixedpoint.histogram_address(*result["features"][0])
            if address & ~255 == base:
                expected[address - base] += 1
        self.check(counts == expected, f"qubit 0 bins {base} to {base + 255}: {[(k, v) for k, v in enumerate(counts) if v]}, "
                                       f"model {[(k, v) for k, v in enumerate(expected) if v]}")
        self.check(read_shot == 0x10000 | (len(triggers) - 1), f"HISTOGRAM_READ_SHOT 0x{read_shot:08x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "harness" / "session"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--plant", choices=("shot", "drop", "stream", "link"),
                        help="a fault that the session must report: shot plays two shots' windows inverted, which the "
                        "model does not see; drop loses two requests instead of one; stream enables the stream from "
                        "the register socket; link flips a state bit of link frame 2 in the harness's receiver")
    args = parser.parse_args()

    harness = Harness(args.work, plusargs=["+corrupt_link_frame=2"] if args.plant == "link" else [])
    wall = time.monotonic()
    session = None
    # trained before the start, since the simulation runs on while the host computes
    bank = cases.bank_settings(8)
    try:
        harness.start()
        session = Session(harness, bank)
        session.run(args.seed, args.plant)
        stats = harness.stats()
        text = harness.stop()
    except (HarnessError, SessionError, OSError) as error:
        harness.kill()
        print(f"HARNESS SESSION FAIL: {error}")
        if harness.log_path.exists():
            print("\n".join(harness.log_path.read_text(errors="replace").splitlines()[-10:]))
        return 1
    for line in text.splitlines():
        if line.startswith("HARNESS:"):
            print(line)
    for figure in session.figures:
        print(f"figure: {figure}")
    own = resource.getrusage(resource.RUSAGE_SELF)
    simulation = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"session: {stats['time_ps'] / 1e6:.0f} us simulated, {time.monotonic() - wall:.1f} s wall, CPU "
          f"{simulation.ru_utime + simulation.ru_stime:.1f} s in the simulation and its tools, "
          f"{own.ru_utime + own.ru_stime:.1f} s in the driver")
    if session.failures:
        print(f"HARNESS SESSION FAIL: {len(session.failures)} checks failed")
        return 1
    print("HARNESS SESSION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
