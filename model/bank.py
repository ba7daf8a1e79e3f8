"""Register bank settings and their register writes."""
from dataclasses import dataclass, field
import json

import numpy as np

from model.fixedpoint import MAX_WINDOW, NUM_QUBITS, NUM_TONES, THRESHOLDS

BANK_BASE = 0x100000
BANK_STRIDE = 0x10000
FTW_OFFSET = 0x0000
POFF_OFFSET = 0x0008
WINDOW_DELAY_OFFSET = 0x0010
WINDOW_LENGTH_OFFSET = 0x0011
ANSWER_LATENCY_OFFSET = 0x0012
FEATURE_SHIFT_OFFSET = 0x0018
COEFFICIENT_OFFSET = 0x0020
THRESHOLD_OFFSET = 0x0080
WEIGHT_OFFSET = 0x1000

COEFFICIENT_NAMES = ("a1", "b1", "c1", "a2", "b2", "c2")
COEFFICIENT_BITS = (16, 16, 32, 16, 16, 32)


def bank_address(bank, offset):
    return BANK_BASE + bank * BANK_STRIDE + offset


def weight_address(bank, qubit, sample, tone):
    return bank_address(bank, WEIGHT_OFFSET + 0x200 * qubit + 8 * sample + tone)


def threshold_offset(qubit, k):
    """Offset of T_k (k = 1 to 3) of a qubit; 0x80 + 4q + 3 is left unmapped."""
    if not 1 <= k <= THRESHOLDS:
        raise ValueError("threshold index out of range")
    return THRESHOLD_OFFSET + 4 * qubit + k - 1


def no_thresholds():
    return [[0] * THRESHOLDS for _ in range(NUM_QUBITS)]


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= int(value) < (1 << (bits - 1)):
        raise ValueError(f"{what} = {value} does not fit {bits} bits")


@dataclass
class Bank:
    ftw: list
    poff: list
    window_delay: int
    window_length: int
    answer_latency: int
    feature_shift: list
    a1: list
    b1: list
    c1: list
    a2: list
    b2: list
    c2: list
    weight_re: np.ndarray = field(repr=False)
    weight_im: np.ndarray = field(repr=False)
    # T1 T2 T3 of every qubit in units of 2^20; 0 is the power-up value and is never reached
    thresholds: list = field(default_factory=no_thresholds)

    def coefficients(self, qubit):
        return (self.a1[qubit], self.b1[qubit], self.c1[qubit],
                self.a2[qubit], self.b2[qubit], self.c2[qubit])

    def check(self):
        if not 1 <= self.window_length <= MAX_WINDOW:
            raise ValueError("window length out of range")
        if not 0 <= self.window_delay <= 0xFFFF or not 0 <= self.answer_latency <= 0xFFFF:
            raise ValueError("delay or latency out of range")
        for qubit in range(NUM_QUBITS):
            if not 0 <= self.feature_shift[qubit] <= 31:
                raise ValueError("feature shift out of range")
            for name, bits in zip(COEFFICIENT_NAMES, COEFFICIENT_BITS):
                check_signed(getattr(self, name)[qubit], bits, name)
        for weights in (self.weight_re, self.weight_im):
            if weights.shape != (NUM_QUBITS, self.window_length, NUM_TONES):
                raise ValueError("weight array shape")
            if weights.min() < -32768 or weights.max() > 32767:
                raise ValueError("weight out of range")
        if len(self.thresholds) != NUM_QUBITS or any(len(row) != THRESHOLDS for row in self.thresholds):
            raise ValueError("thresholds shape")
        if any(not 0 <= value <= 255 for row in self.thresholds for value in row):
            raise ValueError("threshold out of range")

    def threshold_writes(self, bank, skip_zero=False):
        ops = []
        for qubit in range(NUM_QUBITS):
            for k in range(1, THRESHOLDS + 1):
                value = int(self.thresholds[qubit][k - 1])
                if skip_zero and value == 0:
                    continue
                ops.append((bank_address(bank, threshold_offset(qubit, k)), value))
        return ops

    def writes(self, bank, skip_zero_weights=False, thresholds=False):
        """(address, data) register writes that load this bank.

        Weights left at zero can be skipped on a fresh device because the
        weight memories start at zero. The margin thresholds are written only
        when asked for, and then only the ones that are not 0.
        """
        self.check()
        ops = []
        for tone in range(NUM_TONES):
            ops.append((bank_address(bank, FTW_OFFSET + tone), to_unsigned(self.ftw[tone], 32)))
        for tone in range(NUM_TONES):
            ops.append((bank_address(bank, POFF_OFFSET + tone), to_unsigned(self.poff[tone], 32)))
        ops.append((bank_address(bank, WINDOW_DELAY_OFFSET), self.window_delay))
        ops.append((bank_address(bank, WINDOW_LENGTH_OFFSET), self.window_length))
        ops.append((bank_address(bank, ANSWER_LATENCY_OFFSET), self.answer_latency))
        for qubit in range(NUM_QUBITS):
            ops.append((bank_address(bank, FEATURE_SHIFT_OFFSET + qubit), self.feature_shift[qubit]))
        for qubit in range(NUM_QUBITS):
            for index, (name, bits) in enumerate(zip(COEFFICIENT_NAMES, COEFFICIENT_BITS)):
                value = getattr(self, name)[qubit]
                ops.append((bank_address(bank, COEFFICIENT_OFFSET + 8 * qubit + index),
                            to_unsigned(value, bits)))
        for qubit in range(NUM_QUBITS):
            for sample in range(self.window_length):
                for tone in range(NUM_TONES):
                    real = int(self.weight_re[qubit, sample, tone])
                    imag = int(self.weight_im[qubit, sample, tone])
                    if skip_zero_weights and real == 0 and imag == 0:
                        continue
                    ops.append((weight_address(bank, qubit, sample, tone),
                                (to_unsigned(real, 16) << 16) | to_unsigned(imag, 16)))
        if thresholds:
            ops += self.threshold_writes(bank, skip_zero=True)
        return ops

    def to_json(self):
        data = {name: getattr(self, name) for name in (
            "ftw", "poff", "window_delay", "window_length", "answer_latency", "feature_shift")
            + COEFFICIENT_NAMES}
        data = {key: (list(map(int, value)) if isinstance(value, (list, tuple, np.ndarray)) else int(value))
                for key, value in data.items()}
        data["weight_re"] = self.weight_re.astype(int).tolist()
        data["weight_im"] = self.weight_im.astype(int).tolist()
        data["thresholds"] = [[int(value) for value in row] for row in self.thresholds]
        return json.dumps(data)

    @classmethod
    def from_json(cls, text):
        data = json.loads(text)
        data["weight_re"] = np.array(data["weight_re"], dtype=np.int64)
        data["weight_im"] = np.array(data["weight_im"], dtype=np.int64)
        return cls(**data)


