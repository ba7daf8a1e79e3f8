"""Primary image update in the configuration flash, and the restart into the new primary."""
from dataclasses import dataclass, field
import time

from qrdhost.protocol import DONE, BusError, NoResponse, Operation
from qrdhost.regs import address as register_address
from qrdhost.transport import QrdError

READ = 1
VERIFY = 2
ERASE_SECTOR = 3
ERASE_BLOCK = 4
PROGRAM = 5
JEDEC_ID = 6
WAIT_READY = 7

PAGE = 256
BLOCK = 0x10000
PRIMARY_END = 0x400000
EXPECTED_JEDEC_ID = 0xEF4018
RECONFIGURE_KEY = 0x50524F47
PRIMARY_IMAGE_ID = 0x51524401
RECOVERY_IMAGE_ID = 0x51524481

BUSY = 1 << 0
ERROR = 1 << 1
MISMATCH = 1 << 5


class FlashError(QrdError):
    """A flash command failed, or the image does not fit the primary region."""


class ProtectedRegion(FlashError):
    """An erase or program outside the primary region, refused before anything is sent."""


class ReconfigureError(QrdError):
    """The new primary did not start."""


@dataclass
class FlashReport:
    image_bytes: int
    blocks: int
    pages: int
    rewritten_blocks: list = field(default_factory=list)
    seconds: float = 0.0


