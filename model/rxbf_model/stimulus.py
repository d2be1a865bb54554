import math

import numpy as np

from .host import SAMPLE_RATE, SOUND_SPEED, element_position

PULSE_FREQUENCY = 3e6
PULSE_SIGMA = 6.0          # samples, Gaussian envelope
SAMPLE_MIN = -512
SAMPLE_MAX = 511

ELEMENT_POSITIONS = np.array([element_position(element) + (0.0,) for element in range(256)])


def scatterers_along(directions, window_start, window_length, per_beam, amplitudes, sample_rate=SAMPLE_RATE):
    """Point scatterers spread along each beam so that their echoes fall inside the window."""
    scatterers = []
    for beam, direction in enumerate(directions):
        for index in range(per_beam):
            sample = window_start + window_length * (index + 0.35 + 0.5 * beam) / (per_beam + 0.2)
            depth = sample * SOUND_SPEED / (2 * sample_rate)
            amplitude = amplitudes[(beam * per_beam + index) % len(amplitudes)]
            scatterers.append((np.array(direction) * depth, amplitude))
    return scatterers


def arrival_samples(position, sample_rate=SAMPLE_RATE):
    """Round-trip arrival of a point echo at every element, in samples after the firing."""
    receive = np.linalg.norm(ELEMENT_POSITIONS - position, axis=1)
    return (np.linalg.norm(position) + receive) * sample_rate / SOUND_SPEED


def add_echoes(signal, firing_frame, end_frame, scatterers, sample_rate=SAMPLE_RATE):
    for position, amplitude in scatterers:
        arrival = arrival_samples(position, sample_rate)
        first = max(0, int(math.floor(arrival.min() - 6 * PULSE_SIGMA)))
        last = int(math.ceil(arrival.max() + 6 * PULSE_SIGMA))
        first_frame = firing_frame + first
        last_frame = min(end_frame, firing_frame + last)
        if last_frame <= first_frame:
            continue
        time = np.arange(first_frame - firing_frame, last_frame - firing_frame).reshape(-1, 1) - arrival
        pulse = np.cos(2 * np.pi * PULSE_FREQUENCY / sample_rate * time) * np.exp(-0.5 * (time / PULSE_SIGMA) ** 2)
        signal[first_frame:last_frame] += amplitude * pulse


def echo_frames(frame_count, firings, seed, noise=3.0, sample_rate=SAMPLE_RATE):
    """Quantised element samples (frames x 256) for firings [(frame, scatterers)]."""
    generator = np.random.default_rng(seed)
    signal = generator.normal(0.0, noise, size=(frame_count, 256))
    firings = sorted(firings, key=lambda firing: firing[0])
    for index, (frame, scatterers) in enumerate(firings):
        end = firings[index + 1][0] if index + 1 < len(firings) else frame_count
        add_echoes(signal, frame, end, scatterers, sample_rate)
    return quantise(signal)


def quantise(signal):
    return np.clip(np.floor(signal + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def full_scale_pattern(length):
    """+511, -512, -512, +511 repeating: drives the filter's overshoot to both rails."""
    phase = np.arange(length) % 4
    return np.where((phase == 0) | (phase == 3), SAMPLE_MAX, SAMPLE_MIN)


def limit_samples(length, seed, elements=256):
    """Edge stimulus: constant full scale, the overshoot pattern, then uniform full-range noise."""
    generator = np.random.default_rng(seed)
    samples = generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(length, elements))
    segment = length // 6
    samples[0:segment] = SAMPLE_MAX
    samples[segment:2 * segment] = SAMPLE_MIN
    samples[2 * segment:4 * segment] = full_scale_pattern(2 * segment).reshape(-1, 1)
    return samples


def tile_samples(frames, tile):
    """Columns of the tile's 16 elements, in-tile order i = 4r + c."""
    row, column = divmod(tile, 4)
    elements = [16 * (4 * row + r) + 4 * column + c for r in range(4) for c in range(4)]
    return frames[:, elements]


def bus_words(frames):
    """smp_data per cycle (32 per frame), element 8c + i in bits 10i+9:10i."""
    lanes = (np.asarray(frames, dtype=np.int64) & 0x3FF).reshape(-1, 32, 8)
    words = []
    for frame in lanes:
        for cycle in frame:
            word = 0
            for lane, value in enumerate(cycle):
                word |= int(value) << (10 * lane)
            words.append(word)
    return words
