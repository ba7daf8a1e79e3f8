"""Loopback stand-ins for the board: a feature datagram generator, a fake register and bulk-read
responder, and the rate measurements that run the package against them on 127.0.0.1."""
import argparse
import multiprocessing
import os
import select
import signal
import socket
import subprocess
import sys
import threading
import time
import warnings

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

def generate(target, rate, seconds, sock, report, restart_at=-1, skip_at=-1, bank_from=-1):
    """Sends records at rate per second for seconds, 33 to a datagram or fewer when the closing
    time-out of a packet passes first, as the board's packetizer does."""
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

    def __init__(self, rate, seconds, address=LOOPBACK, **faults):
        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.setsockopt(socket.SOL_SOCKET, socket.SO_SNDBUF, 1 << 20)
        self.sock.bind((address, 0))
        self.source = self.sock.getsockname()
        self.rate = rate
        self.seconds = seconds
        self.faults = faults
        self.process = None

    def start(self, target):
        context = multiprocessing.get_context("fork")
        self.results, child = context.Pipe(duplex=False)
        self.process = context.Process(target=generate, name="qrd-generator", daemon=True,
                                       args=(target, self.rate, self.seconds, self.sock, child), kwargs=self.faults)
        self.process.start()
        self.sock.close()
        return self

    def join(self, timeout=None):
        if not self.results.poll(timeout):
            raise RuntimeError("generator did not finish")
        sent, packets, elapsed = self.results.recv()
        self.process.join()
        return sent, packets, elapsed


# Fake board

ID = 0x000000
SWAP = 0x000003
RESET_CONTROL = 0x000004
TRIGGERS = 0x000010
STREAM_CONTROL = 0x000020
TRACE_FIRST, TRACE_STRIDE, TRACE_COUNT, TRACE_START = 0x000021, 0x000022, 0x000023, 0x000024
TRACE_READ_POINTER, TRACE_WRITE_POINTER, TRACE_DONE_POINTER, TRACE_STATUS = 0x000025, 0x000026, 0x000027, 0x000028
FLASH_COMMAND, FLASH_ADDRESS, FLASH_COUNT, FLASH_STATUS = 0x000050, 0x000051, 0x000052, 0x000053
FLASH_JEDEC_ID, FLASH_IMAGE_ID, FLASH_GOLDEN, FLASH_RECONFIGURE = 0x000054, 0x000055, 0x000056, 0x000057
PAGE_BUFFER = 0x000100
BANK_BASE = 0x100000
IMAGE_IDS = (0x51524401, 0x51524481, 0x51524481)


