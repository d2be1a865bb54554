import math

import numpy as np

from .arithmetic import DELAY_BITS, ELEMENT_WEIGHTS, TRACK_BITS, check_line_depth, tracker_snapshots

PITCH = 150e-6                                   # m
SOUND_SPEED = 1540.0                             # m/s
SAMPLE_RATE = 35e6                               # Hz, default grade
GLOBAL_DELAY = 40                                # G, samples

# Packet opcodes
CORNER = 0x10
APOD = 0x20
OFFSET = 0x30
TOPWR = 0x40
ARM = 0x50
READ = 0x60
CLEAR = 0x70

PACKET_LENGTH = {CORNER: 13, APOD: 18, OFFSET: 4, TOPWR: 4, ARM: 2, READ: 4, CLEAR: 2}

# Top registers
WSTART = 0
WLEN = 1
STATUS = 2
LINES = 3
IGNORED = 4
DROPPED = 5


# GEOMETRY

def beam_direction(azimuth, elevation):
    """Unit vector for azimuth (x-z plane) and elevation (towards +y, south), in degrees."""
    azimuth = math.radians(azimuth)
    elevation = math.radians(elevation)
    return (
        math.cos(elevation) * math.sin(azimuth),
        math.sin(elevation),
        math.cos(elevation) * math.cos(azimuth),
    )


def pitch_units(sample_rate=SAMPLE_RATE):
    """Element pitch in distance units c / (32 fs)."""
    return PITCH / (SOUND_SPEED / (32 * sample_rate))


def corner_position(gx, gy, sample_rate=SAMPLE_RATE):
    """Corner point relative to the array centre, in distance units (x east, y south)."""
    pitch = pitch_units(sample_rate)
    return ((4 * gx - 8) * pitch, (4 * gy - 8) * pitch)


def element_position(element):
    """Centre of array element e, in metres."""
    row, column = divmod(element, 16)
    return ((column - 7.5) * PITCH, (row - 7.5) * PITCH)


def round_half_up(value):
    return math.floor(value + 0.5)


def quantized_geometry(position, direction):
    x, y = position
    projection = x * direction[0] + y * direction[1]
    return round_half_up(4 * projection), round_half_up(4 * (x * x + y * y))


def nearest_path(k4, x2_4, focus):
    """Nearest integer to the larger root of p^2 - D(p - k) - x^2 = 0, k and x^2 in quarters."""
    discriminant = focus * focus - focus * k4 + x2_4
    if discriminant < 0:
        raise ValueError("focus inside the corner point's near field")
    return (focus + 1 + math.isqrt(discriminant)) // 2


def exact_path(position, direction, focus):
    """Round-trip path p = D/2 + |F - E| in u for the unquantized geometry."""
    x, y = position
    projection = x * direction[0] + y * direction[1]
    return focus / 2 + math.sqrt(focus * focus / 4 - focus * projection + x * x + y * y)


# SEEDS

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def corner_seed(k4, x2_4, focus, global_delay=GLOBAL_DELAY):
    """Seed (T, M, A0, A1) of a tracker whose output sample 0 is focused at round trip D0 = focus."""
    path = nearest_path(k4, x2_4, focus)
    error = (2 * path + 1) ** 2 - (focus + 1) * (4 * path + 2 - k4) - x2_4
    increment0 = -4 * path + k4 - 2
    increment1 = 4 * path - 4 * focus + k4 - 2
    delay = 32 * global_delay + focus - path
    if not (fits(error, TRACK_BITS) and fits(increment0, TRACK_BITS) and fits(increment1, TRACK_BITS)):
        raise ValueError("seed does not fit the 24-bit tracker")
    if not fits(delay, DELAY_BITS):
        raise ValueError("corner delay T does not fit 14 bits")
    return (delay, error, increment0, increment1)


def flat_seed(delay, focus):
    """Seed of a tracker that holds T constant (E at the beam origin, p = D)."""
    return (delay, -2 * focus - 1, -4 * focus - 2, -2)


def line_geometry(directions, sample_rate=SAMPLE_RATE):
    """Quantized (k4, x2_4) per corner point and beam for the beam directions of a line."""
    geometry = {}
    for beam, direction in enumerate(directions):
        for gy in range(5):
            for gx in range(5):
                geometry[(gx, gy, beam)] = quantized_geometry(corner_position(gx, gy, sample_rate), direction)
    return geometry


def line_seeds(directions, window_start, global_delay=GLOBAL_DELAY, sample_rate=SAMPLE_RATE):
    focus = 32 * window_start
    return {
        point: corner_seed(k4, x2_4, focus, global_delay)
        for point, (k4, x2_4) in line_geometry(directions, sample_rate).items()
    }


def tile_corner_points(tile):
    row, column = divmod(tile, 4)
    return [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]


def tile_seed_array(seeds, tile):
    """seeds[corner][beam] of a tile from the per-point table."""
    return [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(tile)]


# COARSE OFFSETS

def usable_centre(line_depth):
    return (8 + 8 * (line_depth - 4) + 7) / 2


