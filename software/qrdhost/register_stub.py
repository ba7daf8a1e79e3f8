"""Stand-in for the register map: only the registers this package uses, same API."""
from dataclasses import dataclass, field

BANK_BASE = 0x100000
BANK_STRIDE = 0x10000


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    width: int = 32
    fields: dict = field(default_factory=dict)
    reset: int = 0
    access: str = "RO"
    range: tuple = None
    scope: str = "global"
    count: int = 1
    step: int = 1
    entries: tuple = None


GLOBAL = [
    Register("ID", 0x00, reset=0x51524401),
    Register("STATUS", 0x01, 8, {"adc_aligned": (0, 0), "adc_clock_lost": (1, 1), "dsp_in_reset": (2, 2),
                                 "active_bank": (3, 3), "swap_pending": (4, 4), "draining": (5, 5),
                                 "training": (6, 6), "phase_trained": (7, 7)}),
    Register("CONTROL", 0x02, 2, reset=2, access="RW"),
    Register("SWAP", 0x03, 16, {"active_bank": (0, 0), "pending": (1, 1), "draining": (2, 2), "held": (3, 3),
                                "completed": (15, 8)}, access="RW"),
    Register("RESET_CONTROL", 0x04, 6, {"dsp": (0, 0), "sys": (1, 1), "ctl": (2, 2), "sdram": (3, 3),
                                        "rx": (4, 4), "tx": (5, 5)}, access="WO"),
    Register("PATTERN_INTERVAL", 0x05, reset=125000, access="RW", range=(0, 498000)),
    Register("COUNTER", 0x10, count=14, entries=(
        "triggers", "valid answers", "invalid answers", "late results", "stale results", "pairing errors",
        "spacing errors", "overruns", "retrains", "frame errors", "clock losses", "stalls",
        "pattern check failures", "traces without a slot")),
    Register("STREAM_CONTROL", 0x20, 1, access="RW"),
    Register("TRACE_FIRST", 0x21, 16, access="RW"),
    Register("TRACE_STRIDE", 0x22, 16, reset=8, access="RW", range=(8, 0xFFFF)),
    Register("TRACE_COUNT", 0x23, 16, access="RW"),
    Register("TRACE_START", 0x24, 16, access="WO"),
    Register("TRACE_READ_POINTER", 0x25, 16, access="RW"),
    Register("TRACE_WRITE_POINTER", 0x26, 16),
    Register("TRACE_DONE_POINTER", 0x27, 16),
    Register("TRACE_STATUS", 0x28, 32, {"active": (0, 0), "left": (31, 16)}),
    Register("SNAPSHOT_CONTROL", 0x30, 4, {"armed": (0, 0), "filling": (1, 1), "done": (2, 2),
                                           "pretrigger": (3, 3)}, access="RW"),
    Register("SNAPSHOT_STATUS", 0x31, 6),
    Register("SNAPSHOT_TRIGGER", 0x32, 3, access="RW"),
    Register("SNAPSHOT_LEVEL", 0x33, 12, access="RW"),
    Register("SNAPSHOT_PRETRIGGER", 0x34, 14, reset=1024, access="RW", range=(0, 10239)),
    Register("SNAPSHOT_TRIGGER_SAMPLE", 0x35, 15),
    Register("SNAPSHOT_TRIGGER_TIME", 0x36),
    Register("HISTOGRAM_CLEAR", 0x38, 8, access="WO"),
    Register("HISTOGRAM_STATUS", 0x39),
    Register("HISTOGRAM_READ_SHOT", 0x3A, 17, {"valid": (16, 16), "shot": (15, 0)}),
    Register("ADDRESS_HIGH", 0x40, reset=0x51520251, access="RW"),
    Register("MAC_LOW", 0x41, reset=0x52440001, access="RW"),
    Register("IP_ADDRESS", 0x42, reset=0xC0A80164, access="RW"),
    Register("PHY_CONTROL", 0x43, access="RW"),
    Register("STREAM_DESTINATION_HIGH", 0x44), Register("STREAM_DESTINATION_MAC", 0x45),
    Register("STREAM_DESTINATION_IP", 0x46),
    Register("ETHERNET_COUNTER", 0x47, count=9, entries=(
        "frames received", "FCS errors", "runts", "oversize frames", "receive overflows", "IP checksum errors",
        "frames sent", "feature packets sent", "feature records lost")),
    Register("FLASH_COMMAND", 0x50, 4, access="RW"),
    Register("FLASH_ADDRESS", 0x51, 24, access="RW"),
    Register("FLASH_COUNT", 0x52, 9, reset=256, access="RW", range=(1, 256)),
    Register("FLASH_STATUS", 0x53, 25, {"busy": (0, 0), "error": (1, 1), "protected": (2, 2), "argument": (3, 3),
                                        "timeout": (4, 4), "mismatch": (5, 5), "flash_status": (15, 8),
                                        "differing": (24, 16)}),
    Register("FLASH_JEDEC_ID", 0x54, 24),
    Register("FLASH_IMAGE_ID", 0x55),
    Register("FLASH_GOLDEN", 0x56, 24, reset=0x400000),
    Register("FLASH_RECONFIGURE", 0x57, access="RW"),
    Register("FLASH_PAGE_BUFFER", 0x100, access="RW", count=64),
    Register("SDRAM_CYCLES", 0x60), Register("SDRAM_BUSY", 0x61), Register("SDRAM_REFRESHES", 0x62),
    Register("WORDS_WRITTEN", 0x63), Register("WORDS_READ", 0x64), Register("TRACES_WRITTEN", 0x65),
    Register("TRACES_DROPPED", 0x66), Register("STAGING_FILL", 0x67, 12, access="RW"),
    Register("TRACE_UNIT_STATUS", 0x68), Register("READS_REFUSED", 0x69),
]

