"""Loopback stand-ins for the board: a feature datagram generator, a fake register and bulk-read
responder, and the rate measurements that run the package against them on 127.0.0.1."""
import argparse
import multiprocessing
import os
import select
import signal
import socket
import struct
import subprocess
import sys
import threading
import time

import numpy as np

from qrdhost import stream
from qrdhost.protocol import (BULK_OPCODES, BUS_ERROR, DONE, NOT_EXECUTED, OP_HISTOGRAM, OP_REGISTERS, OP_SNAPSHOT,
                              OP_TRACE, OUT_OF_SEQUENCE, BulkReader, Entry, ProtocolError, decode_request,
                              encode_response)
from qrdhost.transport import REGISTER_PORT, STREAM_SOURCE_PORT, Settings, Transport

CLOSING_TIMEOUT = 100e-6
LOOPBACK = "127.0.0.1"


def board_records(first_shot, count, seed=1):
    """Records as a board would send them: consecutive shots, valid, random states and features."""
    rng = np.random.default_rng(seed)
    records = np.zeros(count, dtype=stream.RECORD_DTYPE)
    records["shot"] = (first_shot + np.arange(count)) & 0xFFFF
    levels = rng.integers(0, 3, (count, stream.NUM_QUBITS))
    records["states"] = (levels << (2 * np.arange(stream.NUM_QUBITS))).sum(axis=1)
    records["flags"] = stream.VALID
    records["features"] = rng.integers(-20000, 20000, (count, stream.NUM_QUBITS, 2))
    return records


# Feature datagram generator

def generate(target, rate, seconds, source, report, restart_at=-1, skip_at=-1, bank_from=-1):
    """Sends records at rate per second for seconds, 33 to a datagram or fewer when the closing
    time-out of a packet passes first, as the board's packetizer does."""
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_SNDBUF, 1 << 20)
    sock.bind(source)
    pool = board_records(0, 65536)
    per_packet = stream.RECORDS_PER_PACKET
    packet_time = per_packet / rate
    if packet_time > CLOSING_TIMEOUT:
        per_packet = max(1, int(rate * CLOSING_TIMEOUT))
        packet_time = per_packet / rate
    total = int(rate * seconds)
    sent = 0
    packets = 0
    sequence = 0
    started = time.perf_counter()
    while sent < total:
        count = min(per_packet, total - sent)
        due = started + (sent + count) / rate
        while (left := due - time.perf_counter()) > 0:
            if left > 0.0005:
                time.sleep(left - 0.0003)
        if packets == restart_at:
            sequence = 0
        if packets == skip_at:
            sequence += 1
        start = sent & 0xFFFF
        records = pool[start:start + count] if start + count <= 65536 else \
            np.concatenate([pool[start:], pool[:start + count - 65536]])
        if bank_from >= 0 and sent + count > bank_from:
            records = records.copy()
            records["flags"][max(0, bank_from - sent):] |= stream.BANK
        sock.sendto(stream.encode_packet(sequence, records), target)
        sent += count
        packets += 1
        sequence = (sequence + 1) & 0xFFFFFFFF
    elapsed = time.perf_counter() - started
    sock.close()
    report.send((sent, packets, elapsed))


class Generator:
    """The generator in its own process."""

    def __init__(self, target, rate, seconds, source=(LOOPBACK, STREAM_SOURCE_PORT), **faults):
        context = multiprocessing.get_context("fork")
        self.results, child = context.Pipe(duplex=False)
        self.process = context.Process(target=generate, name="qrd-generator", daemon=True,
                                       args=(target, rate, seconds, source, child), kwargs=faults)

    def start(self):
        self.process.start()
        return self

    def join(self, timeout=None):
        if not self.results.poll(timeout):
            raise RuntimeError("generator did not finish")
        sent, packets, elapsed = self.results.recv()
        self.process.join()
        return sent, packets, elapsed


# Fake board