def tile_offsets(directions, window_start, window_length, line_depth, global_delay=GLOBAL_DELAY,
                 sample_rate=SAMPLE_RATE):
    """O_b per tile so that element delays at mid-window sit in the middle of 1..LD-4 samples."""
    check_line_depth(line_depth)
    geometry = line_geometry(directions, sample_rate)
    focus = 32 * window_start + 32 * (window_length // 2)
    offsets = []
    for tile in range(16):
        pair = []
        for beam in range(2):
            corners = []
            for gx, gy in tile_corner_points(tile):
                k4, x2_4 = geometry[(gx, gy, beam)]
                corners.append(32 * global_delay + focus - nearest_path(k4, x2_4, focus))
            coarse = [(int(ELEMENT_WEIGHTS[element] @ np.array(corners)) + 128) >> 8 for element in range(16)]
            middle = (min(coarse) + max(coarse)) / 2
            offset = round_half_up((middle - usable_centre(line_depth)) / 8)
            if not fits(offset, 8):
                raise ValueError("coarse offset does not fit 8 bits")
            pair.append(offset)
        offsets.append(pair)
    return offsets


def centred_offsets(seeds, window_length, line_depth):
    """Offsets from the tracker state at mid-window, for seeds that need not follow a geometry."""
    check_line_depth(line_depth)
    points = sorted(seeds)
    middle = tracker_snapshots(np.array([seeds[point] for point in points]), [32 * (window_length // 2)])[0]
    delay = dict(zip(points, middle))
    offsets = []
    for tile in range(16):
        pair = []
        for beam in range(2):
            corners = np.array([delay[(gx, gy, beam)] for gx, gy in tile_corner_points(tile)])
            coarse = [(int(ELEMENT_WEIGHTS[element] @ corners) + 128) >> 8 for element in range(16)]
            offset = round_half_up(((min(coarse) + max(coarse)) / 2 - usable_centre(line_depth)) / 8)
            if not fits(offset, 8):
                raise ValueError("coarse offset does not fit 8 bits")
            pair.append(offset)
        offsets.append(pair)
    return offsets


def clamped_delays(seeds, offsets, window_length, line_depth):
    """Element delays of a line outside 1 to LINE_DEPTH - 4 samples, over tiles, beams and samples."""
    check_line_depth(line_depth)
    points = sorted(seeds)
    column = {point: index for index, point in enumerate(points)}
    snapshots = tracker_snapshots(np.array([seeds[point] for point in points]),
                                  [32 * k for k in range(window_length)])
    count = 0
    for tile in range(16):
        for beam in range(2):
            corners = snapshots[:, [column[(gx, gy, beam)] for gx, gy in tile_corner_points(tile)]]
            delays = ((corners @ ELEMENT_WEIGHTS.T + 128) >> 8) - 8 * offsets[tile][beam]
            count += int(np.sum((delays < 8) | (delays > 8 * (line_depth - 4) + 7)))
    return count


# APODIZATION

def apodization(kind="hamming", peak=255):
    """Weights w[beam][e] over the 16x16 array."""
    index = np.arange(16)
    if kind == "hamming":
        profile = 0.54 - 0.46 * np.cos(2 * np.pi * (index + 0.5) / 16)
    elif kind == "tukey":
        profile = np.ones(16)
        edge = (index < 4) | (index > 11)
        distance = np.minimum(index, 15 - index)
        profile[edge] = 0.5 - 0.5 * np.cos(np.pi * (distance[edge] + 0.5) / 4)
    elif kind == "flat":
        profile = np.ones(16)
    else:
        raise ValueError(kind)
    window = np.outer(profile, profile).reshape(256)
    weights = np.floor(peak * window / window.max() + 0.5).astype(int)
    return [weights.copy(), weights.copy()]


def tile_weights(weights, tile, beam):
    row, column = divmod(tile, 4)
    return [int(weights[beam][16 * (4 * row + r) + 4 * column + c]) for r in range(4) for c in range(4)]


# PACKETS

def seed_bytes(seed):
    delay, error, increment0, increment1 = seed
    word = (
        (delay & 0x3FFF)
        | (error & 0xFFFFFF) << 14
        | (increment0 & 0xFFFFFF) << 38
        | (increment1 & 0xFFFFFF) << 62
    )
    return list(word.to_bytes(11, "little"))


def seed_from_bytes(payload):
    word = int.from_bytes(bytes(payload), "little")

    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    return (
        signed(word & 0x3FFF, 14),
        signed((word >> 14) & 0xFFFFFF, 24),
        signed((word >> 38) & 0xFFFFFF, 24),
        signed((word >> 62) & 0xFFFFFF, 24),
    )


def corner_packet(gx, gy, beam, seed):
    return [CORNER, beam << 7 | (gy & 7) << 4 | (gx & 7)] + seed_bytes(seed)


def apod_packet(node, beam, weights):
    if len(weights) != 16 or min(weights) < 0 or max(weights) > 255:
        raise ValueError("apodization weights are 16 values of 0..255")
    return [APOD, beam << 7 | node] + [int(weight) for weight in weights]


def offset_packet(node, offsets):
    return [OFFSET, node] + [int(offset) & 0xFF for offset in offsets]


def topwr_packet(address, value):
    return [TOPWR, address, value & 0xFF, (value >> 8) & 0xFF]


def arm_packet():
    return [ARM, 0x00]


def read_packet(address):
    return [READ, address, 0x00, 0x00]


def clear_packet():
    return [CLEAR, 0x00]


def line_load(seeds=None, offsets=None, weights=None, window=None):
    """Packets of a line load: apodization, offsets, corner seeds, W and N (no ARM)."""
    packets = []
    if weights is not None:
        for tile in range(16):
            for beam in range(2):
                packets.append(apod_packet(tile, beam, tile_weights(weights, tile, beam)))
    if offsets is not None:
        for tile in range(16):
            packets.append(offset_packet(tile, offsets[tile]))
    if seeds is not None:
        for (gx, gy, beam), seed in sorted(seeds.items(), key=lambda item: (item[0][2], item[0][1], item[0][0])):
            packets.append(corner_packet(gx, gy, beam, seed))
    if window is not None:
        packets.append(topwr_packet(WSTART, window[0]))
        packets.append(topwr_packet(WLEN, window[1]))
    return packets
