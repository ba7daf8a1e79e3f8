"""Calibration from traced shots: the label rule, joining slots with prepared states, retraining."""
from dataclasses import dataclass, field
import itertools
import math

import numpy as np

from model.bank import Bank
from model import train
from model.train import train_on_traces
from qrdhost import stream
from qrdhost.transport import QrdError

NUM_QUBITS = 8
NUM_TONES = 8
TRACE_SAMPLES = 64
SLOT_WORDS = 512

class CorrelatedLabels(QrdError):
    """Prepared states that cannot train crosstalk-aware kernels."""


class TraceMismatch(QrdError):
    """A slot whose record is missing, not traced, incomplete or names another slot."""


@dataclass
class PairDependence:
    first: int
    second: int
    g_statistic: float
    degrees: int
    p_value: float
    mutual_information: float


def chi_square_survival(value, degrees):
    """Upper tail of the chi-square distribution for the degrees a 3 x 3 table can have."""
    if degrees <= 0:
        return 1.0
    if degrees == 1:
        return math.erfc(math.sqrt(max(value, 0.0) / 2.0))
    if degrees % 2:
        raise ValueError("odd degrees above 1 do not occur for tables of at most 3 x 3")
    half = value / 2.0
    return math.exp(-half) * sum(half ** index / math.factorial(index) for index in range(degrees // 2))


def pair_dependence(levels, first, second):
    table = np.zeros((3, 3))
    np.add.at(table, (levels[:, first], levels[:, second]), 1)
    total = table.sum()
    expected = np.outer(table.sum(axis=1), table.sum(axis=0)) / total
    used = table > 0
    g_statistic = 2.0 * float(np.sum(table[used] * np.log(table[used] / expected[used])))
    degrees = (int(np.count_nonzero(table.sum(axis=1))) - 1) * (int(np.count_nonzero(table.sum(axis=0))) - 1)
    information = g_statistic / (2.0 * total * math.log(2.0))
    return PairDependence(first, second, g_statistic, degrees, chi_square_survival(g_statistic, degrees), information)


def check_labels(levels):
    """Refuses a label set by the model's rule (model.train.check_labels); returns the pair statistics."""
    levels = np.asarray(levels, dtype=np.int64)
    if levels.ndim != 2 or levels.shape[1] != NUM_QUBITS or levels.min() < 0 or levels.max() > 2:
        raise CorrelatedLabels("prepared states must be (shots, 8) levels of 0 to 2")
    try:
        train.check_labels(levels)
    except ValueError as error:
        raise CorrelatedLabels(str(error)) from None
    pairs = [pair_dependence(levels, first, second)
             for first, second in itertools.combinations(range(NUM_QUBITS), 2)]
    return pairs


def slot_traces(words):
    """Complex decimated samples (tones, 64) of one slot's 512 words (word m*8 + t = {I, Q})."""
    words = np.asarray(words, dtype=np.uint32).reshape(TRACE_SAMPLES, NUM_TONES)
    in_phase = (words >> 16).astype(np.uint16).view(np.int16).astype(np.float64)
    quadrature = (words & 0xFFFF).astype(np.uint16).view(np.int16).astype(np.float64)
    return (in_phase + 1j * quadrature).T


def prepared_levels(prepared, shots):
    """Levels of shot numbers from a schedule of period P: shot n was prepared as prepared[n mod P]."""
    prepared = np.asarray(prepared, dtype=np.int64)
    return prepared[np.asarray(shots, dtype=np.int64) % len(prepared)]


@dataclass
class TraceSet:
    shots: np.ndarray
    slots: np.ndarray
    traces: np.ndarray = field(repr=False)
    levels: np.ndarray = field(repr=False)
    skipped_invalid: int = 0
    released: list = field(default_factory=list)


def join_traces(records, slot_words, prepared, label):
    """Traced shots of one request joined with their slots and prepared states by shot number.

    records are the stream records since the request was armed, slot_words maps a slot to its
    512 words. Every record of the request must be traced, complete and name a slot that was
    read; an invalid shot's trace is left out of training.
    """
    ours = records[(records["label"] == label) & ((records["flags"] & (stream.TRACED | stream.NO_SLOT)) != 0)]
    shots, slots, traces = [], [], []
    skipped = 0
    for record in ours:
        shot = int(record["shot"])
        flags = int(record["flags"])
        if not flags & stream.TRACED:
            raise TraceMismatch(f"shot {shot} was picked for tracing but found no free slot")
        slot = int((record["word2"] >> 16) & 0x7FFF)
        if flags & stream.TRACE_INCOMPLETE or record["word2"] & stream.NO_STAGING:
            raise TraceMismatch(f"shot {shot} in slot {slot}: trace incomplete (flags {flags:#04x})")
        if slot not in slot_words:
            raise TraceMismatch(f"shot {shot} names slot {slot}, which was not read")
        if not flags & stream.VALID:
            skipped += 1
            continue
        shots.append(shot)
        slots.append(slot)
        traces.append(slot_traces(slot_words[slot]))
    # a slot without a record was released after a sys reset and holds no trace of ours
    named = set(int(slot) for slot in stream.slots(ours[(ours["flags"] & stream.TRACED) != 0]))
    released = sorted(set(slot_words) - named)
    shots = np.array(shots, dtype=np.int64)
    return TraceSet(shots, np.array(slots, dtype=np.int64),
                    np.array(traces).reshape(len(shots), NUM_TONES, TRACE_SAMPLES),
                    prepared_levels(prepared, shots), skipped, released)


def retrained_bank(recording, trained):
    """The recording bank's tones, phase offsets, window and answer latency with the trained
    kernels, shifts, discriminants and margin thresholds."""
    if trained.weight_re.shape[1] != recording.window_length:
        raise ValueError(f"kernels of {trained.weight_re.shape[1]} samples for a window of {recording.window_length}")
    bank = Bank(ftw=list(recording.ftw), poff=list(recording.poff), window_delay=recording.window_delay,
                window_length=recording.window_length, answer_latency=recording.answer_latency,
                feature_shift=list(trained.feature_shift), a1=list(trained.a1), b1=list(trained.b1),
                c1=list(trained.c1), a2=list(trained.a2), b2=list(trained.b2), c2=list(trained.c2),
                weight_re=trained.weight_re, weight_im=trained.weight_im,
                thresholds=[list(row) for row in trained.thresholds])
    bank.check()
    return bank


def retrain(recording, trace_set, own_tone_only=False):
    """(Bank, report) trained on the traces, with the recording bank's settings kept."""
    check_labels(trace_set.levels)
    length = recording.window_length
    trained, _, report = train_on_traces(trace_set.levels, trace_set.traces[:, :, :length], recording.ftw,
                                         recording.poff, recording.window_delay, recording.answer_latency,
                                         own_tone_only)
    return retrained_bank(recording, trained), report
