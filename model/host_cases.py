"""Top-level cases of PHY management, the JTAG maintenance master and the register limits.

They are written beside the other cases by `make cases` and use the same files. Besides W, WE and R,
ops.txt may hold JW, JWE and JR, the same accesses through the JTAG port's ER1 instruction, and these
events, run by the testbench (sim/tb/tb_top_host.svh):

  EV phy_wait_reset <cycles>     waits for phy_resetn to rise, which must be <cycles> ctl_clk cycles
                                 after the PLL lock or the last accepted PHY_CONTROL[31] write
  EV mdio_wait -                 polls PHY_CONTROL until bit 30 (transaction running) is clear
  EV phy_interrupt <hex>         the PHY model sets these interrupt status bits (register 19)
  EV phy_register <reg>:<hex>    the PHY model's register must hold this value
  EV jtag_beside_ethernet <n>    n Ethernet reads in one request with JTAG accesses beside them
  EV jtag_tie_ethernet <n>       Ethernet requests of n reads with a JTAG access beside each read of ID, at
                                 each of 12 offsets, until a JTAG request and an Ethernet access come in
                                 the same cycle
  EV jtag_reset_ctl -            JTAG write of RESET_CONTROL[2], done before the reset, then reads
  EV jtag_reset_in_request -     JTAG write of RESET_CONTROL[2] among the 16 writes of one Ethernet
                                 request, which is then repeated and gets its kept response
  EV jtag_cut_by_reset -         a JTAG read that the fabric takes while an Ethernet RESET_CONTROL[2]
                                 write runs, so that rst_ctl cuts it
  EV jtag_update_in_reset -      a JTAG read updated while rst_ctl is asserted runs after it
  EV jtag_resend_in_outage -     after EV relock: a JTAG read sent, and sent again without done, while
                                 ctl_clk is stopped runs once when it is back

Ops at sample 0 run in order before the stream starts, so a case can wait for the PHY's power-up
reset there without a long ADC stream.
"""
import argparse
import os

from model.cases import (FIRST_TRIGGER, ID_ADDRESS, ID_VALUE, PATTERN_INTERVAL_ADDRESS, PATTERN_INTERVAL_RESET,
                         SHOT_PERIOD, TRACE_READ_POINTER_ADDRESS, TRACE_STRIDE_ADDRESS, Case, bank_settings, periodic)

GENERATOR = "model/host_cases.py"

PHY_CONTROL = 0x000043
PHY_ADDRESS = 1                 # the board's PHY, as the testbench's PHY model answers
PHY_RESET_CYCLES = 500000       # 10 ms of ctl_clk, the image's count
# The short cases' testbench is built with this count (sim/run_tests.py), so that phy_management does
# not simulate 10 ms twice; the image's count runs in long_phy_management (make sim-long).
SHORT_PHY_RESET_CYCLES = 20000
PHY_RESET_BIT = 1 << 31
MDIO_START = 1 << 30
MDIO_READ = 1 << 26
INTERRUPT_LOW = 1 << 29
FIELDS = 0x07FFFFFF             # read flag, addresses and data of the last transaction
PHY_ID_REGISTER = 2
PHY_ID_HIGH = 0x0051            # the PHY model's identifier
ADVERTISEMENT = 4
ADVERTISEMENT_RESET = 0x01E1
INTERRUPT_ENABLE = 18
INTERRUPT_STATUS = 19

SNAPSHOT_PRETRIGGER = 0x000034
SNAPSHOT_PRETRIGGER_MAX = 10239
SNAPSHOT_PRETRIGGER_RESET = 1024
FLASH_COUNT = 0x000052
FLASH_COUNT_MAX = 256
PATTERN_INTERVAL_MAX = 498000
TRACE_STRIDE_MIN = 8
UNMAPPED = 0x000070
IP_ADDRESS = 0x000042
WINDOW_LENGTH_BANK1 = 0x110011
WINDOW_LENGTH_MAX = 64
OUTAGE_NS = 20000               # oscillator stop, longer than a JTAG request and three polls


class HostCase(Case):
    """A case with rows of its own in case.txt."""

    def __init__(self, name, description, seed, rows=()):
        super().__init__(name, description, seed)
        self.rows = list(rows)

    def jtag(self, sample, kind, address, data, mask=None):
        text = f"{kind} {address:06x} {data:08x}" + ("" if mask is None else f" {mask:08x}")
        self.ops.append((sample, text))

    def summary(self):
        return super().summary() + self.rows


def mdio(read, register, data=0, phy=PHY_ADDRESS):
    return MDIO_START | (MDIO_READ if read else 0) | (phy << 21) | (register << 16) | data


def fields(read, register, data, phy=PHY_ADDRESS):
    return (MDIO_READ if read else 0) | (phy << 21) | (register << 16) | data


