"""Multiplexed three-level readout of eight resonators on one feedline, as the ADC sees it."""
from dataclasses import dataclass

import numpy as np

from model.fixedpoint import NUM_TONES, FILTER_SPAN, DECIMATION, LEAD

SAMPLE_RATE = 250e6
SAMPLE_PERIOD = 1.0 / SAMPLE_RATE
TONE_SPACING = 31.25e6
FIRST_TONE = -109.375e6
ADC_MIN = -2048
ADC_MAX = 2047
LEVELS = 3
RING_DOWN = 256


def tone_frequency(tone):
    return FIRST_TONE + TONE_SPACING * tone


def tone_ftw(tone):
    """Frequency tuning word of a tone; the grid values are exact in 32 bits."""
    return int(round(tone_frequency(tone) / SAMPLE_RATE * 2 ** 32)) % (1 << 32)


@dataclass
class Device:
    amplitude: np.ndarray        # steady-state amplitude on the ADC per tone (LSB)
    line_phase: np.ndarray       # electrical phase of each tone at the ADC (rad)
    kappa: np.ndarray            # resonator linewidth (Hz)
    chi: np.ndarray              # frequency pull per excitation level (Hz)
    crosstalk: np.ndarray        # pull per excitation level of a neighbor (Hz)
    t1_first: np.ndarray         # 1 -> 0 lifetime (s)
    t1_second: np.ndarray        # 2 -> 1 lifetime (s)
    noise: float                 # amplifier noise per ADC component (LSB rms)

    def detuning(self, levels):
        """Probe detuning (rad/s) of every resonator, levels (..., tones)."""
        neighbors = np.zeros(levels.shape, dtype=float)
        neighbors[..., 1:] += levels[..., :-1]
        neighbors[..., :-1] += levels[..., 1:]
        # the probe sits on the level-1 response, so levels 0 and 2 fall either side
        pull = self.chi * (levels - 1.0) + self.crosstalk * neighbors
        return 2.0 * np.pi * pull

    def steady_state(self, levels):
        half = np.pi * self.kappa
        response = half / (half + 1j * self.detuning(levels))
        return self.amplitude * np.exp(1j * self.line_phase) * response


def default_device(seed=20261221):
    rng = np.random.default_rng(seed)
    return Device(
        amplitude=rng.uniform(135.0, 185.0, NUM_TONES),
        line_phase=rng.uniform(-np.pi, np.pi, NUM_TONES),
        kappa=rng.uniform(3.5e6, 4.5e6, NUM_TONES),
        chi=rng.uniform(1.6e6, 2.2e6, NUM_TONES),
        crosstalk=rng.uniform(0.15e6, 0.3e6, NUM_TONES),
        t1_first=rng.uniform(30e-6, 50e-6, NUM_TONES),
        t1_second=rng.uniform(18e-6, 30e-6, NUM_TONES),
        noise=300.0,
    )


def relaxation_times(rng, device, levels):
    """Times (s from the pulse start) of the 2 -> 1 and 1 -> 0 jumps, inf if none."""
    shape = levels.shape
    first_jump = rng.exponential(1.0, shape) * device.t1_second
    second_jump = rng.exponential(1.0, shape) * device.t1_first
    down_from_two = np.where(levels == 2, first_jump, np.inf)
    down_from_one = np.where(levels == 2, first_jump + second_jump,
                             np.where(levels == 1, second_jump, np.inf))
    return down_from_two, down_from_one


def resonator_fields(rng, device, levels, pulse_samples, total_samples):
    """Complex field of every resonator (shots, tones, samples) from the pulse start.

    The drive is on for pulse_samples and off after that (ring-down).
    """
    levels = np.asarray(levels)
    down_from_two, down_from_one = relaxation_times(rng, device, levels)
    shots = levels.shape[0]

    # step factor and target of each tone for every (own, left, right) level triple
    triples = np.array([(own, left, right) for own in range(LEVELS)
                        for left in range(LEVELS) for right in range(LEVELS)])
    step_table = np.zeros((NUM_TONES, len(triples)), dtype=np.complex128)
    target_table = np.zeros((NUM_TONES, len(triples)), dtype=np.complex128)
    for tone in range(NUM_TONES):
        pattern = np.zeros((len(triples), NUM_TONES), dtype=int)
        pattern[:, tone] = triples[:, 0]
        if tone > 0:
            pattern[:, tone - 1] = triples[:, 1]
        if tone < NUM_TONES - 1:
            pattern[:, tone + 1] = triples[:, 2]
        rate = np.pi * device.kappa[tone] + 1j * device.detuning(pattern)[:, tone]
        step_table[tone] = np.exp(-rate * SAMPLE_PERIOD)
        target_table[tone] = device.steady_state(pattern)[:, tone]
    tone_index = np.arange(NUM_TONES)[None, :]

    field = np.zeros((shots, NUM_TONES, total_samples), dtype=np.complex128)
    current = np.zeros((shots, NUM_TONES), dtype=np.complex128)
    padded = np.zeros((shots, NUM_TONES + 2), dtype=np.int64)
    for sample in range(total_samples):
        time = sample * SAMPLE_PERIOD
        padded[:, 1:-1] = levels - (time >= down_from_two) - (time >= down_from_one)
        code = padded[:, 1:-1] * 9 + padded[:, :-2] * 3 + padded[:, 2:]
        step = step_table[tone_index, code]
        field[:, :, sample] = current
        if sample < pulse_samples:
            target = target_table[tone_index, code]
            current = target + (current - target) * step
        else:
            current = current * step
    return field


def carrier(tone, offsets):
    """Tone carrier for samples at n - W = offsets; the pulse phase is referenced to its start."""
    cycles = (tone_frequency(tone) * SAMPLE_PERIOD) * offsets
    return np.exp(2j * np.pi * np.mod(cycles, 1.0))


def quantize(signal):
    """12-bit ADC: round and clip both components."""
    adc_i = np.clip(np.floor(signal.real + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
    adc_q = np.clip(np.floor(signal.imag + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
    return adc_i, adc_q


def shots_batch(rng, device, levels, length):
    """ADC samples of independent shots from W - 30 to W + 8L - 1 (shots, 30 + 8L)."""
    levels = np.asarray(levels)
    pulse = DECIMATION * length
    lead = FILTER_SPAN + LEAD
    field = resonator_fields(rng, device, levels, pulse, pulse)
    offsets = np.arange(pulse)
    signal = np.zeros((levels.shape[0], lead + pulse), dtype=np.complex128)
    for tone in range(NUM_TONES):
        signal[:, lead:] += field[:, tone, :] * carrier(tone, offsets)
    signal += device.noise * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    return quantize(signal)


def stream(rng, device, total_samples, pulses):
    """ADC samples of a continuous stream with readout pulses.

    pulses: list of (window_start, window_length, levels[8]); every pulse starts
    at its window start and lasts the window.
    """
    signal = device.noise * (rng.standard_normal(total_samples) + 1j * rng.standard_normal(total_samples))
    for start, length, levels in pulses:
        pulse = DECIMATION * length
        span = min(pulse + RING_DOWN, total_samples - start)
        if span <= 0:
            continue
        field = resonator_fields(rng, device, np.asarray(levels)[None, :], pulse, span)[0]
        offsets = np.arange(span)
        for tone in range(NUM_TONES):
            signal[start:start + span] += field[tone] * carrier(tone, offsets)
    return quantize(signal)
