"""Board operations: registers by name, bank loads and swaps, histograms, snapshot, traces, flash."""
from dataclasses import dataclass, field
import math
import time

import numpy as np

from model.bank import (ANSWER_LATENCY_OFFSET, BANK_BASE, BANK_STRIDE, COEFFICIENT_NAMES, COEFFICIENT_OFFSET,
                        FEATURE_SHIFT_OFFSET, FTW_OFFSET, POFF_OFFSET, WINDOW_DELAY_OFFSET, WINDOW_LENGTH_OFFSET,
                        Bank, bank_address, bank_register_width, threshold_offset)
from qrdhost import calibrate, flash, stream
from qrdhost.protocol import (DONE, OP_HISTOGRAM, OP_SNAPSHOT, OP_TRACE, BulkReader, BusError, NoResponse,
                              Operation, Session)
from qrdhost.regs import REGISTER_MAP, address as register_address, field as register_field
from qrdhost.transport import REGISTER_PORT, QrdError, Transport

NUM_QUBITS = 8
NUM_TONES = 8
HISTOGRAM_BINS = 4096
SNAPSHOT_SAMPLES = 20480
SLOT_HALVES = 2
TRACE_RING = 32768
MIN_STRIDE = 8
# Shots that must pass between reading the trigger counter and the request taking effect, in
# units of the measured round trip: the arming request itself and the margin to sys_clk.
LEAD_ROUND_TRIPS = 4
MIN_LEAD = 64


class BankLoadFailed(QrdError):
    """The shadow bank could not be written and read back cleanly within the retries."""

    def __init__(self, message, report):
        super().__init__(message)
        self.report = report


class SwapError(QrdError):
    """A swap that was refused or not confirmed by the records."""


@dataclass
class LoadReport:
    bank: int
    attempts: int = 0
    writes: int = 0
    reads: int = 0
    failures: list = field(default_factory=list)


@dataclass
class SwapReport:
    bank: int
    first_shot: int = None
    records_before: int = 0
    confirmed_by: str = "records"


@dataclass
class TraceRequest:
    first: int
    stride: int
    count: int
    label: int
    write_pointer: int
    triggers: int


@dataclass
class Snapshot:
    in_phase: np.ndarray = field(repr=False)
    quadrature: np.ndarray = field(repr=False)
    trigger_sample: int = 0
    trigger_time: int = 0
    status: int = 0


def counter(entry):
    return register_address("COUNTER", index=entry)


def signed16(words):
    return (np.asarray(words, dtype=np.uint32) & 0xFFFF).astype(np.uint16).view(np.int16)


def readback_addresses(bank):
    """Every readable register of a bank (kernel weights are write-only)."""
    offsets = [FTW_OFFSET + tone for tone in range(NUM_TONES)] + [POFF_OFFSET + tone for tone in range(NUM_TONES)]
    offsets += [WINDOW_DELAY_OFFSET, WINDOW_LENGTH_OFFSET, ANSWER_LATENCY_OFFSET]
    offsets += [FEATURE_SHIFT_OFFSET + qubit for qubit in range(NUM_QUBITS)]
    offsets += [COEFFICIENT_OFFSET + 8 * qubit + index for qubit in range(NUM_QUBITS)
                for index in range(len(COEFFICIENT_NAMES))]
    offsets += [threshold_offset(qubit, k) for qubit in range(NUM_QUBITS) for k in (1, 2, 3)]
    return [bank_address(bank, offset) for offset in offsets]


def bank_writes(settings, bank):
    """(address, value) of the whole bank: settings, every weight of the window and all thresholds."""
    return settings.writes(bank) + settings.threshold_writes(bank, skip_zero=False)


def expected_readback(settings, bank):
    written = dict(bank_writes(settings, bank))
    expected = []
    for address in readback_addresses(bank):
        width = bank_register_width((address - BANK_BASE) % BANK_STRIDE)
        expected.append((address, written[address] & ((1 << width) - 1)))
    return expected


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_bank_flags(records, report):
    """Takes the records after a swap write: notes the first shot of the new bank and refuses any
    record of the old bank after it."""
    flags = stream.bank_flags(records)
    if report.first_shot is None:
        hits = np.nonzero(flags == report.bank)[0]
        if not hits.size:
            return
        report.first_shot = int(records[hits[0]]["shot"])
        flags = flags[hits[0]:]
    if np.any(flags != report.bank):
        raise SwapError(f"a record of the old bank follows shot {report.first_shot} of bank {report.bank}")