def mdio_read(case, sample, register, value, phy=PHY_ADDRESS, extra=0, mask=0xE7FFFFFF):
    """Starts a read, waits for it and checks PHY_CONTROL; bits 31 and 29 are expected as `extra`."""
    case.reg_write(sample, PHY_CONTROL, mdio(True, register, phy=phy))
    case.event(sample, "mdio_wait", "-")
    case.read(sample, PHY_CONTROL, extra | fields(True, register, value, phy), mask)


def mdio_write(case, sample, register, value):
    case.reg_write(sample, PHY_CONTROL, mdio(False, register, value))
    case.event(sample, "mdio_wait", "-")


def case_phy_management(reset_cycles=SHORT_PHY_RESET_CYCLES):
    full = reset_cycles == PHY_RESET_CYCLES
    length = "10 ms" if full else f"{reset_cycles} ctl_clk cycles in the short cases' build"
    rows = [("phy_reset_falls", 1)] + ([("timeout_ns", 12_000_000)] if full else [])
    case = HostCase(f"{'long_' if full else ''}phy_management",
                    f"PHY reset after the PLL lock and after a PHY_CONTROL[31] write ({length}), "
                    "MDIO reads and writes, a refused write during a transaction that must not pulse the PHY "
                    "reset, the interrupt bit, and an MDIO read during the PHY reset", 300, rows=rows)
    # before the stream: the power-up reset, a read that the PHY ignores, and a pulse that restarts it
    case.read(0, PHY_CONTROL, PHY_RESET_BIT, 0xC0000000)
    mdio_read(case, 0, PHY_ID_REGISTER, 0xFFFF, extra=PHY_RESET_BIT)
    case.reg_write(0, PHY_CONTROL, PHY_RESET_BIT)
    case.event(0, "phy_wait_reset", reset_cycles)
    case.read(0, PHY_CONTROL, 0, 0xC0000000)
    case.setup(bank_settings(8, own_tone=True))
    shots = periodic(case, FIRST_TRIGGER, 8)

    # a write, then refused starts while it runs; bit 31 stays 0, so the PHY reset did not pulse
    start = shots[1]
    case.reg_write(start, PHY_CONTROL, mdio(False, ADVERTISEMENT, 0x0DE1))
    case.reg_write(start + 1, PHY_CONTROL, PHY_RESET_BIT | mdio(True, 1), expect_error=True)
    case.reg_write(start + 2, PHY_CONTROL, mdio(True, 1), expect_error=True)
    case.read(start + 3, PHY_CONTROL, MDIO_START | fields(False, ADVERTISEMENT, 0x0DE1), 0xC7FFFFFF)
    case.event(start + 4, "mdio_wait", "-")
    case.event(start + 4, "phy_register", f"{ADVERTISEMENT}:0de1")

    # reads: the register just written, the identifier, and an address no PHY answers
    after = shots[3]
    mdio_read(case, after, ADVERTISEMENT, 0x0DE1)
    mdio_read(case, after + 1, PHY_ID_REGISTER, PHY_ID_HIGH)
    mdio_read(case, after + 2, PHY_ID_REGISTER, 0xFFFF, phy=5)

    # interrupt: enabled in the PHY, raised, seen in bit 29, cleared by reading the status
    interrupt = shots[5]
    mdio_write(case, interrupt, INTERRUPT_ENABLE, 0x0001)
    case.read(interrupt + 1, PHY_CONTROL, 0, INTERRUPT_LOW)
    case.event(interrupt + 2, "phy_interrupt", "1")
    case.read(interrupt + 3, PHY_CONTROL, INTERRUPT_LOW, INTERRUPT_LOW)
    mdio_read(case, interrupt + 4, INTERRUPT_STATUS, 0x0001)

    # the PHY reset pulse: bit 31 reads 1 and the PHY ignores a read
    pulse = shots[7]
    case.reg_write(pulse, PHY_CONTROL, PHY_RESET_BIT)
    case.read(pulse + 1, PHY_CONTROL, PHY_RESET_BIT, PHY_RESET_BIT)
    mdio_read(case, pulse + 2, ADVERTISEMENT, 0xFFFF, extra=PHY_RESET_BIT)
    case.notes.append("ops after a transaction start wait for it in mdio_wait, so they run later than their "
                      "samples")
    return case


