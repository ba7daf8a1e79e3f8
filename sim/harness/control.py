"""Python side of the simulation harness: starts harness_top and drives its control socket."""
import os
import shutil
import socket
import struct
import subprocess
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
BINARY = ROOT / "build" / "harness" / "obj" / "harness_top"

BOARD_ADDRESS = "192.168.1.100"
HOST_ADDRESS = "192.168.1.1/24"
REGISTER_PORT = 0x5152
STREAM_PORT = 0x5153
TRIGGER_WIDTH = 16
BLOCK_MAGIC = b"QRDB"


class HarnessError(Exception):
    pass


def write_block(path, adc_i, adc_q, triggers):
    """Block file of 12-bit samples and triggers, each a sample or (sample, slot[, width])."""
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    if adc_i.shape != adc_q.shape or adc_i.ndim != 1:
        raise HarnessError("I and Q must be two sequences of one length")
    entries = []
    for trigger in triggers:
        sample, slot, width = (trigger, 0, TRIGGER_WIDTH) if np.isscalar(trigger) else (tuple(trigger) + (TRIGGER_WIDTH,))[:3]
        entries.append(struct.pack("<IHBx", int(sample), int(width), int(slot)))
    samples = np.empty(2 * len(adc_i), dtype="<i2")
    samples[0::2] = adc_i
    samples[1::2] = adc_q
    with open(path, "wb") as handle:
        handle.write(BLOCK_MAGIC + struct.pack("<III", 1, len(adc_i), len(entries)))
        handle.write(b"".join(entries))
        handle.write(samples.tobytes())


def parse_fields(text):
    return dict(item.split("=", 1) for item in text.split() if "=" in item)


class Control:
    """One connection to the control socket. A connection answers its commands in order, and a
    command that waits (PLAY, IDLE, RUN) holds back the ones after it, so a caller that must go
    on meanwhile opens a second connection."""

    def __init__(self, path, timeout=30.0):
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        deadline = time.monotonic() + timeout
        while True:
            try:
                self.socket.connect(str(path))
                break
            except (FileNotFoundError, ConnectionRefusedError):
                if time.monotonic() > deadline:
                    raise HarnessError(f"no control socket at {path} after {timeout:.0f} s")
                time.sleep(0.05)
        self.buffer = b""

    def line(self, timeout):
        deadline = time.monotonic() + timeout
        while b"\n" not in self.buffer:
            left = deadline - time.monotonic()
            if left <= 0:
                raise HarnessError(f"no answer from the harness within {timeout:.0f} s")
            self.socket.settimeout(left)
            try:
                data = self.socket.recv(65536)
            except socket.timeout:
                continue
            if not data:
                raise HarnessError("the harness closed the control socket")
            self.buffer += data
        text, self.buffer = self.buffer.split(b"\n", 1)
        return text.decode()

    def request(self, command, timeout=60.0):
        self.socket.sendall(command.encode() + b"\n")
        answer = self.line(timeout)
        if not answer.startswith("OK"):
            raise HarnessError(f"{command.split()[0]}: {answer}")
        return answer[2:].strip()

    def close(self):
        self.socket.close()


