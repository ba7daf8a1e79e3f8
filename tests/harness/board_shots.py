"""Shot blocks, their model results and the host package on harness_top, for the runs in this folder."""
import os
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
for path in (ROOT, ROOT / "software", ROOT / "sim" / "harness"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from control import BOARD_ADDRESS, Control, HarnessError, frame_lines, parse_fields, write_block  # noqa: E402
from model import fixedpoint, synth  # noqa: E402
from model.fixedpoint import DECIMATION, FILTER_SPAN, LEAD, NUM_QUBITS  # noqa: E402
import qrdhost.board  # noqa: E402
from qrdhost import stream  # noqa: E402
from qrdhost.regs import REGISTER_MAP  # noqa: E402
from qrdhost.transport import Settings  # noqa: E402

# A shot every 3.104 us: the previous pulse has rung down (256 samples) before the next window, so
# every shot is as independent as the model's training-size shots
SPACING = 776
FIRST_TRIGGER = 100
TAIL = 400
# The simulation runs at about 10^-4 of real time, so the package's waits are stretched
TIME_SCALE = 100.0
SECONDS_PER_BLOCK_MS = 40.0


class RunError(Exception):
    pass


# Counters by their entry name in the register map (TRIGGERS, CLOCK_LOSSES)

COUNTER_INDEX = {entry.upper().replace(" ", "_"): index
                 for index, entry in enumerate(REGISTER_MAP.get("COUNTER").entries)}


def counter_address(name):
    return REGISTER_MAP.address("COUNTER", index=COUNTER_INDEX[name])


def open_board():
    board = qrdhost.board.Board(BOARD_ADDRESS, settings=Settings().scaled(TIME_SCALE), lock=False)
    return board.open()


def wait_aligned(board, timeout=300.0):
    deadline = time.monotonic() + timeout
    while (board.read("STATUS") & 0x81) != 0x81:
        if time.monotonic() > deadline:
            raise RunError("the ADC never aligned or sys_clk never trained")
        time.sleep(0.05)


# Shot blocks

@dataclass
class Block:
    adc_i: np.ndarray = field(repr=False)
    adc_q: np.ndarray = field(repr=False)
    triggers: np.ndarray
    levels: np.ndarray
    window_delay: int
    window_length: int

    def windows(self, shots=None):
        """ADC samples of each shot from W - 30 on, laid out for fixedpoint.shots_batch."""
        shots = np.arange(len(self.triggers)) if shots is None else np.asarray(shots)
        starts = np.array([fixedpoint.window_start(int(t), self.window_delay) for t in self.triggers[shots]])
        index = (starts - FILTER_SPAN - LEAD)[:, None] + np.arange(FILTER_SPAN + LEAD + DECIMATION * self.window_length)
        return self.adc_i[index].astype(np.int64), self.adc_q[index].astype(np.int64)


def make_block(rng, device, bank, levels, first=FIRST_TRIGGER, spacing=SPACING):
    """ADC samples of shots in the given levels (shots, 8), with the fields and carriers of
    model.synth.stream drawn for the whole block at once."""
    levels = np.asarray(levels, dtype=np.int64)
    count = len(levels)
    triggers = first + spacing * np.arange(count)
    pulse = DECIMATION * bank.window_length
    span = pulse + synth.RING_DOWN
    starts = [fixedpoint.window_start(int(t), bank.window_delay) for t in triggers]
    total = starts[-1] + span + TAIL
    signal = device.noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    fields = synth.resonator_fields(rng, device, levels, pulse, span)
    offsets = np.arange(span)
    pulses = np.zeros((count, span), dtype=np.complex128)
    for tone in range(fixedpoint.NUM_TONES):
        pulses += fields[:, tone, :] * synth.carrier(tone, offsets)
    for shot, start in enumerate(starts):
        signal[start:start + span] += pulses[shot]
    adc_i, adc_q = synth.quantize(signal)
    return Block(adc_i.astype(np.int16), adc_q.astype(np.int16), triggers, levels, bank.window_delay,
                 bank.window_length)


def balanced_levels(rng, count):
    """Independent uniform levels of every qubit on every shot."""
    return rng.integers(0, 3, (count, NUM_QUBITS))


# Model results and records

@dataclass
class Expected:
    states: np.ndarray          # (shots, 8)
    levels: np.ndarray          # (shots, 8) margin levels
    features: np.ndarray        # (shots, 8, 2)
    saturation: np.ndarray      # (shots,) mask

    @property
    def state_words(self):
        return (self.states.astype(np.int64) << (2 * np.arange(NUM_QUBITS))).sum(axis=1)

    @property
    def level_words(self):
        return (self.levels.astype(np.int64) << (2 * np.arange(NUM_QUBITS))).sum(axis=1)


def expected(block, bank, chunk=2000):
    parts = []
    for first in range(0, len(block.triggers), chunk):
        shots = np.arange(first, min(first + chunk, len(block.triggers)))
        adc_i, adc_q = block.windows(shots)
        result = fixedpoint.shots_batch(adc_i, adc_q, bank)
        parts.append(Expected(result["states"], result["levels"], np.stack([result["feat_i"], result["feat_q"]], axis=2),
                              (result["sat"].astype(np.int64) << np.arange(NUM_QUBITS)).sum(axis=1)))
    return Expected(*(np.concatenate([getattr(p, name) for p in parts]) for name in
                      ("states", "levels", "features", "saturation")))


def trace_words(block, shots, bank):
    """Model trace words (shots, 512) of the given shots, sample major as the slots hold them."""
    adc_i, adc_q = block.windows(shots)
    d_i, d_q = fixedpoint.ddc_batch(adc_i, adc_q, bank.ftw, bank.poff, bank.window_length)
    words = ((d_i.transpose(0, 2, 1) & 0xFFFF) << 16) | (d_q.transpose(0, 2, 1) & 0xFFFF)
    words = words.reshape(len(shots), -1)
    return np.pad(words, ((0, 0), (0, 512 - words.shape[1]))).astype(np.uint32)


def record_mismatches(records, model, bank_flags, traced=None, label=0):
    """Shots whose record differs from the model: states, levels, features, saturation, flags,
    label. traced maps a shot index to its slot; the slot field is checked only there."""
    traced = traced or {}
    state_words = model.state_words
    level_words = model.level_words
    wrong = []
    for index, record in enumerate(records):
        flags = stream.VALID | (stream.BANK if bank_flags[index] else 0)
        slot = traced.get(index)
        if slot is not None:
            flags |= stream.TRACED
        word2 = int(record["word2"])
        problems = []
        if int(record["states"]) != int(state_words[index]):
            problems.append(f"states {int(record['states']):04x}, model {int(state_words[index]):04x}")
        if word2 & 0xFFFF != int(level_words[index]):
            problems.append(f"levels {word2 & 0xFFFF:04x}, model {int(level_words[index]):04x}")
        if not np.array_equal(record["features"].astype(np.int64), model.features[index]):
            problems.append("features")
        if int(record["saturation"]) != int(model.saturation[index]):
            problems.append(f"saturation {int(record['saturation']):02x}")
        if int(record["flags"]) != flags:
            problems.append(f"flags {int(record['flags']):02x}, expected {flags:02x}")
        if int(record["label"]) != (label if slot is not None else 0):
            problems.append(f"label {int(record['label']):04x}")
        if word2 >> 31:
            problems.append("trace dropped by the staging")
        if slot is not None and (word2 >> 16) & 0x7FFF != slot:
            problems.append(f"slot {(word2 >> 16) & 0x7FFF}, expected {slot}")
        if problems:
            wrong.append((index, problems))
    return wrong


def link_frames(harness, first, count):
    """Link frames first to first + count - 1 from the harness's frame file, which it flushes
    after every frame; the FRAMES answer is slow to take apart for tens of thousands of frames."""
    frames = [frame for frame in frame_lines(harness.frames_path) if first <= frame["frame"] < first + count]
    return sorted(frames, key=lambda frame: frame["frame"])


def frame_mismatches(frames, model, first_shot):
    state_words = model.state_words
    level_words = model.level_words
    wrong = []
    for index, frame in enumerate(frames):
        shot = first_shot + index
        problems = []
        if frame["parity"] != "good" or frame["reserved"] != 0 or frame["overrun"] != 0:
            problems.append(f"parity {frame['parity']}, reserved {frame['reserved']}, overrun {frame['overrun']}")
        if frame["shot"] != shot & 0xF:
            problems.append(f"shot {frame['shot']}, expected {shot & 0xF}")
        if frame["states"] != int(state_words[index]) or frame["levels"] != int(level_words[index]):
            problems.append(f"states {frame['states']:04x} levels {frame['levels']:04x}, model "
                            f"{int(state_words[index]):04x} {int(level_words[index]):04x}")
        if problems:
            wrong.append((index, problems))
    return wrong


def fidelity(prepared, assigned):
    """Assignment fidelity per qubit: the mean over prepared levels of P(assigned = prepared)."""
    prepared = np.asarray(prepared)
    assigned = np.asarray(assigned)
    return np.array([np.mean([np.mean(assigned[prepared[:, q] == s, q] == s) for s in range(3)])
                     for q in range(NUM_QUBITS)])


# Playing blocks back to back

class Player(threading.Thread):
    """Plays blocks in order on two control connections, so that the next block is queued while
    one plays and the ADC is idle only for a poll between them."""

    def __init__(self, harness, blocks, name="block"):
        super().__init__(daemon=True)
        self.harness = harness
        self.blocks = list(blocks)
        self.name_stem = name
        self.answers = [None] * len(self.blocks)
        self.error = None
        self.started_ps = None

    def path(self, index):
        path = self.harness.work / f"{self.name_stem}{index}.bin"
        block = self.blocks[index]
        write_block(path, block.adc_i, block.adc_q, [int(t) for t in block.triggers])
        return path

    def run(self):
        connections = [Control(self.harness.socket_path), Control(self.harness.socket_path)]
        try:
            pending = []
            for index in range(len(self.blocks)):
                if len(pending) == 2:
                    self.finish(connections, pending.pop(0))
                connections[index % 2].socket.sendall(f"PLAY {self.path(index)}\n".encode())
                pending.append(index)
            for index in pending:
                self.finish(connections, index)
        except (HarnessError, OSError) as error:
            self.error = error
        finally:
            for connection in connections:
                connection.close()

    def finish(self, connections, index):
        timeout = 600.0 + SECONDS_PER_BLOCK_MS * len(self.blocks[index].adc_i) * 4e-6
        answer = connections[index % 2].line(timeout)
        if not answer.startswith("OK"):
            raise HarnessError(f"PLAY: {answer}")
        fields = parse_fields(answer[2:])
        result = {key: int(value) for key, value in fields.items() if key != "triggers"}
        result["triggers"] = [] if fields["triggers"] == "-" else [int(v) for v in fields["triggers"].split(",")]
        self.answers[index] = result

    def check(self):
        """Raises unless every block played whole, with every trigger and no pattern samples."""
        if self.error is not None:
            raise RunError(f"playing blocks: {self.error}")
        for index, (block, answer) in enumerate(zip(self.blocks, self.answers)):
            if answer is None:
                raise RunError(f"block {index} has no PLAY answer")
            if answer["pattern_samples"] != 0 or len(answer["triggers"]) != len(block.triggers):
                raise RunError(f"block {index}: {answer['pattern_samples']} pattern samples, "
                               f"{len(answer['triggers'])} trigger edges for {len(block.triggers)}")


class Phases:
    """Simulated and wall time of each phase of a run."""

    def __init__(self, harness):
        self.harness = harness
        self.rows = []
        self.name = None

    def start(self, name):
        self.end()
        self.name = name
        self.wall = time.monotonic()
        self.simulated = self.harness.time_ps()
        print(f"== {name} (simulated {self.simulated / 1e6:.1f} us)", flush=True)

    def end(self):
        if self.name is None:
            return
        simulated = (self.harness.time_ps() - self.simulated) / 1e6
        wall = time.monotonic() - self.wall
        self.rows.append((self.name, simulated, wall))
        print(f"   {self.name}: {simulated:.1f} us simulated, {wall:.1f} s wall", flush=True)
        self.name = None

    def table(self):
        lines = ["| Phase | Simulated (µs) | Wall (s) | µs per wall second |", "|---|---|---|---|"]
        for name, simulated, wall in self.rows:
            lines.append(f"| {name} | {simulated:.1f} | {wall:.1f} | {simulated / max(wall, 1e-9):.0f} |")
        total_simulated = sum(row[1] for row in self.rows)
        total_wall = sum(row[2] for row in self.rows)
        lines.append(f"| total | {total_simulated:.1f} | {total_wall:.1f} | {total_simulated / max(total_wall, 1e-9):.0f} |")
        return "\n".join(lines)


def stray_register_datagrams(board):
    """Datagrams waiting on the register socket that no request asked for."""
    sock = board.transport.channel.sock
    count = 0
    sock.setblocking(False)
    try:
        while True:
            sock.recvfrom(2048)
            count += 1
    except BlockingIOError:
        pass
    finally:
        sock.setblocking(True)
    return count
