import functools
import heapq
import itertools
import math
from dataclasses import dataclass, field

from .arithmetic import check_line_depth
from .host import (
    APOD, ARM, CLEAR, CORNER, DROPPED, IGNORED, LINES, OFFSET, READ, STATUS, TOPWR, WLEN, WSTART,
)
from .ring import PacketParser, TileShadow, payload_target

CLOCK_PERIOD = 892.8            # ps, clk of the 35 MS/s grade
RING_PERIOD = 20000.0           # ps, the specification's ring_clk
FRAME_PERIOD = 32 * CLOCK_PERIOD
SNAKE = (0, 1, 2, 3, 7, 6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12)
SNAKE_POSITION = {tile: position for position, tile in enumerate(SNAKE)}
FORWARDED = (CORNER, APOD, OFFSET, TOPWR)
ARM_FRAMES = 24                 # from an ARM's last byte to the trigger it serves, at least
ARM_RING_CYCLES = 34            # the same in ring_clk cycles, for a slower ring
SWAP_RING_CYCLES = 11           # from a swap to the next ring byte


@dataclass(frozen=True)
class Timing:
    """Latencies inside the RTL that the interface leaves open, so cases must not depend on them."""
    ring_phase: float = 0.0     # ps, first ring_clk edge after time 0
    bridge_delay: int = 1       # ring_clk edges from the played byte to the bridge parser
    tile_delay: int = 1         # extra ring_clk edges from the bridge to a node, beyond its snake position
    sync_edges: int = 2         # destination edges through a two-flop synchroniser
    trigger_delay: int = 1      # clk cycles from the strobe to the trigger decision
    swap_delay: int = 0         # clk cycles from the decision to a swap that waits for no drain
    drain_delay: int = 62       # clk cycles from cycle 0 of frame W+N to the end of the drain
    read_delay: int = 0         # ring_clk edges from a READ's address byte to the value capture


def timing_corners(ring_period=RING_PERIOD, exact_swap=False):
    """Every combination of the open latencies. With exact_swap the trigger decision and the swap
    take the cycles of the specification's timing table, 1 and 5 after the strobe."""
    decisions = ((1, 4),) if exact_swap else ((1, 0), (8, 0))
    corners = []
    for phase in (0.0, round(ring_period / 3), round(2 * ring_period / 3), ring_period - 10.0):
        for choice in itertools.product((0, 1), repeat=6):
            if choice[3] >= len(decisions):
                continue
            corners.append(Timing(
                ring_phase=phase,
                bridge_delay=(1, 2)[choice[0]],
                tile_delay=(1, 4)[choice[1]],
                sync_edges=(2, 3)[choice[2]],
                trigger_delay=decisions[choice[3]][0],
                swap_delay=decisions[choice[3]][1],
                drain_delay=(62, 128)[choice[4]],
                read_delay=(0, 24)[choice[5]],
            ))
    return corners


@dataclass
class Scenario:
    line_depth: int
    frame_count: int
    ring: list = field(default_factory=list)          # (gate frame, valid, byte)
    triggers: list = field(default_factory=list)      # frames with smp_line
    core_resets: list = field(default_factory=list)   # (frame, clk cycles, clk cycle in the frame)
    ring_resets: list = field(default_factory=list)   # (frame, ring_clk cycles, clk cycle in the frame)
    ring_period: float = RING_PERIOD                  # ps
    clock_period: float = CLOCK_PERIOD                # ps


@dataclass
class Line:
    number: int
    first_frame: int
    window_start: int
    window_length: int
    config: tuple
    drain_end: float
    swap_time: float
    cut: bool = False

    def key(self):
        return (self.first_frame, self.window_start, self.window_length, self.config, self.cut)


