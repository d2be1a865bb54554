#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

from rxbf_model.arithmetic import check_line_depth, tile_line
from rxbf_model.case_files import READ_QUIET, TileCase, TopCase
from rxbf_model.grade import Grade
from rxbf_model.host import (
    DROPPED, GLOBAL_DELAY, IGNORED, LINES, OFFSET, STATUS, WLEN, WSTART,
    apod_packet, apodization, arm_packet, beam_direction, centred_offsets, clamped_delays, clear_packet,
    corner_packet,
    flat_seed, line_load, line_seeds, offset_packet, read_packet, tile_corner_points, tile_offsets,
    tile_weights, topwr_packet,
)
from rxbf_model.ring import node_stream
from rxbf_model.stimulus import echo_frames, limit_samples, scatterers_along, tile_samples
from rxbf_model.tile_bench import SETTLE, TileSchedule

ROOT = Path(__file__).resolve().parents[1]
RING_FAST = 4000.0       # ps, ring_clk of every top case but workload
IDLE_FRAMES = 128        # workload's idle window, at its ring_clk
RESET_CYCLE = 16         # clk cycle of the trigger frame at which swap_armed_low resets the ring
RAMP_SPAN = (1 << 23) - (1 << 16)   # tracker increments of the limits case, within 24 bits
RAMP_START = 4096 - 512  # T of the limits ramps, which pass bit 12 in mid-window
IGNORED_TRIGGERS = 160   # triggers of control while nothing is armed, past bit 7 of IGNORED
DROPS = 1025             # lines dropped at their swap, past bit 10 of DROPPED
SWAP_CYCLE = 5           # clk cycle of the trigger frame that holds the swap
AMPLITUDES = (380, 260, 330, 210, 300, 240, 350, 280)

# Steering (azimuth, elevation) in degrees of the line; beams sit 1.5 degrees either side
ANGLE0 = (0.0, 0.0)
ANGLE1 = (20.0, 0.0)
ANGLE2 = (-25.0, 15.0)
ANGLE_STEEP = (36.0, 0.0)   # delay grows by about 8 samples per patch