class FakeBoard:
    """Register protocol with the kept response, registers in a dict, bulk reads, a shot engine with
    feature records, bank swaps and trace slots, and a flash with the protected region.

    Faults for tests: drop_requests and drop_responses are sets of datagram indices (counted from 0
    over every datagram taken), cut_at names datagram indices whose register request stops after
    its first operation with status 2 for the rest (as a rst_ctl cut), and refuse holds addresses
    that end with a bus error. trace_source(shot) may give the 512 words of a traced shot.
    """

    def __init__(self, address=LOOPBACK, port=0, shot_interval=0.002, shots_per_tick=4, seed=1, stream_port=0):
        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.bind((address, port))
        self.address = self.sock.getsockname()
        self.stream_sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.stream_sock.bind((address, stream_port))
        self.stream_port = self.stream_sock.getsockname()[1]
        self.shot_interval = shot_interval
        self.shots_per_tick = shots_per_tick
        self.rng = np.random.default_rng(seed)
        self.flash = bytearray(b"\xFF" * (1 << 24))
        self.boot = 0
        self.reconfigure_delay = 0.05
        self.reconfigure_at = None
        self.reconfigure_writes = 0
        self.drop_requests = set()
        self.drop_responses = set()
        self.cut_at = set()
        self.refuse = set()
        self.trace_source = None
        self.configure()
        self.running = False
        self.thread = None

    def configure(self):
        """State after a configuration: nothing kept, registers at their reset values."""
        self.kept_sequence = None
        self.kept_response = None
        self.registers = {ID: 0x51524401, TRACE_STRIDE: 8, FLASH_COUNT: 256, FLASH_IMAGE_ID: IMAGE_IDS[self.boot],
                          FLASH_GOLDEN: 0x400000, 0x000002: 2, 0x000005: 125000}
        self.active = 0
        self.pending = None
        self.completed = 0
        self.shot = 0
        self.stream_destination = None
        self.packet_sequence = 0
        self.trace = None
        self.read_pointer = self.write_pointer = 0
        self.slots = {}
        self.datagrams = 0
        self.executed = []
        self.bulk_served = 0
        self.page = bytearray(b"\xFF" * 256)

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
        self.stream_sock.close()

    def serve(self):
        next_tick = time.monotonic()
        while self.running:
            now = time.monotonic()
            if self.reconfigure_at is not None:
                if now < self.reconfigure_at:
                    while select.select([self.sock], [], [], 0)[0]:
                        self.sock.recvfrom(2048)
                    time.sleep(0.001)
                    continue
                self.reconfigure_at = None
                self.boot = (self.boot + 1) % 3
                self.configure()
            if self.shot_interval and now >= next_tick:
                self.run_shots(self.shots_per_tick)
                next_tick = now + self.shot_interval
            if not select.select([self.sock], [], [], 0.001)[0]:
                continue
            payload, source = self.sock.recvfrom(2048)
            index = self.datagrams
            self.datagrams += 1
            if index in self.drop_requests:
                continue
            response = self.answer(payload, source, index)
            if response is not None and index not in self.drop_responses:
                self.sock.sendto(response, source)

    # Shots

    def run_shots(self, count):
        records = np.zeros(count, dtype=stream.RECORD_DTYPE)
        for position in range(count):
            shot = self.shot & 0xFFFF
            if self.pending is not None:
                self.active, self.pending = self.pending, None
                self.completed += 1
            levels = self.rng.integers(0, 3, stream.NUM_QUBITS)
            record = records[position]
            record["shot"] = shot
            record["states"] = int((levels << (2 * np.arange(stream.NUM_QUBITS))).sum())
            record["flags"] = stream.VALID | (stream.BANK if self.active else 0)
            if self.trace is not None and shot == self.trace["next"]:
                slot = self.write_pointer & 0x7FFF
                self.slots[slot] = self.trace_words(shot, slot)
                self.write_pointer = (self.write_pointer + 1) & 0xFFFF
                record["flags"] |= stream.TRACED
                record["label"] = self.trace["label"]
                record["word2"] = slot << 16
                self.trace["left"] -= 1
                self.trace["next"] = (shot + self.trace["stride"]) & 0xFFFF
                if self.trace["left"] == 0:
                    self.trace = None
            self.shot += 1
        self.registers[TRIGGERS] = self.shot
        if self.stream_destination is not None and self.registers.get(STREAM_CONTROL, 0) & 1:
            self.stream_sock.sendto(stream.encode_packet(self.packet_sequence, records), self.stream_destination)
            self.packet_sequence += 1

    def trace_words(self, shot, slot):
        if self.trace_source is not None:
            return np.asarray(self.trace_source(shot), dtype=np.uint32)
        return (np.arange(512, dtype=np.uint32) + shot) | (np.uint32(slot) << 16)

    # Register protocol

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
            status, data = self.access(op, source)
            entries.append(Entry(status, op.address, data))
            if status != DONE or index in self.cut_at or (op.write and op.address == RESET_CONTROL and op.data & 4):
                stopped = True
        self.kept_sequence = sequence
        self.kept_response = encode_response(OP_REGISTERS, count, sequence, 0, entries)
        return self.kept_response

    def access(self, op, source):
        address = op.address
        if address in self.refuse:
            return BUS_ERROR, 0
        if BANK_BASE <= address < BANK_BASE + 0x20000:
            bank, offset = (address - BANK_BASE) >> 16, address & 0xFFFF
            if op.write:
                if bank == self.active or self.pending is not None:
                    return BUS_ERROR, 0
                self.registers[address] = op.data
                self.executed.append(("write", address, op.data))
                return DONE, 0
            if offset >= 0x1000:
                return BUS_ERROR, 0
            return DONE, self.registers.get(address, 0)
        if not op.write:
            return DONE, self.read_register(address)
        self.executed.append(("write", address, op.data))
        if address == SWAP:
            if op.data & 1 == self.active or self.pending is not None:
                return BUS_ERROR, 0
            self.pending = op.data & 1
        elif address == TRACE_STRIDE and op.data < 8:
            return BUS_ERROR, 0
        elif address == TRACE_START:
            if self.registers.get(TRACE_COUNT, 0):
                self.trace = {"next": self.registers.get(TRACE_FIRST, 0), "stride": self.registers[TRACE_STRIDE],
                              "left": self.registers[TRACE_COUNT], "label": op.data & 0xFFFF}
        elif address == TRACE_READ_POINTER:
            if (op.data - self.read_pointer) & 0xFFFF > (self.write_pointer - self.read_pointer) & 0xFFFF:
                return BUS_ERROR, 0
            self.read_pointer = op.data & 0xFFFF
        elif address == STREAM_CONTROL and op.data & 1:
            self.stream_destination = source
        elif address == FLASH_COMMAND:
            return self.flash_command(op.data & 0xF), 0
        elif address == FLASH_RECONFIGURE:
            if op.data != 0x50524F47:
                return BUS_ERROR, 0
            self.reconfigure_writes += 1
            if self.reconfigure_at is None:
                self.reconfigure_at = time.monotonic() + self.reconfigure_delay
        elif PAGE_BUFFER <= address < PAGE_BUFFER + 64:
            self.page[4 * (address - PAGE_BUFFER):4 * (address - PAGE_BUFFER) + 4] = op.data.to_bytes(4, "big")
            return DONE, 0
        self.registers[address] = op.data
        return DONE, 0

    def read_register(self, address):
        if address == SWAP:
            return self.active | (int(self.pending is not None) << 1) | (self.completed & 0xFF) << 8
        if address == 0x000001:
            return self.active << 3 | 1
        if address == TRACE_READ_POINTER:
            return self.read_pointer
        if address in (TRACE_WRITE_POINTER, TRACE_DONE_POINTER):
            return self.write_pointer
        if address == TRACE_STATUS:
            return 0 if self.trace is None else 1 | self.trace["left"] << 16
        if PAGE_BUFFER <= address < PAGE_BUFFER + 64:
            return int.from_bytes(self.page[4 * (address - PAGE_BUFFER):4 * (address - PAGE_BUFFER) + 4], "big")
        if address == FLASH_RECONFIGURE:
            return int(self.reconfigure_at is not None)
        if address == 0x000030:
            return 0b100
        return self.registers.get(address, 0)

    def flash_command(self, code):
        address = self.registers.get(FLASH_ADDRESS, 0)
        count = self.registers.get(FLASH_COUNT, 256)
        golden = self.registers[FLASH_GOLDEN]
        status = 0
        if code in (3, 4) and address - address % (0x1000 if code == 3 else 0x10000) >= golden or \
                code == 5 and address >= golden:
            self.registers[FLASH_STATUS] = 0b110
            return BUS_ERROR
        if code == 1:
            self.page[:count] = self.flash[address:address + count]
        elif code == 2:
            differing = sum(1 for index in range(count) if self.flash[address + index] != self.page[index])
            status = (0b100000 if differing else 0) | differing << 16
        elif code in (3, 4):
            size = 0x1000 if code == 3 else 0x10000
            start = address - address % size
            self.flash[start:start + size] = b"\xFF" * size
        elif code == 5:
            for index in range(count):
                self.flash[address + index] &= self.page[index]
        elif code == 6:
            self.registers[FLASH_JEDEC_ID] = 0xEF4018
        elif code != 7:
            self.registers[FLASH_STATUS] = 0b1010
            return BUS_ERROR
        self.registers[FLASH_STATUS] = status
        return DONE

    def bulk_data(self, opcode, address):
        if opcode == OP_TRACE:
            slot, half = address >> 1 & 0x7FFF, address & 1
            if address >> 16 or (slot - self.read_pointer) & 0xFFFF >= (self.write_pointer - self.read_pointer) & 0xFFFF:
                return None
            words = self.slots.get(slot)
            if words is None:
                words = (np.arange(512, dtype=np.uint32)) | (np.uint32(slot) << 16)
            return words[256 * half:256 * half + 256].astype(">u4").tobytes()
        if address % 256:
            return None
        if opcode == OP_HISTOGRAM:
            words = np.arange(256, dtype=np.uint32) + (address & 0xFFFF)
        elif opcode == OP_SNAPSHOT:
            words = np.arange(256, dtype=np.uint32) + (address & 0xFFFFF)
        else:
            return None
        return words.astype(">u4").tobytes()