class Sequencer:
    """Event model of the top: ring bridge, armed/taken handshake, line sequence, counters."""

    def __init__(self, scenario, timing):
        check_line_depth(scenario.line_depth)
        self.scenario = scenario
        self.timing = timing
        self.ring_period = scenario.ring_period
        self.clock_period = scenario.clock_period
        self.frame_period = 32 * scenario.clock_period
        self.queue = []
        self.order = itertools.count()

        # ring domain
        self.parser = PacketParser()
        self.dropping = False
        self.armed = 0
        self.arming = 0                    # an accepted ARM still on its way round the chain
        self.arm_epoch = 0
        self.flags = {"cut": 0, "bad": 0, "refused": 0}
        self.error_code = 0
        self.window_shadow = [None, None]
        self.shadows = [TileShadow(tile) for tile in range(16)]
        self.taken_synced = 0
        self.visible_counters = [0, 0, 0]
        self.reads = []
        self.arms = []
        self.ring_resets = []

        # clk domain
        self.armed_synced = 0
        self.taken = 0
        self.counters = [0, 0, 0]          # LINES, IGNORED, DROPPED
        self.line = None
        self.pending = None
        self.core_reset_until = -1.0
        self.lines = []
        self.swaps = []
        self.drops = []
        self.ignored_frames = []

    # TIME BASE

    def ring_edge(self, index):
        return self.timing.ring_phase + index * self.ring_period

    def ring_index_at_or_after(self, time):
        return math.ceil((time - self.timing.ring_phase) / self.ring_period - 1e-9)

    def ring_edge_after(self, time, count):
        index = math.floor((time - self.timing.ring_phase) / self.ring_period + 1e-9) + count
        return self.ring_edge(index)

    def clock_edge_after(self, time, count):
        index = math.floor(time / self.clock_period + 1e-9) + count
        return index * self.clock_period

    def schedule(self, time, action, *arguments):
        heapq.heappush(self.queue, (time, next(self.order), action, arguments))

    # RUN

    def run(self):
        scenario = self.scenario
        first_gate = min((gate for gate, _, _ in scenario.ring), default=1)
        if first_gate < 1:
            raise ValueError("ring lines must not be played before frame 1")

        # Ring resets: ring_rst_n is low for the given cycles from the first edge at or after the
        # given clk cycle of the frame, and the synchronised reset holds two edges longer. The
        # player waits for both.
        paused = []
        for frame, cycles, offset in scenario.ring_resets:
            start = self.ring_index_at_or_after((32 * frame + offset) * self.clock_period)
            paused.append((start, start + cycles + 2))
            window = (start + 1, start + cycles + 2)
            self.ring_resets.append(window)
            # The pin may fall on a falling edge, so the flops can clear half a cycle later.
            self.schedule(self.ring_edge(start) + self.ring_period / 2, self.ring_reset)

        # ring player
        index = None
        self.plays = []
        for number, (gate, valid, value) in enumerate(scenario.ring):
            earliest = self.ring_index_at_or_after(gate * self.frame_period)
            index = earliest if index is None else max(index + 1, earliest)
            for first, end in paused:
                if first <= index < end:
                    index = end
            self.plays.append(index)
            bridge_edge = index + self.timing.bridge_delay
            self.schedule(self.ring_edge(bridge_edge), self.ring_byte, number, bridge_edge, valid, value)
        for frame, cycles, offset in scenario.core_resets:
            first = 32 * frame + offset
            self.schedule(first * self.clock_period - 0.5, self.core_reset, first, cycles)
        for frame in scenario.triggers:
            self.schedule((32 * frame + self.timing.trigger_delay) * self.clock_period, self.trigger, frame)

        end = scenario.frame_count * self.frame_period
        while self.queue:
            time, _, action, arguments = heapq.heappop(self.queue)
            if time > end:
                if action in (self.ring_byte, self.trigger, self.swap):
                    raise ValueError("case ends before all of its events")
                continue
            self.now = time
            action(*arguments)
        if self.line is not None and self.line.drain_end > end:
            raise ValueError("case ends before the last line has drained")
        return self

    def arms_time(self, number):
        return self.ring_edge(self.plays[number] + 1)

    def result(self):
        return (
            tuple(line.key() for line in self.lines),
            tuple(self.reads),
            tuple(self.counters),
            tuple(self.drops),
            tuple(self.ignored_frames),
        )

    # RING DOMAIN

    def in_ring_reset(self, edge):
        return any(first <= edge <= last for first, last in self.ring_resets)

    def ring_reset(self):
        self.parser.reset()
        self.dropping = False
        self.arming = 0
        self.arm_epoch += 1
        self.set_armed(0)
        self.flags = {"cut": 0, "bad": 0, "refused": 0}
        self.error_code = 0

    def set_armed(self, value):
        if value != self.armed:
            self.armed = value
            self.schedule(self.clock_edge_after(self.now, self.timing.sync_edges), self.armed_sync, value)

    def ring_byte(self, number, edge, valid, value):
        if self.in_ring_reset(edge):
            return
        for event in self.parser.feed(valid, value):
            kind = event[0]
            if kind == "start":
                self.dropping = (self.armed or self.arming) and event[1] in FORWARDED
                if self.dropping:
                    self.flags["refused"] = 1
            elif kind == "unknown":
                self.flags["bad"] = 1
            elif kind == "address" and event[1] == READ:
                capture = self.ring_edge(edge + self.timing.read_delay) + 0.5
                slot = len(self.reads)
                self.reads.append(None)
                self.schedule(capture, self.read_capture, slot, event[2])
            elif kind == "payload":
                if not self.dropping:
                    self.forward(edge, event[1], event[2], event[3], event[4])
            elif kind == "end":
                if not self.dropping:
                    self.packet_end(number, edge, event[1], event[2], event[3])
                self.dropping = False
            elif kind == "cut":
                opcode, payload = event[1], event[3]
                if self.dropping:
                    raise ValueError("a dropped packet is cut, so CUT is left open")
                if opcode in (TOPWR, READ) and payload:
                    raise ValueError("TOPWR or READ cut inside its payload")
                self.flags["cut"] = 1
                self.dropping = False

    def forward(self, edge, opcode, address, index, value):
        for tile, target in packet_targets(opcode, address, index):
            arrival = edge + SNAKE_POSITION[tile] + self.timing.tile_delay
            self.schedule(self.ring_edge(arrival), self.tile_write, tile, target, value, edge, arrival)

    def tile_write(self, tile, target, value, sent, arrival):
        for first, last in self.ring_resets:
            if sent < first <= arrival or first <= arrival <= last:
                return
        self.shadows[tile].write(target, value)

    def packet_end(self, number, edge, opcode, address, payload):
        if opcode == TOPWR:
            if address in (WSTART, WLEN):
                self.window_shadow[address] = payload[0] | payload[1] << 8
        elif opcode == CLEAR:
            self.flags = {"cut": 0, "bad": 0, "refused": 0}
            self.error_code = 0
        elif opcode == ARM:
            self.arm(number, edge)

    def arm(self, number, edge):
        start, length = self.window_shadow
        if start is None or length is None:
            raise ValueError("ARM with WSTART or WLEN never written")
        failures = []
        if start < self.scenario.line_depth + 4:
            failures.append(1)
        if length == 0:
            failures.append(2)
        if start + length > 16383:
            failures.append(3)
        if self.flags["cut"] or self.flags["bad"]:
            failures.append(4)
        if self.armed or self.arming:
            raise ValueError("ARM while armed: the outcome is left open")
        if self.taken_synced:
            failures.append(5)
        if len(failures) > 1:
            raise ValueError(f"ARM fails on several codes {failures}, priority is left open")
        if failures:
            self.error_code = failures[0]
            self.arms.append((number, self.now, failures[0]))
            return
        if self.error_code:
            raise ValueError("ARM accepted with an error code standing: CLEAR first")
        # armed rises when the ARM comes back from the last tile, after the last write ahead of it
        self.arming = 1
        returned = edge + len(SNAKE) + self.timing.tile_delay + 1
        self.schedule(self.ring_edge(returned), self.arm_return, self.arm_epoch)
        self.arms.append((number, self.now, 0))

    def arm_return(self, epoch):
        if epoch == self.arm_epoch and self.arming:
            self.arming = 0
            self.set_armed(1)

    def taken_sync(self, value):
        self.taken_synced = value
        if value:
            self.schedule(self.ring_edge_after(self.now, 1), self.handshake_clear)

    def handshake_clear(self):
        if self.taken_synced:
            self.set_armed(0)

    def counters_sync(self, values):
        self.visible_counters = list(values)

    def read_capture(self, slot, address):
        if address == WSTART or address == WLEN:
            value = self.window_shadow[address]
            if value is None:
                raise ValueError("READ of WSTART or WLEN before it was written")
        elif address == STATUS:
            value = (
                (self.armed | self.arming)
                | self.taken_synced << 1
                | self.flags["cut"] << 2
                | self.flags["bad"] << 3
                | self.flags["refused"] << 4
                | self.error_code << 5
                | self.scenario.line_depth << 8
            )
        elif address in (LINES, IGNORED, DROPPED):
            value = self.visible_counters[address - LINES]
        else:
            value = 0
        self.reads[slot] = value & 0xFFFF

    # CLK DOMAIN

    def armed_sync(self, value):
        self.armed_synced = value
        if not value and self.taken:
            self.schedule(self.clock_edge_after(self.now, 1), self.taken_clear)

    def taken_clear(self):
        if not self.armed_synced and self.taken:
            self.set_taken(0)

    def set_taken(self, value):
        self.taken = value
        self.schedule(self.ring_edge_after(self.now, self.timing.sync_edges), self.taken_sync, value)

    def count(self, which):
        self.counters[which] = (self.counters[which] + 1) & 0xFFFF
        self.publish()

    def publish(self):
        self.schedule(self.ring_edge_after(self.now, self.timing.sync_edges + 1), self.counters_sync,
                      tuple(self.counters))

    def core_reset(self, cycle, cycles):
        self.core_reset_until = (cycle + cycles + 2) * self.clock_period
        if self.line is not None and self.line.drain_end > self.now:
            self.line.cut = True
        self.line = None
        self.pending = None
        self.counters = [0, 0, 0]
        self.publish()
        if self.taken:
            self.set_taken(0)

    def trigger(self, frame):
        if 32 * frame * self.clock_period < self.core_reset_until:
            return
        running = self.pending is not None or (
            self.line is not None
            and frame < self.line.first_frame + self.line.window_start + self.line.window_length
        )
        if self.armed_synced and not running:
            token = object()
            self.pending = (token, frame)
            if self.line is not None and self.line.drain_end > self.now:
                self.schedule(self.line.drain_end, self.swap, token)
            elif self.timing.swap_delay:
                self.schedule(self.now + self.timing.swap_delay * self.clock_period, self.swap, token)
            else:
                self.swap(token)
            return
        self.ignored_frames.append(frame)
        self.count(1)

    def swap(self, token):
        if self.pending is None or self.pending[0] is not token:
            return
        frame = self.pending[1]
        self.pending = None
        if not self.armed_synced:
            self.line = None
            self.drops.append(frame)
            self.count(2)
            return
        start, length = self.window_shadow
        config = tuple(shadow.active_key() for shadow in self.shadows)
        drain_end = (32 * (frame + start + length) + self.timing.drain_delay) * self.clock_period
        line = Line(len(self.lines), frame, start, length, config, drain_end, self.now)
        self.lines.append(line)
        self.swaps.append(self.now)
        self.line = line
        self.count(0)
        self.set_taken(1)


