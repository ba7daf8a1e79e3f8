"""Top-level cases of the Ethernet front end and the feature stream.

They are written beside the other cases by `make cases` and use the same files. The Ethernet events
in ops.txt are run by the testbench's host model (sim/tb/tb_top_ethernet.svh):

  EV eth_arp -               ARP request for the board's address, the reply is checked
  EV eth_echo <bytes>        ICMP echo request, a reply is expected up to 1,472 bytes of data
  EV eth_fault <kind>        register request in a frame that must be dropped (bad_fcs, runt,
                             oversize, bad_ip_checksum, udp_length: a UDP length beyond the IPv4
                             payload that claims one operation more than the datagram holds)
  EV eth_short_preamble -    register request after a preamble of two bytes, answered as usual
  EV eth_preamble_error <address>:<data>
                             register write whose third preamble byte has RX_ER, which must be
                             dropped without a response
  EV eth_replay -            SWAP request sent three times with one number
  EV eth_late_duplicate -    request n, request n+1, then n again, which gets status 3
  EV eth_flood <kind>        echo (1,472-byte echo requests back to back) or registers (128-read
                             requests one after the other) until eth_flood_stop
  EV eth_ppm <ppm>           PHY clock offset, at sample 0 it holds from the start
  EV reset rx|tx             RESET_CONTROL bit 4 or 5, with an access in the first cycle after it
"""
import argparse
import os

from model.cases import (FIRST_TRIGGER, ID_ADDRESS, ID_MASK, ID_VALUE, RESET_ISSUE, RESET_PULSE, SHOT_PERIOD,
                         SWAP_ADDRESS, SWAP_DELAY, TRACE_FIRST_ADDRESS, Case, bank_settings, periodic)

GENERATOR = "model/eth_cases.py"

# Host front end counters (interface specification, host front end registers)
FRAMES_RECEIVED = 0x000047
FCS_ERRORS = 0x000048
RUNTS = 0x000049
OVERSIZE = 0x00004A
RECEIVE_OVERFLOWS = 0x00004B
IP_CHECKSUM_ERRORS = 0x00004C
FEATURE_RECORDS_LOST = 0x00004F
UNMAPPED = 0x000070

EVENT_SPACING = 6000          # 24 us between host events, more than any of them takes
# The replay test reads SWAP and then sends the SWAP request, two round trips over Ethernet, so its
# write reaches shot control about 1,000 samples after the event (measured). Twice that is allowed.
REPLAY_SWAP_LATE = 2000


def case_arp_icmp():
    case = Case("eth_arp_icmp", "ARP and ICMP echo answered during shots, an oversize echo dropped and counted", 200)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 16)
    start = FIRST_TRIGGER + 200
    for index, (name, argument) in enumerate([("eth_arp", "-"), ("eth_echo", 56), ("eth_echo", 1472),
                                              ("eth_echo", 1473)]):
        case.event(start + index * EVENT_SPACING // 2, name, argument)
    after = start + 3 * EVENT_SPACING
    case.read(after, OVERSIZE, 1)
    case.read(after, FEATURE_RECORDS_LOST, 0)
    case.notes.append("1,473 bytes of echo data make a frame of 1,519 bytes, one above the limit")
    return case


def case_frame_faults():
    case = Case("eth_frame_faults", "bad FCS, runt, oversize and bad IPv4 header checksum dropped and counted, "
                "a datagram shorter than its UDP length dropped, a short preamble taken, a write to an "
                "unmapped address refused", 201)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 20)
    start = FIRST_TRIGGER + 200
    faults = ["bad_fcs", "runt", "oversize", "bad_ip_checksum", "udp_length"]
    for index, fault in enumerate(faults):
        case.event(start + index * EVENT_SPACING, "eth_fault", fault)
    case.event(start + len(faults) * EVENT_SPACING, "eth_short_preamble", "-")
    after = start + (len(faults) + 1) * EVENT_SPACING
    for address in (FCS_ERRORS, RUNTS, OVERSIZE, IP_CHECKSUM_ERRORS):
        case.read(after, address, 1)
    case.read(after, RECEIVE_OVERFLOWS, 0)
    # no slave owns it, so the bus fabric itself answers with the error
    case.reg_write(after, UNMAPPED, 0, expect_error=True)
    return case


def case_stream_flood():
    case = Case("eth_stream_flood", "shots every 2.5 us with the transmit side saturated by echo replies and then "
                "by register responses; every feature record arrives", 202)
    case.setup(bank_settings(1))
    shots = periodic(case, FIRST_TRIGGER, 120)
    case.event(FIRST_TRIGGER - 100, "eth_flood", "echo")
    case.event(shots[59], "eth_flood_stop", "-")
    case.event(shots[60], "eth_flood", "registers")
    case.event(shots[-1], "eth_flood_stop", "-")
    case.read(shots[-1] + 2 * SHOT_PERIOD, FEATURE_RECORDS_LOST, 0)
    case.notes.append("the histogram and snapshot slaves are not built, so the load is echo replies and "
                      "128-read register responses")
    return case


