"""Confidence margin: candidates, coarse margin, levels, threshold registers and training."""
import numpy as np
import pytest

from model import fixedpoint as fp
from model import floatpipe, train
from model.bank import Bank, RegisterBanks, bank_address, no_thresholds


def plain_state(score1, score2):
    return 2 if score2 >= 0 and score1 + score2 >= 0 else (1 if score1 >= 0 else 0)


def plain_margin(score1, score2):
    """Winning score minus the best other one, one less against a higher state (a negated score)."""
    scores = [0, score1, score1 + score2]
    state = plain_state(score1, score2)
    return min(scores[state] - scores[other] - (1 if other > state else 0) for other in range(3) if other != state)


def random_scores(rng, count, limit):
    return [(int(a), int(b)) for a, b in rng.integers(-limit, limit, (count, 2))]


def test_margin_is_the_winning_score_minus_the_best_other():
    rng = np.random.default_rng(11)
    pairs = random_scores(rng, 3000, 1 << 34) + random_scores(rng, 3000, 40)
    pairs += [(0, 0), (0, -1), (-1, 0), (-1, 1), (5, -5), (-5, 5), (5, -6)]
    for score1, score2 in pairs:
        state = plain_state(score1, score2)
        value = fp.margin(state, score1, score2)
        assert value >= 0
        assert value == plain_margin(score1, score2), (score1, score2)
    assert fp.margin(3, 100, 100) == -1


def test_margin_candidates_by_state():
    # state 0: ~g1 and ~s, state 1: g1 and ~g2, state 2: g2 and s
    assert fp.margin(0, -10, -3) == min(9, 12)
    assert fp.margin(0, -10, 7) == min(9, 2)
    assert fp.margin(1, 10, -3) == min(10, 2)
    assert fp.margin(1, 2, -30) == min(2, 29)
    assert fp.margin(2, -4, 10) == min(10, 6)
    assert fp.margin(2, 4, 10) == 10
    # ties go to the higher state and give m = 0
    assert fp.margin(1, 0, -1) == 0 and fp.margin(2, 0, 0) == 0 and fp.margin(2, -1, 1) == 0


def test_coarse_margin_units_and_saturation():
    for threshold in (1, 17, 128, 254, 255):
        assert fp.coarse_margin(threshold << 20) == threshold
        assert fp.coarse_margin((threshold << 20) - 1) == threshold - 1
    assert fp.coarse_margin(0) == 0
    assert fp.coarse_margin((1 << 28) - 1) == 255
    assert fp.coarse_margin(1 << 28) == 255
    assert fp.coarse_margin(1 << 34) == 255
    assert fp.coarse_margin(-1) == -1


def test_level_rules():
    state, score1, score2 = 2, 1 << 29, 60 << 20        # u = 60
    assert fp.margin_level(state, score1, score2, [10, 20, 30]) == 3
    assert fp.margin_level(state, score1, score2, [60, 61, 255]) == 1
    assert fp.margin_level(state, score1, score2, [0, 0, 0]) == 0
    assert fp.margin_level(state, score1, score2, [0, 50, 0]) == 1
    # out of order, counted one by one: the specification's example
    assert fp.margin_level(2, 1 << 29, 20 << 20, [40, 10, 0]) == 1
    assert fp.margin_level(state, score1, score2, [70, 50, 10]) == 2
    # saturated feature and invalid state
    assert fp.margin_level(state, score1, score2, [10, 20, 30], 1) == 0
    assert fp.margin_level(3, score1, score2, [10, 20, 30]) == 0
    # a tie has m = 0, below every threshold that can be written
    assert fp.margin_level(2, 0, 0, [1, 1, 1]) == 0


def test_level_arrays_match_scalars():
    rng = np.random.default_rng(12)
    score1 = rng.integers(-(1 << 30), 1 << 30, 2000)
    score2 = rng.integers(-(1 << 30), 1 << 30, 2000)
    state = np.where((score2 >= 0) & (score1 + score2 >= 0), 2, np.where(score1 >= 0, 1, 0))
    state[::17] = 3
    sat = rng.integers(0, 2, 2000) * (rng.integers(0, 8, 2000) == 0)
    thresholds = [100, 0, 40]
    levels = fp.margin_level(state, score1, score2, thresholds, sat)
    for index in range(2000):
        assert levels[index] == fp.margin_level(int(state[index]), int(score1[index]), int(score2[index]),
                                                thresholds, int(sat[index]))
    assert set(levels) == {0, 1, 2}


def test_level_word_and_frame_fields():
    levels = [3, 0, 1, 2, 2, 1, 0, 3]
    assert fp.level_word(levels) == 0b11_00_01_10_10_01_00_11
    lanes = fp.link_frame_lanes(6, [0, 1, 2, 0, 1, 1, 0, 2], 0, levels)
    for pair in range(4):
        low, high = 2 * pair, 2 * pair + 1
        assert lanes[1 + pair][4:] == [levels[low] >> 1, levels[low] & 1, levels[high] >> 1, levels[high] & 1]
    assert sum(sum(lane) for lane in lanes) % 2 == 0
    # the parity bit is that of the early bits and that of the levels together
    early = sum(sum(lane[:4]) for lane in lanes) + sum(lanes[0][4:7])
    late = sum(sum(lane[4:]) for lane in lanes[1:])
    assert lanes[0][7] == (early + late) % 2


