import numpy as np

DEFAULT_LINE_DEPTH = 16

SAMPLE_BITS = 10
TRACK_BITS = 24
DELAY_BITS = 14
SUM_BITS = 16

# Lagrange taps at ages Dint-1 .. Dint+2, one row per phase (1/8 sample)
COEFFICIENTS = (
    (0, 256, 0, 0),
    (-9, 236, 34, -5),
    (-14, 210, 70, -10),
    (-16, 179, 107, -14),
    (-16, 144, 144, -16),
    (-14, 107, 179, -16),
    (-10, 70, 210, -14),
    (-5, 34, 236, -9),
)

COEFFICIENT_ARRAY = np.array(COEFFICIENTS, dtype=np.int64)


def check_line_depth(line_depth):
    if line_depth < 12 or line_depth > 24 or line_depth % 4:
        raise ValueError(f"LINE_DEPTH {line_depth} is not a multiple of 4 in 12..24")
    return line_depth


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# CORNER TRACKER

def tracker_step(state):
    delay, error, increment0, increment1 = state
    if error < 0:
        error = wrap(error + increment1, TRACK_BITS)
        increment0 = wrap(increment0 - 4, TRACK_BITS)
    else:
        error = wrap(error + increment0, TRACK_BITS)
        increment1 = wrap(increment1 - 4, TRACK_BITS)
        delay = wrap(delay + 1, DELAY_BITS)
    return delay, error, increment0, increment1


def tracker_run(seed, steps):
    state = tuple(int(value) for value in seed)
    history = [state]
    for _ in range(steps):
        state = tracker_step(state)
        history.append(state)
    return history


def tracker_snapshots(seeds, step_counts):
    """T of every tracker after each of the given step counts (shape steps x trackers)."""
    seeds = np.asarray(seeds, dtype=np.int64).reshape(-1, 4)
    step_counts = [int(count) for count in step_counts]
    if any(later < earlier for earlier, later in zip(step_counts, step_counts[1:])):
        raise ValueError("step counts must not decrease")
    result = np.zeros((len(step_counts), len(seeds)), dtype=np.int64)
    track_half = 1 << (TRACK_BITS - 1)
    track_mask = (1 << TRACK_BITS) - 1
    delay_half = 1 << (DELAY_BITS - 1)
    delay_mask = (1 << DELAY_BITS) - 1

    # Inlined tracker_step: this loop dominates the run time of the case generator.
    for column, seed in enumerate(seeds):
        delay, error, increment0, increment1 = (int(value) for value in seed)
        done = 0
        for row, count in enumerate(step_counts):
            for _ in range(count - done):
                if error < 0:
                    error = ((error + increment1 + track_half) & track_mask) - track_half
                    increment0 = ((increment0 - 4 + track_half) & track_mask) - track_half
                else:
                    error = ((error + increment0 + track_half) & track_mask) - track_half
                    increment1 = ((increment1 - 4 + track_half) & track_mask) - track_half
                    delay = ((delay + 1 + delay_half) & delay_mask) - delay_half
            done = count
            result[row, column] = delay
    return result


# BILINEAR INTERPOLATION

def element_weights():
    """Corner weights (NW, NE, SW, SE) of in-tile element i = 4r + c, in 64ths."""
    weights = np.zeros((16, 4), dtype=np.int64)
    for element in range(16):
        row, column = divmod(element, 4)
        east = 2 * column + 1
        south = 2 * row + 1
        weights[element] = (
            (8 - east) * (8 - south),
            east * (8 - south),
            (8 - east) * south,
            east * south,
        )
    return weights


ELEMENT_WEIGHTS = element_weights()


def interpolate(corner_delays, element):
    """E0 in 1/8 sample from the four corner T values (u)."""
    total = sum(int(weight) * int(delay) for weight, delay in zip(ELEMENT_WEIGHTS[element], corner_delays))
    return (total + 128) >> 8


def clamp_delay(delay, line_depth):
    return min(max(delay, 8), 8 * (line_depth - 4) + 7)


def element_delay(corner_delays, element, offset, line_depth):
    return clamp_delay(interpolate(corner_delays, element) - 8 * offset, line_depth)


# FILTER, APODIZATION AND SUM

def filter_output(taps, phase):
    total = sum(coefficient * int(sample) for coefficient, sample in zip(COEFFICIENTS[phase], taps))
    return (total + 128) >> 8


def round_and_saturate(accumulator):
    value = (int(accumulator) + 32) >> 6
    return min(max(value, -(1 << (SUM_BITS - 1))), (1 << (SUM_BITS - 1)) - 1)


def tile_line(seeds, offsets, apodization, samples, window_start, window_length, line_depth,
              detail=False, snapshots=None):
    """Beam sums of one tile for one line, shape (N, 2).

    seeds[corner][beam] = (T, M, A0, A1), apodization[beam][element], offsets[beam],
    samples[n][element] = input sample n of the line (frames since the firing).
    Precomputed snapshots (N, corner, beam) may be passed to share trackers between tiles.
    """
    check_line_depth(line_depth)
    seeds = np.asarray(seeds, dtype=np.int64).reshape(4, 2, 4)
    apodization = np.asarray(apodization, dtype=np.int64).reshape(2, 16)
    samples = np.asarray(samples, dtype=np.int64)
    length = window_length

    # snapshots, k = 32k steps after the seed
    if snapshots is None:
        snapshots = tracker_snapshots(seeds.reshape(8, 4), [32 * k for k in range(length)])
    snapshots = np.asarray(snapshots, dtype=np.int64).reshape(length, 4, 2)

    # element delays (k, element, beam)
    weighted = np.einsum("ec,kcb->keb", ELEMENT_WEIGHTS, snapshots)
    coarse = (weighted + 128) >> 8
    offset_array = np.asarray(offsets, dtype=np.int64).reshape(1, 1, 2)
    unclamped = coarse - 8 * offset_array
    delay = np.clip(unclamped, 8, 8 * (line_depth - 4) + 7)
    integer = delay >> 3
    phase = delay & 7

    # taps at ages Dint-1+t of input sample W+k
    newest = window_start + np.arange(length).reshape(length, 1, 1, 1)
    ages = integer[..., None] - 1 + np.arange(4).reshape(1, 1, 1, 4)
    index = newest - ages
    if index.min() < 0 or index.max() >= len(samples):
        raise ValueError("line samples do not cover the taps")
    element_index = np.arange(16).reshape(1, 16, 1, 1)
    taps = samples[index, element_index]
    coefficients = COEFFICIENT_ARRAY[phase]
    filtered = (np.sum(coefficients * taps, axis=-1) + 128) >> 8

    # apodization and patch sum
    products = filtered * apodization.T.reshape(1, 16, 2)
    accumulator = products.sum(axis=1)
    output = np.clip((accumulator + 32) >> 6, -32768, 32767)
    if not detail:
        return output
    return output, {
        "snapshots": snapshots,
        "weighted": weighted,
        "unclamped": unclamped,
        "delay": delay,
        "filter_sum": np.sum(coefficients * taps, axis=-1),
        "filtered": filtered,
        "accumulator": accumulator,
    }
