"""Top-level cases of the confidence margin, written beside the other cases by `make cases`."""
import argparse
import os
from dataclasses import dataclass, replace

from model import cases, fixedpoint
from model.bank import COEFFICIENT_NAMES, COEFFICIENT_OFFSET, bank_address, threshold_offset
from model.cases import (EVENT_JITTER, FIRST_TRIGGER, ID_ADDRESS, ID_MASK, ID_VALUE, REQUEST_SPACING, RESET_ISSUE, RESET_PULSE,
                         SHOT_PERIOD, SWAP_DELAY, WRITE_SETTLE, WRITE_SPACING, Ambiguous, Case, bank_settings,
                         periodic)
from model.fixedpoint import DECIMATION, NUM_QUBITS, THRESHOLDS

GENERATOR = "model/margin_cases.py"

# Last window sample to the result bundle leaving the DSP sequencer, in ADC samples (49 with the
# staggered tone pairs, 3 dsp_clk cycles less than before), and the
# level bundle 2 dsp_clk cycles (4 samples) behind it, as the testbench logs them
RESULT_AFTER_WINDOW = 49
LEVELS_AFTER_RESULT = 4
# A reset asserts 24 to 28 samples after its EV in the bus port runs, on the 5-sample ctl_clk grid
# (measured; RESET_ISSUE is the model's bound). 23 puts a dsp reset between the result and the
# levels in those runs. Over Ethernet it asserts a few samples later still.
RESET_ASSERTS = 23
OP_SAMPLES = 40              # the host engine's 160 ns per operation of a request


@dataclass
class ThresholdSet:
    bank: int
    ready: int                # sample from which the bank holds them
    values: object            # 8 rows of T1 T2 T3, or a function of the built case that gives them
    slots: list               # indices of the write ops, filled in once the values are known


class MarginCase(Case):
    """A case whose thresholds are its own: written where the case says, with their levels
    worked out per bank from the writes that have settled by each trigger."""

    def __init__(self, name, description, seed):
        super().__init__(name, description, seed)
        self.margin_thresholds = False
        self.load_thresholds = False
        self.threshold_sets = []
        self.threshold_reads = []   # (op index, bank, qubit, k)
        self.margin_checks = []     # run once the levels are known

    def read_threshold(self, sample, bank, qubit, k):
        """Read of one threshold, whose value is filled in once the thresholds are chosen."""
        self.ops.append((sample, "R 000000 00000000 00000000"))
        self.threshold_reads.append((len(self.ops) - 1, bank, qubit, k))

    def setup_thresholds(self, settings, values, extra=()):
        """Set-up as usual, with the thresholds of bank 1 written ahead of its swap."""
        self.setup(settings, extra)
        swap = self.ops.pop()
        slots = self.placeholders(0, 0)
        self.ops.append(swap)
        self.threshold_sets.append(ThresholdSet(1, 0, values, slots))

    def write_thresholds(self, sample, bank, values, spacing=WRITE_SPACING):
        """Every threshold of a bank during traffic, one write each `spacing` samples; returns the
        sample after they settle."""
        slots = self.placeholders(sample, spacing)
        ready = sample + spacing * len(slots) + WRITE_SETTLE
        self.loads.append((sample, ready, bank))
        self.threshold_sets.append(ThresholdSet(bank, ready, values, slots))
        return ready

    def placeholders(self, sample, spacing):
        slots = []
        for index in range(NUM_QUBITS * THRESHOLDS):
            self.ops.append((sample + index * spacing, "W 000000 00000000"))
            slots.append(len(self.ops) - 1)
        return slots

    def bank_shots(self, bank):
        return [shot for shot in self.shots if shot.result is not None and shot.bank == bank]

    def set_thresholds(self):
        for entry in self.threshold_sets:
            if callable(entry.values):
                entry.values = [list(map(int, row)) for row in entry.values(self)]
            addresses = [bank_address(entry.bank, threshold_offset(qubit, k))
                         for qubit in range(NUM_QUBITS) for k in range(1, THRESHOLDS + 1)]
            for slot, address, value in zip(entry.slots, addresses, (v for row in entry.values for v in row)):
                self.ops[slot] = (self.ops[slot][0], f"W {address:06x} {value:08x}")
        for shot in self.shots:
            if shot.result is None:
                continue
            thresholds = self.thresholds_at(shot.bank, shot.trigger.sample)
            shot.settings = replace(shot.settings, thresholds=thresholds)
            levels = [cases.variant_levels(result, thresholds) for result in shot.variants]
            if any(level != levels[0] for level in levels[1:]):
                raise Ambiguous(f"lane slip changes the levels of shot {shot.number}")
            shot.levels = levels[0]
        for slot, bank, qubit, k in self.threshold_reads:
            sample = self.ops[slot][0]
            address = bank_address(bank, threshold_offset(qubit, k))
            self.ops[slot] = (sample, f"R {address:06x} {self.thresholds_at(bank, sample)[qubit][k - 1]:08x} ffffffff")
        for check in self.margin_checks:
            check(self)

    def thresholds_at(self, bank, sample):
        current = [[0] * THRESHOLDS for _ in range(NUM_QUBITS)]
        for entry in self.threshold_sets:
            if entry.bank == bank and entry.ready <= sample:
                current = entry.values
        return current

    def summary(self):
        rows = super().summary()
        listed = {}
        for entry in self.threshold_sets:
            if listed.setdefault(entry.bank, entry.values) != entry.values:
                raise ValueError(f"{self.name}: bank {entry.bank} gets two threshold sets, case.txt lists one")
        notes = [row for row in rows if row[0] == "note"]
        rows = [row for row in rows if row[0] != "note"]
        rows += [(f"bank{bank}_thresholds", " ".join(str(value) for row in values for value in row))
                 for bank, values in sorted(listed.items()) if any(map(any, values))]
        return rows + notes

    def save(self, directory):
        super().save(directory)
        for name in cases_files():
            path = os.path.join(directory, name)
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("model/cases.py", GENERATOR, 1))