@functools.lru_cache(maxsize=None)
def packet_targets(opcode, address, index):
    targets = []
    for tile in range(16):
        target = payload_target(tile, opcode, address, index)
        if target is not None:
            targets.append((tile, target))
    return tuple(targets)


def run_scenario(scenario, corners=None):
    """Run the event model at every timing corner and insist on one outcome."""
    corners = corners or timing_corners(scenario.ring_period)
    reference = None
    for timing in corners:
        outcome = Sequencer(scenario, timing).run()
        result = outcome.result()
        if reference is None:
            reference = (result, outcome)
        elif result != reference[0]:
            raise ValueError(f"outcome depends on RTL timing: {describe_difference(reference[0], result)} "
                             f"at {timing}")
    return reference[1]


def describe_difference(first, second):
    names = ("lines", "reads", "counters", "drops", "ignored")
    for name, left, right in zip(names, first, second):
        if left != right:
            if name == "lines":
                return f"lines {[key[:3] + key[4:] for key in left]} vs {[key[:3] + key[4:] for key in right]}"
            return f"{name} {left} vs {right}"
    return "none"


def ring_frames(cycles, ring_period, minimum, frame_period=FRAME_PERIOD):
    """Whole frames that cover the given ring_clk cycles, and at least `minimum`."""
    return max(minimum, math.ceil(cycles * ring_period / frame_period - 1e-9))


