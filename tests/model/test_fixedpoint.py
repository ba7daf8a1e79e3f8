"""Bit-exactness of the integer pipeline pieces against plain integer restatements."""
import math

import numpy as np
import pytest

from model import fixedpoint as fp
from model.bank import Bank


def plain_phase_address(n, window_start, ftw, poff):
    return ((poff + (n - window_start) * ftw) % (1 << 32)) >> 22


def plain_mixer(i, q, c, s):
    return (i * c + q * s + 2048) >> 12, (q * c - i * s + 2048) >> 12


def plain_decimated(mixed, window_start, m):
    """mixed: dict sample -> value; the specification's direct sum."""
    end = window_start + 8 * m + 7
    total = sum(int(fp.CIC_TAPS[k]) * mixed[end - k] for k in range(22))
    return max(-32768, min(32767, (total + 512) >> 10))


def test_nco_table_values():
    cos, sin = fp.nco_tables()
    assert cos.dtype == np.int64 and len(cos) == 1024
    assert cos[0] == 32767 and sin[0] == 0
    assert sin[256] == 32767 and cos[512] == -32767 and sin[768] == -32767
    for k in (1, 100, 333, 1000):
        assert cos[k] == math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5)
        assert sin[k] == math.floor(32767 * math.sin(2 * math.pi * k / 1024) + 0.5)


def test_rnd_shr_rounds_half_up():
    assert fp.rnd_shr(3, 1) == 2
    assert fp.rnd_shr(-3, 1) == -1
    assert fp.rnd_shr(-5, 2) == -1
    assert fp.rnd_shr(-6, 2) == -1
    assert fp.rnd_shr(-7, 2) == -2
    assert fp.rnd_shr(12345, 0) == 12345
    values = np.array([-3, -2, -1, 0, 1, 2, 3], dtype=np.int64)
    assert list(fp.rnd_shr(values, 1)) == [-1, -1, 0, 0, 1, 1, 2]


def test_three_multiplier_mixer_equals_direct():
    rng = np.random.default_rng(1)
    cos, sin = fp.nco_tables()
    address = np.arange(1024).repeat(40)
    adc_i = rng.integers(-2048, 2048, address.size)
    adc_q = rng.integers(-2048, 2048, address.size)
    adc_i[:1024 * 4] = np.tile([-2048, 2047, -2048, 2047], 1024)
    adc_q[:1024 * 4] = np.tile([-2048, -2048, 2047, 2047], 1024)
    direct = fp.mix(adc_i, adc_q, cos[address], sin[address])
    three = fp.mix_three_multiplier(adc_i, adc_q, cos[address], sin[address])
    assert np.array_equal(direct[0], three[0]) and np.array_equal(direct[1], three[1])
    for index in range(0, address.size, 997):
        expected = plain_mixer(int(adc_i[index]), int(adc_q[index]), int(cos[address[index]]),
                               int(sin[address[index]]))
        assert (direct[0][index], direct[1][index]) == expected
    # mixer outputs stay inside 16 bits
    assert np.abs(direct[0]).max() < 32768 and np.abs(direct[1]).max() < 32768


@pytest.mark.parametrize("seed", range(6))
def test_cic_structure_equals_direct_sum(seed):
    rng = np.random.default_rng(seed)
    length = int(rng.integers(1, 65))
    window_start = 200 + int(rng.integers(0, 2))
    total = window_start + 8 * length + 40
    if seed == 0:
        mixed = np.full(total, -32768, dtype=np.int64)
    elif seed == 1:
        mixed = np.full(total, 32767, dtype=np.int64)
    else:
        mixed = rng.integers(-32768, 32768, total)
    if total % 2:
        mixed = np.append(mixed, 0)
    pairs = mixed.reshape(-1, 2)
    outputs = fp.cic_integrator_comb([tuple(int(v) for v in pair) for pair in pairs],
                                     fp.strobe_schedule(window_start, length))
    table = {n: int(mixed[n]) for n in range(len(mixed))}
    expected = [plain_decimated(table, window_start, m) for m in range(length)]
    direct = fp.decimate(mixed[window_start - 24:], -24, length)
    assert outputs == expected
    assert list(direct) == expected


def test_ddc_shot_matches_plain_integers():
    rng = np.random.default_rng(3)
    cos, sin = fp.nco_tables()
    for trial in range(4):
        length = [1, 5, 16, 3][trial]
        window_start = 100 + trial
        ftw = int(rng.integers(0, 1 << 32))
        poff = int(rng.integers(0, 1 << 32))
        adc_i = rng.integers(-2048, 2048, window_start + 8 * length + 10)
        adc_q = rng.integers(-2048, 2048, window_start + 8 * length + 10)
        d_i, d_q = fp.ddc_shot(adc_i, adc_q, ftw, poff, window_start, length)
        mixed_re, mixed_im = {}, {}
        for n in range(window_start - 24, window_start + 8 * length):
            address = plain_phase_address(n, window_start, ftw, poff)
            mixed_re[n], mixed_im[n] = plain_mixer(int(adc_i[n]), int(adc_q[n]), int(cos[address]),
                                                   int(sin[address]))
        assert list(d_i) == [plain_decimated(mixed_re, window_start, m) for m in range(length)]
        assert list(d_q) == [plain_decimated(mixed_im, window_start, m) for m in range(length)]


