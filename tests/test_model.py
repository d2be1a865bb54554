import math
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rxbf_model.arithmetic import (  # noqa: E402
    COEFFICIENTS, clamp_delay, element_delay, filter_output, interpolate, round_and_saturate,
    tile_line, tracker_run, tracker_snapshots,
)
from rxbf_model.case_files import TopCase  # noqa: E402
from rxbf_model.host import (  # noqa: E402
    WLEN, WSTART, apodization, arm_packet, beam_direction, clamped_delays, corner_position,
    corner_seed, exact_path, flat_seed, line_load, line_seeds, nearest_path, quantized_geometry,
    tile_corner_points, tile_offsets, topwr_packet,
)
from rxbf_model.ring import PacketParser, node_stream  # noqa: E402
from rxbf_model.sequencer import FRAME_PERIOD, Sequencer, Timing, run_scenario, timing_corners  # noqa: E402
from rxbf_model.tile_bench import TileSchedule, simulate_tile  # noqa: E402


# CORNER TRACKERS

def random_trackers(generator, count, reach, global_delay, longest):
    trackers = []
    while len(trackers) < count:
        radius = reach * math.sqrt(generator.uniform(0.0, 1.0))
        angle = generator.uniform(0.0, 2 * math.pi)
        position = (radius * math.cos(angle), radius * math.sin(angle))
        direction = beam_direction(generator.uniform(-60, 60), generator.uniform(-45, 45))
        start = int(generator.integers(16, 400))
        length = int(generator.integers(64, longest + 1))
        k4, x2_4 = quantized_geometry(position, direction)
        seed = corner_seed(k4, x2_4, 32 * start, global_delay)
        trackers.append((position, direction, start, length, k4, x2_4, seed))
    return trackers


@pytest.mark.parametrize("reach, global_delay, count, longest", [
    (1300.0, 40, 40, 1200),       # corner points of this array
    (7999.0, 0, 12, 1200),        # largest |E| the tracker widths allow
    (7999.0, 0, 2, 16383 - 400),  # the longest window, D close to 2^19
])
def test_tracker_follows_geometry(reach, global_delay, count, longest):
    generator = np.random.default_rng(int(reach) + count)
    for position, direction, start, length, k4, x2_4, seed in random_trackers(
            generator, count, reach, global_delay, longest):
        steps = 32 * length
        delays = tracker_snapshots([seed], range(steps + 1))[:, 0]
        focus = 32 * start + np.arange(steps + 1)
        x, y = position
        projection = x * direction[0] + y * direction[1]
        exact = focus / 2 + np.sqrt(focus * focus / 4 - focus * projection + x * x + y * y)
        error = delays - (32 * global_delay + focus - exact)
        assert np.abs(error).max() <= 1.0, (position, direction, start, length)

        # the recursion keeps the nearest integer of the quantized curve (sampled)
        for step in range(0, steps + 1, 97):
            expected = 32 * global_delay + int(focus[step]) - nearest_path(k4, x2_4, int(focus[step]))
            assert delays[step] == expected


def test_worked_example():
    direction = beam_direction(18.5, 0.0)
    position = corner_position(4, 0)
    k4, x2_4 = quantized_geometry(position, direction)
    assert (k4, x2_4) == (1108, 6093223)
    assert nearest_path(k4, x2_4, 1024) == 1737
    seed = corner_seed(k4, x2_4, 1024, 40)
    assert seed == (567, -5648, -5842, 3958)

    history = tracker_run(seed, 32 * 1199)
    assert history[:9] == [
        (567, -5648, -5842, 3958),
        (567, -1690, -5846, 3958),
        (567, 2268, -5850, 3958),
        (568, -3582, -5850, 3954),
        (568, 372, -5854, 3954),
        (569, -5482, -5854, 3950),
        (569, -1532, -5858, 3950),
        (569, 2418, -5862, 3950),
        (570, -3444, -5862, 3946),
    ]
    snapshots = {k: history[32 * k][0] for k in (0, 1, 2, 10, 100, 1199)}
    assert snapshots == {0: 567, 1: 579, 2: 592, 10: 686, 100: 1198, 1199: 1520}
    for k, delay in snapshots.items():
        exact = 32 * 40 + 1024 + 32 * k - exact_path(position, direction, 1024 + 32 * k)
        assert abs(delay - exact) < 0.64


