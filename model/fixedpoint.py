"""Integer datapath of the discriminator, bit for bit as the RTL computes it."""
import numpy as np

NUM_TONES = 8
NUM_QUBITS = 8
MAX_WINDOW = 64
FILTER_SPAN = 24
MIN_DELAY = 64
DECIMATION = 8
TABLE_BITS = 10
PHASE_BITS = 32
MIXER_SHIFT = 12
DECIMATOR_SHIFT = 10
INTEGRATOR_BITS = 26

CIC_TAPS = np.array([1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48,
                     48, 46, 42, 36, 28, 21, 15, 10, 6, 3, 1], dtype=np.int64)

# Offset of the last strobe sample E_m = W + 8m + 7 from W + 8m
STROBE_OFFSET = DECIMATION - 1

# Tone pair p is decimated STAGGER - p dsp cycles ahead of the last pair, so that the kernel can
# take each pair as it arrives. Its window, NCO phase reference and strobes all start
# pair_lead(t) samples before W.
STAGGER = NUM_TONES // 2 - 1
LEAD = 2 * STAGGER

INT16_MIN = -32768
INT16_MAX = 32767


def rnd_shr(value, shift):
    """Round half up, then arithmetic shift right (works on ints and int64 arrays)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, INT16_MIN, INT16_MAX)
    return min(max(value, INT16_MIN), INT16_MAX)


def wrap(value, bits):
    """Two's complement wrap to the given width."""
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def check_range(array, bits, what):
    """Raise if an int64 array leaves the signed range of the given width."""
    limit = 1 << (bits - 1)
    if np.any(array < -limit) or np.any(array >= limit):
        raise OverflowError(f"{what} leaves {bits} bits")
    return array


# NCO

def nco_tables():
    index = np.arange(1 << TABLE_BITS)
    angle = 2.0 * np.pi * index / (1 << TABLE_BITS)
    cos = np.floor(32767.0 * np.cos(angle) + 0.5).astype(np.int64)
    sin = np.floor(32767.0 * np.sin(angle) + 0.5).astype(np.int64)
    return cos, sin


_COS, _SIN = nco_tables()


def nco_phase(offsets, ftw, poff):
    """Phase word of the samples at offsets n - W (ints or int64 array, n >= W - 24)."""
    offsets = np.asarray(offsets, dtype=np.int64)
    return (np.int64(poff) + offsets * np.int64(ftw)) & np.int64(0xFFFFFFFF)


def nco_address(offsets, ftw, poff):
    return nco_phase(offsets, ftw, poff) >> (PHASE_BITS - TABLE_BITS)


def nco_load_phase(window_start, ftw):
    """Even-sample phase offset (relative to POFF) loaded at the cycle that holds W - 24."""
    first = window_start - FILTER_SPAN
    return -(FILTER_SPAN if first % 2 == 0 else FILTER_SPAN + 1) * ftw