def test_nco_load_phase_matches_formula():
    ftw = 0x12345678
    for window_start in (100, 101):
        first = window_start - 24
        even = first - (first % 2)
        assert (fp.nco_load_phase(window_start, ftw)) == (even - window_start) * ftw


def test_kernel_feature_matches_plain_sum():
    rng = np.random.default_rng(4)
    length = 7
    d_i = rng.integers(-32768, 32768, (8, length))
    d_q = rng.integers(-32768, 32768, (8, length))
    w_re = rng.integers(-32768, 32768, (length, 8))
    w_im = rng.integers(-32768, 32768, (length, 8))
    real = imag = 0
    for m in range(length):
        for t in range(8):
            wr, wi, dr, di = int(w_re[m, t]), int(w_im[m, t]), int(d_i[t, m]), int(d_q[t, m])
            real += wr * dr - wi * di
            imag += wr * di + wi * dr
    assert fp.kernel_feature(d_i, d_q, w_re, w_im) == (real, imag)


def test_kernel_extremes_fit_44_bits():
    d_i = np.full((8, 64), -32768)
    d_q = np.full((8, 64), 32767)
    w = np.full((64, 8), -32768)
    real, imag = fp.kernel_feature(d_i, d_q, w, w)
    assert real == 512 * (2 * 32768 * 32768 - 32768) and imag == 512 * 32768
    assert real < 1 << 43


@pytest.mark.parametrize("shift", [0, 1, 7, 16, 31])
def test_scale_feature_saturation_edges(shift):
    half = (1 << (shift - 1)) if shift else 0
    assert fp.scale_feature(32767 << shift, -32768 << shift, shift) == (32767, -32768, 0)
    if shift:
        # rounding pushes just over the top: clamps and flags
        assert fp.scale_feature((32767 << shift) + half, 0, shift) == (32767, 0, 1)
        assert fp.scale_feature((32767 << shift) + half - 1, 0, shift) == (32767, 0, 0)
        # -32768.5 rounds up to -32768: no flag
        assert fp.scale_feature(0, (-32768 << shift) - half, shift) == (0, -32768, 0)
        assert fp.scale_feature(0, (-32768 << shift) - half - 1, shift) == (0, -32768, 1)
    else:
        assert fp.scale_feature(32768, 0, 0) == (32767, 0, 1)
        assert fp.scale_feature(0, -32769, 0) == (0, -32768, 1)


def test_discriminator_tie_rule():
    # state 2 needs g2 >= 0 and g1 + g2 >= 0, both ties included
    assert fp.discriminate(0, 0, 1, 1, 0, 1, 1, 0)[0] == 2
    assert fp.discriminate(0, 0, 1, 1, -5, 1, 1, 5)[0] == 2
    assert fp.discriminate(0, 0, 1, 1, -6, 1, 1, 5)[0] == 0
    assert fp.discriminate(0, 0, 1, 1, 0, 1, 1, -1)[0] == 1
    assert fp.discriminate(0, 0, 1, 1, -1, 1, 1, -1)[0] == 0
    state, score1, score2 = fp.discriminate(3, -2, 5, 7, 11, -13, 17, -19)
    assert (score1, score2) == (5 * 3 + 7 * -2 + 11, -13 * 3 + 17 * -2 - 19)
    assert state == 1
    # largest magnitudes stay exact (35 bits)
    state, score1, score2 = fp.discriminate(-32768, -32768, -32768, -32768, 2**31 - 1, -32768, -32768, 2**31 - 1)
    assert score1 == 2 * 2**30 + 2**31 - 1 and state == 2


def test_discriminator_arrays_match_scalars():
    rng = np.random.default_rng(5)
    feat = rng.integers(-32768, 32768, (500, 2))
    coefficients = [int(v) for v in rng.integers(-32768, 32768, 4)]
    c1, c2 = 1234567, -7654321
    states, _, _ = fp.discriminate(feat[:, 0], feat[:, 1], coefficients[0], coefficients[1], c1,
                                   coefficients[2], coefficients[3], c2)
    for index in range(500):
        expected = fp.discriminate(int(feat[index, 0]), int(feat[index, 1]), coefficients[0],
                                   coefficients[1], c1, coefficients[2], coefficients[3], c2)[0]
        assert states[index] == expected