class FakeBoard:
    """Register protocol with the kept response, registers in a dict and bulk reads of made-up data.

    Faults for tests: drop_requests and drop_responses are sets of request indices (counted from 0
    over every datagram taken), reset_at names register requests after whose first operation the
    rest come back with status 2 (as a rst_ctl cut), and refuse names addresses that end with a
    bus error.
    """

    def __init__(self, address=LOOPBACK, port=0, configured=True):
        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.bind((address, port))
        self.address = self.sock.getsockname()
        self.kept_sequence = None
        self.kept_response = None
        self.registers = {0x000000: 0x51524401, 0x000003: 0, 0x000022: 8, 0x000052: 256, 0x000055: 0x51524401,
                          0x000056: 0x400000}
        self.write_only = set(range(0x101000, 0x102000)) | set(range(0x111000, 0x112000)) | {0x000004, 0x000024}
        self.stream_destination = None
        self.datagrams = 0
        self.executed = []
        self.drop_requests = set()
        self.drop_responses = set()
        self.reset_at = set()
        self.refuse = set()
        self.bulk_served = 0
        self.running = False
        self.thread = None

    def start(self):
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()
        return self

    def stop(self):
        self.running = False
        if self.thread is not None:
            self.thread.join()
        self.sock.close()

    def serve(self):
        while self.running:
            if not select.select([self.sock], [], [], 0.02)[0]:
                continue
            payload, source = self.sock.recvfrom(2048)
            index = self.datagrams
            self.datagrams += 1
            if index in self.drop_requests:
                continue
            response = self.answer(payload, source, index)
            if response is not None and index not in self.drop_responses:
                self.sock.sendto(response, source)

    def answer(self, payload, source, index=0):
        try:
            opcode, count, sequence, reserved, operations = decode_request(payload)
        except ProtocolError:
            return None
        if opcode in BULK_OPCODES:
            if count != 1:
                return None
            self.bulk_served += 1
            address = operations[0].address
            data = self.bulk_data(opcode, address)
            status = DONE if data is not None else BUS_ERROR
            return encode_response(opcode, 1, sequence, reserved, [Entry(status, address, 0)], data or b"")
        if opcode != OP_REGISTERS or not 1 <= count <= 128:
            return None
        if self.kept_sequence is not None and sequence == self.kept_sequence:
            return self.kept_response
        if self.kept_sequence is not None and sequence != (self.kept_sequence + 1) & 0xFFFF:
            return encode_response(OP_REGISTERS, count, sequence, self.kept_sequence,
                                   [Entry(OUT_OF_SEQUENCE, op.address, op.data) for op in operations])
        entries = []
        stopped = False
        for position, op in enumerate(operations):
            if stopped:
                entries.append(Entry(NOT_EXECUTED, op.address, op.data))
                continue
            if op.address in self.refuse or (not op.write and op.address in self.write_only):
                entries.append(Entry(BUS_ERROR, op.address, 0))
                stopped = True
                continue
            if op.write:
                self.registers[op.address] = op.data
                self.executed.append((sequence, op.address, op.data))
                if op.address == 0x000020 and op.data & 1:
                    self.stream_destination = source
                entries.append(Entry(DONE, op.address, 0))
            else:
                entries.append(Entry(DONE, op.address, self.registers.get(op.address, 0)))
            if index in self.reset_at or (op.write and op.address == 0x000004 and op.data & 4):
                stopped = True
        self.kept_sequence = sequence
        self.kept_response = encode_response(OP_REGISTERS, count, sequence, 0, entries)
        return self.kept_response

    def bulk_data(self, opcode, address):
        if address % 256 and opcode != OP_TRACE:
            return None
        if opcode == OP_TRACE:
            slot, half = address >> 1 & 0x7FFF, address & 1
            words = (np.arange(256, dtype=np.uint32) + 256 * half) | (np.uint32(slot) << 16)
        elif opcode == OP_HISTOGRAM:
            words = np.arange(256, dtype=np.uint32) + (address & 0xFFFF)
        elif opcode == OP_SNAPSHOT:
            words = np.arange(256, dtype=np.uint32) + (address & 0xFFFFF)
        else:
            return None
        return words.astype(">u4").tobytes()


def serve_process(address, port, ready, stop):
    board = FakeBoard(address, port)
    ready.send(board.address)
    board.start()
    stop.recv()
    board.stop()


# Measurements

def load_figure():
    return subprocess.run(["uptime"], capture_output=True, text=True).stdout.strip()


