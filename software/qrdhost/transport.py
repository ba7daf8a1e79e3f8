"""UDP sockets to one board, the session settings and the per-board session lock."""
from dataclasses import dataclass
import errno
import fcntl
import os
import select
import socket
import time

REGISTER_PORT = 0x5152
STREAM_SOURCE_PORT = 0x5153


class QrdError(Exception):
    """Base of every error the package raises."""


class SessionBusy(QrdError):
    """Another register session holds the board."""


@dataclass
class Settings:
    """Time-outs, retry counts and windows; a simulated board needs them about 10^4 times longer."""
    timeout: float = 0.05
    retries: int = 8
    not_executed_rounds: int = 8
    bulk_window: int = 4
    bulk_timeout: float = 0.05
    bulk_retries: int = 8
    reconfigure_time: float = 20.0
    reconfigure_attempts: int = 3
    flash_poll: float = 0.002
    flash_timeout: float = 10.0
    bank_retries: int = 3
    bank_wait: float = 1.0
    swap_timeout: float = 1.0
    runtime_folder: str = ""

    def scaled(self, factor):
        """Copy with every time multiplied by factor (for a simulated board)."""
        values = dict(self.__dict__)
        for name in ("timeout", "bulk_timeout", "reconfigure_time", "flash_poll", "flash_timeout",
                     "bank_wait", "swap_timeout"):
            values[name] = values[name] * factor
        return Settings(**values)


def runtime_folder(settings=None):
    if settings is not None and settings.runtime_folder:
        return settings.runtime_folder
    base = os.environ.get("XDG_RUNTIME_DIR") or f"/tmp/qrdhost-{os.getuid()}"
    return os.path.join(base, "qrdhost")


class SessionLock:
    """fcntl lock on a file named after the board's address and port; one session per board."""

    def __init__(self, address, port, settings=None):
        folder = runtime_folder(settings)
        os.makedirs(folder, mode=0o700, exist_ok=True)
        # named after the resolved address, so that two spellings of one board share the lock
        resolved = socket.getaddrinfo(address, port, socket.AF_INET, socket.SOCK_DGRAM)[0][4][0]
        self.path = os.path.join(folder, f"board-{resolved}-{port}.lock")
        self.handle = None

    def acquire(self):
        handle = open(self.path, "a+")
        try:
            fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except OSError as error:
            handle.close()
            if error.errno in (errno.EWOULDBLOCK, errno.EACCES):
                raise SessionBusy(f"another register session holds the board (lock {self.path})") from None
            raise
        handle.seek(0)
        handle.truncate()
        handle.write(f"{os.getpid()}\n")
        handle.flush()
        self.handle = handle
        return self

    def release(self):
        if self.handle is not None:
            fcntl.flock(self.handle, fcntl.LOCK_UN)
            self.handle.close()
            self.handle = None

    def __enter__(self):
        return self.acquire()

    def __exit__(self, *exc):
        self.release()


class Channel:
    """One UDP socket that sends to the board's register port and takes only its datagrams."""

    def __init__(self, sock, address, port):
        self.sock = sock
        self.board = (socket.gethostbyname(address), port)

    def send(self, payload):
        self.sock.sendto(payload, self.board)

    def receive(self, timeout):
        """Next datagram from the board's register port, or None after timeout seconds."""
        deadline = time.monotonic() + timeout
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            ready, _, _ = select.select([self.sock], [], [], left)
            if not ready:
                return None
            payload, source = self.sock.recvfrom(2048)
            if source == self.board:
                return payload

    def drain(self):
        """Drop every datagram already waiting."""
        while select.select([self.sock], [], [], 0)[0]:
            self.sock.recvfrom(2048)


class Transport:
    """The register socket to one board, and the bound socket of its feature stream."""

    def __init__(self, address, port=REGISTER_PORT, settings=None, local_address=""):
        self.address = address
        self.port = port
        self.settings = settings or Settings()
        self.local_address = local_address
        sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        sock.bind((local_address, 0))
        self.channel = Channel(sock, address, port)

    def send(self, payload):
        self.channel.send(payload)

    def receive(self, timeout):
        return self.channel.receive(timeout)

    def stream_socket(self, port=0, receive_buffer=0):
        """Bound socket for the feature stream; returns (socket, bytes the kernel granted)."""
        sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        granted = set_receive_buffer(sock, receive_buffer) if receive_buffer else \
            sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)
        sock.bind((self.local_address, port))
        return sock, granted

    def close(self):
        self.channel.sock.close()


def set_receive_buffer(sock, size, force=False):
    """Asks for size bytes of receive buffer; returns what the kernel granted.

    Linux doubles the request for its own bookkeeping and caps it at net.core.rmem_max, so the
    granted figure is compared with twice the request. SO_RCVBUFFORCE passes the cap but needs
    CAP_NET_ADMIN.
    """
    option = getattr(socket, "SO_RCVBUFFORCE", None) if force else None
    if option is not None:
        try:
            sock.setsockopt(socket.SOL_SOCKET, option, size)
        except PermissionError:
            sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, size)
    else:
        sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, size)
    return sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)
