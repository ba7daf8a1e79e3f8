"""Fake board on 127.0.0.1 for the host tests, written from the interface's protocol tables."""
from dataclasses import dataclass, field
import select
import socket
import struct
import threading
import time

MAGIC = 0x5152
STREAM_MAGIC = 0x5153
OP_REGISTERS = 0x01
BULK_OPCODES = (0x02, 0x03, 0x05)
RESPONSE_BIT = 0x80

DONE = 0
BUS_ERROR = 1
NOT_EXECUTED = 2
OUT_OF_SEQUENCE = 3

PRIMARY_ID = 0x51524401
RECOVERY_ID = 0x51524481
RECONFIGURE_KEY = 0x50524F47
JEDEC_ID = 0xEF4018
FLASH_BYTES = 1 << 24
GOLDEN = 0x400000

# Global and front end registers
ID = 0x000000
STATUS = 0x000001
CONTROL = 0x000002
SWAP = 0x000003
RESET_CONTROL = 0x000004
PATTERN_INTERVAL = 0x000005
TRIGGERS = 0x000010
VALID_ANSWERS = 0x000011
INVALID_ANSWERS = 0x000012
CLOCK_LOSSES = 0x00001A
STREAM_CONTROL = 0x000020
TRACE_FIRST = 0x000021
TRACE_STRIDE = 0x000022
TRACE_COUNT = 0x000023
TRACE_START = 0x000024
TRACE_READ_POINTER = 0x000025
TRACE_WRITE_POINTER = 0x000026
TRACE_DONE_POINTER = 0x000027
TRACE_STATUS = 0x000028
STREAM_DESTINATION_HIGH = 0x000044
STREAM_DESTINATION_IP = 0x000046
FRAMES_SENT = 0x00004D
FEATURE_PACKETS_SENT = 0x00004E
FLASH_COMMAND = 0x000050
FLASH_ADDRESS = 0x000051
FLASH_COUNT = 0x000052
FLASH_STATUS = 0x000053
FLASH_JEDEC_ID = 0x000054
FLASH_IMAGE_ID = 0x000055
FLASH_GOLDEN = 0x000056
FLASH_RECONFIGURE = 0x000057
PAGE_BUFFER = 0x000100
TRACE_UNIT_STATUS = 0x000068

# Banks
BANK_BASE = 0x100000
BANK_STRIDE = 0x10000
WEIGHT_OFFSET = 0x1000
WEIGHT_END = 0x2000
RESET_PULSE = {0: "dsp", 1: "sys", 2: "ctl", 3: "sdram", 4: "rx", 5: "tx"}


def bank_width(offset):
    """Width of a mapped bank register, 0 where the offset is unmapped, -1 for a kernel weight."""
    if offset < 0x0010:
        return 32
    if offset == 0x0010:
        return 16
    if offset == 0x0011:
        return 7
    if offset == 0x0012:
        return 16
    if 0x0018 <= offset < 0x0020:
        return 5
    if 0x0020 <= offset < 0x0060:
        return (16, 16, 32, 16, 16, 32, 0, 0)[(offset - 0x0020) % 8]
    if 0x0080 <= offset < 0x00A0:
        return 8 if (offset - 0x0080) % 4 != 3 else 0
    if WEIGHT_OFFSET <= offset < WEIGHT_END:
        return -1
    return 0


def record_words(shot, states=0, label=0, saturation=0, flags=0x01, no_staging=False, slot=0, levels=0,
                 features=None):
    """The 11 words of one feature record."""
    features = features or [(0, 0)] * 8
    words = [(shot & 0xFFFF) << 16 | (states & 0xFFFF),
             (label & 0xFFFF) << 16 | (saturation & 0xFF) << 8 | (flags & 0xFF),
             int(bool(no_staging)) << 31 | (slot & 0x7FFF) << 16 | (levels & 0xFFFF)]
    words += [(i & 0xFFFF) << 16 | (q & 0xFFFF) for i, q in features]
    return words


