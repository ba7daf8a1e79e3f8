"""Ethernet register protocol: datagrams, sequence numbers, the kept response and bulk reads."""
from dataclasses import dataclass, field
import random
import struct
import time

import numpy as np

from qrdhost.transport import QrdError, SessionLock

MAGIC = 0x5152
OP_REGISTERS = 0x01
OP_TRACE = 0x02
OP_SNAPSHOT = 0x03
OP_HISTOGRAM = 0x05
BULK_OPCODES = (OP_TRACE, OP_SNAPSHOT, OP_HISTOGRAM)
RESPONSE_BIT = 0x80

DONE = 0
BUS_ERROR = 1
NOT_EXECUTED = 2
OUT_OF_SEQUENCE = 3

MAX_OPERATIONS = 128
BULK_WORDS = 256
BULK_BYTES = 4 * BULK_WORDS
ADDRESS_MASK = 0xFFFFFF
ID_ADDRESS = 0x000000


class ProtocolError(QrdError):
    """A datagram that is not a well-formed response."""


class NoResponse(QrdError):
    """A request went unanswered through every retry."""


class SequenceLost(QrdError):
    """The board's kept number moved on under this session (another host, or a restart)."""

    def __init__(self, message, kept):
        super().__init__(message)
        self.kept = kept


class BusError(QrdError):
    """An operation ended with status 1."""

    def __init__(self, message, entries=()):
        super().__init__(message)
        self.entries = list(entries)


class NotExecuted(QrdError):
    """Operations still not executed (status 2) after the allowed rounds."""


@dataclass(frozen=True)
class Operation:
    write: bool
    address: int
    data: int = 0

    @classmethod
    def read(cls, address):
        return cls(False, address, 0)

    @classmethod
    def write_word(cls, address, data):
        return cls(True, address, data)

    def word(self):
        return (int(self.write) << 63) | ((self.address & ADDRESS_MASK) << 32) | (self.data & 0xFFFFFFFF)


@dataclass(frozen=True)
class Entry:
    status: int
    address: int
    data: int


@dataclass
class Response:
    opcode: int
    count: int
    sequence: int
    kept: int
    entries: list
    data: bytes = b""


def encode_request(opcode, sequence, operations, reserved=0):
    header = struct.pack(">HBBHH", MAGIC, opcode, len(operations), sequence & 0xFFFF, reserved & 0xFFFF)
    return header + b"".join(struct.pack(">Q", op.word()) for op in operations)


def encode_response(opcode, count, sequence, kept, entries, data=b""):
    """Board side of a response, for fake boards and recorded cases."""
    header = struct.pack(">HBBHH", MAGIC, opcode | RESPONSE_BIT, count, sequence & 0xFFFF, kept & 0xFFFF)
    body = b"".join(struct.pack(">Q", (entry.status << 56) | ((entry.address & ADDRESS_MASK) << 32)
                                | (entry.data & 0xFFFFFFFF)) for entry in entries)
    return header + body + data


def decode_request(payload):
    """(opcode, count, sequence, reserved, operations) of a request datagram, for fake boards."""
    if len(payload) < 8:
        raise ProtocolError("request shorter than its header")
    magic, opcode, count, sequence, reserved = struct.unpack_from(">HBBHH", payload)
    if magic != MAGIC or len(payload) < 8 + 8 * count:
        raise ProtocolError("request with a wrong magic or too short for its count")
    operations = []
    for index in range(count):
        (word,) = struct.unpack_from(">Q", payload, 8 + 8 * index)
        operations.append(Operation(bool(word >> 63), (word >> 32) & ADDRESS_MASK, word & 0xFFFFFFFF))
    return opcode, count, sequence, reserved, operations


def decode_response(payload):
    if len(payload) < 8:
        raise ProtocolError("response shorter than its header")
    magic, opcode, count, sequence, kept = struct.unpack_from(">HBBHH", payload)
    if magic != MAGIC or not opcode & RESPONSE_BIT:
        raise ProtocolError(f"datagram with magic {magic:#06x} and opcode {opcode:#04x} is no response")
    opcode &= ~RESPONSE_BIT
    if len(payload) < 8 + 8 * count:
        raise ProtocolError(f"response of {len(payload)} bytes for {count} entries")
    entries = []
    for index in range(count):
        (word,) = struct.unpack_from(">Q", payload, 8 + 8 * index)
        entries.append(Entry(word >> 56, (word >> 32) & ADDRESS_MASK, word & 0xFFFFFFFF))
    data = payload[8 + 8 * count:]
    if opcode in BULK_OPCODES:
        wanted = BULK_BYTES if count == 1 and entries[0].status == DONE else 0
        if len(data) != wanted:
            raise ProtocolError(f"bulk response with {len(data)} data bytes, expected {wanted}")
    return Response(opcode, count, sequence, kept, entries, data)