# FILTER TABLE

def lagrange(tap, fraction):
    nodes = (-1, 0, 1, 2)
    value = Fraction(1)
    for other, node in enumerate(nodes):
        if other != tap:
            value *= (fraction - node) / Fraction(nodes[tap] - node)
    return value


def test_coefficient_table():
    for phase, row in enumerate(COEFFICIENTS):
        expected = tuple(math.floor(256 * lagrange(tap, Fraction(phase, 8)) + Fraction(1, 2)) for tap in range(4))
        assert row == expected
        assert sum(row) == 256
        assert all(-512 <= value <= 511 for value in row)


# INTERPOLATION, CLAMP, FILTER AND SATURATION

def test_interpolation_edges():
    assert [interpolate([100] * 4, element) for element in range(16)] == [25] * 16
    assert interpolate([2] * 4, 0) == 1          # S = 128, tie rounds up
    assert interpolate([-2] * 4, 7) == 0         # S = -128, tie rounds up
    assert interpolate([-3] * 4, 9) == -1        # S = -192, floor
    assert interpolate([0, 64, 128, 192], 0) == 6     # weights 49, 7, 7, 1
    assert interpolate([0, 64, 128, 192], 15) == 42   # weights 1, 7, 7, 49
    assert interpolate([0, 64, 128, 192], 6) == 22    # weights 15, 25, 9, 15, S = 5632


def test_clamp_edges():
    assert [clamp_delay(value, 16) for value in (-40, 7, 8, 9, 102, 103, 104, 500)] == [8, 8, 8, 9, 102, 103, 103, 103]
    assert clamp_delay(72, 12) == 71
    assert clamp_delay(168, 24) == 167
    assert element_delay([1294] * 4, 5, 34, 16) == 52      # Dint 6, phase 4 on an E0 tie
    assert element_delay([1294] * 4, 5, 41, 16) == 8       # below one sample
    assert element_delay([1294] * 4, 5, 27, 16) == 103     # beyond LD-4


def test_filter_edges():
    assert filter_output([17, -300, 45, 99], 0) == -300
    assert filter_output([-512, 511, 511, -512], 4) == 639
    assert filter_output([511, -512, -512, 511], 4) == -640
    assert filter_output([1, 1, 0, 0], 4) == 1       # F = 128
    assert filter_output([-1, -1, 0, 0], 4) == 0     # F = -128
    assert filter_output([0, 1, 0, 0], 7) == 0       # F = 34
    assert filter_output([511] * 4, 3) == 511


def test_saturation_edges():
    cases = {
        2097119: 32767, 2097120: 32767, 2097183: 32767, 10 ** 7: 32767,
        -2097184: -32768, -2097185: -32768, -10 ** 7: -32768,
        31: 0, 32: 1, -32: 0, -33: -1, 408000: 6375,
    }
    assert {value: round_and_saturate(value) for value in cases} == cases


def test_tile_line_by_hand():
    flat = flat_seed(1294, 768)
    seeds = [[flat, flat] for _ in range(4)]
    samples = np.full((24 + 8, 16), 100)
    output = tile_line(seeds, [34, 41], [[255] * 16, [1] * 16], samples, 24, 8, 16)
    assert output[:, 0].tolist() == [6375] * 8             # 16 * 100 * 255 / 64
    assert output[:, 1].tolist() == [25] * 8               # 1600 / 64 = 25.0
    samples[:, 3] = -512
    output = tile_line(seeds, [34, 41], [[255] * 16, [1] * 16], samples, 24, 8, 16)
    assert output[:, 0].tolist() == [3937] * 8             # (15 * 100 - 512) * 255 / 64 = 3936.56
    assert output[:, 1].tolist() == [15] * 8
    samples = np.full((24 + 8, 16), 2)
    output = tile_line(seeds, [34, 41], [[1] * 16, [255] * 16], samples, 24, 8, 16)
    assert output[:, 0].tolist() == [1] * 8                # 32 / 64, tie rounds up
    assert output[:, 1].tolist() == [128] * 8              # 8160 / 64 = 127.5