def test_histogram_address():
    assert fp.histogram_address(-32768, -32768) == 0
    assert fp.histogram_address(32767, 32767) == 63 * 64 + 63
    assert fp.histogram_address(0, 0) == 32 * 64 + 32
    assert fp.histogram_address(-1, 1023) == 32 * 64 + 31
    assert fp.histogram_address(1024, -1025) == 30 * 64 + 33


def test_trace_and_state_words():
    assert fp.trace_word(-1, 2) == 0xFFFF0002
    d_i = [[t * 10 + m for m in range(2)] for t in range(8)]
    d_q = [[-(t * 10 + m) for m in range(2)] for t in range(8)]
    words = fp.trace_words(d_i, d_q)
    assert len(words) == 16
    assert words[8 + 3] == fp.trace_word(31, -31)
    assert fp.state_word([0, 1, 2, 3, 0, 1, 2, 3]) == 0b11100100_11100100


def test_link_frame_layout_and_parity():
    cycles = fp.link_frame(0xB, [1, 2, 3, 0, 2, 2, 0, 1], 1)
    bits = [[None] * 8 for _ in range(5)]
    for cycle, (first, second) in enumerate(cycles):
        for lane in range(5):
            bits[lane][2 * cycle] = first[lane]
            bits[lane][2 * cycle + 1] = second[lane]
    assert bits[0][:7] == [1, 1, 1, 0, 1, 1, 0]
    assert bits[1] == [0, 1, 1, 0, 0, 0, 0, 0]
    assert bits[2] == [1, 1, 0, 0, 0, 0, 0, 0]
    assert bits[3] == [1, 0, 1, 0, 0, 0, 0, 0]
    assert bits[4] == [0, 0, 0, 1, 0, 0, 0, 0]
    assert sum(sum(lane) for lane in bits) % 2 == 0
    rng = np.random.default_rng(6)
    for _ in range(200):
        states = [int(v) for v in rng.integers(0, 4, 8)]
        frame = fp.link_frame(int(rng.integers(0, 65536)), states, int(rng.integers(0, 2)))
        assert sum(sum(a) + sum(b) for a, b in frame) % 2 == 0
        assert frame[0][0][0] == 1


def random_bank(rng, length):
    return Bank(ftw=[int(v) for v in rng.integers(0, 1 << 32, 8)], poff=[int(v) for v in rng.integers(0, 1 << 32, 8)],
                window_delay=int(rng.integers(0, 50)), window_length=length, answer_latency=100,
                feature_shift=[int(v) for v in rng.integers(8, 24, 8)],
                a1=[int(v) for v in rng.integers(-32768, 32768, 8)], b1=[int(v) for v in rng.integers(-32768, 32768, 8)],
                c1=[int(v) for v in rng.integers(-2**31, 2**31, 8)], a2=[int(v) for v in rng.integers(-32768, 32768, 8)],
                b2=[int(v) for v in rng.integers(-32768, 32768, 8)], c2=[int(v) for v in rng.integers(-2**31, 2**31, 8)],
                weight_re=rng.integers(-32768, 32768, (8, length, 8)),
                weight_im=rng.integers(-32768, 32768, (8, length, 8)))


def test_batch_pipeline_matches_single_shots():
    rng = np.random.default_rng(8)
    length = 6
    bank = random_bank(rng, length)
    span = 30 + 8 * length
    adc_i = rng.integers(-2048, 2048, (5, span))
    adc_q = rng.integers(-2048, 2048, (5, span))
    batch = fp.shots_batch(adc_i, adc_q, bank)
    for shot in range(5):
        trigger = 10
        start = fp.window_start(trigger, bank.window_delay)
        stream_i = np.zeros(start + 8 * length + 5, dtype=np.int64)
        stream_q = np.zeros_like(stream_i)
        stream_i[start - 30:start + 8 * length] = adc_i[shot]
        stream_q[start - 30:start + 8 * length] = adc_q[shot]
        single = fp.shot_result(stream_i, stream_q, trigger, bank)
        assert list(batch["states"][shot]) == single["states"]
        assert [(int(a), int(b)) for a, b in zip(batch["feat_i"][shot], batch["feat_q"][shot])] == single["features"]


def test_bank_register_writes():
    rng = np.random.default_rng(9)
    bank = random_bank(rng, 2)
    writes = dict(bank.writes(1))
    assert writes[0x110000] == bank.ftw[0]
    assert writes[0x110008 + 7] == bank.poff[7]
    assert writes[0x110011] == 2
    assert writes[0x110020 + 8 * 3 + 2] == bank.c1[3] & 0xFFFFFFFF
    assert writes[0x110020 + 8 * 3 + 4] == bank.b2[3] & 0xFFFF
    word = writes[0x111000 + 0x200 * 5 + 8 * 1 + 6]
    assert word >> 16 == bank.weight_re[5, 1, 6] & 0xFFFF and word & 0xFFFF == bank.weight_im[5, 1, 6] & 0xFFFF
    assert len(writes) == 8 + 8 + 3 + 8 + 48 + 8 * 2 * 8