def response_matches(response, opcode, sequence, operations):
    """A response belongs to a request only by opcode, count, number and every address."""
    if response.opcode != opcode or response.count != len(operations) or response.sequence != sequence:
        return False
    return all(entry.address == (op.address & ADDRESS_MASK) for entry, op in zip(response.entries, operations))


def split(operations, size=MAX_OPERATIONS):
    return [operations[start:start + size] for start in range(0, len(operations), size)]


@dataclass
class Counts:
    requests: int = 0
    timeouts: int = 0
    resends: int = 0
    refused: int = 0
    not_executed: int = 0


class Session:
    """One register session: the sequence number, repeats, status 2 rounds and the board lock."""

    def __init__(self, transport, settings=None, lock=True):
        self.transport = transport
        self.settings = settings or transport.settings
        self.lock = SessionLock(transport.address, transport.port, self.settings) if lock else None
        self.next_sequence = None
        self.probe_kept = None
        self.counts = Counts()

    def open(self):
        """Takes the lock and the board's kept number."""
        if self.lock is not None:
            self.lock.acquire()
        try:
            self.start()
        except BaseException:
            self.close()
            raise
        return self

    def close(self):
        if self.lock is not None:
            self.lock.release()

    def __enter__(self):
        return self.open()

    def __exit__(self, *exc):
        self.close()

    def start(self, probe=None, channel=None):
        """Takes up the board's kept number with a read of ID under a number it does not expect."""
        channel = channel or self.transport.channel
        number = random.randrange(1 << 16) if probe is None else probe & 0xFFFF
        payload = encode_request(OP_REGISTERS, number, [Operation.read(ID_ADDRESS)])
        for attempt in range(self.settings.retries + 1):
            channel.send(payload)
            self.counts.requests += 1
            deadline = time.monotonic() + self.settings.timeout
            while (left := deadline - time.monotonic()) > 0:
                data = channel.receive(left)
                if data is None:
                    break
                try:
                    response = decode_response(data)
                except ProtocolError:
                    self.counts.refused += 1
                    continue
                if response.opcode != OP_REGISTERS or response.sequence != number:
                    self.counts.refused += 1
                    continue

                # status 3 names the kept number; anything else means the probe ran or was the kept one
                self.probe_kept = bool(response.entries) and all(
                    entry.status == OUT_OF_SEQUENCE for entry in response.entries)
                if self.probe_kept:
                    self.next_sequence = (response.kept + 1) & 0xFFFF
                else:
                    self.next_sequence = (number + 1) & 0xFFFF
                return self.next_sequence
            self.counts.timeouts += 1
        raise NoResponse(f"no answer to the session probe of {self.transport.address}:{self.transport.port}")

    def execute(self, operations, channel=None, resend_not_executed=True, repeatable=True):
        """Runs operations in order; returns one Entry per operation.

        Status 2 entries go again under the next number unless resend_not_executed is False. The
        entries after a status 1 come back as the board sent them (status 2) and are not sent again.
        """
        if self.next_sequence is None:
            raise QrdError("session not started")
        operations = list(operations)
        results = []
        for chunk in split(operations):
            pending = chunk
            rounds = 0
            while pending:
                entries = self.request(pending, channel, repeatable)
                cut = next((index for index, entry in enumerate(entries) if entry.status != DONE), None)
                if cut is None:
                    results += entries
                    break
                results += entries[:cut]
                if entries[cut].status == BUS_ERROR or not resend_not_executed:
                    results += entries[cut:]
                    return results + [Entry(NOT_EXECUTED, op.address & ADDRESS_MASK, op.data)
                                      for op in operations[len(results):]]
                self.counts.not_executed += len(entries) - cut
                rounds += 1
                if rounds > self.settings.not_executed_rounds:
                    raise NotExecuted(f"{len(entries) - cut} operations not executed after {rounds} rounds")
                pending = pending[cut:]
        return results

    def request(self, operations, channel=None, repeatable=True):
        """One request under the next number; a time-out sends it again under the same number."""
        channel = channel or self.transport.channel
        number = self.next_sequence
        payload = encode_request(OP_REGISTERS, number, operations)
        channel.send(payload)
        self.counts.requests += 1
        sends = 1
        deadline = time.monotonic() + self.settings.timeout
        while True:
            data = channel.receive(max(0.0, deadline - time.monotonic()))
            if data is None:
                self.counts.timeouts += 1
                if not repeatable or sends > self.settings.retries:
                    raise NoResponse(f"request {number} unanswered after {sends} sends")
                channel.send(payload)
                self.counts.resends += 1
                sends += 1
                deadline = time.monotonic() + self.settings.timeout
                continue
            try:
                response = decode_response(data)
                matched = response_matches(response, OP_REGISTERS, number, operations)
            except ProtocolError:
                matched = False
            if not matched:
                self.counts.refused += 1
                if repeatable and sends <= self.settings.retries:
                    channel.send(payload)
                    self.counts.resends += 1
                    sends += 1
                continue
            self.next_sequence = (number + 1) & 0xFFFF
            if all(entry.status == OUT_OF_SEQUENCE for entry in response.entries):
                raise SequenceLost(f"request {number} out of sequence, the board keeps {response.kept}",
                                   response.kept)
            return response.entries

    def write_via(self, channel, address, data):
        """One write sent from another socket under the session's next number (the stream enable)."""
        (entry,) = self.execute([Operation.write_word(address, data)], channel=channel)
        if entry.status != DONE:
            raise BusError(f"write of {data:#x} to {address:#08x} refused (status {entry.status})", [entry])

    # Single accesses

    def read(self, address):
        (entry,) = self.execute([Operation.read(address)])
        if entry.status != DONE:
            raise BusError(f"read of {address:#08x} refused (status {entry.status})", [entry])
        return entry.data

    def write(self, address, data):
        (entry,) = self.execute([Operation.write_word(address, data)])
        if entry.status != DONE:
            raise BusError(f"write of {data:#x} to {address:#08x} refused (status {entry.status})", [entry])

    def read_many(self, addresses):
        entries = self.execute([Operation.read(address) for address in addresses])
        failed = [entry for entry in entries if entry.status != DONE]
        if failed:
            raise BusError(f"{len(failed)} of {len(entries)} reads refused, first {failed[0].address:#08x}", entries)
        return [entry.data for entry in entries]

    def write_many(self, pairs, resend_not_executed=True):
        entries = self.execute([Operation.write_word(address, data) for address, data in pairs],
                               resend_not_executed=resend_not_executed)
        failed = [entry for entry in entries if entry.status != DONE]
        if failed:
            raise BusError(f"{len(failed)} of {len(entries)} writes refused, first {failed[0].address:#08x}",
                           entries)
        return entries


