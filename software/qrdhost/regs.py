"""The register map in use: the project's own map, or the stand-in until it is installed."""
try:
    from qrdhost.registers import REGISTER_MAP
    SOURCE = "qrdhost.registers"
except ModuleNotFoundError as error:
    if error.name != "qrdhost.registers":
        raise
    from qrdhost.register_stub import REGISTER_MAP
    SOURCE = "qrdhost.register_stub"

# The project's map holds the counters as two indexed registers, where the stand-in names each one
COUNTER_NAMES = {
    "COUNTER": ("TRIGGERS", "VALID_ANSWERS", "INVALID_ANSWERS", "LATE_RESULTS", "STALE_RESULTS", "PAIRING_ERRORS",
                "SPACING_ERRORS", "OVERRUNS", "RETRAINS", "FRAME_ERRORS", "CLOCK_LOSSES", "STALLS",
                "PATTERN_CHECK_FAILURES", "TRACES_WITHOUT_SLOT"),
    "ETHERNET_COUNTER": ("FRAMES_RECEIVED", "FCS_ERRORS", "RUNTS", "OVERSIZE_FRAMES", "RECEIVE_OVERFLOWS",
                         "IP_CHECKSUM_ERRORS", "FRAMES_SENT", "FEATURE_PACKETS_SENT", "FEATURE_RECORDS_LOST"),
}
COUNTERS = {}
if SOURCE == "qrdhost.registers":
    for counter, names in COUNTER_NAMES.items():
        if REGISTER_MAP.get(counter).count != len(names):
            raise ImportError(f"{counter} has {REGISTER_MAP.get(counter).count} entries, the package names "
                              f"{len(names)}")
        COUNTERS.update((name, (counter, index)) for index, name in enumerate(names))


def address(name, bank=None, index=None):
    if name in COUNTERS and index is None:
        counter, index = COUNTERS[name]
        return REGISTER_MAP.address(counter, bank=bank, index=index)
    return REGISTER_MAP.address(name, bank=bank, index=index)


def field(value, name, field_name):
    msb, lsb = REGISTER_MAP.get(name).fields[field_name]
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)
