import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import generate_cases  # noqa: E402
from rxbf_model.arithmetic import tile_line  # noqa: E402
from rxbf_model.case_files import TopCase  # noqa: E402
from rxbf_model.grade import Grade  # noqa: E402
from rxbf_model.host import (  # noqa: E402
    apodization, arm_packet, beam_direction, corner_position, line_load, line_seeds, quantized_geometry,
    tile_corner_points, tile_offsets, tile_weights,
)
from rxbf_model.sequencer import Sequencer, Timing, check_margins  # noqa: E402
from rxbf_model.tile_bench import FRAME_CYCLE, SETTLE, TileSchedule, simulate_tile  # noqa: E402

GRADE_35 = Grade()
GRADE_40 = Grade.from_clock_period(781.25)
BENCH_PERIOD_40 = 781.0     # ps, the bench rounds +period_ns=0.78125 to whole picoseconds


# GRADES

def test_grades():
    assert (GRADE_35.clock_period, GRADE_35.sample_rate) == (892.8, 35e6)
    assert (GRADE_40.clock_period, GRADE_40.sample_rate) == (781.25, 40e6)
    assert (GRADE_40.frame_period, GRADE_40.ring_cycles) == (25000.0, 25.6)


def test_seeds_follow_the_sample_rate():
    # the array is 8/7 as many distance units wide at 40 MS/s, and so is each steering term k4
    assert corner_position(4, 0, 40e6)[0] == pytest.approx(8 / 7 * corner_position(4, 0)[0])
    assert corner_position(4, 0)[0] == pytest.approx(8 * 150e-6 / (1540 / (32 * 35e6)))
    direction = beam_direction(20, 0)
    for gx, gy in ((0, 0), (4, 0), (0, 4), (4, 4)):
        k4, x2_4 = quantized_geometry(corner_position(gx, gy), direction)
        fast_k4, fast_x2_4 = quantized_geometry(corner_position(gx, gy, 40e6), direction)
        assert abs(fast_k4 - 8 / 7 * k4) <= 1
        assert abs(fast_x2_4 - 64 / 49 * x2_4) <= 1


# ARMING MARGIN

@pytest.mark.parametrize("grade, ring_period, arm_margin, swap_quiet", [
    (GRADE_35, 20000.0, 24, 16),
    (GRADE_35, 4000.0, 24, 4),
    (GRADE_40, 20000.0, 28, 18),
    (GRADE_40, 4000.0, 24, 4),
])
def test_margins_follow_the_clock(grade, ring_period, arm_margin, swap_quiet):
    case = TopCase("margins", 24, ring_period, grade.clock_period)
    assert (case.arm_margin, case.swap_quiet) == (arm_margin, swap_quiet)


def test_arm_margin_at_the_grade_clock():
    # At 1.28 GHz the 34 ring_clk cycles (680 ns) bind, not the 24 frames (600 ns)
    case = TopCase("margins", 24, 20000.0, GRADE_40.clock_period)
    assert (case.arm_margin - 1) * case.frame_period < 34 * 20000.0 <= case.arm_margin * case.frame_period
    assert 24 * case.frame_period < 34 * 20000.0


def armed_line(grade, gap):
    """A full line load and ARM on the 20 ns ring, and a trigger `gap` frames after the load ends."""
    line_depth = 24
    start, length = line_depth + 4, 16
    directions = [beam_direction(10, 5), beam_direction(13, 5)]
    seeds = line_seeds(directions, start, sample_rate=grade.sample_rate)
    offsets = tile_offsets(directions, start, length, line_depth, sample_rate=grade.sample_rate)
    case = TopCase("armed", line_depth, grade.ring_period, grade.clock_period)
    armed = case.burst(2, line_load(seeds, offsets, apodization(), (start, length)) + [arm_packet()])
    case.trigger(armed + gap)
    case.finish(armed + gap + start + length + 8)
    scenario = case.scenario()
    return case, scenario, Sequencer(scenario, Timing()).run()


def test_trigger_after_the_arm_margin_is_kept():
    case, scenario, outcome = armed_line(GRADE_40, 28)
    check_margins(scenario, outcome, arm_margin=case.arm_margin)
    assert outcome.counters == [1, 0, 0]
    arm_time = outcome.arms_time(outcome.arms[-1][0])
    assert scenario.triggers[0] * case.frame_period - arm_time >= 34 * 20000.0


def test_trigger_at_the_1120_mhz_margin_is_refused():
    # 24 frames suffice at 892.8 ps, but are 120 ns short of 34 ring_clk cycles at 781.25 ps
    case, scenario, outcome = armed_line(GRADE_35, 24)
    check_margins(scenario, outcome, arm_margin=case.arm_margin)
    case, scenario, outcome = armed_line(GRADE_40, 24)
    with pytest.raises(ValueError, match="ARM less than 28 frames before the trigger"):
        check_margins(scenario, outcome, arm_margin=case.arm_margin)


# TILE LOADS AND SWAPS

TILE_NODE = 5
TILE_DEPTH = 24
TILE_START, TILE_LENGTH = TILE_DEPTH + 8, 8
TILE_FRAMES = 200


def tile_config(grade):
    directions = [beam_direction(20, 0), beam_direction(23, 0)]
    seeds = line_seeds(directions, TILE_START, sample_rate=grade.sample_rate)
    offsets = tile_offsets(directions, TILE_START, TILE_LENGTH, TILE_DEPTH, sample_rate=grade.sample_rate)
    return seeds, offsets, apodization("hamming")