def package_line_depth():
    text = (ROOT / "rtl" / "rxbf_pkg.sv").read_text()
    match = re.search(r"LINE_DEPTH\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("LINE_DEPTH not found in rtl/rxbf_pkg.sv")
    return int(match.group(1))


def directions(angle, spread=1.5):
    azimuth, elevation = angle
    return [beam_direction(azimuth - spread, elevation), beam_direction(azimuth + spread, elevation)]


def line_config(angle, window_start, window_length, line_depth, grade):
    beams = directions(angle)
    return (line_seeds(beams, window_start, sample_rate=grade.sample_rate),
            tile_offsets(beams, window_start, window_length, line_depth, sample_rate=grade.sample_rate))


def echoes(angle, window_start, window_length, grade):
    return scatterers_along(directions(angle), window_start, window_length, 4, AMPLITUDES, grade.sample_rate)


def full_load(seeds, offsets, weights, window):
    return line_load(seeds, offsets, weights, window) + [arm_packet()]


def fire_first_line(case, angle, window, seeds, offsets, weights, grade):
    """Load and arm a case's first line from frame 2 and fire it; returns its trigger frame."""
    loaded = case.burst(2, full_load(seeds, offsets, weights, window))
    first = loaded + case.arm_margin
    case.trigger(first, echoes(angle, *window, grade))
    return first


def ramp_seed(delay, fraction, span=1 << 20):
    """Seed whose T rises by about `fraction` per step: large increments make the sign test a
    first-order sigma-delta, so s = 0 (T + 1) comes at a nearly fixed rate over a short window."""
    return (delay, -1, -round(span * (1 - fraction)), round(span * fraction))


def fill_samples(case, seed, grade):
    case.samples = echo_frames(case.frame_count, case.firings, seed, sample_rate=grade.sample_rate)


# TOP-LEVEL CASES

def workload(line_depth, grade):
    case = TopCase("workload", line_depth, grade.ring_period, grade.clock_period)
    start, length = line_depth + 16, 1200

    # line 0: angle 1, with the throughput window
    seeds, offsets = line_config(ANGLE1, start, length, line_depth, grade)
    first0 = fire_first_line(case, ANGLE1, (start, length), seeds, offsets, apodization("tukey"), grade)
    case.throughput_from = first0 + start + 100

    # line 1 loads during line 0 and on into the idle gap, where the tile clocks are stopped
    idle_from = first0 + start + length + 8
    seeds, offsets = line_config(ANGLE2, start, length, line_depth, grade)
    packets = full_load(seeds, offsets, apodization("hamming"), (start, length))
    load_frames = math.ceil((len(sum(packets, [])) + 1) * case.ring_cycle_frames) + 1
    gate = idle_from + IDLE_FRAMES - load_frames
    if gate < first0 + case.swap_quiet:
        raise ValueError("workload: line 1 load starts before line 0 has swapped")
    idle_to = case.burst(gate, packets)

    # line 1: angle 2
    first1 = idle_to + case.arm_margin
    case.trigger(first1, echoes(ANGLE2, start, length, grade))
    case.reads(first1 + start + 200, [LINES, IGNORED, DROPPED, STATUS])

    case.keys.append(f"throughput_from {case.throughput_from}")
    case.keys.append(f"idle_from {idle_from}")
    case.keys.append(f"idle_to {idle_to}")
    case.idle = (idle_from, idle_to)
    case.finish(first1 + start + length + 8)
    fill_samples(case, 101, grade)
    return case


def core_reset(line_depth, grade):
    case = TopCase("core_reset", line_depth, RING_FAST, grade.clock_period)
    start, length0, length1 = line_depth + 8, 64, 32
    seeds, offsets = line_config(ANGLE1, start, length0, line_depth, grade)
    first0 = fire_first_line(case, ANGLE1, (start, length0), seeds, offsets, apodization("hamming"), grade)

    # line 1 armed during line 0, so armed survives the core reset
    armed = case.burst(first0 + case.swap_quiet, [topwr_packet(WLEN, length1), arm_packet()])
    reset = first0 + start + 16
    if armed + case.arm_margin > reset:
        raise ValueError("core_reset: ARM too close to the reset")

    # rst_n low for 62 cycles: the synchronised reset ends at cycle 0 of frame reset + 2
    case.core_reset(reset, 62)
    case.trigger(reset + 1)
    case.trigger(reset + 2, echoes(ANGLE1, start, length1, grade))
    case.cut = 0
    case.reads(reset + 2 + 8, [LINES, IGNORED, DROPPED, STATUS])
    case.finish(reset + 2 + start + length1 + 8)
    fill_samples(case, 103, grade)
    return case


def ring_reset(line_depth, grade):
    case = TopCase("ring_reset", line_depth, RING_FAST, grade.clock_period)
    start0, length0 = line_depth + 8, 96
    start1, length1 = line_depth + 12, 32
    seeds0, offsets0 = line_config(ANGLE1, start0, length0, line_depth, grade)
    weights = apodization("hamming")
    first0 = fire_first_line(case, ANGLE1, (start0, length0), seeds0, offsets0, weights, grade)

    # line 1: beam 0 steered to ANGLE2, beam 1 kept
    seeds2, offsets2 = line_config(ANGLE2, start1, length1, line_depth, grade)
    seeds1 = {point: seed for point, seed in seeds2.items() if point[2] == 0}
    offsets1 = [[offsets2[tile][0], offsets0[tile][1]] for tile in range(16)]
    corners = [corner_packet(gx, gy, beam, seed) for (gx, gy, beam), seed in sorted(seeds1.items())]
    window = [topwr_packet(WSTART, start1), topwr_packet(WLEN, length1)]
    stream = [value for packet in window + corners for value in packet]

    # Load interrupted by the ring reset: only the bytes certain to play before it are listed,
    # and the reload waits for the reset to end because it is gated at the reset frame.
    load_from = first0 + case.swap_quiet
    reset = load_from + math.ceil(len(stream) / 2 * case.ring_cycle_frames)
    played = math.floor((reset - load_from) / case.ring_cycle_frames)
    if played >= len(stream) or played < 20:
        raise ValueError("ring_reset: the reset must fall inside the load")
    case.lines(load_from, [(1, value) for value in stream[:played]])
    case.ring_reset(reset, 16)
    reload = window + corners + [offset_packet(tile, offsets1[tile]) for tile in range(16)]
    loaded = case.burst(reset, reload)
    loaded = case.reads(loaded, [STATUS])
    loaded = case.burst(loaded, [arm_packet()])
    first1 = max(loaded + case.arm_margin, first0 + start0 + length0)
    scatterers = echoes(ANGLE2, start1, length1, grade)[:4] + echoes(ANGLE1, start1, length1, grade)[4:]
    case.trigger(first1, scatterers)
    case.reads(first1 + case.swap_quiet + 4, [LINES, STATUS])
    case.finish(first1 + start1 + length1 + 8)
    fill_samples(case, 104, grade)
    return case


def back_to_back(line_depth, grade):
    case = TopCase("back_to_back", line_depth, RING_FAST, grade.clock_period)
    windows = [(line_depth + 8, 64), (line_depth + 4, 48), (line_depth + 4, 32)]
    seeds, offsets = line_config(ANGLE2, windows[0][0], windows[0][1], line_depth, grade)
    weights = apodization("hamming")
    first = fire_first_line(case, ANGLE2, windows[0], seeds, offsets, weights, grade)

    # each next line is loaded during the window before it, with a shorter N
    changes = [apod_packet(5, 0, [255 - weight for weight in tile_weights(weights, 5, 0)]),
               apod_packet(10, 1, [128] * 16)]
    for index in (1, 2):
        start, length = windows[index]
        packets = [topwr_packet(WSTART, start), topwr_packet(WLEN, length), changes[index - 1], arm_packet()]
        armed = case.burst(first + case.swap_quiet, packets)
        previous = windows[index - 1]
        first = first + previous[0] + previous[1]
        if armed + case.arm_margin > first:
            raise ValueError("back_to_back: load does not fit the previous window")

        # armed, but the frame of the running window's last sample: ignored
        case.trigger(first - 1)
        case.trigger(first, echoes(ANGLE2, start, length, grade))

    case.reads(first + case.swap_quiet + 4, [LINES, IGNORED, DROPPED, WLEN])
    case.finish(first + windows[2][0] + windows[2][1] + 8)
    fill_samples(case, 105, grade)
    return case


def control(line_depth, grade):
    case = TopCase("control", line_depth, RING_FAST, grade.clock_period)
    start, length = line_depth + 4, 32
    seeds, offsets = line_config(ANGLE1, start, length, line_depth, grade)
    weights = apodization("hamming")
    load = line_load(seeds, offsets, weights)
    apod = [load[0:32:2], load[1:32:2]]
    offset_packets = load[32:48]
    corner_packets = load[48:]

    # power-up status, then a trigger in every frame of the load while nothing is armed
    end = case.reads(2, [STATUS])
    for frame in range(end + 2, end + 2 + IGNORED_TRIGGERS):
        case.trigger(frame)

    # The load comes in runs that start with a packet the tiles must step over (CLEAR, READ, TOPWR,
    # ARM), so a node that misframes it loses the writes behind it in the same run.
    end = case.burst(end + 4, [clear_packet()] + apod[0])
    end = case.burst(end, [read_packet(STATUS)] + apod[1], idle=READ_QUIET)
    end = case.burst(end, [topwr_packet(WSTART, line_depth + 8), topwr_packet(WLEN, length)] + offset_packets)

    # cut packet, then ARM refused with code 4 and the seeds behind it in the same run
    end = case.lines(end, [(1, OFFSET), (1, 3), (1, offsets[3][0] & 0xFF), (0, 0)])
    end = case.burst(end, [arm_packet()] + corner_packets)
    end = case.reads(end, [STATUS])
    end = case.burst(end, [clear_packet()])

    # unknown opcode: the rest of its valid run is skipped, writes included, and BAD refuses ARM
    wrong = [offset_packet(tile, [offsets[tile][0] + 5, offsets[tile][1] - 5]) for tile in range(16)]
    end = case.burst(end, [[0x80, 0x12], topwr_packet(WSTART, 999)] + wrong)
    end = case.burst(end, [arm_packet()])
    end = case.reads(end, [STATUS, WSTART])

    # window checks, one code at a time
    end = case.burst(end, [clear_packet(), topwr_packet(WSTART, line_depth + 3), arm_packet()])
    end = case.reads(end, [STATUS])
    end = case.burst(end, [clear_packet(), topwr_packet(WSTART, line_depth + 8), topwr_packet(WLEN, 0), arm_packet()])
    end = case.reads(end, [STATUS])
    end = case.burst(end, [clear_packet(), topwr_packet(WSTART, 16000), topwr_packet(WLEN, 384), arm_packet()])
    end = case.reads(end, [STATUS])

    # writes to read-only and unknown addresses do nothing
    end = case.burst(end, [clear_packet(), topwr_packet(WSTART, start), topwr_packet(WLEN, length),
                           topwr_packet(STATUS, 0xFFFF), topwr_packet(9, 0x1234)])
    end = case.reads(end, [STATUS, WSTART, WLEN, 9, 0x7F, IGNORED])

    # ARM accepted, then writes while armed are dropped
    end = case.burst(end, [arm_packet()])
    end = case.reads(end, [STATUS])
    end = case.burst(end, [apod_packet(6, 1, [1] * 16), topwr_packet(WLEN, 16)])
    end = case.reads(end, [STATUS, WLEN])

    # a trigger during the window is ignored
    first = end + case.arm_margin
    case.trigger(first, echoes(ANGLE1, start, length, grade))
    case.trigger(first + start + 8)
    case.reads(first + start + 12, [STATUS, LINES, IGNORED, DROPPED])
    case.finish(first + start + length + 8)
    fill_samples(case, 106, grade)
    return case


def swap_armed_low(line_depth, grade):
    case = TopCase("swap_armed_low", line_depth, RING_FAST, grade.clock_period)
    start, length0, length1 = line_depth + 8, 32, 32
    seeds, offsets = line_config(ANGLE1, start, length0, line_depth, grade)
    first0 = fire_first_line(case, ANGLE1, (start, length0), seeds, offsets, apodization("hamming"), grade)
    armed = case.burst(first0 + case.swap_quiet, [topwr_packet(WLEN, length1), arm_packet()])

    # back-to-back trigger accepted, ring reset in the same frame clears armed before the drain ends
    first1 = first0 + start + length0
    if armed + case.arm_margin > first1:
        raise ValueError("swap_armed_low: ARM too late")
    case.trigger(first1, echoes(ANGLE1, start, length1, grade))
    case.ring_reset(first1, 8, RESET_CYCLE)

    # the host rewrites W and N, checks status and arms again
    end = case.burst(first1 + case.swap_quiet, [topwr_packet(WSTART, start), topwr_packet(WLEN, length1)])
    end = case.reads(end, [STATUS, DROPPED])
    end = case.burst(end, [arm_packet()])
    first2 = end + case.arm_margin
    case.trigger(first2, echoes(ANGLE1, start, length1, grade))
    case.reads(first2 + case.swap_quiet + 4, [LINES, IGNORED, DROPPED, STATUS])
    case.finish(first2 + start + length1 + 8)
    fill_samples(case, 107, grade)
    return case


def steep(line_depth, grade):
    case = TopCase("steep", line_depth, RING_FAST, grade.clock_period)
    start, length = 400, 64
    seeds, offsets = line_config(ANGLE_STEEP, start, length, line_depth, grade)

    # The 25 shared corner points span the whole array's steering delay. Each tile fits its own
    # part of it into the line with its coarse offsets, which one offset for all tiles can't do.
    if clamped_delays(seeds, offsets, length, line_depth):
        raise ValueError("steep: delays clamped with the tiles' own offsets")
    common = [[round(sum(pair[beam] for pair in offsets) / 16) for beam in range(2)]] * 16
    if not clamped_delays(seeds, common, length, line_depth):
        raise ValueError("steep: the steering fits without per-tile offsets")

    first = fire_first_line(case, ANGLE_STEEP, (start, length), seeds, offsets, apodization("hamming"), grade)
    case.finish(first + start + length + 8)
    fill_samples(case, 109, grade)
    return case


def idle_swap(line_depth, grade):
    case = TopCase("idle_swap", line_depth, RING_FAST, grade.clock_period)
    start0, length0 = 300, 16
    start1, length1 = line_depth + 4, 16
    seeds0, offsets0 = line_config(ANGLE1, start0, length0, line_depth, grade)
    first0 = fire_first_line(case, ANGLE1, (start0, length0), seeds0, offsets0, apodization("hamming"), grade)

    # The tiles stay stopped from the swap to line 0's pre-roll, and the next line is loaded in
    # that gap as soon as line 0 is taken. A swap left pending would load it into line 0.
    seeds1, offsets1 = line_config(ANGLE2, start1, length1, line_depth, grade)
    packets = full_load(seeds1, offsets1, apodization("tukey"), (start1, length1))
    armed = case.burst(first0 + case.swap_quiet, packets)
    if armed >= first0 + start0 - line_depth - 2:
        raise ValueError("idle_swap: the next line's load must end before line 0's pre-roll")

    first1 = first0 + start0 + length0
    case.trigger(first1, echoes(ANGLE2, start1, length1, grade))
    case.reads(first1 + case.swap_quiet + 4, [LINES, IGNORED, DROPPED, STATUS])
    case.finish(first1 + start1 + length1 + 8)
    fill_samples(case, 110, grade)
    return case


def arm_race(line_depth, grade):
    case = TopCase("arm_race", line_depth, RING_FAST, grade.clock_period)
    start, length = line_depth + 4, 32
    seeds0, offsets0 = line_config(ANGLE1, start, length, line_depth, grade)
    first0 = fire_first_line(case, ANGLE1, (start, length), seeds0, offsets0, apodization("hamming"), grade)

    # Line 1 ends its load on a corner of u_tile_12, the last tile in the chain, and is fired
    # right after its ARM, while those bytes are still on their way. The trigger must be ignored,
    # and the next one starts the line with every shadow written.
    seeds1, offsets1 = line_config(ANGLE2, start, length, line_depth, grade)
    late = (1, 4, 1)
    packets = line_load(None, offsets1)
    packets += [corner_packet(*point, seed) for point, seed in sorted(seeds1.items()) if point != late]
    packets += [corner_packet(*late, seeds1[late]), arm_packet()]
    armed = case.burst(first0 + case.swap_quiet, packets)
    if armed <= first0 + start + length + 4:
        raise ValueError("arm_race: line 0 must have drained before the early trigger")
    case.trigger(armed)
    first1 = armed + case.arm_margin
    case.trigger(first1, echoes(ANGLE2, start, length, grade))
    case.reads(first1 + case.swap_quiet + 4, [LINES, IGNORED, DROPPED, STATUS])
    case.finish(first1 + start + length + 8)
    fill_samples(case, 111, grade)
    return case


def dropped(line_depth, grade):
    case = TopCase("dropped", line_depth, grade.dropped_ring_period, grade.clock_period)
    case.exact_swap = True
    case.arm_margin = 0
    end = case.burst(2, [topwr_packet(WSTART, line_depth + 4), topwr_packet(WLEN, 1), arm_packet()])

    # A core reset from the swap cycle wins over the swap, so taken never rises and armed stays set.
    # The ring samples taken at least once in every clk cycle, so a swap would clear armed.
    reset = end
    case.trigger(reset)
    case.core_reset(reset, 62, SWAP_CYCLE)
    end = case.reads(reset + 3, [STATUS])

    # A trigger in every frame is accepted, the ring reset right behind it clears armed before the
    # swap four cycles later, and the ARM after the reset arms again for the next frame. WSTART and
    # WLEN are kept through the ring resets.
    frames = list(range(end, end + DROPS))
    for frame in frames:
        case.trigger(frame)
    case.ring_reset(frames[0], 4, count=DROPS)
    case.rearm(frames)
    end = case.reads(frames[-1] + 1, [DROPPED, LINES, IGNORED])
    case.finish(end + 2)
    case.samples = np.zeros((case.frame_count, 256), dtype=np.int64)
    return case


def limit_config(line_depth, start, length):
    """Beam 0 of tiles 0 and 1 flat on a rounding tie, every other tracker on a ramp.

    The ramps take M, A0 and A1 over nearly the whole 24-bit range and T across 4096, which no
    geometry of this array reaches, and sweep each delay from clamped low through all phases to
    clamped high."""
    focus = 32 * start
    flat = 32 * GLOBAL_DELAY + 14     # E0 = 8G + 4 exactly on a rounding tie, phase 4
    seeds = {}
    for gy in range(5):
        for gx in range(5):
            for beam in range(2):
                if beam == 0 and gx <= 2 and gy <= 1:
                    seeds[(gx, gy, beam)] = flat_seed(flat, focus)
                else:
                    fraction = 0.16 + 0.01 * ((gx + 2 * gy + 3 * beam) % 10)
                    seeds[(gx, gy, beam)] = ramp_seed(RAMP_START, fraction, RAMP_SPAN)
    offsets = centred_offsets(seeds, length, line_depth)
    for tile in (0, 1):
        offsets[tile][0] = GLOBAL_DELAY - 6
    weights = apodization("flat")
    edge = [0, 1, 2, 127, 128, 253, 254, 255, 255, 254, 128, 127, 2, 1, 0, 255]
    for index in range(16):
        row, column = divmod(index, 4)
        weights[1][16 * (4 + row) + 12 + column] = edge[index]
    return seeds, offsets, weights


def limits(line_depth, grade):
    case = TopCase("limits", line_depth, RING_FAST, grade.clock_period)
    start, length = line_depth + 8, 160
    seeds, offsets, weights = limit_config(line_depth, start, length)
    loaded = case.burst(2, full_load(seeds, offsets, weights, (start, length)))
    first = loaded + case.arm_margin
    case.trigger(first, [])
    case.finish(first + start + length + 8)
    fill_samples(case, 108, grade)
    case.samples[first + start - line_depth:first + start + length] = limit_samples(length + line_depth, 208)
    case.coverage = True
    return case


# TILE-LEVEL CASES

def tile_load(node, seeds, offsets, weights):
    packets = [apod_packet(node, beam, tile_weights(weights, node, beam)) for beam in range(2)]
    packets.append(offset_packet(node, offsets[node]))
    for beam in range(2):
        for gx, gy in tile_corner_points(node):
            packets.append(corner_packet(gx, gy, beam, seeds[(gx, gy, beam)]))
    return packets


def ring_done(schedule):
    """First clk cycle by which every ring byte listed so far has reached the shadows."""
    return math.ceil(schedule.ring_window()[-1][1] + SETTLE * schedule.ring_cycles)


def tile_workload(line_depth, grade):
    node, start = 5, line_depth + 8
    length1, length2 = 256, 64
    seeds1, offsets1 = line_config(ANGLE1, start, length1, line_depth, grade)
    seeds2, offsets2 = line_config(ANGLE2, start, length2, line_depth, grade)

    # timeline in frames, fixed before the schedule is built
    load_gate = 64
    load_frames = math.ceil((len(sum(tile_load(node, seeds1, offsets1, apodization("hamming")), [])) + 1)
                            * grade.ring_cycles / 32) + 6
    first1 = load_frames + 4
    fire1 = first1 - start
    fire2 = first1 + length1
    first2 = fire2 + start
    frame_count = first2 + length2 + 4

    frames = echo_frames(frame_count, [(fire1, echoes(ANGLE1, start, length1, grade)),
                                       (fire2, echoes(ANGLE2, start, length2, grade))], 201,
                          sample_rate=grade.sample_rate)
    schedule = TileSchedule(node, line_depth, frame_count, grade.clock_period, grade.ring_period)
    schedule.samples(tile_samples(frames, node))
    schedule.burst(load_gate, tile_load(node, seeds1, offsets1, apodization("hamming")))
    swap1 = 32 * (first1 - 1) + 16
    if ring_done(schedule) + 32 > swap1:
        raise ValueError("tile_workload: first load too late")
    schedule.window(swap1, first1, length1)

    # second line loaded during the first window, swapped after its drain
    schedule.burst(32 * (first1 + 20), tile_load(node, seeds2, offsets2, apodization("tukey")))
    swap2 = 32 * (first1 + length1 + 3) + 16
    if ring_done(schedule) + 32 > 32 * (first1 + length1):
        raise ValueError("tile_workload: second load does not fit the first window")
    schedule.window(swap2, first2, length2)
    return TileCase("tile_workload", schedule)


def tile_limits(line_depth, grade):
    node, start, length = 15, line_depth + 8, 160
    seeds = line_seeds(directions(ANGLE2), start, sample_rate=grade.sample_rate)
    for corner, (gx, gy) in enumerate(tile_corner_points(node)):
        seeds[(gx, gy, 0)] = flat_seed(32 * GLOBAL_DELAY + 14, 32 * start)
        seeds[(gx, gy, 1)] = ramp_seed(32 * GLOBAL_DELAY - 6 * 32, 0.16 + 0.03 * corner)
    offsets = centred_offsets(seeds, length, line_depth)
    offsets[node] = [GLOBAL_DELAY - 6, GLOBAL_DELAY]
    weights = apodization("flat")
    load_frames = math.ceil((len(sum(tile_load(node, seeds, offsets, weights), [])) + 1) * grade.ring_cycles / 32) + 6
    first = load_frames + 4
    frame_count = first + length + 4
    frames = echo_frames(frame_count, [], 202)
    frames[first - line_depth:first + length] = limit_samples(length + line_depth, 302)
    schedule = TileSchedule(node, line_depth, frame_count, grade.clock_period, grade.ring_period)
    schedule.samples(tile_samples(frames, node))
    schedule.burst(64, tile_load(node, seeds, offsets, weights))
    swap = 32 * (first - 1) + 16
    if ring_done(schedule) + 32 > swap:
        raise ValueError("tile_limits: load too late")
    schedule.window(swap, first, length)
    case = TileCase("tile_limits", schedule)
    case.coverage = (seeds, offsets, weights, tile_samples(frames, node), first, start, length)
    return case


def tile_ring_runs(line_depth, start, grade):
    """Valid runs of tile_ring (lists of packets, node 0) and the alternatives its window must tell apart."""
    seeds, offsets = line_config(ANGLE1, start, 48, line_depth, grade)
    other, _ = line_config(ANGLE2, start, 48, line_depth, grade)
    third, _ = line_config(ANGLE0, start, 48, line_depth, grade)
    node = 0
    runs = [tile_load(node, seeds, offsets, apodization("hamming"))]
    alternatives = []

    def taken(index, label):
        alternatives.append((label, lambda runs: runs[:index] + runs[index + 1:]))

    # for node 0, back to back with bridge-only packets whose payload looks like opcodes
    runs.append([apod_packet(node, 1, tile_weights(apodization("tukey"), node, 1)),
                 [0x40, 0x00, 0x10, 0x00],
                 offset_packet(node, [offsets[node][0] + 1, offsets[node][1] - 1])])
    taken(1, "APOD, TOPWR and OFFSET run")
    alternatives.append(("TOPWR payload parsed as a packet",
                         lambda runs: runs[:1] + [[runs[1][0], [0x10, 0x00], runs[1][2]]] + runs[2:]))
    runs.append([read_packet(LINES), arm_packet(), clear_packet(), corner_packet(1, 1, 1, other[(1, 1, 1)])])
    taken(2, "corner after READ, ARM and CLEAR")

    # not for node 0: other corner points, points off the grid, other nodes
    ignored = [corner_packet(2, 0, 0, third[(2, 0, 0)]),
               corner_packet(5, 1, 1, third[(1, 1, 1)]),
               corner_packet(1, 5, 0, third[(1, 1, 0)]),
               corner_packet(0, 7, 1, third[(0, 1, 1)]),
               apod_packet(1, 0, [7] * 16),
               offset_packet(4, [20, -20])]
    retarget = [corner_packet(1, 0, 0, third[(2, 0, 0)]),
                corner_packet(1, 1, 1, third[(1, 1, 1)]),
                corner_packet(1, 1, 0, third[(1, 1, 0)]),
                corner_packet(0, 1, 1, third[(0, 1, 1)]),
                apod_packet(0, 0, [7] * 16),
                offset_packet(0, [20, -20])]
    runs.append(ignored)
    for position, packet in enumerate(retarget):
        alternatives.append((f"ignored packet {position} taken",
                             lambda runs, position=position, packet=packet:
                             runs[:3] + [runs[3][:position] + [packet] + runs[3][position + 1:]] + runs[4:]))

    # unknown opcode: the corner packet in the same valid run must be skipped
    runs.append([[0x85, 0x00], corner_packet(0, 0, 0, other[(0, 0, 0)])])
    alternatives.append(("corner after an unknown opcode taken", lambda runs: runs[:4] + [runs[4][1:]] + runs[5:]))

    # cut packets: bytes before the cut stay written
    cut_corner = corner_packet(1, 0, 0, other[(1, 0, 0)])
    cut_apod = apod_packet(node, 0, [3] * 16)
    runs.append([cut_corner[:7]])
    runs.append([cut_apod[:8]])
    taken(5, "cut corner discarded whole")
    taken(6, "cut APOD discarded whole")
    alternatives.append(("cut corner written whole", lambda runs: runs[:5] + [[cut_corner]] + runs[6:]))
    alternatives.append(("cut APOD written whole", lambda runs: runs[:6] + [[cut_apod]] + runs[7:]))
    runs.append([[OFFSET]])
    runs.append([[OFFSET, node]])
    alternatives.append(("cut OFFSET written whole",
                         lambda runs: runs[:8] + [[offset_packet(node, [-3, 3])]] + runs[9:]))
    runs.append([[0xFF]])
    runs.append([corner_packet(0, 0, 1, other[(0, 0, 1)])])
    taken(10, "corner after the cut packets")
    return runs, alternatives


def run_lines(runs):
    return [line for run in runs for line in [(1, value) for packet in run for value in packet] + [(0, 0)]]


def tile_ring(line_depth, grade):
    node, start, length = 0, line_depth + 8, 48
    runs, alternatives = tile_ring_runs(line_depth, start, grade)
    stream = run_lines(runs)
    longest = max(len(run_lines(change(runs))) for _, change in alternatives)
    load_frames = math.ceil(max(len(stream), longest) * grade.ring_cycles / 32) + 6
    first = load_frames + 4
    fire = first - start
    frame_count = first + length + 4
    frames = echo_frames(frame_count, [(fire, echoes(ANGLE1, start, length, grade))], 203,
                          sample_rate=grade.sample_rate)
    schedule = TileSchedule(node, line_depth, frame_count, grade.clock_period, grade.ring_period)
    schedule.samples(tile_samples(frames, node))
    schedule.raw(64, stream)
    swap = 32 * (first - 1) + 16
    if ring_done(schedule) + 32 > swap:
        raise ValueError("tile_ring: stream too long")
    schedule.window(swap, first, length)
    case = TileCase("tile_ring", schedule)
    case.alternatives = (runs, alternatives, tile_samples(frames, node)[fire:first + length], start, length)
    return case


def check_alternatives(case, line_depth):
    """Every packet decision of tile_ring must change the beam sums if it went the other way."""
    runs, alternatives, window, start, length = case.alternatives

    def sums(lines):
        shadow, _ = node_stream(case.schedule.node, lines)
        seeds, offsets, weights = shadow.active()
        return tile_line(seeds, offsets, weights, window, start, length, line_depth)

    reference = sums(run_lines(runs))
    blind = [label for label, change in alternatives if np.array_equal(sums(run_lines(change(runs))), reference)]
    if blind:
        raise ValueError(f"tile_ring cannot see: {', '.join(blind)}")
    return len(alternatives)


# CHECKS

def coverage(details, line_depth):
    unclamped = details["unclamped"]
    delay = details["delay"]
    inside = (unclamped >= 8) & (unclamped <= 8 * (line_depth - 4) + 7)
    accumulator = details["accumulator"]
    return {
        "saturated_high": int(np.sum(accumulator + 32 >= 32768 * 64)),
        "saturated_low": int(np.sum(accumulator + 32 < -32768 * 64)),
        "clamped_low": int(np.sum(unclamped < 8)),
        "clamped_high": int(np.sum(unclamped > 8 * (line_depth - 4) + 7)),
        "phases": sorted(set(int(value) for value in np.unique(delay[inside] & 7))),
        "delay_ties": int(np.sum((details["weighted"] + 128) % 256 == 0)),
        "filter_ties": int(np.sum((details["filter_sum"] + 128) % 256 == 0)),
        "sum_ties": int(np.sum((accumulator + 32) % 64 == 0)),
    }


def merge_coverage(total, part):
    for key, value in part.items():
        total[key] = sorted(set(total.get(key, [])) | set(value)) if key == "phases" else total.get(key, 0) + value
    return total


def require_coverage(name, report):
    missing = [key for key, value in report.items() if key != "phases" and value == 0]
    if report["phases"] != list(range(8)):
        missing.append("phases")
    if missing:
        raise ValueError(f"{name}: no {', '.join(missing)}")


def top_coverage(case):
    line = case.outcome.lines[0]
    window = case.samples[line.first_frame:line.first_frame + line.window_start + line.window_length]
    report = {}
    for tile, (seeds, offsets, weights) in enumerate(line.config):
        _, details = tile_line(seeds, offsets, weights, tile_samples(window, tile), line.window_start,
                               line.window_length, case.line_depth, detail=True)
        merge_coverage(report, coverage(details, case.line_depth))
    return report


def tile_cross_check(case, line_depth):
    """The literal tile model against the vectorised one, window by window."""
    schedule = case.schedule
    frames = np.zeros((schedule.cycle_count // 32, 16), dtype=np.int64)
    for cycle in np.nonzero(schedule.write)[0]:
        frame, row = divmod(int(cycle), 32)
        for column in range(4):
            value = (int(schedule.data[cycle]) >> (10 * column)) & 0x3FF
            frames[frame, 4 * row + column] = value - 1024 if value >= 512 else value
    expected = []
    for swap, first, length in schedule.windows:
        played = [(valid, value) for (gate, valid, value), window in zip(schedule.ring, schedule.ring_window())
                  if window[0] < swap]
        shadow, _ = node_stream(schedule.node, played)
        seeds, offsets, weights = shadow.active()
        base = first - (line_depth + 8)
        sums = tile_line(seeds, offsets, weights, frames[base:first + length], line_depth + 8, length, line_depth)
        for k in range(length):
            expected += [(1, int(sums[k][0]) & 0xFFFF), (0, int(sums[k][1]) & 0xFFFF)]
    if expected != case.words:
        raise ValueError(f"{case.name}: literal and vectorised tile models differ")


def check_idle(case):
    """Tile clocks must be off across the idle window (pre-roll to drain, per line)."""
    idle_from, idle_to = case.idle
    for line in case.outcome.lines:
        on_from = line.first_frame + line.window_start - case.line_depth - 2
        on_to = math.ceil(line.drain_end / case.frame_period)
        if on_from <= idle_to and idle_from <= on_to:
            raise ValueError("workload: tile clocks on inside the idle window")
    line = case.outcome.lines[0]
    last = line.first_frame + line.window_start + line.window_length
    if case.throughput_from < line.first_frame + line.window_start + 4 or case.throughput_from + 1000 > last - 2:
        raise ValueError("workload: throughput window leaves the sustained stretch")


def check_toggles(case, length=1200):
    """Two lines of `length` samples at two steering angles, in each of which every bit of the beam sums
    and of the samples it reads toggles. The magnitude bits are checked on non-negative values to avoid
    counting sign extension."""
    def stuck(values, bits):
        values = np.asarray(values, dtype=np.int64).ravel()
        positive = values[values >= 0]
        missing = [bit for bit in range(bits - 1) if len(np.unique((positive >> bit) & 1)) < 2]
        if values.min() >= 0 or values.max() < 0:
            missing.append(bits - 1)
        return missing

    long_lines = [(line, sums) for line, sums in zip(case.outcome.lines, case.line_words)
                  if line.window_length >= length and not line.cut]
    if len(long_lines) < 2 or len({line.config for line, _ in long_lines}) < 2:
        raise ValueError(f"{case.name}: fewer than two lines of {length} samples at different angles")
    for line, sums in long_lines:
        end = line.first_frame + line.window_start + line.window_length
        outputs = stuck(sums, 16)
        inputs = stuck(case.samples[end - line.window_length - case.line_depth:end], 10)
        if outputs or inputs:
            raise ValueError(f"{case.name} line {line.number}: output bits {outputs} or sample bits {inputs} "
                             "never toggle")


# MAIN

def build(line_depth, grade, output, names=None):
    check_line_depth(line_depth)
    top = [workload, core_reset, ring_reset, back_to_back, control, swap_armed_low, limits, steep,
           idle_swap, arm_race, dropped]
    tiles = [tile_workload, tile_limits, tile_ring]
    total_cycles = 0
    for maker in top:
        if names and maker.__name__ not in names:
            continue
        case = maker(line_depth, grade)
        case.evaluate()
        if maker is workload:
            check_toggles(case)
            check_idle(case)
        if getattr(case, "coverage", False):
            report = top_coverage(case)
            require_coverage(case.name, report)
        words = case.write(output)
        total_cycles += 32 * case.frame_count
        started = len(case.outcome.lines)
        print(f"{case.name:16s} frames {case.frame_count:5d}  lines {started}  words {words:6d}  "
              f"reads {len(case.outcome.reads):2d}  counters {case.outcome.counters}")
    if not names:
        print(f"{'top total':16s} cycles {total_cycles}")
    for maker in tiles:
        if names and maker.__name__ not in names:
            continue
        case = maker(line_depth, grade)
        case.evaluate()
        tile_cross_check(case, line_depth)
        if getattr(case, "coverage", None):
            seeds, offsets, weights, samples, first, start, length = case.coverage
            node = case.schedule.node
            tile_seeds = [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(node)]
            window = samples[first - start:first + length]
            tile_weights_pair = [tile_weights(weights, node, beam) for beam in range(2)]
            _, details = tile_line(tile_seeds, offsets[node], tile_weights_pair, window, start, length,
                                   line_depth, detail=True)
            require_coverage(case.name, coverage(details, line_depth))
        if getattr(case, "alternatives", None):
            print(f"{case.name:16s} {check_alternatives(case, line_depth)} packet decisions visible in the sums")
        words = case.write(output)
        print(f"{case.name:16s} cycles {case.schedule.cycle_count:6d}  words {words:5d}  "
              f"ring lines {len(case.schedule.ring)}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--line-depth", type=int, default=None, help="default: LINE_DEPTH of rtl/rxbf_pkg.sv")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--core-period-ps", type=float, default=None,
                        help="clk period of the speed grade (default: 892.8 ps at 35 MS/s)")
    parser.add_argument("--sample-rate-mhz", type=float, default=None,
                        help="sample rate of the speed grade (default: 1 / (32 clk periods))")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    line_depth = arguments.line_depth or package_line_depth()

    grade = Grade()
    if arguments.core_period_ps is not None:
        grade = Grade.from_clock_period(arguments.core_period_ps)
    if arguments.sample_rate_mhz is not None:
        grade = replace(grade, sample_rate=arguments.sample_rate_mhz * 1e6)
    print(f"{'grade':16s} clk {grade.clock_period:g} ps  sample rate {grade.sample_rate / 1e6:g} MS/s  "
          f"ring_clk {grade.ring_period:g} ps, {grade.dropped_ring_period:g} ps in dropped")
    build(line_depth, grade, arguments.output, set(arguments.cases))


if __name__ == "__main__":
    sys.exit(main())