BANK = [
    Register("FTW", 0x0000, access="RW", scope="bank", count=8),
    Register("POFF", 0x0008, access="RW", scope="bank", count=8),
    Register("WINDOW_DELAY", 0x0010, 16, access="RW", scope="bank"),
    Register("WINDOW_LENGTH", 0x0011, 7, access="RW", range=(1, 64), scope="bank"),
    Register("ANSWER_LATENCY", 0x0012, 16, access="RW", scope="bank"),
    Register("FEATURE_SHIFT", 0x0018, 5, access="RW", scope="bank", count=8),
] + [Register(name, 0x0020 + index, width, access="RW", scope="bank", count=8, step=8)
     for index, (name, width) in enumerate(zip(("A1", "B1", "C1", "A2", "B2", "C2"), (16, 16, 32, 16, 16, 32)))] + [
    Register(f"T{k}", 0x0080 + k - 1, 8, access="RW", scope="bank", count=8, step=4) for k in (1, 2, 3)] + [
    Register("KERNEL_WEIGHT", 0x1000, access="WO", scope="bank", count=0x1000)]


class RegisterMap:
    def __init__(self, registers):
        self.registers = {register.name: register for register in registers}

    def get(self, name):
        try:
            return self.registers[name.upper()]
        except KeyError:
            raise KeyError(f"no register named {name}") from None

    def address(self, name, bank=None, index=None):
        register = self.get(name)
        offset = register.address
        if isinstance(index, str):
            if not register.entries or index not in register.entries:
                raise ValueError(f"{register.name} has no entry named {index!r}")
            index = register.entries.index(index)
        if register.count > 1:
            if index is None or not 0 <= index < register.count:
                raise ValueError(f"{register.name} needs an index below {register.count}")
            offset += index * register.step
        elif index not in (None, 0):
            raise ValueError(f"{register.name} takes no index")
        if register.scope == "bank":
            if bank not in (0, 1):
                raise ValueError(f"{register.name} is a bank register and needs bank 0 or 1")
            return BANK_BASE + bank * BANK_STRIDE + offset
        return offset

    def names(self):
        return list(self.registers)


REGISTER_MAP = RegisterMap(GLOBAL + BANK)