def last_landing(grade):
    """clk cycle by which a tile load gated at cycle 64 has settled in the shadows, plus the
    literal model's 32-cycle margin."""
    seeds, offsets, weights = tile_config(grade)
    schedule = TileSchedule(TILE_NODE, TILE_DEPTH, TILE_FRAMES, grade.clock_period, grade.ring_period)
    schedule.burst(64, generate_cases.tile_load(TILE_NODE, seeds, offsets, weights))
    return schedule.ring_window()[-1][1] + SETTLE * schedule.ring_cycles + 32


def tile_window(grade, swap):
    """One window swapped at clk cycle `swap` after the load; returns the literal model's words
    and the sums of the loaded configuration."""
    seeds, offsets, weights = tile_config(grade)
    samples = np.random.default_rng(40).integers(-512, 512, size=(TILE_FRAMES, 16))
    schedule = TileSchedule(TILE_NODE, TILE_DEPTH, TILE_FRAMES, grade.clock_period, grade.ring_period)
    schedule.samples(samples)
    schedule.burst(64, generate_cases.tile_load(TILE_NODE, seeds, offsets, weights))
    first = math.ceil((swap + 24 - FRAME_CYCLE) / 32)      # first seq_frame 24 cycles after the swap or later
    schedule.window(swap, first, TILE_LENGTH)
    words = simulate_tile(schedule)

    tile_seeds = [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(TILE_NODE)]
    pair = [tile_weights(weights, TILE_NODE, beam) for beam in range(2)]
    sums = tile_line(tile_seeds, offsets[TILE_NODE], pair, samples[first - TILE_START:], TILE_START, TILE_LENGTH,
                     TILE_DEPTH)
    return words, [(1 - beam, int(sums[k][beam]) & 0xFFFF) for k in range(TILE_LENGTH) for beam in range(2)]


def test_load_ending_just_before_its_swap():
    swap = math.floor(last_landing(GRADE_40)) + 1
    words, expected = tile_window(GRADE_40, swap)
    assert words == expected


def test_load_ending_at_its_swap_is_refused():
    swap = math.floor(last_landing(GRADE_40))
    with pytest.raises(ValueError, match="lands within 32 cycles of the swap"):
        tile_window(GRADE_40, swap)


def test_swap_placed_for_1120_mhz_is_refused_at_1280_mhz():
    # 145 bytes at 25.6 instead of 22.4 clk cycles each end about 460 cycles later
    early = math.floor(last_landing(GRADE_35)) + 1
    assert last_landing(GRADE_40) - early > 400
    with pytest.raises(ValueError, match="lands within 32 cycles of the swap"):
        tile_window(GRADE_40, early)


@pytest.mark.parametrize("maker", [generate_cases.tile_workload, generate_cases.tile_limits,
                                   generate_cases.tile_ring])
def test_tile_swaps_follow_the_clock(maker):
    swaps = {}
    for grade in (GRADE_35, GRADE_40):
        schedule = maker(24, grade).schedule
        landings = [high + SETTLE * schedule.ring_cycles + 32 for _, high in schedule.ring_window()]
        for swap, _, _ in schedule.windows:
            before = [landing for (low, _), landing in zip(schedule.ring_window(), landings) if low < swap]
            assert max(before) < swap
        swaps[grade] = [swap for swap, _, _ in schedule.windows]
    assert swaps[GRADE_40][0] > swaps[GRADE_35][0]


@pytest.mark.parametrize("maker", [generate_cases.tile_workload, generate_cases.tile_limits])
def test_load_that_misses_its_swap_is_refused(maker):
    # at 50 ns the ring settles in 256 clk cycles, more than the slack of the frames placed after a load
    slow = replace(GRADE_40, ring_period=50000.0)
    with pytest.raises(ValueError, match="load too late"):
        maker(24, slow)


# IDLE GAP

def test_workload_load_ends_in_the_idle_gap():
    case = generate_cases.workload(24, GRADE_40)
    scenario = case.scenario()
    outcome = Sequencer(scenario, Timing()).run()
    check_margins(scenario, outcome, arm_margin=case.arm_margin)
    case.outcome = outcome
    generate_cases.check_idle(case)

    # line 1's load starts after line 0's swap and ends with its ARM in the last frames of the idle window
    idle_from, idle_to = case.idle
    line0, line1 = outcome.lines
    gate = min(gate for gate, _, _ in scenario.ring if gate > line0.first_frame)
    assert line0.swap_time / case.frame_period + case.swap_quiet <= gate < idle_from
    arm_frame = outcome.arms_time(outcome.arms[-1][0]) / case.frame_period
    assert idle_to - 2 <= arm_frame <= idle_to
    assert line1.first_frame == idle_to + case.arm_margin


# DROPPED LINES

def test_dropped_ring_period_follows_the_clock():
    assert GRADE_35.dropped_ring_period == 850.0
    assert GRADE_40.dropped_ring_period == 750.0
    for period in (700.0, 781.25, 800.0, 892.8, 1000.0):
        ring = Grade.from_clock_period(period).dropped_ring_period
        assert ring % 2 == 0 and ring <= 0.96 * period < ring + 10
    assert GRADE_40.dropped_ring_period < 30 / 31 * BENCH_PERIOD_40


class SlowDroppedRing(Grade):
    @property
    def dropped_ring_period(self):
        return GRADE_35.dropped_ring_period


def test_dropped_at_the_grade_clock(monkeypatch):
    monkeypatch.setattr(generate_cases, "DROPS", 8)
    case = generate_cases.dropped(24, GRADE_40)
    assert case.ring_period == 750.0
    assert case.evaluate().counters == [0, 0, 8]


def test_dropped_with_the_1120_mhz_ring_is_refused(monkeypatch):
    monkeypatch.setattr(generate_cases, "DROPS", 8)
    case = generate_cases.dropped(24, SlowDroppedRing(781.25, 40e6))
    with pytest.raises(ValueError, match="depends on RTL timing"):
        case.evaluate()