def cases_files():
    return ("adc.hex", "ops.txt", "expect.txt", "case.txt", "records.txt")


# Thresholds

def spread(bank):
    """Thresholds at the quartiles of the bank's own coarse margins, per qubit."""
    def choose(case):
        shots = case.bank_shots(bank)
        return [cases.spread_thresholds(cases.qubit_margins(shots, qubit)) for qubit in range(NUM_QUBITS)]
    return choose


def coarse(shot, qubit):
    score1, score2 = shot.result["scores"][qubit]
    return fixedpoint.coarse_margin(fixedpoint.margin(shot.result["states"][qubit], score1, score2))


def level_word(levels):
    return fixedpoint.level_word(levels)


def valid_shots(case):
    return [shot for shot in case.shots if shot.cls == "V"]


def require(condition, text):
    if not condition:
        raise Ambiguous(text)


def spread_levels(case, shots=None):
    """Valid shots must reach every level, or the case shows little."""
    shots = valid_shots(case) if shots is None else shots
    seen = {level for shot in shots for level in shot.levels}
    require(seen == {0, 1, 2, 3}, f"levels {sorted(seen)} only")


# Cases

def case_release_registers():
    case = MarginCase("margin_release_registers",
                      "a bank loaded only with release 1.0's registers: every threshold is 0, never reached, so every "
                      "level is 0, also where a reached zero threshold would give level 3", 300)
    case.setup(bank_settings(8, own_tone=True))
    periodic(case, FIRST_TRIGGER, 12)

    def check(built):
        shots = valid_shots(built)
        require(len(shots) >= 10, "the case needs valid shots")
        require(all(level == 0 for shot in shots for level in shot.levels), "a level other than 0")
        # with a zero threshold read as reached every valid qubit would be level 3
        require(sum(1 for shot in shots for qubit in range(NUM_QUBITS) if coarse(shot, qubit) >= 0) ==
                NUM_QUBITS * len(shots), "a valid qubit without a margin")
    case.margin_checks.append(check)
    return case