def case_replay():
    case = Case("eth_replay_cache", "a repeated SWAP request gets the kept response and swaps once, and a late "
                "duplicate gets status 3 and changes nothing, and a repeated RESET_CONTROL ctl request resets once "
                "(replay-cache counterexamples of the swap model)", 203)
    settings = bank_settings(8, own_tone=True)
    case.setup(settings)
    samples = periodic(case, FIRST_TRIGGER, 2)
    ready = case.load(samples[-1] + 1500, 0, settings)
    swap = ready + 200
    case.event(swap, "eth_replay", "-")
    case.swaps.append((swap, 0, swap + REPLAY_SWAP_LATE))
    periodic(case, swap + 2 * SWAP_DELAY, 12)
    case.event(swap + 2 * SWAP_DELAY + 5 * SHOT_PERIOD, "eth_late_duplicate", "-")
    # the RESET_CONTROL ctl request loses its response with the reset, and its repeat gets the kept one
    case.reset(swap + 2 * SWAP_DELAY + 9 * SHOT_PERIOD, "ctl")
    case.read(swap + 2 * SWAP_DELAY + 14 * SHOT_PERIOD, SWAP_ADDRESS, 0x00000200, 0x0000FF07)
    case.notes.append("both banks hold the same settings, so the exact trigger at which the swap applies does "
                      "not change any state, and the bank flag of the records in between is free")
    return case


def case_reset(domain):
    case = Case(f"eth_reset_{domain}", f"{domain} reset alone in traffic, an access in the first cycle after it", 204)
    settings = bank_settings(8, own_tone=True)
    case.setup(settings)
    samples = periodic(case, FIRST_TRIGGER, 6)
    reset = samples[-1] + SHOT_PERIOD // 2
    case.reset(reset, domain)
    periodic(case, samples[-1] + SHOT_PERIOD, 14)
    after = reset + RESET_ISSUE + RESET_PULSE + 2000
    case.read(after, ID_ADDRESS, ID_VALUE, ID_MASK)
    if domain == "rx":
        case.read(after, FCS_ERRORS, 0)
    case.read(after + 4000, FEATURE_RECORDS_LOST, 0)
    case.notes.append("shots keep coming through the reset; the records of shots answered during a transmit "
                      "reset may be lost and the packet sequence restarts at 0")
    return case


def case_ppm(ppm):
    sign = "plus" if ppm > 0 else "minus"
    case = Case(f"eth_ppm_{sign}{abs(ppm)}", f"host PHY clock {ppm:+d} ppm from sys_clk, register access and "
                "feature stream during shots every 2.5 us", 205 + (ppm > 0))
    settings = bank_settings(8, own_tone=True)
    case.event(0, "eth_ppm", ppm)
    case.setup(settings)
    samples = periodic(case, FIRST_TRIGGER, 40)
    for index in range(8):
        case.read(samples[4 * index + 2], ID_ADDRESS, ID_VALUE, ID_MASK)
    case.event(samples[20], "eth_echo", 1472)
    return case


def case_preamble_error():
    value = 0x1234
    case = Case("eth_preamble_error", "a TRACE_FIRST write whose third preamble byte arrives with RX_ER is dropped "
                "unanswered and counted as an FCS error, and the same write in a clean frame is taken", 207)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 12)
    start = FIRST_TRIGGER + 200
    case.read(start - 100, TRACE_FIRST_ADDRESS, 0)
    case.read(start - 100, FCS_ERRORS, 0)
    case.event(start, "eth_preamble_error", f"{TRACE_FIRST_ADDRESS:06x}:{value:08x}")
    # The first request after it reuses its number, which a board that executed it answers from
    # the kept response, so TRACE_FIRST is read in the request after that.
    after = start + EVENT_SPACING
    case.read(after, FCS_ERRORS, 1)
    case.read(after + 400, TRACE_FIRST_ADDRESS, 0)
    case.reg_write(after + 800, TRACE_FIRST_ADDRESS, value)
    case.read(after + 1200, TRACE_FIRST_ADDRESS, value)
    case.read(after + 1200, FCS_ERRORS, 1)
    case.notes.append("TRACE_FIRST acts only with TRACE_START, so the write changes no shot")
    return case


SHORT_CASES = [case_arp_icmp, case_frame_faults, case_stream_flood, case_replay,
               lambda: case_reset("rx"), lambda: case_reset("tx"), lambda: case_ppm(100), lambda: case_ppm(-100),
               case_preamble_error]


def main():
    parser = argparse.ArgumentParser(description="write the Ethernet top-level cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    for maker in SHORT_CASES:
        case = maker()
        if wanted and case.name not in wanted:
            continue
        case.build()
        case.save(os.path.join(args.out, case.name))
        for name in ("ops.txt", "expect.txt", "case.txt"):
            path = os.path.join(args.out, case.name, name)
            text = open(path).read().replace("model/cases.py", GENERATOR)
            open(path, "w").write(text)
        adc = os.path.join(args.out, case.name, "adc.hex")
        text = open(adc).read().replace("model/cases.py", GENERATOR, 1)
        open(adc, "w").write(text)
        print(f"{case.name}: {len(case.shots)} shots, {case.total} samples, "
              f"classes {''.join(shot.cls for shot in case.shots)}")


if __name__ == "__main__":
    main()
