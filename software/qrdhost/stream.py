"""Feature stream: record layout, datagram parsing and the receiver process."""
from dataclasses import dataclass
import multiprocessing
import os
import queue
import select
import socket
import struct
import time
import warnings

import numpy as np

from qrdhost.protocol import Operation
from qrdhost.regs import address as register_address
from qrdhost.transport import QrdError, REGISTER_PORT, STREAM_SOURCE_PORT, set_receive_buffer

STREAM_MAGIC = 0x5153
HEADER_BYTES = 8
RECORD_BYTES = 44
RECORDS_PER_PACKET = 33
NUM_QUBITS = 8

RECORD_DTYPE = np.dtype([
    ("shot", ">u2"), ("states", ">u2"),
    ("label", ">u2"), ("saturation", "u1"), ("flags", "u1"),
    ("word2", ">u4"),
    ("features", ">i2", (NUM_QUBITS, 2)),
])
HEADER_DTYPE = np.dtype([("magic", ">u2"), ("count", ">u2"), ("sequence", ">u4")])

VALID = 0x01
TRACED = 0x02
NO_SLOT = 0x04
BANK = 0x08
FORCED_INVALID = 0x10
NO_RESULT = 0x20
DISCARDED = 0x40
TRACE_INCOMPLETE = 0x80
NO_STAGING = 1 << 31

# Largest pause of the receiver process that the socket buffer must cover, and the kernel's
# bookkeeping per datagram of 1,464 bytes on a loopback or Ethernet socket (measured truesize).
DEFAULT_PAUSE = 0.25
DATAGRAM_TRUESIZE = 2304


class StreamError(QrdError):
    """Malformed feature datagram or a receiver that failed."""


@dataclass
class StreamEvent:
    kind: str            # "gap" or "restart"
    expected: int
    sequence: int
    records_before: int
    time: float


def parse_packet(payload):
    """(packet sequence, records) of one feature datagram, the records as one structured array."""
    if len(payload) < HEADER_BYTES:
        raise StreamError("feature datagram shorter than its header")
    magic, count, sequence = struct.unpack_from(">HHI", payload)
    if magic != STREAM_MAGIC or not 1 <= count <= RECORDS_PER_PACKET or \
            len(payload) != HEADER_BYTES + RECORD_BYTES * count:
        raise StreamError(f"feature datagram of {len(payload)} bytes with magic {magic:#06x} and count {count}")
    return sequence, np.frombuffer(payload, dtype=RECORD_DTYPE, count=count, offset=HEADER_BYTES)


def encode_packet(sequence, records):
    """Board side of a feature datagram."""
    records = np.asarray(records, dtype=RECORD_DTYPE)
    return struct.pack(">HHI", STREAM_MAGIC, len(records), sequence & 0xFFFFFFFF) + records.tobytes()


def states(records):
    """(records, 8) states, 3 for an invalid answer."""
    words = records["states"].astype(np.int64)
    return (words[:, None] >> (2 * np.arange(NUM_QUBITS))) & 3


def levels(records):
    words = (records["word2"] & 0xFFFF).astype(np.int64)
    return (words[:, None] >> (2 * np.arange(NUM_QUBITS))) & 3


def slots(records):
    return ((records["word2"] >> 16) & 0x7FFF).astype(np.int64)


def bank_flags(records):
    return ((records["flags"] & BANK) != 0).astype(np.int64)


def buffer_for(records_per_second, pause=DEFAULT_PAUSE):
    """Receive buffer (the setsockopt value) that holds pause seconds of full datagrams."""
    datagrams = records_per_second * pause / RECORDS_PER_PACKET
    return int(datagrams * DATAGRAM_TRUESIZE / 2) + 65536


class SequenceCheck:
    """Packet sequence bookkeeping: gaps and restarts to 0 (a reset of the transmit domain)."""

    def __init__(self):
        self.expected = None
        self.gaps = 0
        self.lost_packets = 0
        self.restarts = 0

    def take(self, sequence, records_before):
        event = None
        if self.expected is not None and sequence != self.expected:
            # a step back is a restart whose first packets were lost as well
            if sequence == 0 or (sequence - self.expected) & 0xFFFFFFFF >= 1 << 31:
                self.restarts += 1
                self.lost_packets += sequence
                event = StreamEvent("restart", self.expected, sequence, records_before, time.time())
            else:
                self.gaps += 1
                self.lost_packets += (sequence - self.expected) & 0xFFFFFFFF
                event = StreamEvent("gap", self.expected, sequence, records_before, time.time())
        self.expected = (sequence + 1) & 0xFFFFFFFF
        return event