@pytest.mark.parametrize("line_depth", [12, 24])
def test_tile_models_agree(line_depth):
    start, length, node = line_depth + 8, 40, 6
    generator = np.random.default_rng(line_depth)
    directions = [beam_direction(30, -20), beam_direction(-35, 10)]
    seeds = line_seeds(directions, start)
    offsets = tile_offsets(directions, start, length, line_depth)
    weights = [list(generator.integers(0, 256, 256)), list(generator.integers(0, 256, 256))]
    first = 112
    frame_count = first + length + 4
    samples = generator.integers(-512, 512, size=(frame_count, 16))

    packets = line_load(seeds, offsets, weights)
    schedule = TileSchedule(node, line_depth, frame_count)
    schedule.samples(samples)
    schedule.burst(0, [packet for packet in packets if packet_for_node(packet, node)])
    schedule.window(32 * (first - 1) + 16, first, length)
    words = simulate_tile(schedule)

    tile_seeds = [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(node)]
    tile_weights = [[int(weights[beam][16 * (4 + r) + 8 + c]) for r in range(4) for c in range(4)] for beam in range(2)]
    sums = tile_line(tile_seeds, offsets[node], tile_weights, samples[first - start:], start, length, line_depth)
    assert words == [(1 - beam, int(sums[k][beam]) & 0xFFFF) for k in range(length) for beam in range(2)]


def packet_for_node(packet, node):
    shadow, _ = node_stream(node, [(1, value) for value in packet] + [(0, 0)])
    fields = [byte for corner in shadow.seed for beam in corner for byte in beam]
    fields += [weight for beam in shadow.apod for weight in beam] + shadow.offset
    return any(value is not None for value in fields)


# RING FRAMING

def test_packet_framing():
    parser = PacketParser()
    events = []
    stream = [0x30, 0x02, 0x05, 0x06, 0x50, 0x00] + [None] + [0x10, 0x11, 0x01] + [None]
    stream += [0x85, 0x50, 0x00] + [None] + [0x70]
    for value in stream:
        events += parser.feed(value is not None, value or 0)
    kinds = [event[0] for event in events if event[0] in ("end", "cut", "unknown")]
    assert kinds == ["end", "end", "cut", "unknown"]
    assert parser.busy


# LINE SEQUENCE

@pytest.mark.parametrize("line_depth", [12, 24])
def test_back_to_back_lines(line_depth):
    windows = [(line_depth + 8, 100), (line_depth + 4, 80), (line_depth + 4, 60), (line_depth + 4, 40)]
    directions = [beam_direction(10, 5), beam_direction(13, 5)]
    seeds = line_seeds(directions, windows[0][0])
    offsets = tile_offsets(directions, windows[0][0], windows[0][1], line_depth)
    case = TopCase("back_to_back", line_depth)
    loaded = case.burst(2, line_load(seeds, offsets, apodization(), windows[0]) + [arm_packet()])
    first = loaded + 24
    planned = [first]
    case.trigger(first)
    for start, length in windows[1:]:
        case.burst(first + 16, [topwr_packet(WSTART, start), topwr_packet(WLEN, length), arm_packet()])
        previous = windows[len(planned) - 1]
        first += previous[0] + previous[1]
        planned.append(first)
        case.trigger(first)
    case.finish(first + windows[-1][0] + windows[-1][1] + 8)
    scenario = case.scenario()

    corners = [Timing(ring_phase=phase, sync_edges=sync, trigger_delay=trigger, drain_delay=drain)
               for phase in (0.0, 11000.0) for sync in (2, 3) for trigger in (1, 8) for drain in (62, 128)]
    for timing in corners:
        model = Sequencer(scenario, timing).run()
        assert model.counters == [4, 0, 0]
        assert [(line.first_frame, line.window_start, line.window_length) for line in model.lines] == [
            (frame, start, length) for frame, (start, length) in zip(planned, windows)]
        for before, after in zip(model.lines, model.lines[1:]):
            swap_frame = after.swap_time / FRAME_PERIOD
            assert swap_frame == before.drain_end / FRAME_PERIOD

            # Tile clocks turned on at the swap at the latest still write every sample the line reads.
            first_read = after.first_frame + after.window_start - line_depth + 2
            assert swap_frame + 1 <= first_read
            assert swap_frame < after.first_frame + after.window_start + 1