def rate_run(rate, seconds, pause, stall, receive_buffer, force_buffer, pause_at=None, stall_at=None):
    """Generator against the receiver on loopback; returns a dict of what came through."""
    receiver = stream.StreamReceiver(LOOPBACK, REGISTER_PORT, STREAM_SOURCE_PORT, local_address=LOOPBACK,
                                     receive_buffer=receive_buffer, force_buffer=force_buffer)
    import warnings
    with warnings.catch_warnings(record=True) as caught:
        warnings.simplefilter("always")
        receiver.start()
    generator = Generator((LOOPBACK, receiver.port), rate, seconds).start()
    started = time.monotonic()
    pause_at = seconds / 2 if pause_at is None else pause_at
    stall_at = seconds / 4 if stall_at is None else stall_at
    paused = stalled = False
    shots = []
    while generator.process.is_alive() or receiver.output.qsize():
        now = time.monotonic() - started
        if stall and not stalled and now >= stall_at:
            # the receiver process itself stops, so only the socket buffer holds the datagrams
            os.kill(receiver.process.pid, signal.SIGSTOP)
            time.sleep(stall)
            os.kill(receiver.process.pid, signal.SIGCONT)
            stalled = True
        if pause and not paused and now >= pause_at:
            time.sleep(pause)
            paused = True
        for chunk in receiver.collect(timeout=0.05):
            shots.append(chunk["shot"].copy())
        receiver.chunks = []
        if now > seconds + 30:
            break
    sent, packets, elapsed = generator.join(timeout=10)
    time.sleep(0.2)
    summary = receiver.stop()
    for chunk in receiver.chunks:
        shots.append(chunk["shot"].copy())
    received = np.concatenate(shots) if shots else np.zeros(0, dtype=np.uint16)
    breaks = int(np.count_nonzero(np.diff(received.astype(np.int64)) % 65536 != 1)) if len(received) > 1 else 0
    return {"rate": rate, "seconds": seconds, "sent": sent, "packets": packets, "send_time": elapsed,
            "received": len(received), "lost": sent - len(received), "gaps": summary["gaps"],
            "lost_packets": summary["lost_packets"], "restarts": summary["restarts"], "shot_breaks": breaks,
            "requested_buffer": receiver.requested, "granted_buffer": receiver.granted,
            "buffer_warning": [str(item.message) for item in caught], "consumer_pause": pause,
            "receiver_stall": stall}


def trace_read_rate(slots, window, timeout):
    """Trace slots read from a fake board on loopback with the package's bulk window."""
    context = multiprocessing.get_context("fork")
    ready_parent, ready_child = context.Pipe(duplex=False)
    stop_child, stop_parent = context.Pipe(duplex=False)
    process = context.Process(target=serve_process, args=(LOOPBACK, 0, ready_child, stop_child), daemon=True)
    process.start()
    address = ready_parent.recv()
    settings = Settings(bulk_window=window, bulk_timeout=timeout)
    transport = Transport(address[0], address[1], settings, LOOPBACK)
    reader = BulkReader(transport, settings)
    addresses = [(slot << 1) | half for slot in range(slots) for half in range(2)]
    started = time.perf_counter()
    results = reader.read(OP_TRACE, addresses)
    elapsed = time.perf_counter() - started
    stop_parent.send("stop")
    process.join()
    transport.close()
    bad = sum(1 for result in results if result.status != DONE)
    for index, result in enumerate(results):
        slot, half = addresses[index] >> 1, addresses[index] & 1
        if result.words[0] != ((slot << 16) | (256 * half)):
            bad += 1
    return {"slots": slots, "window": window, "seconds": elapsed, "slots_per_second": slots / elapsed,
            "megabytes_per_second": slots * 2048 / elapsed / 1e6, "resends": reader.counts.resends,
            "refused": reader.counts.refused, "bad": bad}


def main(argv=None):
    parser = argparse.ArgumentParser(description="feature stream and trace read rates on loopback")
    commands = parser.add_subparsers(dest="command", required=True)
    rate = commands.add_parser("stream", help="generator at a record rate against the receiver")
    rate.add_argument("--rate", type=float, default=400_000)
    rate.add_argument("--seconds", type=float, default=10.0)
    rate.add_argument("--pause", type=float, default=1.0, help="consumer pause, s")
    rate.add_argument("--stall", type=float, default=0.0, help="receiver process stopped for this long, s")
    rate.add_argument("--buffer", type=int, default=None, help="receive buffer asked for, bytes")
    rate.add_argument("--force-buffer", action="store_true", help="SO_RCVBUFFORCE past net.core.rmem_max")
    traces = commands.add_parser("traces", help="trace slot reads against a fake board")
    traces.add_argument("--slots", type=int, default=4000)
    traces.add_argument("--window", type=int, default=4)
    traces.add_argument("--timeout", type=float, default=0.05)
    args = parser.parse_args(argv)

    print(load_figure())
    if args.command == "stream":
        result = rate_run(args.rate, args.seconds, args.pause, args.stall, args.buffer, args.force_buffer)
        for key, value in result.items():
            print(f"{key}: {value}")
        print(load_figure())
        if result["lost"] or result["gaps"] or result["shot_breaks"]:
            print(f"LOSS: {result['lost']} records, {result['gaps']} gaps ({result['lost_packets']} packets)")
            return 1
        print("no record lost")
        return 0
    result = trace_read_rate(args.slots, args.window, args.timeout)
    for key, value in result.items():
        print(f"{key}: {value}")
    print(load_figure())
    return 1 if result["bad"] else 0


if __name__ == "__main__":
    sys.exit(main())