class Board:
    """One board over its register protocol, with an optional feature stream receiver."""

    def __init__(self, address, port=REGISTER_PORT, settings=None, lock=True, local_address=""):
        self.transport = Transport(address, port, settings, local_address)
        self.settings = self.transport.settings
        self.session = Session(self.transport, self.settings, lock)
        self.bulk = BulkReader(self.transport, self.settings)
        self.flash = flash.Flash(self.session, self.settings)
        self.receiver = None

    def open(self):
        self.session.open()
        return self

    def close(self):
        if self.receiver is not None:
            self.receiver.stop()
            self.receiver = None
        self.session.close()
        self.transport.close()

    def __enter__(self):
        return self.open()

    def __exit__(self, *exc):
        self.close()

    # Registers by name

    def read(self, name, bank=None, index=None):
        return self.session.read(register_address(name, bank=bank, index=index))

    def write(self, name, value, bank=None, index=None):
        register = REGISTER_MAP.get(name)
        if register.range is not None and not register.range[0] <= value <= register.range[1]:
            raise ValueError(f"{register.name} = {value} is outside {register.range[0]} to {register.range[1]}")
        self.session.write(register_address(name, bank=bank, index=index), value)

    def read_names(self, names):
        return dict(zip(names, self.session.read_many([register_address(name) for name in names])))

    def status(self):
        values = self.read_names(["ID", "STATUS", "SWAP"])
        result = {"ID": values["ID"]}
        for name in ("STATUS", "SWAP"):
            for field_name in REGISTER_MAP.get(name).fields:
                result[f"{name}.{field_name}"] = register_field(values[name], name, field_name)
        result.update(self.read_names(["TRACE_READ_POINTER", "TRACE_WRITE_POINTER", "TRACE_DONE_POINTER",
                                       "FLASH_IMAGE_ID", "STREAM_CONTROL"]))
        return result

    TRACE_STATISTICS = ("SDRAM_CYCLES", "SDRAM_BUSY", "SDRAM_REFRESHES", "WORDS_WRITTEN", "WORDS_READ",
                        "TRACES_WRITTEN", "TRACES_DROPPED", "STAGING_FILL", "TRACE_UNIT_STATUS", "READS_REFUSED")

    def statistics(self):
        """Every counter by name; a counter whose domain is in reset reads as None."""
        names = [(group, entry) for group in ("COUNTER", "ETHERNET_COUNTER")
                 for entry in REGISTER_MAP.get(group).entries] + [(name, None) for name in self.TRACE_STATISTICS]
        entries = self.session.execute([Operation.read(register_address(group, index=entry))
                                        for group, entry in names])
        return {(entry_name or group): (entry.data if entry.status == DONE else None)
                for (group, entry_name), entry in zip(names, entries)}

    # Feature stream

    def start_stream(self, **options):
        """Starts a receiver and enables the stream to its socket."""
        receiver = stream.StreamReceiver(self.transport.address, self.transport.port, **options).start()
        try:
            receiver.enable(self.session)
        except BaseException:
            receiver.stop()
            raise
        self.receiver = receiver
        return receiver

    def stop_stream(self):
        if self.receiver is None:
            return None
        try:
            self.receiver.disable(self.session)
        finally:
            summary = self.receiver.stop()
            self.receiver = None
        return summary

    # Banks

    def bank_state(self):
        """(active bank, swap pending, old bank draining)."""
        swap = self.read("SWAP")
        return swap & 1, bool(swap >> 1 & 1), bool(swap >> 2 & 1)

    def health(self):
        """Status registers that show a reset or a clock loss."""
        names = ["STATUS", "SWAP", "CLOCK_LOSSES", "TRIGGERS"]
        addresses = [register_address("STATUS"), register_address("SWAP"), counter("clock losses"),
                     counter("triggers")]
        entries = self.session.execute([Operation.read(address) for address in addresses])
        values = {name: (entry.data if entry.status == DONE else None) for name, entry in zip(names, entries)}
        values["timeouts"] = self.session.counts.timeouts
        if self.receiver is not None:
            values["restarts"] = self.receiver.count("restarts")
            values["gaps"] = self.receiver.count("gaps")
        return values

    @staticmethod
    def health_faults(before, after):
        faults = [f"{name} unreadable" for name in ("STATUS", "SWAP", "CLOCK_LOSSES", "TRIGGERS")
                  if after[name] is None or before[name] is None]
        if faults:
            return faults
        if after["STATUS"] & 0b110:
            faults.append(f"STATUS {after['STATUS']:#04x} shows a clock loss or the DSP in reset")
        if after["CLOCK_LOSSES"] != before["CLOCK_LOSSES"]:
            faults.append("ADC clock lost during the load")
        if after["TRIGGERS"] < before["TRIGGERS"]:
            faults.append("trigger counter went back (sys reset)")
        if (after["SWAP"] ^ before["SWAP"]) & 1:
            faults.append("active bank changed during the load")
        if after["timeouts"] != before["timeouts"]:
            faults.append(f"{after['timeouts'] - before['timeouts']} requests timed out")
        for name in ("restarts", "gaps"):
            if name in after and after[name] != before[name]:
                faults.append(f"feature stream {name} during the load")
        return faults

    def wait_bank_ready(self):
        """Waits until no swap is pending or draining and the DSP is out of reset; returns the active bank."""
        deadline = time.monotonic() + self.settings.bank_wait
        while True:
            try:
                status, swap = self.session.read_many([register_address("STATUS"), register_address("SWAP")])
                if not swap & 0b110 and not status & 0b110:
                    return swap & 1
            except (BusError, NoResponse):
                pass
            if time.monotonic() > deadline:
                raise BankLoadFailed("bank status does not allow a load (swap pending, draining, or a reset)",
                                     None)
            time.sleep(self.settings.bank_wait / 50)

    def load_bank(self, settings):
        """Writes the whole shadow bank and reads back every readable register; retries on any fault."""
        settings.check()
        report = None
        for attempt in range(self.settings.bank_retries + 1):
            active = self.wait_bank_ready()
            shadow = 1 - active
            if report is None:
                report = LoadReport(shadow)
            report.attempts += 1
            faults = self.load_once(settings, shadow, report)
            if not faults:
                return report
            report.failures.append(faults)
        raise BankLoadFailed(f"bank {report.bank} failed {report.attempts} loads: {report.failures[-1]}", report)

    def load_once(self, settings, shadow, report):
        before = self.health()
        faults = []
        try:
            writes = bank_writes(settings, shadow)
            entries = self.session.execute([Operation.write_word(address, value) for address, value in writes],
                                           resend_not_executed=False)
            report.writes += len(entries)
            bad = [entry for entry in entries if entry.status != DONE]
            if bad:
                faults.append(f"{len(bad)} writes with status {sorted(set(entry.status for entry in bad))}, "
                              f"first {bad[0].address:#08x}")
            else:
                expected = expected_readback(settings, shadow)
                entries = self.session.execute([Operation.read(address) for address, _ in expected],
                                               resend_not_executed=False)
                report.reads += len(entries)
                for entry, (address, value) in zip(entries, expected):
                    if entry.status != DONE:
                        faults.append(f"read of {address:#08x} with status {entry.status}")
                        break
                    if entry.data != value:
                        faults.append(f"{address:#08x} reads {entry.data:#x}, wrote {value:#x}")
                        break
        except NoResponse as error:
            faults.append(str(error))
        try:
            faults += self.health_faults(before, self.health())
        except (NoResponse, BusError) as error:
            faults.append(f"status unreadable after the load: {error}")
        return faults

    def read_bank(self, bank):
        """Readable settings of a bank as a Bank; its weights are zero because they cannot be read."""
        values = dict(zip(readback_addresses(bank), self.session.read_many(readback_addresses(bank))))

        def at(offset):
            return values[bank_address(bank, offset)]

        length = at(WINDOW_LENGTH_OFFSET) or 1
        coefficients = {name: [sign_extend(at(COEFFICIENT_OFFSET + 8 * qubit + index), 32 if name[0] == "c" else 16)
                               for qubit in range(NUM_QUBITS)] for index, name in enumerate(COEFFICIENT_NAMES)}
        zeros = np.zeros((NUM_QUBITS, length, NUM_TONES), dtype=np.int64)
        return Bank(ftw=[at(FTW_OFFSET + tone) for tone in range(NUM_TONES)],
                    poff=[at(POFF_OFFSET + tone) for tone in range(NUM_TONES)],
                    window_delay=at(WINDOW_DELAY_OFFSET), window_length=length,
                    answer_latency=at(ANSWER_LATENCY_OFFSET),
                    feature_shift=[at(FEATURE_SHIFT_OFFSET + qubit) for qubit in range(NUM_QUBITS)],
                    weight_re=zeros, weight_im=zeros.copy(),
                    thresholds=[[at(threshold_offset(qubit, k)) for k in (1, 2, 3)] for qubit in range(NUM_QUBITS)],
                    **coefficients)

    def swap(self, timeout=None):
        """Swaps to the shadow bank; confirmed by the bank flag of the records that follow."""
        timeout = self.settings.swap_timeout if timeout is None else timeout
        active, pending, draining = self.bank_state()
        if pending or draining:
            raise SwapError("a swap is already pending or draining")
        target = 1 - active
        if self.receiver is None:
            count = self.read("SWAP") >> 8 & 0xFF
            self.write("SWAP", target)
            deadline = time.monotonic() + timeout
            while time.monotonic() < deadline:
                swap = self.read("SWAP")
                if swap & 1 == target and (swap >> 8 & 0xFF) != count:
                    return SwapReport(target, confirmed_by="register")
                time.sleep(timeout / 50)
            raise SwapError(f"swap to bank {target} not applied within {timeout} s")

        self.receiver.sync()
        self.write("SWAP", target)
        report = SwapReport(target, records_before=self.receiver.collected)
        deadline = time.monotonic() + timeout
        while time.monotonic() < deadline:
            for records in self.receiver.collect(timeout=0.01):
                check_bank_flags(records, report)
            if report.first_shot is not None:
                return report
        raise SwapError(f"no record of bank {target} within {timeout} s of the swap")

    # Histograms and snapshot

    def histograms(self, qubits=range(NUM_QUBITS)):
        """(counts (qubits, 64 qbin, 64 ibin), R) with R the shot of the last block's read, or None."""
        qubits = list(qubits)
        addresses = [0x200000 + 0x1000 * qubit + start for qubit in qubits
                     for start in range(0, HISTOGRAM_BINS, 256)]
        results = self.bulk.read(OP_HISTOGRAM, addresses)
        refused = [result.address for result in results if result.status != DONE]
        if refused:
            raise BusError(f"histogram reads of {len(refused)} blocks refused, first {refused[0]:#08x}")
        counts = np.concatenate([result.words for result in results]).reshape(len(qubits), 64, 64)
        read_shot = self.read("HISTOGRAM_READ_SHOT")
        return counts, (read_shot & 0xFFFF if read_shot >> 16 & 1 else None)

    def clear_histograms(self, mask=0xFF):
        self.write("HISTOGRAM_CLEAR", mask)

    TRIGGER_SOURCES = {"host": 0, "shot": 1, "level-i": 2, "level-q": 3}

    def snapshot(self, source="host", level=0, pretrigger=1024, falling=False, timeout=1.0):
        """Arms the snapshot, waits until it is done and reads its 20,480 samples."""
        code = self.TRIGGER_SOURCES[source] | (4 if falling else 0)
        self.session.write_many([(register_address("SNAPSHOT_TRIGGER"), code),
                                 (register_address("SNAPSHOT_LEVEL"), level & 0xFFF),
                                 (register_address("SNAPSHOT_PRETRIGGER"), pretrigger)])
        self.write("SNAPSHOT_CONTROL", 0b011 if source == "host" else 0b001)
        deadline = time.monotonic() + timeout
        while not self.read("SNAPSHOT_CONTROL") & 0b100:
            if time.monotonic() > deadline:
                raise QrdError(f"snapshot not done within {timeout} s")
            time.sleep(timeout / 100)
        status, sample, when = self.session.read_many([register_address(name) for name in (
            "SNAPSHOT_STATUS", "SNAPSHOT_TRIGGER_SAMPLE", "SNAPSHOT_TRIGGER_TIME")])
        results = self.bulk.read(OP_SNAPSHOT, list(range(0, SNAPSHOT_SAMPLES, 256)))
        if any(result.status != DONE for result in results):
            raise BusError("snapshot bulk read refused")
        words = np.concatenate([result.words for result in results])
        return Snapshot(signed16(words >> 16), signed16(words), sample, when, status)

    # Traces

    def trace_lead(self):
        """Shots to allow between reading the trigger counter and the request taking effect."""
        started = time.monotonic()
        first = self.session.read(counter("triggers"))
        middle = time.monotonic()
        second = self.session.read(counter("triggers"))
        ended = time.monotonic()
        rate = (second - first) / max(ended - started, 1e-6)
        round_trip = (ended - middle)
        return max(MIN_LEAD, math.ceil(rate * round_trip * LEAD_ROUND_TRIPS))

    def arm_traces(self, count, stride=MIN_STRIDE, label=0, lead=None):
        """Arms a trace request starting lead shots after the live trigger count."""
        if stride < MIN_STRIDE or stride > 0xFFFF:
            raise ValueError(f"trace stride {stride} outside {MIN_STRIDE} to 65535")
        if not 1 <= count <= 0xFFFF or not 0 <= label <= 0xFFFF:
            raise ValueError("trace count must be 1 to 65535 and the label 16 bits")
        lead = self.trace_lead() if lead is None else lead
        triggers, write_pointer = self.session.read_many([counter("triggers"),
                                                          register_address("TRACE_WRITE_POINTER")])
        first = (triggers + lead) & 0xFFFF
        self.session.write_many([(register_address("TRACE_FIRST"), first),
                                 (register_address("TRACE_STRIDE"), stride),
                                 (register_address("TRACE_COUNT"), count),
                                 (register_address("TRACE_START"), label)])
        return TraceRequest(first, stride, count, label, write_pointer, triggers)

    def trace_pointers(self):
        """(read, write, done) pointers, 16 bits each."""
        return tuple(self.session.read_many([register_address(name) for name in (
            "TRACE_READ_POINTER", "TRACE_WRITE_POINTER", "TRACE_DONE_POINTER")]))

    def read_slots(self, slots):
        """{slot: 512 words} of the slots given, two bulk reads each."""
        slots = [slot & 0x7FFF for slot in slots]
        addresses = [(slot << 1) | half for slot in slots for half in range(SLOT_HALVES)]
        results = self.bulk.read(OP_TRACE, addresses)
        words = {}
        for index, slot in enumerate(slots):
            pair = results[2 * index:2 * index + 2]
            if any(result.status != DONE for result in pair):
                raise BusError(f"trace slot {slot} refused (outside the read and done pointers?)")
            words[slot] = np.concatenate([result.words for result in pair])
        return words

    def free_slots(self, pointer):
        self.write("TRACE_READ_POINTER", pointer & 0xFFFF)

    def wait_traces(self, request, timeout):
        """Waits until the request is done and its slots are; returns the slot numbers (read to done)."""
        deadline = time.monotonic() + timeout
        while True:
            status = self.read("TRACE_STATUS")
            read_pointer, write_pointer, done = self.trace_pointers()
            if not status & 1 and (write_pointer - done) & 0xFFFF == 0:
                return [(read_pointer + step) & 0xFFFF for step in range((done - read_pointer) & 0xFFFF)]
            if time.monotonic() > deadline:
                raise QrdError(f"trace request not done within {timeout} s ({status >> 16} shots left)")
            time.sleep(min(0.05, timeout / 50))

    def collect_traces(self, request, prepared, timeout=1.0):
        """Slots of a request read, joined with the records and the prepared states, and freed."""
        if self.receiver is None:
            raise QrdError("traces are joined with the feature records, so the stream must be running")
        slots = self.wait_traces(request, timeout)
        self.receiver.sync(timeout)
        records = np.concatenate(self.receiver.chunks) if self.receiver.chunks else \
            np.zeros(0, dtype=stream.RECORD_DTYPE)
        words = self.read_slots(slots)
        trace_set = calibrate.join_traces(records, words, prepared, request.label)
        if slots:
            self.free_slots(slots[-1] + 1)
        return trace_set

    # Flash

    def flash_update(self, image, restart=True, progress=None):
        """Writes the primary with verify and, if asked, starts it; returns (report, image IDs seen)."""
        report = self.flash.update(image, progress)
        images = flash.start_primary(self.session, self.settings) if restart else []
        return report, images