def receive_loop(sock, board, register_port, stream_port, output, responses, control, shared, folder,
                 flush_records, flush_interval):
    """Body of the receiver process: drain the socket, parse, report, hand records on in chunks.

    Datagrams are received straight into one arena and each one's records become a NumPy view of
    it, so nothing is copied until the chunk is joined. The shared counters are updated once per
    chunk because every update takes a lock.
    """
    check = SequenceCheck()
    arena = bytearray(HEADER_BYTES * 512 + RECORD_BYTES * flush_records + 2048)
    view = memoryview(arena)
    limit = len(arena) - 2048
    offset = 0
    pending = []
    total = 0
    packets = 0
    malformed = 0
    foreign = 0
    chunk_number = 0
    last_flush = time.monotonic()
    stream_source = (board, stream_port)
    register_source = (board, register_port)
    sock.setblocking(False)

    def flush():
        nonlocal pending, offset, chunk_number, last_flush
        last_flush = time.monotonic()
        shared["packets"].value = packets
        shared["records"].value = total
        shared["malformed"].value = malformed
        shared["foreign"].value = foreign
        if not pending:
            offset = 0
            return
        chunk = np.concatenate(pending)
        pending = []
        offset = 0
        if folder:
            path = os.path.join(folder, f"records_{chunk_number:06d}.npy")
            np.save(path, chunk)
            output.put(("file", path, len(chunk)))
        else:
            output.put(("records", chunk))
        chunk_number += 1

    running = True
    while running:
        ready, _, _ = select.select([sock, control], [], [], flush_interval)
        if control in ready and control.recv() == "stop":
            running = False
        while True:
            try:
                size, source = sock.recvfrom_into(view[offset:])
            except BlockingIOError:
                break
            if source == stream_source:
                try:
                    sequence, records = parse_packet(view[offset:offset + size])
                except StreamError as error:
                    malformed += 1
                    output.put(("error", str(error)))
                    continue
                event = check.take(sequence, total)
                if event is not None:
                    output.put(("event", event))
                    shared["gaps"].value = check.gaps
                    shared["restarts"].value = check.restarts
                    shared["lost_packets"].value = check.lost_packets
                pending.append(records)
                offset += size
                total += len(records)
                packets += 1
                if offset >= limit:
                    flush()
            elif source == register_source:
                responses.send_bytes(bytes(view[offset:offset + size]))
            else:
                foreign += 1
        if time.monotonic() - last_flush >= flush_interval:
            flush()
    flush()
    output.put(("end", {"records": total, "gaps": check.gaps, "restarts": check.restarts,
                        "lost_packets": check.lost_packets, "packets": packets}))


class StreamChannel:
    """Sends register requests from the stream socket and takes their responses from the receiver."""

    def __init__(self, sock, board, responses):
        self.sock = sock
        self.board = board
        self.responses = responses

    def send(self, payload):
        self.sock.sendto(payload, self.board)

    def receive(self, timeout):
        if self.responses.poll(max(0.0, timeout)):
            return self.responses.recv_bytes()
        return None