def page_words(data):
    """Page buffer words of up to 256 bytes, byte 4k in [31:24], padded with 0xFF."""
    padded = bytes(data) + b"\xFF" * (-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


class PrimaryRegion:
    """Bounds of what the host may erase or program: 0 up to FLASH_GOLDEN, never beyond 0x400000."""

    def __init__(self, golden):
        if golden <= 0 or golden > PRIMARY_END or golden % BLOCK:
            raise FlashError(f"FLASH_GOLDEN reads {golden:#x}, not a 64 KB boundary within the primary region")
        self.end = golden

    def check(self, address, length):
        if address < 0 or length <= 0 or address + length > self.end:
            raise ProtectedRegion(f"{length} bytes at {address:#08x} leave the primary region "
                                  f"0x000000 to {self.end - 1:#08x}")


class Flash:
    """Flash commands through the register session."""

    def __init__(self, session, settings):
        self.session = session
        self.settings = settings
        self.region = None

    def command(self, code, address=None, count=None):
        """Starts a command (with its address and count) and waits until it is done; returns FLASH_STATUS."""
        if code in (ERASE_SECTOR, ERASE_BLOCK, PROGRAM):
            if self.region is None:
                raise FlashError("primary region not read yet")
            if code == PROGRAM:
                self.region.check(address, count)
            else:
                span = BLOCK if code == ERASE_BLOCK else 0x1000
                self.region.check(address - address % span, span)
        operations = []
        if address is not None:
            operations.append(Operation.write_word(register_address("FLASH_ADDRESS"), address))
        if count is not None:
            operations.append(Operation.write_word(register_address("FLASH_COUNT"), count))
        operations.append(Operation.write_word(register_address("FLASH_COMMAND"), code))
        entries = self.session.execute(operations)
        if any(entry.status != DONE for entry in entries):
            status = self.session.read(register_address("FLASH_STATUS"))
            raise FlashError(f"flash command {code} at {address if address is not None else 0:#08x} refused, "
                             f"FLASH_STATUS {status:#010x}")
        return self.wait()

    def wait(self):
        deadline = time.monotonic() + self.settings.flash_timeout
        while True:
            status = self.session.read(register_address("FLASH_STATUS"))
            if not status & BUSY:
                if status & ERROR:
                    raise FlashError(f"flash command failed, FLASH_STATUS {status:#010x}")
                return status
            if time.monotonic() > deadline:
                raise FlashError("flash stayed busy past the host's time-out")
            time.sleep(self.settings.flash_poll)

    def open(self):
        """Checks the JEDEC ID and reads FLASH_GOLDEN, which bounds every erase and program."""
        self.command(JEDEC_ID)
        jedec = self.session.read(register_address("FLASH_JEDEC_ID"))
        if jedec != EXPECTED_JEDEC_ID:
            raise FlashError(f"JEDEC ID {jedec:#08x}, expected {EXPECTED_JEDEC_ID:#08x}")
        self.region = PrimaryRegion(self.session.read(register_address("FLASH_GOLDEN")))
        return self.region

    def load_buffer(self, data):
        words = page_words(data)
        self.session.write_many([(register_address("FLASH_PAGE_BUFFER", index=index), word)
                                 for index, word in enumerate(words)])

    def read(self, address, count=PAGE):
        """count bytes of the flash (reads may cover the whole flash)."""
        self.command(READ, address, count)
        words = self.session.read_many([register_address("FLASH_PAGE_BUFFER", index=index)
                                        for index in range((count + 3) // 4)])
        return b"".join(word.to_bytes(4, "big") for word in words)[:count]

    def write_page(self, address, data):
        """Programs one page and verifies it; False when the program or the verify failed."""
        self.region.check(address, len(data))
        self.load_buffer(data)
        try:
            self.command(PROGRAM, address, len(data))
            status = self.command(VERIFY, address, len(data))
        except FlashError:
            return False
        return not status & MISMATCH

    def update(self, image, progress=None):
        """Erases and programs the primary with verify; a failed page's block is erased and written again."""
        started = time.monotonic()
        if self.region is None:
            self.open()
        if not image:
            raise FlashError("empty image")
        self.region.check(0, len(image))
        blocks = list(range(0, len(image), BLOCK))
        for block in blocks:
            self.command(ERASE_BLOCK, block)
        report = FlashReport(len(image), len(blocks), (len(image) + PAGE - 1) // PAGE)
        for block in blocks:
            for attempt in range(self.settings.bank_retries + 1):
                if attempt:
                    self.command(ERASE_BLOCK, block)
                    report.rewritten_blocks.append(block)
                failed = False
                for page in range(block, min(block + BLOCK, len(image)), PAGE):
                    if not self.write_page(page, image[page:page + PAGE]):
                        failed = True
                        break
                    if progress:
                        progress(page + PAGE, len(image))
                if not failed:
                    break
            else:
                raise FlashError(f"block {block:#08x} failed after {self.settings.bank_retries + 1} writes")
        report.seconds = time.monotonic() - started
        return report


def reconfigure(session, settings):
    """One FLASH_RECONFIGURE request; returns FLASH_IMAGE_ID of the image that then runs.

    The key is written once. Its response may be lost because the board reconfigures, so a
    missing response is never followed by a second write: the host waits and probes with reads
    until the board answers as a fresh configuration (the probe executes instead of getting
    status 3).
    """
    old_next = session.next_sequence
    try:
        (entry,) = session.execute([Operation.write_word(register_address("FLASH_RECONFIGURE"), RECONFIGURE_KEY)],
                                   repeatable=False)
        if entry.status != DONE:
            raise ReconfigureError(f"FLASH_RECONFIGURE write refused (status {entry.status})")
    except NoResponse:
        pass
    deadline = time.monotonic() + settings.reconfigure_time
    while time.monotonic() < deadline:
        time.sleep(min(settings.reconfigure_time / 20, max(0.0, deadline - time.monotonic())))
        try:
            # a number the old configuration cannot take, so only a new one executes it
            session.start(probe=(old_next + 0x8000) & 0xFFFF)
        except NoResponse:
            continue
        if session.probe_kept:
            continue
        try:
            return session.read(register_address("FLASH_IMAGE_ID"))
        except (NoResponse, BusError):
            continue
    raise ReconfigureError(f"the board did not come back as a new configuration within {settings.reconfigure_time} s")


def start_primary(session, settings):
    """Requests reconfigurations until the primary runs, at most three (the boot-address chain)."""
    images = []
    for attempt in range(settings.reconfigure_attempts):
        image = reconfigure(session, settings)
        images.append(image)
        if image == PRIMARY_IMAGE_ID:
            return images
        if image != RECOVERY_IMAGE_ID:
            raise ReconfigureError(f"FLASH_IMAGE_ID {image:#010x} after a reconfiguration")
    raise ReconfigureError(f"FLASH_IMAGE_ID still {RECOVERY_IMAGE_ID:#010x} after {len(images)} requests: the "
                           "primary failed the device's check and must be written again")