def test_threshold_registers():
    registers = RegisterBanks()
    assert registers.active == 0
    # bank 0 is in use after reset, so its thresholds are refused
    assert not registers.write(bank_address(0, 0x80), 5)
    assert registers.write(bank_address(1, 0x80 + 4 * 7 + 2), 0x1FF)
    assert registers.read(bank_address(1, 0x80 + 4 * 7 + 2)) == (True, 0xFF)
    assert registers.write(bank_address(1, 0x80 + 4 * 2 + 0), 40)
    assert not registers.write(bank_address(1, 0x80 + 4 * 2 + 3), 1)
    assert registers.read(bank_address(1, 0x80 + 4 * 2 + 3)) == (False, 0)
    assert not registers.write(bank_address(1, 0x80 + 4 * 8), 1)
    expected = no_thresholds()
    expected[7][2] = 0xFF
    expected[2][0] = 40
    assert registers.thresholds(1) == expected
    registers.swap()
    assert not registers.write(bank_address(1, 0x81), 3)
    assert registers.write(bank_address(0, 0x81), 3)
    assert registers.thresholds(1) == expected and registers.thresholds(0)[0] == [0, 3, 0]
    # the coefficients next to them keep their own decode
    assert registers.write(bank_address(0, 0x20 + 8 * 7 + 5), 0x12345678)
    assert not registers.write(bank_address(0, 0x20 + 8 * 7 + 6), 1)


def test_bank_threshold_writes():
    rng = np.random.default_rng(13)
    thresholds = [[int(v) for v in rng.integers(0, 256, 3)] for _ in range(8)]
    thresholds[4] = [0, 0, 9]
    bank = Bank(ftw=[0] * 8, poff=[0] * 8, window_delay=0, window_length=1, answer_latency=40,
                feature_shift=[0] * 8, a1=[0] * 8, b1=[0] * 8, c1=[0] * 8, a2=[0] * 8, b2=[0] * 8, c2=[0] * 8,
                weight_re=np.zeros((8, 1, 8), dtype=np.int64), weight_im=np.zeros((8, 1, 8), dtype=np.int64),
                thresholds=thresholds)
    assert not any(address & 0xFFFF >= 0x80 and address & 0xFFFF < 0x1000 for address, _ in bank.writes(1))
    writes = dict(bank.writes(1, thresholds=True))
    for qubit in range(8):
        for k in range(3):
            address = 0x110080 + 4 * qubit + k
            if thresholds[qubit][k]:
                assert writes[address] == thresholds[qubit][k]
            else:
                assert address not in writes
    registers = RegisterBanks()
    for address, data in bank.writes(1, thresholds=True):
        assert registers.write(address, data)
    assert registers.thresholds(1) == thresholds


def test_training_thresholds_are_percentiles_of_misassigned_shots():
    coarse = np.arange(1, 201)
    wrong = np.arange(1, 201) <= 100
    assert train.margin_thresholds(coarse, wrong) == [50, 75, 90]
    assert train.margin_thresholds(np.array([0, 0, 0, 400]), np.ones(4, dtype=bool)) == [1, 1, 255]
    assert train.margin_thresholds(np.array([5, 6]), np.zeros(2, dtype=bool)) == [1, 1, 1]
    assert train.margin_thresholds(np.array([7, 3, 9, 1]), np.ones(4, dtype=bool)) == [3, 7, 9]


def test_float_levels_follow_the_same_rule():
    rng = np.random.default_rng(14)
    score1 = rng.normal(0, 2.0 ** 27, (4000, 8))
    score2 = rng.normal(0, 2.0 ** 27, (4000, 8))
    state = np.where((score2 >= 0) & (score1 + score2 >= 0), 2, np.where(score1 >= 0, 1, 0))
    margins = floatpipe.margin(state, score1, score2)
    assert (margins >= 0).all()
    thresholds = [[20, 60, 120]] * 8
    levels = floatpipe.levels(state, margins, np.zeros_like(state, dtype=bool), thresholds)
    fixed = fp.margin_level(state, np.floor(score1).astype(np.int64), np.floor(score2).astype(np.int64),
                            thresholds[0])
    assert np.mean(levels != fixed) < 0.001
    assert set(np.unique(levels)) == {0, 1, 2, 3}
    sat = np.zeros_like(state, dtype=bool)
    sat[:, 3] = True
    assert not floatpipe.levels(state, margins, sat, thresholds)[:, 3].any()


@pytest.mark.parametrize("value, saturates", [(32767.49, False), (32767.5, True), (-32768.5, False),
                                              (-32768.51, True)])
def test_float_saturation_edge(value, saturates):
    assert bool(floatpipe.saturated(np.array([complex(value, 0), complex(0, value)]))[0]) == saturates
    assert bool(floatpipe.saturated(np.array([complex(0, value)]))[0]) == saturates
