"""The register map in use: the project's own map, or the stand-in until it is installed."""
try:
    from qrdhost.registers import REGISTER_MAP
    SOURCE = "qrdhost.registers"
except ModuleNotFoundError as error:
    if error.name != "qrdhost.registers":
        raise
    from qrdhost.register_stub import REGISTER_MAP
    SOURCE = "qrdhost.register_stub"


def address(name, bank=None, index=None):
    return REGISTER_MAP.address(name, bank=bank, index=index)


def field(value, name, field_name):
    msb, lsb = REGISTER_MAP.get(name).fields[field_name]
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)