@dataclass
class BulkResult:
    address: int
    status: int
    words: np.ndarray = field(repr=False, default=None)


class BulkReader:
    """Bulk reads with a window of requests outstanding; they have no side effect, so a time-out
    simply sends the request again."""

    def __init__(self, transport, settings=None, channel=None):
        self.transport = transport
        self.settings = settings or transport.settings
        self.channel = channel or transport.channel
        self.counts = Counts()
        self.tag = 0

    def read(self, opcode, addresses, window=None):
        """BulkResult per address, in the order given; words are 256 uint32 for status 0."""
        window = window or self.settings.bulk_window
        addresses = [address & ADDRESS_MASK for address in addresses]
        results = [None] * len(addresses)
        outstanding = {}     # index -> (payload, sent time, sends)
        following = 0
        while following < len(addresses) or outstanding:
            while following < len(addresses) and len(outstanding) < window:
                self.tag = (self.tag + 1) & 0xFFFF
                payload = encode_request(opcode, self.tag, [Operation.read(addresses[following])])
                self.channel.send(payload)
                self.counts.requests += 1
                outstanding[following] = (payload, time.monotonic(), 1)
                following += 1

            oldest = min(sent for _, sent, _ in outstanding.values())
            data = self.channel.receive(max(0.0, oldest + self.settings.bulk_timeout - time.monotonic()))
            if data is not None:
                index = self.match(data, opcode, addresses, outstanding)
                if index is None:
                    self.counts.refused += 1
                else:
                    results[index] = self.result(data, addresses[index])
                    del outstanding[index]
            now = time.monotonic()
            for index, (payload, sent, sends) in list(outstanding.items()):
                if now - sent < self.settings.bulk_timeout:
                    continue
                self.counts.timeouts += 1
                if sends > self.settings.bulk_retries:
                    raise NoResponse(f"bulk read {opcode:#04x} of {addresses[index]:#08x} unanswered "
                                     f"after {sends} sends")
                self.channel.send(payload)
                self.counts.resends += 1
                outstanding[index] = (payload, now, sends + 1)
        return results

    @staticmethod
    def match(data, opcode, addresses, outstanding):
        """Index of the outstanding request a response answers, by opcode and address (and tag)."""
        try:
            response = decode_response(data)
        except ProtocolError:
            return None
        if response.opcode != opcode or response.count != 1:
            return None
        address = response.entries[0].address
        candidates = [index for index in outstanding if addresses[index] == address]
        for index in candidates:
            if struct.unpack_from(">H", outstanding[index][0], 4)[0] == response.sequence:
                return index
        return None

    @staticmethod
    def result(data, address):
        response = decode_response(data)
        status = response.entries[0].status
        words = np.frombuffer(response.data, dtype=">u4").astype(np.uint32) if status == DONE else None
        return BulkResult(address, status, words)