def case_saturated_qubit(qubit=3):
    """One qubit's feature shift lowered, so that its feature saturates on some shots."""
    base = bank_settings(16)
    for lower in (2, 3, 4, 5, 1):
        shift = list(base.feature_shift)
        shift[qubit] = max(shift[qubit] - lower, 0)
        case = MarginCase("margin_saturated_qubit",
                          f"qubit {qubit}'s feature shift lowered by {lower}, so that its feature saturates on some "
                          f"shots: its level is 0 on those, whatever its margin, and the other qubits' levels are "
                          "exact", 301)
        thresholds = lambda built: [[1, 2, 3] if q == qubit else row
                                    for q, row in enumerate(spread(1)(built))]
        case.setup_thresholds(replace(base, feature_shift=shift), thresholds)
        periodic(case, FIRST_TRIGGER, 16)
        try:
            case.build()
        except Ambiguous:
            continue
        shots = valid_shots(case)
        saturated = [shot for shot in shots if shot.result["sats"][qubit]]
        clear = [shot for shot in shots if not shot.result["sats"][qubit]]
        if not saturated or not clear:
            continue
        # the saturated shots would be sent as confident without the rule
        if not all(coarse(shot, qubit) >= 3 for shot in saturated):
            continue
        if any(shot.levels[qubit] for shot in saturated):
            raise Ambiguous("a saturated qubit with a level")
        case.notes.append(f"qubit {qubit} saturates on {len(saturated)} of {len(shots)} valid shots, all of them with "
                          "a coarse margin of 3 or more, so level 3 without the saturation rule")
        return case
    raise Ambiguous("no feature shift gives saturated and clear shots on the qubit")


def case_threshold_swap():
    case = MarginCase("margin_threshold_swap",
                      "both banks hold the same settings but different thresholds, and swaps between shots change "
                      "the levels with the bank", 302)
    settings = bank_settings(8, own_tone=True)
    case.setup_thresholds(settings, spread(1))
    samples = periodic(case, FIRST_TRIGGER, 6)
    ready = case.load(samples[-1] + 400, 0, settings)
    ready = case.write_thresholds(ready, 0, lambda built: [row[1:] + [min(row[2] + 20, 255)] if any(row) else row
                                                           for row in built.thresholds_at(1, 0)])
    case.swap(ready + 100, 0)
    samples = periodic(case, ready + 100 + 2 * SWAP_DELAY, 6)
    case.swap(samples[-1] + 300, 1)
    periodic(case, samples[-1] + 300 + 2 * SWAP_DELAY, 6)

    def check(built):
        first, second = ([shot for shot in valid_shots(built) if shot.bank == bank] for bank in (1, 0))
        require(len(first) >= 10 and len(second) >= 5, "the case needs valid shots on both banks")
        other = built.thresholds_at(0, built.total)
        moved = sum(1 for shot in first if cases.variant_levels(shot.result, other) != shot.levels)
        require(moved >= 3, "the thresholds of bank 0 would change too few levels")
        spread_levels(built, first)
    case.margin_checks.append(check)
    return case