def feature_datagram(sequence, records):
    """UDP payload of one feature packet; records are lists of 11 words."""
    body = b"".join(struct.pack(">11I", *words) for words in records)
    return struct.pack(">HHI", STREAM_MAGIC, len(records), sequence & 0xFFFFFFFF) + body


def bulk_word(opcode, address, index):
    """Word `index` of the 256 that a bulk read of `address` returns."""
    return ((opcode << 28) | ((address & 0xFFFF) << 12) | index) ^ 0x0A50_0000


@dataclass
class Hook:
    when: object
    count: int
    action: object = None


@dataclass
class Request:
    time: float
    source: tuple
    opcode: int
    number: int
    operations: list
    outcome: str = ""
    payload: bytes = field(default=b"", repr=False)


class FakeBoard:
    """A board that answers the register protocol and sends the feature stream.

    Every datagram is logged in `received`, every request in `requests` with its outcome
    (executed, kept, late, bulk or dark, followed by dropped, altered or lost) and every bus
    access in `bus`. Hooks drop, alter or cut the responses of requests that match a predicate.
    """

    def __init__(self, running="primary", shot_period=0.0, packet_time=0.005, reconfigure_seconds=0.2,
                 programn_delay=0.0013, flash_busy_polls=1):
        self.sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.sock.bind(("127.0.0.1", 0))
        self.stream_sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.stream_sock.bind(("127.0.0.1", 0))
        self.address = self.sock.getsockname()
        self.stream_port = self.stream_sock.getsockname()[1]
        self.lock = threading.RLock()
        self.stopping = threading.Event()
        self.thread = None

        self.shot_period = shot_period
        self.packet_time = packet_time
        self.reconfigure_seconds = reconfigure_seconds
        self.programn_delay = programn_delay
        self.flash_busy_polls = flash_busy_polls
        self.flash = bytearray(b"\xFF" * FLASH_BYTES)
        self.primary_good = True
        self.golden = GOLDEN
        self.running = running

        self.received = []
        self.requests = []
        self.bus = []
        self.stream_sent = []
        self.flash_commands = []
        self.bulk_batches = []
        self.configurations = 0

        self.drop_hooks = []
        self.alter_hooks = []
        self.cut_hooks = []
        self.refuse_hooks = []
        self.operation_hooks = []
        self.corrupt_program = 0
        self.bulk_window = 0
        self.bulk_hold_time = 0.05
        self.bulk_reverse = False
        self.bulk_queue = []
        self.bulk_queue_since = None
        self.swap_stuck = False
        self.drain_shots = 1
        self.configure()

    # Configuration state

    def configure(self):
        """State after configuration: nothing kept, every register at its default."""
        self.kept_number = None
        self.kept_response = None
        self.dark_until = 0.0
        self.reconfigure_at = None
        self.control = 0x2
        self.pattern_interval = 125000
        self.stream_enable = 0
        self.stream_destination = None
        self.active_bank = 0
        self.swap_pending = None
        self.draining = 0
        self.swaps_done = 0
        self.banks = [{}, {}]
        self.weights = [{}, {}]
        self.triggers = 0
        self.valid_answers = 0
        self.clock_losses = 0
        self.clock_lost = False
        self.dsp_reset = False
        self.shot_number = 0
        self.packet_sequence = 0
        self.packet_records = []
        self.packet_opened = None
        self.packets_sent = 0
        self.trace = {TRACE_FIRST: 0, TRACE_STRIDE: 8, TRACE_COUNT: 0, TRACE_READ_POINTER: 0}
        self.write_pointer = 0
        self.done_pointer = 0
        self.reset_counts = {name: 0 for name in RESET_PULSE.values()}
        self.reset_flash_registers()
        self.reconfigure_taken = 0
        self.configurations += 1

    def reset_flash_registers(self):
        self.flash_command = 0
        self.flash_address = 0
        self.flash_count = 256
        self.flash_status = 0
        self.flash_jedec = 0
        self.flash_busy_left = 0
        if not hasattr(self, "page_buffer"):
            self.page_buffer = bytearray(b"\xA5" * 256)

    # Thread

    def start(self):
        self.thread = threading.Thread(target=self.run, name="fake-board", daemon=True)
        self.thread.start()
        return self

    def stop(self):
        self.stopping.set()
        if self.thread is not None:
            self.thread.join(2.0)
        self.sock.close()
        self.stream_sock.close()

    def __enter__(self):
        return self.start()

    def __exit__(self, *exc):
        self.stop()

    def run(self):
        next_shot = time.monotonic() + self.shot_period if self.shot_period else None
        while not self.stopping.is_set():
            ready, _, _ = select.select([self.sock], [], [], 0.001)
            now = time.monotonic()
            with self.lock:
                if ready:
                    payload, source = self.sock.recvfrom(4096)
                    self.take(payload, source, now)
                self.tick(now)
                if next_shot is not None and now >= next_shot and now >= self.dark_until:
                    self.shot()
                    next_shot = now + self.shot_period

    def tick(self, now):
        if self.reconfigure_at is not None and now >= self.reconfigure_at:
            # the boot address of the running image names the next one
            self.reconfigure_at = None
            self.dark_until = now + self.reconfigure_seconds
            self.running = {"primary": "golden", "golden": "spare",
                            "spare": "primary" if self.primary_good else "golden"}[self.running]
        if self.dark_until and now >= self.dark_until:
            self.configure()
        if self.packet_records and now - self.packet_opened >= self.packet_time:
            self.close_packet()
        if self.bulk_queue and now - self.bulk_queue_since >= self.bulk_hold_time:
            self.answer_bulk_queue()

    @property
    def image_id(self):
        return PRIMARY_ID if self.running == "primary" else RECOVERY_ID

    # Hooks

    def drop_next(self, count=1, when=lambda request: True):
        with self.lock:
            self.drop_hooks.append(Hook(when, count))

    def alter_next(self, action, count=1, when=lambda request: True):
        with self.lock:
            self.alter_hooks.append(Hook(when, count, action))

    def cut_after(self, operations, count=1, when=lambda request: True, answered=False):
        """A ctl reset (PLL unlock or JTAG) after this many operations of the next matching request.

        The response is lost with the reset. With answered set it is sent all the same, so the host
        sees the status 2 entries without a time-out.
        """
        with self.lock:
            self.cut_hooks.append(Hook(when, count, (operations, answered)))

    def refuse_next(self, count=1, when=lambda write, address: True):
        with self.lock:
            self.refuse_hooks.append(Hook(when, count))

    def after_operation(self, action, count=1, when=lambda index, write, address: True):
        with self.lock:
            self.operation_hooks.append(Hook(when, count, action))

    @staticmethod
    def fire(hooks, *arguments):
        for hook in hooks:
            if hook.count and hook.when(*arguments):
                hook.count -= 1
                return hook
        return None

    # Datagrams

    def send(self, payload, destination):
        self.sock.sendto(payload, destination)

    def take(self, payload, source, now):
        self.received.append((now, source, payload))
        if now < self.dark_until:
            if len(payload) >= 8 and payload[:2] == struct.pack(">H", MAGIC):
                self.requests.append(Request(now, source, payload[2], struct.unpack_from(">H", payload, 4)[0],
                                             self.operations_of(payload), "dark", payload))
            return
        if len(payload) < 8:
            return
        magic, opcode, count, number, reserved = struct.unpack_from(">HBBHH", payload)
        if magic != MAGIC:
            return
        if opcode == OP_REGISTERS:
            if not 1 <= count <= 128 or len(payload) < 8 + 8 * count:
                return
        elif opcode in BULK_OPCODES:
            if count != 1 or len(payload) < 16:
                return
        else:
            return
        request = Request(now, source, opcode, number, self.operations_of(payload), payload=payload)
        self.requests.append(request)
        if opcode == OP_REGISTERS:
            self.register_request(request, payload[:8])
        else:
            self.bulk_request(request, payload[:8], now)

    @staticmethod
    def operations_of(payload):
        count = payload[3]
        operations = []
        for index in range(min(count, (len(payload) - 8) // 8)):
            (word,) = struct.unpack_from(">Q", payload, 8 + 8 * index)
            operations.append((bool(word >> 63), (word >> 32) & 0xFFFFFF, word & 0xFFFFFFFF))
        return operations

    def respond(self, request, response):
        hook = self.fire(self.drop_hooks, request)
        if hook is not None:
            request.outcome += " dropped"
            return
        hook = self.fire(self.alter_hooks, request)
        if hook is not None:
            response = hook.action(response)
            request.outcome += " altered"
        self.send(response, request.source)

    @staticmethod
    def entry(status, address, data):
        return struct.pack(">Q", (status << 56) | ((address & 0xFFFFFF) << 32) | (data & 0xFFFFFFFF))

    # Register requests

    def register_request(self, request, header):
        number = request.number
        if self.kept_number is not None and number == self.kept_number:
            request.outcome = "kept"
            self.respond(request, self.kept_response)
            return
        if self.kept_number is not None and number != (self.kept_number + 1) & 0xFFFF:
            request.outcome = "late"
            body = b"".join(self.entry(OUT_OF_SEQUENCE, address, data) for _, address, data in request.operations)
            self.respond(request, struct.pack(">HBBHH", MAGIC, OP_REGISTERS | RESPONSE_BIT, len(request.operations),
                                              number, self.kept_number) + body)
            return

        # kept with every entry at status 2 before the first operation starts
        request.outcome = "executed"
        response_header = bytes([header[0], header[1], header[2] | RESPONSE_BIT]) + header[3:]
        entries = [self.entry(NOT_EXECUTED, address, data) for _, address, data in request.operations]
        self.kept_number = number
        self.kept_response = response_header + b"".join(entries)
        cut = self.fire(self.cut_hooks, request)
        lost = False
        for index, (write, address, data) in enumerate(request.operations):
            if cut is not None and index >= cut.action[0]:
                lost = not cut.action[1]
                self.reset("ctl")
                break
            status, value, ends = self.access(write, address, data, request)
            entries[index] = self.entry(status, address, 0 if write or status else value)
            self.kept_response = response_header + b"".join(entries)
            hook = self.fire(self.operation_hooks, index, write, address)
            if hook is not None:
                hook.action(self)
            if status != DONE:
                break
            if ends:
                lost = True
                break
        if cut is not None and len(request.operations) <= cut.action[0]:
            lost = not cut.action[1]
            self.reset("ctl")
        if lost:
            request.outcome += " lost"
            return
        self.respond(request, self.kept_response)

    def access(self, write, address, data, request=None):
        """(status, read data, ends the request) of one bus access."""
        hook = self.fire(self.refuse_hooks, write, address)
        if hook is not None:
            status, value, ends = BUS_ERROR, 0, False
        else:
            status, value, ends = self.bus_access(write, address, data, request)
        self.bus.append((write, address, data, status))
        return status, value, ends

    def bus_access(self, write, address, data, request):
        if self.running != "primary" and not (address == STREAM_CONTROL or 0x40 <= address <= 0x57
                                              or PAGE_BUFFER <= address < PAGE_BUFFER + 64):
            return BUS_ERROR, 0, False
        if BANK_BASE <= address < BANK_BASE + 2 * BANK_STRIDE:
            return self.bank_access(write, address, data) + (False,)
        if PAGE_BUFFER <= address < PAGE_BUFFER + 64:
            return self.page_buffer_access(write, address, data) + (False,)
        if FLASH_COMMAND <= address <= FLASH_RECONFIGURE:
            return self.flash_access(write, address, data) + (False,)
        if address == RESET_CONTROL:
            if not write:
                return DONE, 0, False
            for bit, name in RESET_PULSE.items():
                if data >> bit & 1 and name != "ctl":
                    self.reset(name)
            if data >> 2 & 1:
                # kept with status 0 before the pulse starts; the response is lost with the reset
                self.reset("ctl")
                return DONE, 0, True
            return DONE, 0, False
        if address == STREAM_CONTROL:
            if write:
                self.stream_enable = data & 1
                if data & 1 and request is not None:
                    self.stream_destination = request.source
                if not self.stream_enable:
                    self.packet_records = []
                return DONE, 0, False
            return DONE, self.stream_enable, False
        if address == SWAP:
            if not write:
                return DONE, (self.active_bank | int(self.swap_pending is not None) << 1 | self.draining << 2
                              | (self.swaps_done & 0xFF) << 8), False
            target = data & 1
            if target == self.active_bank or self.swap_pending is not None or self.draining:
                return BUS_ERROR, 0, False
            self.swap_pending = target
            return DONE, 0, False
        if write:
            return self.register_write(address, data)
        return self.register_read(address)

    def register_read(self, address):
        values = {
            ID: self.image_id,
            STATUS: (1 | int(self.clock_lost) << 1 | int(self.dsp_reset) << 2 | self.active_bank << 3
                     | int(self.swap_pending is not None) << 4 | self.draining << 5 | 1 << 7),
            CONTROL: self.control, PATTERN_INTERVAL: self.pattern_interval,
            TRIGGERS: self.triggers, VALID_ANSWERS: self.valid_answers,
            INVALID_ANSWERS: self.triggers - self.valid_answers, CLOCK_LOSSES: self.clock_losses,
            TRACE_WRITE_POINTER: self.write_pointer, TRACE_DONE_POINTER: self.done_pointer,
            TRACE_STATUS: 0, TRACE_START: 0, TRACE_UNIT_STATUS: 1 | self.done_pointer << 16,
            FEATURE_PACKETS_SENT: self.packets_sent, FRAMES_SENT: self.packets_sent,
        }
        if address in self.trace:
            return DONE, self.trace[address], False
        if address in (STREAM_DESTINATION_HIGH, STREAM_DESTINATION_IP):
            # the MAC of a loopback peer is not known, so its fields read 0
            host, port = self.stream_destination or ("0.0.0.0", 0)
            if address == STREAM_DESTINATION_HIGH:
                return DONE, port << 16, False
            return DONE, int.from_bytes(socket.inet_aton(host), "big"), False
        if address in values:
            return DONE, values[address], False
        if 0x10 <= address <= 0x1D or 0x47 <= address <= 0x4F or 0x60 <= address <= 0x69 \
                or 0x40 <= address <= 0x46 or 0x30 <= address <= 0x3A:
            return DONE, 0, False
        return BUS_ERROR, 0, False

    def register_write(self, address, data):
        if address == CONTROL:
            self.control = data & 0x2
            return DONE, 0, False
        if address == PATTERN_INTERVAL:
            if data > 498000:
                return BUS_ERROR, 0, False
            self.pattern_interval = data
            return DONE, 0, False
        if TRACE_FIRST <= address <= TRACE_READ_POINTER:
            if address == TRACE_STRIDE and data & 0xFFFF < 8:
                return BUS_ERROR, 0, False
            if address != TRACE_START:
                self.trace[address] = data & 0xFFFF
            return DONE, 0, False
        return BUS_ERROR, 0, False

    def bank_access(self, write, address, data):
        bank, offset = divmod(address - BANK_BASE, BANK_STRIDE)
        width = bank_width(offset)
        if width == 0 or (width == -1 and not write):
            return BUS_ERROR, 0
        if not write:
            return DONE, self.banks[bank].get(offset, 0)
        if bank == self.active_bank or self.swap_pending is not None or self.draining or self.dsp_reset:
            return BUS_ERROR, 0
        if offset == 0x0011 and not 1 <= data & 0x7F <= 64:
            return BUS_ERROR, 0
        if width == -1:
            self.weights[bank][offset] = data
        else:
            self.banks[bank][offset] = data & ((1 << width) - 1)
        return DONE, 0

    def reset(self, name):
        self.reset_counts[name] += 1
        if name == "ctl":
            self.control = 0x2
            self.pattern_interval = 125000
            self.reset_flash_registers()
            self.reconfigure_at = None
            self.reconfigure_taken = 0
        elif name == "sys":
            self.triggers = 0
            self.valid_answers = 0
            self.shot_number = 0
            self.clock_losses = 0
            if self.draining:
                self.draining = 0
                self.swaps_done += 1
        elif name == "tx":
            self.packet_records = []
            self.packet_sequence = 0
            self.packets_sent = 0

    # Flash controller

    def page_buffer_access(self, write, address, data):
        if self.flash_busy_left:
            return BUS_ERROR, 0
        index = 4 * (address - PAGE_BUFFER)
        if write:
            self.page_buffer[index:index + 4] = data.to_bytes(4, "big")
            return DONE, 0
        return DONE, int.from_bytes(self.page_buffer[index:index + 4], "big")

    def flash_access(self, write, address, data):
        if not write:
            if address == FLASH_STATUS:
                busy = int(self.flash_busy_left > 0)
                if self.flash_busy_left:
                    self.flash_busy_left -= 1
                return DONE, self.flash_status | busy
            return DONE, {FLASH_COMMAND: self.flash_command, FLASH_ADDRESS: self.flash_address,
                          FLASH_COUNT: self.flash_count, FLASH_JEDEC_ID: self.flash_jedec,
                          FLASH_IMAGE_ID: self.image_id, FLASH_GOLDEN: self.golden,
                          FLASH_RECONFIGURE: int(bool(self.reconfigure_taken))}[address]
        if address == FLASH_RECONFIGURE:
            if data != RECONFIGURE_KEY:
                return BUS_ERROR, 0
            if not self.reconfigure_taken:
                self.reconfigure_taken = 1
                self.reconfigure_at = time.monotonic() + self.programn_delay
            return DONE, 0
        if address in (FLASH_STATUS, FLASH_JEDEC_ID, FLASH_IMAGE_ID, FLASH_GOLDEN):
            return BUS_ERROR, 0
        if self.flash_busy_left:
            return BUS_ERROR, 0
        if address == FLASH_ADDRESS:
            self.flash_address = data & 0xFFFFFF
            return DONE, 0
        if address == FLASH_COUNT:
            count = data & 0x1FF
            if not 1 <= count <= 256:
                return BUS_ERROR, 0
            self.flash_count = count
            return DONE, 0
        return self.flash_run(data & 0xF)

    def flash_run(self, code):
        self.flash_command = code
        self.flash_status = 0
        start, count = self.flash_address, self.flash_count
        span = {3: 0x1000, 4: 0x10000}.get(code)
        protected = (span is not None and start - start % span >= self.golden) or (code == 5 and start >= self.golden)
        argument = code not in range(1, 8) or (code == 5 and start % 256 + count > 256)
        if protected or argument:
            self.flash_status = 0x2 | (0x4 if protected else 0x8)
            self.flash_commands.append((code, start, count, "refused"))
            return BUS_ERROR, 0
        self.flash_commands.append((code, start, count, "run"))
        if code == 1:
            self.page_buffer[:count] = self.flash[start:start + count]
        elif code == 2:
            differ = sum(1 for index in range(count) if self.flash[start + index] != self.page_buffer[index])
            self.flash_status = (0x20 if differ else 0) | differ << 16
        elif code in (3, 4):
            first = start - start % span
            self.flash[first:first + span] = b"\xFF" * span
        elif code == 5:
            data = bytearray(self.page_buffer[:count])
            if self.corrupt_program:
                self.corrupt_program -= 1
                data[0] ^= 0x01
            for index, value in enumerate(data):
                self.flash[start + index] &= value
        elif code == 6:
            self.flash_jedec = JEDEC_ID
        self.flash_busy_left = self.flash_busy_polls
        return DONE, 0

    # Bulk reads

    def bulk_request(self, request, header, now):
        if self.bulk_window:
            if not self.bulk_queue:
                self.bulk_queue_since = now
            self.bulk_queue.append((request, header))
            if len(self.bulk_queue) >= self.bulk_window:
                self.answer_bulk_queue()
            return
        self.answer_bulk(request, header)

    def answer_bulk_queue(self):
        queue, self.bulk_queue = self.bulk_queue, []
        self.bulk_batches.append(len(queue))
        for request, header in (reversed(queue) if self.bulk_reverse else queue):
            self.answer_bulk(request, header)

    def bulk_refused(self, opcode, address):
        if self.running != "primary":
            return True
        if opcode == 0x02:
            slot = (address >> 1) & 0x7FFF
            inside = (slot - self.trace[TRACE_READ_POINTER]) & 0x7FFF
            return address >> 16 != 0 or inside >= (self.done_pointer - self.trace[TRACE_READ_POINTER]) & 0xFFFF
        if opcode == 0x03:
            return address % 256 != 0 or address >= 20480
        qubit, bin_start = divmod(address - 0x200000, 0x1000)
        return not 0 <= qubit < 8 or bin_start % 256 != 0 or address < 0x200000

    def answer_bulk(self, request, header):
        request.outcome = "bulk"
        _, address, data = request.operations[0]
        response_header = bytes([header[0], header[1], header[2] | RESPONSE_BIT]) + header[3:]
        if self.bulk_refused(request.opcode, address):
            self.respond(request, response_header + self.entry(BUS_ERROR, address, data))
            return
        words = struct.pack(">256I", *(bulk_word(request.opcode, address, index) for index in range(256)))
        self.respond(request, response_header + self.entry(DONE, address, 0) + words)

    # Shots and the feature stream

    def shot(self, valid=True):
        """One accepted trigger; the swap is applied at it and its record goes to the stream."""
        with self.lock:
            draining_before = self.draining
            if self.swap_pending is not None and not self.swap_stuck:
                self.active_bank = self.swap_pending
                self.swap_pending = None
                self.draining = self.drain_shots
            elif draining_before:
                self.draining -= 1
                if not self.draining:
                    self.swaps_done += 1
            shot = self.shot_number
            self.shot_number = (self.shot_number + 1) & 0xFFFF
            self.triggers += 1
            self.valid_answers += int(valid)
            state = (shot * 0x1B) & 0x5555 if valid else 0xFFFF
            flags = int(valid) | self.active_bank << 3
            features = [((shot * 7 + q) & 0x7FFF) - 0x4000 for q in range(8)]
            words = record_words(shot, state, 0, 0, flags, False, 0, 0,
                                 [(value, -value) for value in features])
            self.push_record(words)
            return shot

    def push_record(self, words):
        if not self.stream_enable or self.stream_destination is None:
            return
        if not self.packet_records:
            self.packet_opened = time.monotonic()
        self.packet_records.append(words)
        if len(self.packet_records) == 33:
            self.close_packet()

    def close_packet(self):
        payload = feature_datagram(self.packet_sequence, self.packet_records)
        self.stream_sock.sendto(payload, self.stream_destination)
        self.stream_sent.append((self.stream_destination, self.packet_sequence, len(self.packet_records)))
        self.packet_sequence = (self.packet_sequence + 1) & 0xFFFFFFFF
        self.packets_sent += 1
        self.packet_records = []

    # Events

    def lose_clock(self):
        """An ADC clock loss: counted, and STATUS shows it until the clock returns."""
        with self.lock:
            self.clock_lost = True
            self.clock_losses += 1

    def clock_returns(self):
        with self.lock:
            self.clock_lost = False

    # Views for the tests

    def executed_writes(self, address=None):
        with self.lock:
            return [(a, d) for w, a, d, s in self.bus if w and s == DONE and (address is None or a == address)]

    def requests_of(self, outcome=None):
        with self.lock:
            return [r for r in self.requests if r.opcode == OP_REGISTERS
                    and (outcome is None or r.outcome.split()[0] == outcome)]