def serve_process(address, port, ready, stop, slots=0):
    board = FakeBoard(address, port, shot_interval=0)
    board.write_pointer = slots
    ready.send(board.address)
    board.start()
    stop.recv()
    board.stop()


# Measurements

def load_figure():
    return subprocess.run(["uptime"], capture_output=True, text=True).stdout.strip()


def rate_run(rate, seconds, pause, stall, receive_buffer, force_buffer, pause_at=None, stall_at=None):
    """Generator against the receiver on loopback; returns a dict of what came through."""
    generator = Generator(rate, seconds)
    receiver = stream.StreamReceiver(LOOPBACK, REGISTER_PORT, generator.source[1], local_address=LOOPBACK,
                                     receive_buffer=receive_buffer, force_buffer=force_buffer)
    with warnings.catch_warnings(record=True) as caught:
        warnings.simplefilter("always")
        receiver.start()
    generator.start((LOOPBACK, receiver.port))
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
    process = context.Process(target=serve_process, args=(LOOPBACK, 0, ready_child, stop_child, slots), daemon=True)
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
    bad = 0
    for index, result in enumerate(results):
        slot, half = addresses[index] >> 1, addresses[index] & 1
        if result.status != DONE or result.words[0] != ((slot << 16) | (256 * half)):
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