def case_thresholds_out_of_order():
    """T1 above T2, only T3 set and other orders, each qubit its own, with the levels the count gives."""
    case = MarginCase("margin_thresholds_out_of_order",
                      "thresholds out of order (T1 above T2, only T3 set, T3 below T1) count one by one", 303)
    settings = bank_settings(16)
    orders = [(2, 0, None), (None, None, 1), (2, 1, 0), (0, 2, None), (None, 0, None), (1, 2, 0), (2, 2, 0),
              (0, None, 0)]

    def thresholds(built):
        rows = []
        for qubit, order in enumerate(orders):
            values = sorted(coarse(shot, qubit) for shot in built.bank_shots(1) if not shot.result["sats"][qubit])
            marks = [values[len(values) // 4], values[len(values) // 2], values[3 * len(values) // 4]]
            rows.append([0 if pick is None else max(1, marks[pick]) for pick in order])
        return rows
    case.setup_thresholds(settings, thresholds)
    periodic(case, FIRST_TRIGGER, 20)

    def check(built):
        shots = valid_shots(built)
        require(len(shots) >= 16, "the case needs valid shots")
        rows = built.thresholds_at(1, 0)
        require(any(row[0] > row[1] > 0 for row in rows), "no qubit with T1 above T2")
        # a level that a sorted reading (T1 <= T2 <= T3 reached in turn) would not give
        def sorted_level(value, row):
            level = 0
            for threshold in row:
                if not threshold or value < threshold:
                    break
                level += 1
            return level
        differ = sum(1 for shot in shots for qubit in range(NUM_QUBITS)
                     if shot.levels[qubit] != sorted_level(coarse(shot, qubit), rows[qubit])
                     and not shot.result["sats"][qubit])
        require(differ >= 5, f"only {differ} levels differ from a reading in order")
    case.margin_checks.append(check)
    return case


def case_threshold_registers():
    """Every threshold of both banks written and read back with every coefficient, the unmapped
    fourth offset refused, then shots on each bank."""
    case = MarginCase("margin_threshold_registers",
                      "every threshold of both banks written, bits 31:8 dropped, read back with every coefficient, "
                      "offset 0x80 + 4q + 3 refused, thresholds of the bank in use refused, then shots on both banks "
                      "show that no threshold write reached another setting", 304)
    first = bank_settings(8, own_tone=True)
    second = bank_settings(8, delay=40, own_tone=True)
    values = {1: [[(37 * q + 11 * k + 5) % 255 + 1 for k in range(THRESHOLDS)] for q in range(NUM_QUBITS)],
              0: [[(53 * q + 29 * k + 17) % 255 + 1 for k in range(THRESHOLDS)] for q in range(NUM_QUBITS)]}
    case.setup_thresholds(first, values[1])
    samples = periodic(case, FIRST_TRIGGER, 3)

    # bank 0 loaded, its thresholds first written with bits above 7 set
    sample = case.load(samples[-1] + 400, 0, second)
    for qubit in range(NUM_QUBITS):
        for k in range(1, THRESHOLDS + 1):
            case.reg_write(sample, bank_address(0, threshold_offset(qubit, k)),
                           0xA5C38100 | values[0][qubit][k - 1])
            sample += WRITE_SPACING
    sample = read_back(case, sample + WRITE_SETTLE, 0, second, values[0])
    sample = case.write_thresholds(sample, 0, values[0])

    # the bank in use refuses thresholds and keeps its own
    for qubit in range(NUM_QUBITS):
        case.reg_write(sample, bank_address(1, threshold_offset(qubit, 1 + qubit % THRESHOLDS)), 0x55,
                       expect_error=True)
        sample += REQUEST_SPACING
    sample = read_back(case, sample, 1, first, values[1])

    # the fourth offset of every qubit is unmapped in both banks
    for bank in (0, 1):
        for qubit in range(NUM_QUBITS):
            address = bank_address(bank, 0x80 + 4 * qubit + 3)
            case.ops.append((sample, f"RE {address:06x}"))
            case.reg_write(sample + REQUEST_SPACING, address, 0x3C, expect_error=True)
            sample += 2 * REQUEST_SPACING

    case.swap(sample + REQUEST_SPACING, 0)
    samples = periodic(case, sample + REQUEST_SPACING + 2 * SWAP_DELAY, 5)
    case.swap(samples[-1] + 300, 1)
    periodic(case, samples[-1] + 300 + 2 * SWAP_DELAY, 5)

    def check(built):
        for bank, count in ((1, 7), (0, 4)):
            require(sum(1 for shot in valid_shots(built) if shot.bank == bank) >= count,
                    f"the case needs valid shots on bank {bank}")
    case.margin_checks.append(check)
    return case


def read_back(case, sample, bank, settings, thresholds):
    """Every coefficient and threshold of a bank read at one sample, so that they go in one request;
    returns the sample by which the host engine has done them (160 ns each)."""
    for qubit in range(NUM_QUBITS):
        for index, name in enumerate(COEFFICIENT_NAMES):
            bits = 32 if name.startswith("c") else 16
            value = getattr(settings, name)[qubit] & ((1 << bits) - 1)
            case.read(sample, bank_address(bank, COEFFICIENT_OFFSET + 8 * qubit + index), value)
        for k in range(1, THRESHOLDS + 1):
            case.read(sample, bank_address(bank, threshold_offset(qubit, k)), thresholds[qubit][k - 1])
    return sample + OP_SAMPLES * NUM_QUBITS * (len(COEFFICIENT_NAMES) + THRESHOLDS) + REQUEST_SPACING


# Disturbances with levels in flight

def result_sample(settings, trigger):
    """Sample at which the shot's result bundle leaves the DSP sequencer."""
    end = fixedpoint.window_start(trigger, settings.window_delay) + DECIMATION * settings.window_length - 1
    return end + RESULT_AFTER_WINDOW


def case_dropout_levels():
    case = MarginCase("margin_dropout_levels",
                      "ADC clock dropouts of 2 dsp_clk cycles at and around the cycles between a shot's result and "
                      "its levels leaving the DSP side, close to the answer time: each such shot is answered invalid "
                      "with every level 0, or valid with its exact levels", 305)
    settings = bank_settings(16)
    case.setup_thresholds(settings, spread(1))
    offsets = list(range(-8, 8, 2))
    samples = periodic(case, FIRST_TRIGGER, 2 + len(offsets) + 3)
    hit = samples[2:2 + len(offsets)]
    for sample, offset in zip(hit, offsets):
        case.dropout(result_sample(settings, sample) + offset, 16)

    def check(built):
        for sample in hit:
            require(cases.shot_at(built, sample).cls != "V", "a shot with a dropout at its result is not in doubt")
        spread_levels(built)
    case.margin_checks.append(check)
    case.notes.append(f"dropouts start {offsets} samples from the result bundle's sample, taken as the window end "
                      f"plus {RESULT_AFTER_WINDOW}")
    return case


def case_clock_loss_levels():
    case = MarginCase("margin_clock_loss_levels",
                      "the ADC clock stops between a shot's result and its levels leaving the DSP side: that shot "
                      "is answered invalid with every level 0, valid with its exact levels, or valid with every level 0 "
                      "when its levels were lost, and shots after the "
                      "recovery carry their levels", 306)
    settings = bank_settings(16)
    case.setup_thresholds(settings, spread(1))
    samples = periodic(case, FIRST_TRIGGER, 4)
    stop = result_sample(settings, samples[-1]) + LEVELS_AFTER_RESULT // 2
    settled = case.clock_stop(stop, 1000)
    periodic(case, samples[-1] + 4000, 3, period=3000)
    periodic(case, settled + 200, 6)

    def check(built):
        require(cases.shot_at(built, samples[-1]).cls != "V", "the shot at the stop is not in doubt")
        spread_levels(built)
    case.margin_checks.append(check)
    return case


def case_reset_levels(domain):
    """A domain reset at the result of a shot, so that its levels may be in flight."""
    case = MarginCase(f"margin_reset_{domain}",
                      f"reset of {domain} alone at the cycles between a shot's result and its levels, register "
                      "access right after it; levels of answers sent invalid are 0, later shots carry their levels "
                      "and the thresholds survive the reset", 307 + ("dsp", "sys", "ctl").index(domain))
    settings = bank_settings(8, own_tone=True)
    case.setup_thresholds(settings, spread(1))
    samples = periodic(case, FIRST_TRIGGER, 4)
    ready = case.load(samples[-1] + 1500, 0, settings)
    ready = case.write_thresholds(ready, 0, lambda built: built.thresholds_at(1, 0))
    samples = periodic(case, ready, 3)
    target = samples[-1]
    # the reset request is issued so that the reset asserts between the target's result and its
    # levels. A sys reset asserts earlier, because the frame follows the result closely and, by
    # the model's bounds, a shot pending at the reset must surely get no frame.
    reset = result_sample(settings, target) + LEVELS_AFTER_RESULT // 2 - RESET_ASSERTS
    if domain == "sys":
        reset = result_sample(settings, target) + LEVELS_AFTER_RESULT // 2 - RESET_ISSUE - 3 * EVENT_JITTER
    settled = case.reset(reset, domain)
    after = reset + RESET_ISSUE + RESET_PULSE + 20
    case.read(after, ID_ADDRESS, ID_VALUE, ID_MASK)
    case.read_threshold(after + 10, 0, 5, 2)
    case.read_threshold(after + 20, 1, 6, 3)
    if domain == "ctl":
        periodic(case, target + SHOT_PERIOD, 6)
    else:
        periodic(case, reset + RESET_ISSUE + RESET_PULSE + 600, 3)
        periodic(case, settled + 200, 4)

    def check(built):
        later = [shot for shot in valid_shots(built) if shot.trigger.sample > reset + RESET_ISSUE + RESET_PULSE]
        require(later and any(any(shot.levels) for shot in later), "no level after the reset")
    case.margin_checks.append(check)
    case.notes.append("both banks hold the same settings and thresholds, so the bank chosen after the reset does not "
                      "matter")
    return case


SHORT_CASES = [case_release_registers, case_saturated_qubit, case_threshold_swap, case_thresholds_out_of_order,
               case_threshold_registers, case_dropout_levels, case_clock_loss_levels,
               lambda: case_reset_levels("dsp"), lambda: case_reset_levels("sys"), lambda: case_reset_levels("ctl")]


def main():
    parser = argparse.ArgumentParser(description="write the confidence margin's top-level cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()
    wanted = set(args.only.split(",")) if args.only else None
    for maker in SHORT_CASES:
        case = maker()
        if wanted and case.name not in wanted:
            continue
        if not hasattr(case, "shots"):
            case.build()
        case.save(os.path.join(args.out, case.name))
        print(f"{case.name}: {len(case.shots)} shots, {case.total} samples, "
              f"classes {''.join(shot.cls for shot in case.shots)}")


if __name__ == "__main__":
    main()