def check_margins(scenario, outcome, arm_margin=None, swap_quiet=None):
    """Host rules that keep a case clear of the handshake edges."""
    frame_period = 32 * scenario.clock_period
    if arm_margin is None:
        arm_margin = ring_frames(ARM_RING_CYCLES, scenario.ring_period, ARM_FRAMES, frame_period)
    if swap_quiet is None:
        swap_quiet = ring_frames(SWAP_RING_CYCLES, scenario.ring_period, 2, frame_period)
    problems = []
    play_time = [outcome.ring_edge(index) for index in outcome.plays]
    accepted = sorted([line.first_frame for line in outcome.lines] + list(outcome.drops))
    for frame in accepted:
        earlier = [outcome.arms_time(number) for number, _, code in outcome.arms if code == 0]
        earlier = [time for time in earlier if time < frame * frame_period]
        if earlier and max(earlier) > (frame - arm_margin) * frame_period:
            problems.append(f"ARM less than {arm_margin} frames before the trigger in frame {frame}")
    for swap in outcome.swaps:
        for number, (_, valid, _) in enumerate(scenario.ring):
            if valid and swap - 2 * frame_period <= play_time[number] <= swap + swap_quiet * frame_period:
                problems.append(f"ring byte {number} within {swap_quiet} frames of the swap at "
                                f"frame {swap / frame_period:.1f}")
                break
    if problems:
        raise ValueError("; ".join(problems))