class StreamReceiver:
    """The feature stream in its own process, on its own bound socket."""

    def __init__(self, board_address, board_port=REGISTER_PORT, stream_port=STREAM_SOURCE_PORT, local_address="",
                 port=0, receive_buffer=None, force_buffer=False, folder=None, flush_records=8192,
                 flush_interval=0.05):
        self.board = socket.gethostbyname(board_address)
        self.board_port = board_port
        self.stream_port = stream_port
        self.local_address = local_address
        self.port = port
        self.requested = receive_buffer or buffer_for(400_000)
        self.force_buffer = force_buffer
        self.folder = folder
        self.flush_records = flush_records
        self.flush_interval = flush_interval
        self.granted = None
        self.sock = None
        self.process = None
        self.events = []
        self.chunks = []
        self.collected = 0
        self.files = []
        self.summary = None
        context = multiprocessing.get_context("fork")
        self.context = context
        self.shared = {name: context.Value("q", 0) for name in
                       ("packets", "records", "gaps", "restarts", "lost_packets", "malformed", "foreign")}

    def start(self):
        """Binds the socket, sets its buffer and starts the process; warns when the kernel granted less."""
        sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.granted = set_receive_buffer(sock, self.requested, self.force_buffer)
        sock.bind((self.local_address, self.port))
        self.sock = sock
        self.port = sock.getsockname()[1]
        if self.granted < 2 * self.requested:
            warnings.warn(f"feature stream socket: asked for {self.requested} bytes of receive buffer, the kernel "
                          f"granted {self.granted} (net.core.rmem_max caps it)", RuntimeWarning, stacklevel=2)
        if self.folder:
            os.makedirs(self.folder, exist_ok=True)
        self.output = self.context.Queue()
        responses_parent, responses_child = self.context.Pipe(duplex=False)
        control_child, control_parent = self.context.Pipe(duplex=False)
        self.control = control_parent
        self.process = self.context.Process(
            target=receive_loop, name="qrd-stream", daemon=True,
            args=(sock, self.board, self.board_port, self.stream_port, self.output, responses_child, control_child,
                  self.shared, self.folder, self.flush_records, self.flush_interval))
        self.process.start()
        responses_child.close()
        control_child.close()
        self.channel = StreamChannel(sock, (self.board, self.board_port), responses_parent)
        return self

    @property
    def buffer_short(self):
        return self.granted is not None and self.granted < 2 * self.requested

    def enable(self, session):
        """STREAM_CONTROL[0] = 1 written from this socket, so the board streams to it."""
        session.write_via(self.channel, register_address("STREAM_CONTROL"), 1)

    def disable(self, session):
        session.write(register_address("STREAM_CONTROL"), 0)

    def count(self, name):
        return self.shared[name].value

    def collect(self, timeout=0.0):
        """Moves what the process has handed on into this object; returns the new record arrays."""
        fresh = []
        deadline = time.monotonic() + timeout
        while True:
            try:
                item = self.output.get(timeout=max(0.0, deadline - time.monotonic()))
            except queue.Empty:
                break
            kind = item[0]
            if kind == "records":
                fresh.append(item[1])
            elif kind == "file":
                self.files.append(item[1])
                fresh.append(np.load(item[1]))
            elif kind == "event":
                self.events.append(item[1])
            elif kind == "error":
                self.events.append(StreamEvent("malformed", 0, 0, self.count("records"), time.time()))
            elif kind == "end":
                self.summary = item[1]
                break
            deadline = min(deadline, time.monotonic())
        self.chunks += fresh
        self.collected += sum(len(chunk) for chunk in fresh)
        return fresh

    def sync(self, timeout=1.0):
        """Collects until every record the process had received when called has been handed over."""
        time.sleep(2 * self.flush_interval)
        target = self.count("records")
        fresh = []
        deadline = time.monotonic() + timeout
        while self.collected < target:
            if time.monotonic() > deadline:
                raise StreamError(f"receiver handed over {self.collected} of {target} records in {timeout} s")
            fresh += self.collect(timeout=self.flush_interval)
        return fresh

    def take(self):
        """Every record collected so far, as one array, and forgets them."""
        self.collect()
        records = np.concatenate(self.chunks) if self.chunks else np.zeros(0, dtype=RECORD_DTYPE)
        self.chunks = []
        return records

    def stop(self, timeout=5.0):
        """Ends the process and returns its summary (records, gaps, restarts, lost packets)."""
        if self.process is None:
            return self.summary
        self.control.send("stop")
        deadline = time.monotonic() + timeout
        while self.summary is None and time.monotonic() < deadline:
            self.collect(timeout=0.1)
        self.process.join(max(0.0, deadline - time.monotonic()))
        if self.process.is_alive():
            self.process.kill()
            self.process.join()
        self.process = None
        self.sock.close()
        if self.summary is None:
            raise StreamError("the receiver process ended without its summary")
        return self.summary

    def __enter__(self):
        return self.start()

    def __exit__(self, *exc):
        self.stop()