# RING PERIOD

def test_margins_follow_the_ring_period():
    spec = TopCase("spec", 24)
    fast = TopCase("fast", 24, 4000.0)
    assert (spec.arm_margin, spec.swap_quiet) == (24, 16)
    assert (fast.arm_margin, fast.swap_quiet) == (24, 4)
    assert sorted({corner.ring_phase for corner in timing_corners(4000.0)}) == [0.0, 1333, 2667, 3990.0]


def swap_with_ring_reset(ring_period, offset):
    """A back-to-back trigger whose deferred swap meets a ring reset in the trigger frame."""
    line_depth = 24
    start, length = line_depth + 8, 32
    directions = [beam_direction(10, 5), beam_direction(13, 5)]
    seeds = line_seeds(directions, start)
    offsets = tile_offsets(directions, start, length, line_depth)
    case = TopCase("swap", line_depth, ring_period)
    loaded = case.burst(2, line_load(seeds, offsets, apodization(), (start, length)) + [arm_packet()])
    first0 = loaded + case.arm_margin
    case.trigger(first0)
    case.burst(first0 + case.swap_quiet, [arm_packet()])
    first1 = first0 + start + length
    case.trigger(first1)
    case.ring_reset(first1, 8, offset)
    case.finish(first1 + start + length + 8)
    return case.scenario()


def test_ring_reset_inside_the_trigger_frame():
    # Cycle 16 puts the fall of armed_s after every trigger decision and before the drain ends.
    assert run_scenario(swap_with_ring_reset(4000.0, 16)).counters == [1, 0, 1]
    assert run_scenario(swap_with_ring_reset(20000.0, 0)).counters == [1, 0, 1]

    # At cycle 0 and a 4 ns ring, armed_s can fall before or after the trigger decision.
    with pytest.raises(ValueError, match="depends on RTL timing"):
        run_scenario(swap_with_ring_reset(4000.0, 0))


# STEEP STEERING

@pytest.mark.parametrize("line_depth", [16, 24])
def test_steep_steering_needs_tile_offsets(line_depth):
    # 36 degrees adds about 8 samples of delay per patch, and the shared corner points carry all of it.
    directions = [beam_direction(34.5, 0.0), beam_direction(37.5, 0.0)]
    start, length = 400, 64
    seeds = line_seeds(directions, start)
    offsets = tile_offsets(directions, start, length, line_depth)
    assert clamped_delays(seeds, offsets, length, line_depth) == 0
    common = [[round(sum(pair[beam] for pair in offsets) / 16) for beam in range(2)]] * 16
    assert clamped_delays(seeds, common, length, line_depth) > 1000


# ARMING

def early_trigger(gap):
    """A trigger `gap` frames after the ARM's last byte, then another after the arm margin."""
    line_depth = 24
    start, length = line_depth + 4, 16
    directions = [beam_direction(10, 5), beam_direction(13, 5)]
    seeds = line_seeds(directions, start)
    offsets = tile_offsets(directions, start, length, line_depth)
    case = TopCase("early", line_depth, 4000.0)
    armed = case.burst(2, line_load(seeds, offsets, apodization(), (start, length)) + [arm_packet()], idle=0)
    case.trigger(armed + gap)
    case.trigger(armed + case.arm_margin)
    case.finish(armed + case.arm_margin + start + length + 8)
    return case.scenario()


def test_trigger_waits_for_the_arm_to_return():
    # The ARM comes back from the chain 19 ring_clk cycles (76 ns at 4 ns) after its last byte.
    early = run_scenario(early_trigger(0))
    assert [line.first_frame for line in early.lines] == [early.scenario.triggers[1]]
    assert early.counters == [1, 1, 0]
    late = run_scenario(early_trigger(4))
    assert [line.first_frame for line in late.lines] == [late.scenario.triggers[0]]
    assert late.counters == [1, 1, 0]