# Register rules of the two banks

def bank_register_width(offset):
    """Width of the bank register at an offset, 0 for a write-only kernel weight, None if unmapped."""
    if FTW_OFFSET <= offset < POFF_OFFSET + NUM_TONES:
        return 32
    if offset in (WINDOW_DELAY_OFFSET, ANSWER_LATENCY_OFFSET):
        return 16
    if offset == WINDOW_LENGTH_OFFSET:
        return 7
    if FEATURE_SHIFT_OFFSET <= offset < FEATURE_SHIFT_OFFSET + NUM_QUBITS:
        return 5
    if COEFFICIENT_OFFSET <= offset < COEFFICIENT_OFFSET + 8 * NUM_QUBITS:
        index = (offset - COEFFICIENT_OFFSET) % 8
        return COEFFICIENT_BITS[index] if index < len(COEFFICIENT_BITS) else None
    if THRESHOLD_OFFSET <= offset < THRESHOLD_OFFSET + 4 * NUM_QUBITS:
        return 8 if (offset - THRESHOLD_OFFSET) % 4 < THRESHOLDS else None
    if WEIGHT_OFFSET <= offset < WEIGHT_OFFSET + 0x200 * NUM_QUBITS:
        return 0
    return None


class RegisterBanks:
    """Both banks as the register core sees them: the host writes the bank that is not in use, a
    swap puts the other bank in use, and every register powers up as 0 and keeps only its width."""

    def __init__(self):
        self.values = [dict(), dict()]
        self.active = 0

    @staticmethod
    def decode(address):
        bank = (address - BANK_BASE) // BANK_STRIDE
        offset = (address - BANK_BASE) % BANK_STRIDE
        if not 0 <= bank <= 1:
            return None, None, None
        return bank, offset, bank_register_width(offset)

    def write(self, address, data):
        """True if the write is taken, False if it is refused with a bus error."""
        bank, offset, width = self.decode(address)
        if width is None or bank == self.active:
            return False
        if width:
            self.values[bank][offset] = int(data) & ((1 << width) - 1)
        return True

    def read(self, address):
        """(taken, data); a kernel weight cannot be read back."""
        bank, offset, width = self.decode(address)
        if not width:
            return False, 0
        return True, self.values[bank].get(offset, 0)

    def swap(self):
        self.active ^= 1

    def thresholds(self, bank):
        return [[self.values[bank].get(threshold_offset(qubit, k), 0) for k in range(1, THRESHOLDS + 1)]
                for qubit in range(NUM_QUBITS)]