class Harness:
    """harness_top as a board on TAP device `tap`, started in the current network namespace,
    which must hold nothing but lo (sim/harness/netns.sh makes one)."""

    def __init__(self, work, binary=BINARY, tap="qrd0", host_address=HOST_ADDRESS, poll_ns=100, plusargs=()):
        self.work = Path(work).resolve()
        self.binary = Path(binary)
        self.tap = tap
        self.host_address = host_address
        self.poll_ns = poll_ns
        self.plusargs = list(plusargs)
        self.process = None
        self.control = None
        self.blocks = 0
        self.log_path = self.work / "harness.log"
        self.frames_path = self.work / "link_frames.txt"
        self.socket_path = self.work / "control.sock"

    # environment

    def check_environment(self):
        if shutil.which("ip") is None:
            raise HarnessError("ip is not installed (apt-get install iproute2)")
        if not os.path.exists("/dev/net/tun"):
            raise HarnessError("/dev/net/tun is missing, so no TAP device can be made")
        if os.geteuid() != 0:
            raise HarnessError("a TAP device and its address need root")
        # a namespace with nothing but lo has no route out, whichever namespace it is
        others = [name for _, name in socket.if_nameindex() if name != "lo"]
        if others:
            raise HarnessError(f"the network namespace holds {', '.join(others)} besides lo (run the harness through "
                               "sim/harness/netns.sh)")
        if not self.binary.exists():
            raise HarnessError(f"{self.binary} is missing (make harness)")

    def ip(self, *arguments):
        result = subprocess.run(["ip", *arguments], capture_output=True, text=True)
        if result.returncode != 0:
            raise HarnessError(f"ip {' '.join(arguments)}: {result.stderr.strip()}")

    # process

    def start(self, timeout=60.0):
        self.check_environment()
        self.work.mkdir(parents=True, exist_ok=True)
        for stale in (self.socket_path, self.frames_path):
            stale.unlink(missing_ok=True)
        self.log = open(self.log_path, "w")
        self.process = subprocess.Popen(
            [str(self.binary), f"+control={self.socket_path}", f"+tap={self.tap}", f"+frames={self.frames_path}",
             f"+poll_ns={self.poll_ns}", *self.plusargs], stdout=self.log, stderr=subprocess.STDOUT, cwd=self.work)
        deadline = time.monotonic() + timeout
        while not self.socket_path.exists():
            if self.process.poll() is not None:
                raise HarnessError(f"harness_top stopped at start: {self.log_tail()}")
            if time.monotonic() > deadline:
                raise HarnessError("harness_top did not open its control socket")
            time.sleep(0.05)
        self.control = Control(self.socket_path)

        # the host end of the link; IPv6 off, so that the kernel sends nothing of its own on it
        ipv6 = Path(f"/proc/sys/net/ipv6/conf/{self.tap}/disable_ipv6")
        if ipv6.exists():
            ipv6.write_text("1\n")
        self.ip("link", "set", "lo", "up")
        self.ip("address", "add", self.host_address, "dev", self.tap)
        self.ip("link", "set", self.tap, "up")

    def log_tail(self, lines=5):
        if not self.log.closed:
            self.log.flush()
        text = self.log_path.read_text(errors="replace").splitlines()
        return " | ".join(text[-lines:])

    def stop(self, timeout=60.0):
        """Stops the simulation and returns its log; raises if the harness saw an error."""
        if self.process is None:
            return ""
        try:
            if self.process.poll() is None and self.control is not None:
                self.control.request("STOP", timeout=timeout)
            self.process.wait(timeout=timeout)
        except (HarnessError, OSError, subprocess.TimeoutExpired):
            self.process.kill()
            self.process.wait()
        finally:
            if self.control is not None:
                self.control.close()
            self.log.close()
        code = self.process.returncode
        self.process = None
        text = self.log_path.read_text(errors="replace")
        if code != 0 or "HARNESS PASS" not in text:
            raise HarnessError(f"harness_top ended with code {code}: {self.log_tail(8)}")
        return text

    def kill(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    # commands

    def connect(self):
        return Control(self.socket_path)

    def time_ps(self):
        return int(self.control.request("TIME"))

    def run(self, nanoseconds, timeout=600.0):
        return int(self.control.request(f"RUN {int(nanoseconds)}", timeout=timeout))

    def idle(self, quiet_ns=10000, timeout=600.0):
        return int(self.control.request(f"IDLE {int(quiet_ns)}", timeout=timeout))

    def play(self, adc_i, adc_q, triggers, timeout=600.0, control=None):
        """Plays a block of samples with its triggers and returns when it has left the pins:
        block, first_sample, start_ps, end_ps, pattern_samples (samples replaced by the ADC's test
        pattern) and the trigger edges at the pins in ps."""
        self.blocks += 1
        path = self.work / f"block{self.blocks}.bin"
        write_block(path, adc_i, adc_q, triggers)
        fields = parse_fields((control or self.control).request(f"PLAY {path}", timeout=timeout))
        result = {key: int(value) for key, value in fields.items() if key != "triggers"}
        result["triggers"] = [] if fields["triggers"] == "-" else [int(v) for v in fields["triggers"].split(",")]
        return result

    def frames(self, first=0):
        """Link frames decoded at the pins from index `first` on, each with the trigger edge that
        it answers in order."""
        self.control.socket.sendall(f"FRAMES {first}\n".encode())
        head = self.control.line(30.0)
        if not head.startswith("OK"):
            raise HarnessError(f"FRAMES: {head}")
        rows = []
        for _ in range(int(head.split()[1])):
            fields = parse_fields(self.control.line(30.0))
            row = {key: (int(value, 16) if key in ("states", "levels") else value if key == "parity" else int(value))
                   for key, value in fields.items()}
            rows.append(row)
        return rows

    def drop(self, direction, count=1, port=None):
        """Drops the next `count` frames to_board or from_board, only UDP frames to or from `port`
        when one is given."""
        self.control.request(f"DROP {direction} {count}" + ("" if port is None else f" {port}"))

    def dco_stop(self, nanoseconds):
        """Holds the DCO and the ADC data still for `nanoseconds` from now; returns the end in ps."""
        return int(self.control.request(f"DCO_STOP {int(nanoseconds)}"))

    def stats(self):
        return {key: float(value) if "." in value else int(value)
                for key, value in parse_fields(self.control.request("STATS")).items()}


def frame_lines(path):
    """Link frames of a finished run from its file, the same rows as Harness.frames."""
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = parse_fields(line)
        rows.append({key: (int(value, 16) if key in ("states", "levels") else value if key == "parity" else int(value))
                     for key, value in fields.items()})
    return rows

