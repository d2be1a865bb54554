import numpy as np

from .arithmetic import (
    check_line_depth, element_delay, filter_output, round_and_saturate, tracker_step,
)
from .ring import PacketParser, TileShadow, payload_target
from .sequencer import CLOCK_PERIOD, RING_PERIOD

WRITE_CYCLE = 0                                # rows 0..3 written in cycles 0..3 of a frame
FRAME_CYCLE = 8                                # seq_frame in cycle 8 of a frame
SETTLE = 4                                     # ring_clk cycles from a played byte to the shadow


class TileSchedule:
    """Cycle-by-cycle stimulus of one tile in isolation."""

    def __init__(self, node, line_depth, frame_count, clock_period=CLOCK_PERIOD, ring_period=RING_PERIOD):
        self.node = node
        self.line_depth = check_line_depth(line_depth)
        self.ring_cycles = ring_period / clock_period
        self.cycle_count = 32 * frame_count
        self.run = np.zeros(self.cycle_count, dtype=np.int64)
        self.swap = np.zeros(self.cycle_count, dtype=np.int64)
        self.frame = np.zeros(self.cycle_count, dtype=np.int64)
        self.write = np.zeros(self.cycle_count, dtype=np.int64)
        self.row = np.zeros(self.cycle_count, dtype=np.int64)
        self.data = np.zeros(self.cycle_count, dtype=object)
        self.ring = []              # (earliest clk cycle, valid, byte)
        self.windows = []

    def samples(self, samples):
        """Write sample f of every element in cycles 0..3 of frame f."""
        for frame, values in enumerate(samples):
            for row in range(4):
                cycle = 32 * frame + WRITE_CYCLE + row
                if cycle >= self.cycle_count:
                    return
                word = 0
                for column in range(4):
                    word |= (int(values[4 * row + column]) & 0x3FF) << (10 * column)
                self.write[cycle] = 1
                self.row[cycle] = row
                self.data[cycle] = word

    def window(self, swap_cycle, first_frame, length):
        self.swap[swap_cycle] = 1
        first = 32 * first_frame + FRAME_CYCLE
        for k in range(length):
            self.frame[first + 32 * k] = 1
        self.run[first:first + 32 * length] = 1
        self.windows.append((swap_cycle, first_frame, length))

    def burst(self, gate, packets):
        """Ring bytes played back to back from clk cycle `gate`, then one idle ring cycle."""
        for packet in packets:
            for value in packet:
                self.ring.append((gate, 1, value))
        self.ring.append((gate, 0, 0))

    def raw(self, gate, lines):
        for valid, value in lines:
            self.ring.append((gate, valid, value))

    def ring_window(self):
        """Earliest and latest clk time at which each ring line can be played."""
        windows = []
        low = high = None
        for gate, _, _ in self.ring:
            low = gate if low is None else max(low + self.ring_cycles, gate)
            high = gate + self.ring_cycles if high is None else max(high + self.ring_cycles, gate + self.ring_cycles)
            windows.append((low, high))
        return windows

    def cycle_words(self):
        words = []
        for cycle in range(self.cycle_count):
            word = (
                int(self.run[cycle]) << 46
                | int(self.swap[cycle]) << 45
                | int(self.frame[cycle]) << 44
                | int(self.write[cycle]) << 43
                | int(self.row[cycle]) << 41
                | (int(self.data[cycle]) if self.write[cycle] else 0)
            )
            words.append(word)
        return words


def simulate_tile(schedule, margin=32):
    """Literal model of the tile: delay-line slots, per-cycle tracker steps, scalar arithmetic."""
    line_depth = schedule.line_depth
    node = schedule.node
    windows = schedule.ring_window()

    # shadow contents at each swap
    swaps = [cycle for cycle in range(schedule.cycle_count) if schedule.swap[cycle]]
    shadow_at = {}
    parser = PacketParser()
    shadow = TileShadow(node)
    position = 0
    for swap in swaps:
        for number, (low, high) in enumerate(windows):
            if low - margin <= swap <= high + SETTLE * schedule.ring_cycles + margin:
                raise ValueError(f"ring line {number} lands within {margin} cycles of the swap at {swap}")
        while position < len(schedule.ring) and windows[position][0] < swap:
            _, valid, value = schedule.ring[position]
            for event in parser.feed(valid, value):
                if event[0] == "payload":
                    target = payload_target(node, event[1], event[2], event[3])
                    if target is not None:
                        shadow.write(target, event[4])
            position += 1
        shadow_at[swap] = shadow.active()

    memory = [[None] * 16 for _ in range(line_depth)]
    slot = 0
    newest = None
    completed = 0
    trackers = None
    active = None
    words = []
    pending_checks = []

    for cycle in range(schedule.cycle_count):
        if schedule.frame[cycle] and schedule.write[cycle]:
            raise ValueError("seq_frame and a write share a cycle")

        if schedule.swap[cycle]:
            seeds, offsets, weights = shadow_at[cycle]
            active = (offsets, weights)
            trackers = [[tuple(seeds[corner][beam]) for beam in range(2)] for corner in range(4)]

        if schedule.frame[cycle]:
            if newest is None or active is None:
                raise ValueError("seq_frame before a complete sample or a swap")
            pending_checks = [check for check in pending_checks if completed <= check[1] + 1]
            pending_checks.append((cycle, completed))
            offsets, weights = active
            for beam in range(2):
                corners = [trackers[corner][beam][0] for corner in range(4)]
                accumulator = 0
                for element in range(16):
                    delay = element_delay(corners, element, offsets[beam], line_depth)
                    integer, phase = delay >> 3, delay & 7
                    taps = []
                    for tap in range(4):
                        age = integer - 1 + tap
                        if age > line_depth - 2:
                            raise ValueError("read beyond age LD-2")
                        value = memory[(newest - age) % line_depth][element]
                        if value is None:
                            raise ValueError("read of a slot never written")
                        taps.append(value)
                    accumulator += filter_output(taps, phase) * weights[beam][element]
                words.append((1 if beam == 0 else 0, round_and_saturate(accumulator) & 0xFFFF))

        if schedule.run[cycle]:
            trackers = [[tracker_step(trackers[corner][beam]) for beam in range(2)] for corner in range(4)]

        if schedule.write[cycle]:
            row = int(schedule.row[cycle])
            data = int(schedule.data[cycle])
            for column in range(4):
                value = (data >> (10 * column)) & 0x3FF
                memory[slot][4 * row + column] = value - 1024 if value >= 512 else value
            if row == 0:
                # The sample after next must not start while a frame is still being read.
                for frame_cycle, seen in pending_checks:
                    if completed == seen + 1 and cycle - frame_cycle < 48:
                        raise ValueError("sample after next written within 48 cycles of seq_frame")
            if row == 3:
                newest = slot
                slot = (slot + 1) % line_depth
                completed += 1
    return words