def case_register_limits():
    case = HostCase("register_limits", "every register with a stated range takes its limits and refuses the "
                    "value one beyond each, leaving the register as it was", 301)
    limits = [
        (PATTERN_INTERVAL_ADDRESS, [PATTERN_INTERVAL_MAX], [PATTERN_INTERVAL_MAX + 1, 0xFFFFFFFF],
         PATTERN_INTERVAL_RESET),
        (TRACE_STRIDE_ADDRESS, [TRACE_STRIDE_MIN], [TRACE_STRIDE_MIN - 1], None),
        # read and done pointers are both 0 before any trace, so 0 is the whole range
        (TRACE_READ_POINTER_ADDRESS, [0], [1, 0xFFFF], None),
        (SNAPSHOT_PRETRIGGER, [SNAPSHOT_PRETRIGGER_MAX], [SNAPSHOT_PRETRIGGER_MAX + 1], SNAPSHOT_PRETRIGGER_RESET),
        (FLASH_COUNT, [1, FLASH_COUNT_MAX], [0, FLASH_COUNT_MAX + 1], FLASH_COUNT_MAX),
        (WINDOW_LENGTH_BANK1, [1, WINDOW_LENGTH_MAX], [0, WINDOW_LENGTH_MAX + 1], None),
    ]
    for address, good, bad, restore in limits:
        for value in good:
            case.reg_write(0, address, value)
            case.read(0, address, value)
            for refused in bad:
                case.reg_write(0, address, refused, expect_error=True)
                case.read(0, address, value)
        if restore is not None:
            case.reg_write(0, address, restore)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 4)
    case.notes.append("bank 1 is the shadow bank until the set-up swaps to it, and the set-up writes its "
                      "WINDOW_LENGTH afterwards")
    return case


def case_jtag_access():
    case = HostCase("jtag_access", "reads and writes through the JTAG port, bus errors, JTAG accesses beside "
                    "an Ethernet request of 128 reads (at most one Ethernet access ahead of each), a JTAG "
                    "RESET_CONTROL ctl write, one among the writes of an Ethernet request, whose repeat gets "
                    "the kept response, and JTAG requests that come in the cycle of an Ethernet access, which "
                    "goes first", 302)
    case.jtag(0, "JR", ID_ADDRESS, ID_VALUE, 0xFFFFFFFF)
    case.jtag(0, "JW", PATTERN_INTERVAL_ADDRESS, 250000)
    case.read(0, PATTERN_INTERVAL_ADDRESS, 250000)
    case.jtag(0, "JR", PATTERN_INTERVAL_ADDRESS, 250000, 0xFFFFFFFF)
    case.jtag(0, "JWE", PATTERN_INTERVAL_ADDRESS, PATTERN_INTERVAL_MAX + 1)
    case.jtag(0, "JWE", ID_ADDRESS, 0)
    case.jtag(0, "JWE", UNMAPPED, 0)
    case.jtag(0, "JR", PATTERN_INTERVAL_ADDRESS, 250000, 0xFFFFFFFF)
    case.jtag(0, "JW", PATTERN_INTERVAL_ADDRESS, PATTERN_INTERVAL_RESET)
    case.setup(bank_settings(8, own_tone=True))
    shots = periodic(case, FIRST_TRIGGER, 12)
    case.event(shots[1], "jtag_beside_ethernet", 128)
    case.jtag(shots[6], "JR", IP_ADDRESS, 0xC0A80164, 0xFFFFFFFF)
    case.event(shots[8], "jtag_reset_ctl", "-")
    case.event(shots[10], "jtag_reset_in_request", "-")
    case.event(shots[11], "jtag_tie_ethernet", 128)
    return case


def case_jtag_ctl_reset():
    case = HostCase("jtag_ctl_reset", "a JTAG read cut by rst_ctl shows done with an error and completes when "
                    "sent again, a JTAG request updated during rst_ctl runs after it, and a JTAG read sent twice "
                    "while the oscillator is stopped runs once when it is back", 303)
    case.setup(bank_settings(8, own_tone=True))
    shots = periodic(case, FIRST_TRIGGER, 10)
    case.event(shots[1], "jtag_cut_by_reset", "-")
    case.event(shots[5], "jtag_update_in_reset", "-")
    case.read(shots[8], ID_ADDRESS, ID_VALUE)
    stop = shots[-1] + 2 * SHOT_PERIOD
    case.jtag(stop - SHOT_PERIOD, "JR", ID_ADDRESS, ID_VALUE, 0xFFFFFFFF)
    settled = case.relock(stop, OUTAGE_NS)
    case.event(stop, "jtag_resend_in_outage", "-")
    periodic(case, settled, 4)
    case.notes.append("the JTAG read before the outage leaves ID as the last response, which a stale done "
                      "would show instead of IP_ADDRESS")
    return case


CASES = [case_phy_management, case_register_limits, case_jtag_access, case_jtag_ctl_reset]


def case_long_phy_management():
    return case_phy_management(PHY_RESET_CYCLES)


def main():
    parser = argparse.ArgumentParser(description="write the PHY management, JTAG and register limit cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    for maker in CASES:
        case = maker()
        if wanted and case.name not in wanted:
            continue
        case.build()
        case.save(os.path.join(args.out, case.name))
        for name in ("adc.hex", "ops.txt", "expect.txt", "case.txt", "records.txt"):
            path = os.path.join(args.out, case.name, name)
            text = open(path).read().replace("model/cases.py", GENERATOR)
            open(path, "w").write(text)
        print(f"{case.name}: {len(case.shots)} shots, {case.total} samples, "
              f"classes {''.join(shot.cls for shot in case.shots)}")


if __name__ == "__main__":
    main()