def pair_lead(tone):
    """Samples by which the window of this tone's pair starts before W."""
    return 2 * (STAGGER - tone // 2)


# Mixer

def mix(adc_i, adc_q, cos, sin):
    """x times conj(e^{j phi}) with the table values, rounded to 16 bits."""
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    mix_re = rnd_shr(adc_i * cos + adc_q * sin, MIXER_SHIFT)
    mix_im = rnd_shr(adc_q * cos - adc_i * sin, MIXER_SHIFT)
    return mix_re, mix_im


def mix_three_multiplier(adc_i, adc_q, cos, sin):
    """Mixer in the three-multiplier form the RTL uses: same integers as mix()."""
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    common = cos * (adc_i + adc_q)
    real = common - adc_q * (cos - sin)
    imag = common - adc_i * (cos + sin)
    return rnd_shr(real, MIXER_SHIFT), rnd_shr(imag, MIXER_SHIFT)


def mix_tone(adc_i, adc_q, first_offset, ftw, poff):
    """Mixer output for consecutive samples whose first sample sits at n - W = first_offset."""
    offsets = first_offset + np.arange(np.shape(adc_i)[-1], dtype=np.int64)
    address = nco_address(offsets, ftw, poff)
    return mix(adc_i, adc_q, _COS[address], _SIN[address])


# Decimator

def decimate(mixed, first_offset, length):
    """Direct form of the CIC: d[m] from mixer samples that start at n - W = first_offset.

    mixed may carry leading batch dimensions; the sample axis is the last one.
    """
    mixed = np.asarray(mixed, dtype=np.int64)
    ends = np.arange(length) * DECIMATION + STROBE_OFFSET - first_offset
    if ends[0] - (len(CIC_TAPS) - 1) < 0 or ends[-1] >= mixed.shape[-1]:
        raise ValueError("mixer samples do not cover the window")
    index = ends[:, None] - np.arange(len(CIC_TAPS))[None, :]
    total = mixed[..., index] @ CIC_TAPS
    return sat16(rnd_shr(total, DECIMATOR_SHIFT))


def cic_integrator_comb(mix_pairs, strobes):
    """CIC as the RTL builds it: two samples per dsp cycle, wrapping integrators, combs at the strobes.

    mix_pairs: sequence of (even, odd) mixer values, one pair per dsp cycle.
    strobes: dict cycle -> odd flag (1 if the strobe sample is the odd one), in
    strobe order, including the three priming strobes. Returns one value per
    strobe after the first three.
    """
    integrators = [0, 0, 0]
    combs = [0, 0, 0]
    outputs = []
    seen = 0
    for cycle, (even, odd) in enumerate(mix_pairs):
        # sums after the even sample and after the odd sample of this cycle
        first_even = wrap(integrators[0] + even, INTEGRATOR_BITS)
        first_odd = wrap(first_even + odd, INTEGRATOR_BITS)
        second_even = wrap(integrators[1] + first_even, INTEGRATOR_BITS)
        second_odd = wrap(second_even + first_odd, INTEGRATOR_BITS)
        third_even = wrap(integrators[2] + second_even, INTEGRATOR_BITS)
        third_odd = wrap(third_even + second_odd, INTEGRATOR_BITS)
        integrators = [first_odd, second_odd, third_odd]

        if cycle in strobes:
            value = third_odd if strobes[cycle] else third_even
            stage1 = wrap(value - combs[0], INTEGRATOR_BITS)
            stage2 = wrap(stage1 - combs[1], INTEGRATOR_BITS)
            stage3 = wrap(stage2 - combs[2], INTEGRATOR_BITS)
            combs = [value, stage1, stage2]
            if seen >= 3:
                outputs.append(sat16(rnd_shr(stage3, DECIMATOR_SHIFT)))
            seen += 1
    return outputs


def strobe_schedule(window_start, length):
    """Strobe cycles and odd flags for m = -3 .. L-1."""
    schedule = {}
    for m in range(-3, length):
        sample = window_start + DECIMATION * m + STROBE_OFFSET
        schedule[sample // 2] = sample % 2
    return schedule


def ddc_shot(adc_i, adc_q, ftw, poff, window_start, length):
    """Decimated samples of one tone for the window at W (adc arrays indexed by sample n)."""
    first = window_start - FILTER_SPAN
    last = window_start + DECIMATION * length - 1
    if first < 0 or last >= len(adc_i):
        raise ValueError("ADC samples do not cover the shot")
    mix_re, mix_im = mix_tone(np.asarray(adc_i)[first:last + 1], np.asarray(adc_q)[first:last + 1],
                              -FILTER_SPAN, ftw, poff)
    d_i = decimate(mix_re, -FILTER_SPAN, length)
    d_q = decimate(mix_im, -FILTER_SPAN, length)
    return d_i, d_q


# Kernel and feature

def kernel_feature(d_i, d_q, w_re, w_im):
    """F = sum over m, t of w[m][t] * d_t[m] (exact complex integers)."""
    d_i = np.asarray(d_i, dtype=np.int64)
    d_q = np.asarray(d_q, dtype=np.int64)
    length = d_i.shape[1]
    w_re = np.asarray(w_re, dtype=np.int64)[:length]
    w_im = np.asarray(w_im, dtype=np.int64)[:length]
    real = int(np.sum(w_re.T * d_i) - np.sum(w_im.T * d_q))
    imag = int(np.sum(w_re.T * d_q) + np.sum(w_im.T * d_i))
    if not (-(1 << 43) <= real < (1 << 43) and -(1 << 43) <= imag < (1 << 43)):
        raise OverflowError("kernel sum leaves 44 bits")
    return real, imag


def scale_feature(f_re, f_im, shift):
    rounded_i = rnd_shr(f_re, shift)
    rounded_q = rnd_shr(f_im, shift)
    feat_i = sat16(rounded_i)
    feat_q = sat16(rounded_q)
    if isinstance(feat_i, np.ndarray):
        saturated = (feat_i != rounded_i) | (feat_q != rounded_q)
    else:
        saturated = int(feat_i != rounded_i or feat_q != rounded_q)
    return feat_i, feat_q, saturated


# Discriminator

def discriminate(feat_i, feat_q, a1, b1, c1, a2, b2, c2):
    score1 = a1 * feat_i + b1 * feat_q + c1
    score2 = a2 * feat_i + b2 * feat_q + c2
    total = score1 + score2
    if isinstance(score1, np.ndarray):
        state = np.where((score2 >= 0) & (total >= 0), 2, np.where(score1 >= 0, 1, 0))
        return state, score1, score2
    if score2 >= 0 and total >= 0:
        state = 2
    elif score1 >= 0:
        state = 1
    else:
        state = 0
    return state, score1, score2


# Confidence margin

MARGIN_SHIFT = 20
COARSE_MAX = 255
THRESHOLDS = 3


def ones_complement(value):
    return -value - 1


def margin(state, score1, score2):
    """m = min(x, y) of the state's two candidates, a negated score taken as its one's complement.

    Works on ints and on int64 arrays. State 3 has no margin and gives -1.
    """
    total = score1 + score2
    if isinstance(state, np.ndarray) or isinstance(score1, np.ndarray):
        state, score1, score2, total = np.broadcast_arrays(state, score1, score2, total)
        x = np.select([state == 0, state == 1, state == 2], [ones_complement(score1), score1, score2], -1)
        y = np.select([state == 0, state == 1, state == 2], [ones_complement(total), ones_complement(score2), total], -1)
        return np.minimum(x, y)
    if state == 0:
        return min(ones_complement(score1), ones_complement(total))
    if state == 1:
        return min(score1, ones_complement(score2))
    if state == 2:
        return min(score2, total)
    return -1


def coarse_margin(value):
    """u = min(floor(m / 2^20), 255), or -1 where there is no margin."""
    if isinstance(value, np.ndarray):
        return np.where(value < 0, -1, np.minimum(value >> MARGIN_SHIFT, COARSE_MAX))
    return -1 if value < 0 else min(value >> MARGIN_SHIFT, COARSE_MAX)


def level_from_coarse(coarse, thresholds):
    """Number of thresholds T != 0 with u >= T, counted one by one whatever their order."""
    if isinstance(coarse, np.ndarray):
        level = np.zeros(coarse.shape, dtype=np.int64)
        for threshold in thresholds:
            if threshold:
                level += coarse >= threshold
        return level
    return sum(1 for threshold in thresholds if threshold and coarse >= threshold)


def margin_level(state, score1, score2, thresholds, saturated=0):
    """Level 0 to 3 of one qubit; 0 for state 3 and for a saturated feature."""
    coarse = coarse_margin(margin(state, score1, score2))
    level = level_from_coarse(coarse, thresholds)
    if isinstance(level, np.ndarray):
        return np.where((np.asarray(state) == 3) | np.asarray(saturated, dtype=bool), 0, level)
    return 0 if state == 3 or saturated else level


# Words and frames

def histogram_address(feat_i, feat_q):
    """Bin {qbin, ibin}; each bin index is the top six bits in offset binary."""
    ibin = ((feat_i + 32768) >> 10) & 63
    qbin = ((feat_q + 32768) >> 10) & 63
    return qbin * 64 + ibin


def trace_word(d_i, d_q):
    return ((int(d_i) & 0xFFFF) << 16) | (int(d_q) & 0xFFFF)


def trace_words(d_i, d_q):
    """Trace of one shot, sample major (word m*8 + t)."""
    length = len(d_i[0])
    return [trace_word(d_i[t][m], d_q[t][m]) for m in range(length) for t in range(NUM_TONES)]


def state_word(states):
    word = 0
    for qubit, state in enumerate(states):
        word |= (int(state) & 3) << (2 * qubit)
    return word


def level_word(levels):
    """levels[15:0], qubit q in [2q+1:2q], packed like the state word."""
    return state_word(levels)


def link_frame_lanes(shot, states, overrun, margins=None):
    """Bits b0..b7 of the five lanes of one frame."""
    margins = margins or [0] * NUM_QUBITS
    lanes = []
    shot_bits = [(shot >> bit) & 1 for bit in (3, 2, 1, 0)]
    lanes.append([1, int(overrun) & 1] + shot_bits + [0, 0])
    for pair in range(4):
        low, high = 2 * pair, 2 * pair + 1
        lanes.append([(states[low] >> 1) & 1, states[low] & 1,
                      (states[high] >> 1) & 1, states[high] & 1,
                      (margins[low] >> 1) & 1, margins[low] & 1,
                      (margins[high] >> 1) & 1, margins[high] & 1])
    lanes[0][7] = sum(sum(lane) for lane in lanes) & 1
    return lanes


def link_frame(shot, states, overrun, margins=None):
    """Four sys cycles, each (d0[5], d1[5]) with d0 sent first, lane index 0..4."""
    lanes = link_frame_lanes(shot, states, overrun, margins)
    return [([lane[2 * cycle] for lane in lanes], [lane[2 * cycle + 1] for lane in lanes])
            for cycle in range(4)]


# Whole shot

def window_start(trigger_sample, window_delay):
    return trigger_sample + MIN_DELAY + window_delay


def shot_result(adc_i, adc_q, trigger_sample, bank):
    """States and features of one shot from ADC samples indexed from sample 0."""
    start = window_start(trigger_sample, bank.window_delay)
    length = bank.window_length
    d_i = np.zeros((NUM_TONES, length), dtype=np.int64)
    d_q = np.zeros((NUM_TONES, length), dtype=np.int64)
    for tone in range(NUM_TONES):
        d_i[tone], d_q[tone] = ddc_shot(adc_i, adc_q, bank.ftw[tone], bank.poff[tone],
                                        start - pair_lead(tone), length)

    states, features, sats, scores, levels = [], [], [], [], []
    for qubit in range(NUM_QUBITS):
        f_re, f_im = kernel_feature(d_i, d_q, bank.weight_re[qubit], bank.weight_im[qubit])
        feat_i, feat_q, sat = scale_feature(f_re, f_im, bank.feature_shift[qubit])
        state, score1, score2 = discriminate(feat_i, feat_q, *bank.coefficients(qubit))
        states.append(state)
        features.append((feat_i, feat_q))
        sats.append(sat)
        scores.append((score1, score2))
        levels.append(margin_level(state, score1, score2, bank.thresholds[qubit], sat))
    return {
        "window_start": start,
        "states": states,
        "state_word": state_word(states),
        "features": features,
        "sats": sats,
        "scores": scores,
        "levels": levels,
        "level_word": level_word(levels),
        "d_i": d_i,
        "d_q": d_q,
    }


# Batches of shots for the fidelity run

def ddc_batch(adc_i, adc_q, ftw, poff, length):
    """Decimated samples of every tone for a batch of shots.

    adc arrays are (shots, 30 + 8L), column 0 being sample W - 30 of each shot, the first of
    tone pair 0's span. Returns d_i, d_q of shape (shots, tones, L).
    """
    shots = adc_i.shape[0]
    d_i = np.zeros((shots, NUM_TONES, length), dtype=np.int64)
    d_q = np.zeros((shots, NUM_TONES, length), dtype=np.int64)
    for tone in range(NUM_TONES):
        first = pair_lead(tone) - FILTER_SPAN - LEAD
        mix_re, mix_im = mix_tone(adc_i, adc_q, first, ftw[tone], poff[tone])
        d_i[:, tone] = decimate(mix_re, first, length)
        d_q[:, tone] = decimate(mix_im, first, length)
    return d_i, d_q


def kernel_batch(d_i, d_q, w_re, w_im):
    """F for every shot and qubit: d (shots, tones, L), w (qubits, L, tones) -> (shots, qubits)."""
    shots, tones, length = d_i.shape
    flat_i = d_i.transpose(0, 2, 1).reshape(shots, length * tones)
    flat_q = d_q.transpose(0, 2, 1).reshape(shots, length * tones)
    weight_re = np.asarray(w_re, dtype=np.int64)[:, :length].reshape(-1, length * tones).T
    weight_im = np.asarray(w_im, dtype=np.int64)[:, :length].reshape(-1, length * tones).T
    real = flat_i @ weight_re - flat_q @ weight_im
    imag = flat_q @ weight_re + flat_i @ weight_im
    check_range(real, 44, "kernel sum")
    check_range(imag, 44, "kernel sum")
    return real, imag


def shots_batch(adc_i, adc_q, bank):
    """States (shots, qubits) and features for a batch laid out as in ddc_batch."""
    length = bank.window_length
    d_i, d_q = ddc_batch(adc_i, adc_q, bank.ftw, bank.poff, length)
    real, imag = kernel_batch(d_i, d_q, bank.weight_re, bank.weight_im)
    shift = np.asarray(bank.feature_shift, dtype=np.int64)
    feat_i = np.zeros_like(real)
    feat_q = np.zeros_like(imag)
    sat = np.zeros(real.shape, dtype=bool)
    for qubit in range(NUM_QUBITS):
        feat_i[:, qubit], feat_q[:, qubit], sat[:, qubit] = scale_feature(
            real[:, qubit], imag[:, qubit], int(shift[qubit]))
    coeff = np.array([bank.coefficients(q) for q in range(NUM_QUBITS)], dtype=np.int64)
    state, score1, score2 = discriminate(feat_i, feat_q, *coeff.T)
    margins = margin(state, score1, score2)
    levels = np.zeros_like(state)
    for qubit in range(NUM_QUBITS):
        levels[:, qubit] = margin_level(state[:, qubit], score1[:, qubit], score2[:, qubit],
                                        bank.thresholds[qubit], sat[:, qubit])
    return {"states": state, "feat_i": feat_i, "feat_q": feat_q, "sat": sat,
            "score1": score1, "score2": score2, "margin": margins, "levels": levels, "d_i": d_i, "d_q": d_q}
