diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -24,8 +24,8 @@
 module         content
 ============== ==============================================================================
 arithmetic     corner tracker recursion with wraparound at 24 and 14 bits, snapshots, bilinear
-               interpolation, clamp, the 8-phase coefficient table, filter, apodization,
-               round and saturate, and ``tile_line`` for a whole window
+               interpolation, clamp and mute, the 8-phase coefficient table, filter,
+               apodization, round and saturate, and ``tile_line`` for a whole window
 host           the host's seed calculator: probe geometry, quantized k4 and x2_4, seeds, coarse
                offsets, apodization windows and ring packet encoding
 ring           packet framing of the bridge and the ring nodes, and a tile's shadows
@@ -54,6 +54,20 @@
 number of samples that puts the middle of its element delays at mid-window (D0 + 32 floor(N/2))
 in the middle of the usable range of 1 to LINE_DEPTH - 4 samples.
 
+Clamped delays
+--------------
+
+A delay outside 1 to LINE_DEPTH - 4 samples is clamped to its nearest end for the read address and
+the phase, as in release 1.0. Since release 1.1 the model also mutes that element-beam in that
+output sample, with a weight of zero, where release 1.0 added the sample read at the clamped delay.
+A delay of exactly 8 or 8(LINE_DEPTH - 4) + 7 eighths is in range and is not muted.
+
+With ``--clamp-map DIR`` the generator also writes a clamp map per case into DIR, which lists the
+lines of the case's ``expect.hex`` whose beam sum holds a muted element-beam. The flags come from
+the same comparison of the clamped and unclamped delay that sets the weight to zero, taken from
+``tile_line`` for the top cases and from the literal tile model for the tile cases. The format is
+in the File formats section of Testbench cases.
+
 Speed grades
 ------------
 
@@ -66,7 +80,8 @@
 The 40 MS/s grade runs clk at 781.25 ps. Its cases are written by the release 1.1 model, which
 ``make eco-src`` patches into ``build/eco/src``, into ``build/g40/cases``::
 
-    python3 build/eco/src/model/generate_cases.py --core-period-ps 781.25 --output build/g40/cases
+    python3 build/eco/src/model/generate_cases.py --core-period-ps 781.25 --output build/g40/cases \
+      --clamp-map build/g40/clamp_map
 
 The sample rate sets the distance unit, so the seeds and the echoes of the stimulus follow it. At
 40 MS/s the pitch is 124.68 units and abs(E) reaches about 1,410 units, where the figures above
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -9,14 +9,14 @@
 import numpy as np
 
 from rxbf_model.arithmetic import check_line_depth, tile_line
-from rxbf_model.case_files import READ_QUIET, TileCase, TopCase
+from rxbf_model.case_files import READ_QUIET, TileCase, TopCase, write_clamp_map
 from rxbf_model.grade import Grade
 from rxbf_model.host import (
     DROPPED, GLOBAL_DELAY, IGNORED, LINES, OFFSET, STATUS, WLEN, WSTART,
     apod_packet, apodization, arm_packet, beam_direction, centred_offsets, clamped_delays, clear_packet,
     corner_packet,
     flat_seed, line_load, line_seeds, offset_packet, read_packet, tile_corner_points, tile_offsets,
-    tile_weights, topwr_packet,
+    tile_seed_array, tile_weights, topwr_packet,
 )
 from rxbf_model.ring import node_stream
 from rxbf_model.stimulus import echo_frames, limit_samples, scatterers_along, tile_samples
@@ -513,6 +513,71 @@
     return case
 
 
+def clamp_counts(details, line_depth):
+    """Element-beam samples of a window by how their delays clamp, and the keys that list them."""
+    unclamped = details["unclamped"]
+    low = unclamped < 8
+    high = unclamped > 8 * (line_depth - 4) + 7
+    clamped = low | high
+    partly = clamped.any(axis=0) & ~clamped.all(axis=0)
+    counts = {
+        "clamped_low": [int(np.sum(low[:, :, beam])) for beam in range(2)],
+        "clamped_high": [int(np.sum(high[:, :, beam])) for beam in range(2)],
+        "clamped_one_beam": [int(np.sum(clamped[:, :, 0] & ~clamped[:, :, 1])),
+                             int(np.sum(clamped[:, :, 1] & ~clamped[:, :, 0]))],
+        "clamped_both_beams": [int(np.sum(clamped[:, :, 0] & clamped[:, :, 1]))],
+        "partly_clamped": [int(np.sum(partly[:, beam])) for beam in range(2)],
+        "range_ends": [int(np.sum(unclamped == 8)), int(np.sum(unclamped == 8 * (line_depth - 4) + 7))],
+    }
+    return counts, [" ".join([key] + [str(value) for value in values]) for key, values in counts.items()]
+
+
+def tile_clamp(line_depth, grade):
+    node, start, length = 10, line_depth + 8, 96
+    span = 8 * (line_depth - 4)
+    column, row = tile_corner_points(node)[0]
+
+    # Beam 0 tilts along the patch diagonal and rises by the whole span during the window, so its
+    # low corner starts below the range and its high corner ends above it. Beam 1 tilts along the
+    # rows and rises by 0.7 of the span, so only its outer columns clamp, each at its own end.
+    seeds = {}
+    for gx, gy in tile_corner_points(node):
+        east, south = gx - column, gy - row
+        opening = (8 - span / 3 + span / 3 * (east + south), 8 - span / 4 + 0.8 * span * east)
+        for beam, rise in enumerate((span, 0.7 * span)):
+            delay = round(32 * GLOBAL_DELAY + 4 * opening[beam])
+            seeds[(gx, gy, beam)] = ramp_seed(delay, rise / (8 * length))
+    offsets = {node: [GLOBAL_DELAY, GLOBAL_DELAY]}
+    weights = apodization("flat")
+
+    load_frames = math.ceil((len(sum(tile_load(node, seeds, offsets, weights), [])) + 1) * grade.ring_cycles / 32) + 6
+    first = load_frames + 4
+    frame_count = first + length + 4
+
+    # full-scale noise, so that every muted element-beam moves its sum
+    frames = echo_frames(frame_count, [], 204, noise=200.0)
+    schedule = TileSchedule(node, line_depth, frame_count, grade.clock_period, grade.ring_period)
+    schedule.samples(tile_samples(frames, node))
+    schedule.burst(64, tile_load(node, seeds, offsets, weights))
+    swap = 32 * (first - 1) + 16
+    if ring_done(schedule) + 32 > swap:
+        raise ValueError("tile_clamp: load too late")
+    schedule.window(swap, first, length)
+
+    tile_weights_pair = [tile_weights(weights, node, beam) for beam in range(2)]
+    window = tile_samples(frames, node)[first - start:first + length]
+    _, details = tile_line(tile_seed_array(seeds, node), offsets[node], tile_weights_pair, window, start, length,
+                           line_depth, detail=True)
+    counts, keys = clamp_counts(details, line_depth)
+    missing = [key for key, values in counts.items() if min(values) == 0]
+    if missing:
+        raise ValueError(f"tile_clamp: no {', '.join(missing)}")
+    case = TileCase("tile_clamp", schedule)
+    case.keys = keys
+    case.mute = (details, tile_weights_pair)
+    return case
+
+
 def tile_ring_runs(line_depth, start, grade):
     """Valid runs of tile_ring (lists of packets, node 0) and the alternatives its window must tell apart."""
     seeds, offsets = line_config(ANGLE1, start, 48, line_depth, grade)
@@ -620,6 +685,29 @@
     return len(alternatives)
 
 
+def check_mute(case):
+    """The window's sums must change if the mute is dropped or lands on a neighbouring element-beam."""
+    details, weights = case.mute
+    filtered = details["filtered"]
+    muted = details["muted"].reshape(-1)
+    weights = np.asarray(weights, dtype=np.int64).T.reshape(1, 16, 2)
+
+    def sums(flags):
+        kept = np.where(flags.reshape(filtered.shape), 0, weights)
+        return np.clip((np.sum(filtered * kept, axis=1) + 32) >> 6, -32768, 32767)
+
+    none = np.zeros_like(muted)
+    later = np.concatenate(([False], muted[:-1]))
+    earlier = np.concatenate((muted[1:], [False]))
+    reference = sums(muted)
+    blind = [label for label, flags in (("no mute", none), ("mute from the element-beam before", later),
+                                        ("mute from the element-beam after", earlier))
+             if np.array_equal(sums(flags), reference)]
+    if blind:
+        raise ValueError(f"{case.name} cannot see: {', '.join(blind)}")
+    return 3
+
+
 # CHECKS
 
 def coverage(details, line_depth):
@@ -674,17 +762,22 @@
             value = (int(schedule.data[cycle]) >> (10 * column)) & 0x3FF
             frames[frame, 4 * row + column] = value - 1024 if value >= 512 else value
     expected = []
+    clamped = []
     for swap, first, length in schedule.windows:
         played = [(valid, value) for (gate, valid, value), window in zip(schedule.ring, schedule.ring_window())
                   if window[0] < swap]
         shadow, _ = node_stream(schedule.node, played)
         seeds, offsets, weights = shadow.active()
         base = first - (line_depth + 8)
-        sums = tile_line(seeds, offsets, weights, frames[base:first + length], line_depth + 8, length, line_depth)
+        sums, details = tile_line(seeds, offsets, weights, frames[base:first + length], line_depth + 8, length,
+                                  line_depth, detail=True)
         for k in range(length):
             expected += [(1, int(sums[k][0]) & 0xFFFF), (0, int(sums[k][1]) & 0xFFFF)]
+            clamped += [bool(details["muted"][k, :, beam].any()) for beam in range(2)]
     if expected != case.words:
         raise ValueError(f"{case.name}: literal and vectorised tile models differ")
+    if clamped != case.clamped:
+        raise ValueError(f"{case.name}: literal and vectorised tile models mute different sums")
 
 
 def check_idle(case):
@@ -728,11 +821,11 @@
 
 # MAIN
 
-def build(line_depth, grade, output, names=None):
+def build(line_depth, grade, output, names=None, clamp_map=None):
     check_line_depth(line_depth)
     top = [workload, core_reset, ring_reset, back_to_back, control, swap_armed_low, limits, steep,
            idle_swap, arm_race, dropped]
-    tiles = [tile_workload, tile_limits, tile_ring]
+    tiles = [tile_workload, tile_limits, tile_clamp, tile_ring]
     total_cycles = 0
     for maker in top:
         if names and maker.__name__ not in names:
@@ -750,6 +843,8 @@
         started = len(case.outcome.lines)
         print(f"{case.name:16s} frames {case.frame_count:5d}  lines {started}  words {words:6d}  "
               f"reads {len(case.outcome.reads):2d}  counters {case.outcome.counters}")
+        if clamp_map:
+            print(f"{case.name:16s} clamp map {write_clamp_map(clamp_map, case)} of {words} sums")
     if not names:
         print(f"{'top total':16s} cycles {total_cycles}")
     for maker in tiles:
@@ -769,9 +864,13 @@
             require_coverage(case.name, coverage(details, line_depth))
         if getattr(case, "alternatives", None):
             print(f"{case.name:16s} {check_alternatives(case, line_depth)} packet decisions visible in the sums")
+        if getattr(case, "mute", None):
+            print(f"{case.name:16s} {check_mute(case)} mute faults visible in the sums, {', '.join(case.keys)}")
         words = case.write(output)
         print(f"{case.name:16s} cycles {case.schedule.cycle_count:6d}  words {words:5d}  "
               f"ring lines {len(case.schedule.ring)}")
+        if clamp_map:
+            print(f"{case.name:16s} clamp map {write_clamp_map(clamp_map, case)} of {words} sums")
 
 
 def main():
@@ -782,6 +881,8 @@
                         help="clk period of the speed grade (default: 892.8 ps at 35 MS/s)")
     parser.add_argument("--sample-rate-mhz", type=float, default=None,
                         help="sample rate of the speed grade (default: 1 / (32 clk periods))")
+    parser.add_argument("--clamp-map", type=Path, default=None,
+                        help="also write NAME.txt here per case, listing the expect.hex lines with a clamped delay")
     parser.add_argument("cases", nargs="*", help="case names (default: all)")
     arguments = parser.parse_args()
     line_depth = arguments.line_depth or package_line_depth()
@@ -793,7 +894,7 @@
         grade = replace(grade, sample_rate=arguments.sample_rate_mhz * 1e6)
     print(f"{'grade':16s} clk {grade.clock_period:g} ps  sample rate {grade.sample_rate / 1e6:g} MS/s  "
           f"ring_clk {grade.ring_period:g} ps, {grade.dropped_ring_period:g} ps in dropped")
-    build(line_depth, grade, arguments.output, set(arguments.cases))
+    build(line_depth, grade, arguments.output, set(arguments.cases), arguments.clamp_map)
 
 
 if __name__ == "__main__":
diff -ruN a/model/rxbf_model/arithmetic.py b/model/rxbf_model/arithmetic.py
--- a/model/rxbf_model/arithmetic.py
+++ b/model/rxbf_model/arithmetic.py
@@ -140,6 +140,7 @@
     seeds[corner][beam] = (T, M, A0, A1), apodization[beam][element], offsets[beam],
     samples[n][element] = input sample n of the line (frames since the firing).
     Precomputed snapshots (N, corner, beam) may be passed to share trackers between tiles.
+    An element-beam whose delay is clamped adds nothing to its sum in that output sample.
     """
     check_line_depth(line_depth)
     seeds = np.asarray(seeds, dtype=np.int64).reshape(4, 2, 4)
@@ -172,8 +173,10 @@
     coefficients = COEFFICIENT_ARRAY[phase]
     filtered = (np.sum(coefficients * taps, axis=-1) + 128) >> 8
 
-    # apodization and patch sum
-    products = filtered * apodization.T.reshape(1, 16, 2)
+    # apodization with clamped element-beams muted, and patch sum
+    muted = delay != unclamped
+    weights = np.where(muted, 0, apodization.T.reshape(1, 16, 2))
+    products = filtered * weights
     accumulator = products.sum(axis=1)
     output = np.clip((accumulator + 32) >> 6, -32768, 32767)
     if not detail:
@@ -185,5 +188,6 @@
         "delay": delay,
         "filter_sum": np.sum(coefficients * taps, axis=-1),
         "filtered": filtered,
+        "muted": muted,
         "accumulator": accumulator,
     }
diff -ruN a/model/rxbf_model/case_files.py b/model/rxbf_model/case_files.py
--- a/model/rxbf_model/case_files.py
+++ b/model/rxbf_model/case_files.py
@@ -131,7 +131,9 @@
         outcome = run_scenario(scenario, timing_corners(self.ring_period, self.exact_swap))
         check_margins(scenario, outcome, arm_margin=self.arm_margin)
         self.outcome = outcome
-        self.line_words = [line_sums(line, self.samples, self.line_depth) for line in outcome.lines]
+        results = [line_sums(line, self.samples, self.line_depth) for line in outcome.lines]
+        self.line_words = [sums for sums, _ in results]
+        self.line_clamps = [clamped for _, clamped in results]
         cut_lines = [line.number for line in outcome.lines if line.cut]
         if cut_lines != ([] if self.cut is None else [self.cut]):
             raise ValueError(f"{self.name}: lines cut by a reset {cut_lines}, expected {self.cut}")
@@ -144,13 +146,7 @@
         smp_line = set(self.triggers)
         write_lines(directory / "lines.hex", ["1" if frame in smp_line else "0" for frame in range(self.frame_count)])
         write_lines(directory / "ring.hex", [f"{gate:05x}{valid:01x}{value:02x}" for gate, valid, value in self.ring])
-        expect = []
-        for line, sums in zip(self.outcome.lines, self.line_words):
-            for k in range(len(sums)):
-                for tile in range(16):
-                    for beam in range(2):
-                        first = 1 if tile == 0 and beam == 0 else 0
-                        expect.append(f"{line.number:01x}{first:01x}{int(sums[k][tile][beam]) & 0xFFFF:04x}")
+        expect = [word for word, _ in self.expect()]
         write_lines(directory / "expect.hex", expect)
         write_lines(directory / "reads.hex", [f"{value:04x}" for value in self.outcome.reads])
         keys = [
@@ -166,9 +162,22 @@
         write_lines(directory / "case.txt", keys)
         return len(expect)
 
+    def expect(self):
+        """Lines of expect.hex, each with whether its beam sum holds a muted element-beam."""
+        lines = []
+        for line, sums, clamps in zip(self.outcome.lines, self.line_words, self.line_clamps):
+            for k in range(len(sums)):
+                for tile in range(16):
+                    for beam in range(2):
+                        first = 1 if tile == 0 and beam == 0 else 0
+                        word = f"{line.number:01x}{first:01x}{int(sums[k][tile][beam]) & 0xFFFF:04x}"
+                        lines.append((word, bool(clamps[k][tile][beam])))
+        return lines
+
 
 def line_sums(line, frames, line_depth):
-    """Beam sums (N, tile, beam) of a started line from the frames of its firing."""
+    """Beam sums (N, tile, beam) of a started line from the frames of its firing, and flags (N, tile,
+    beam) of the sums that hold a muted element-beam."""
     first = line.first_frame
     start, length = line.window_start, line.window_length
     window = np.asarray(frames[first:first + start + length])
@@ -179,14 +188,16 @@
     column = {seed: index for index, seed in enumerate(unique)}
     snapshots = tracker_snapshots(np.array(unique), [32 * k for k in range(length)])
     sums = np.zeros((length, 16, 2), dtype=np.int64)
+    clamped = np.zeros((length, 16, 2), dtype=bool)
     for tile, (seeds, offsets, weights) in enumerate(line.config):
         tile_snapshots = np.zeros((length, 4, 2), dtype=np.int64)
         for corner in range(4):
             for beam in range(2):
                 tile_snapshots[:, corner, beam] = snapshots[:, column[seeds[corner][beam]]]
-        sums[:, tile, :] = tile_line(seeds, offsets, weights, tile_samples(window, tile),
-                                     start, length, line_depth, snapshots=tile_snapshots)
-    return sums
+        sums[:, tile, :], details = tile_line(seeds, offsets, weights, tile_samples(window, tile),
+                                              start, length, line_depth, detail=True, snapshots=tile_snapshots)
+        clamped[:, tile, :] = details["muted"].any(axis=1)
+    return sums, clamped
 
 
 class TileCase:
@@ -195,9 +206,11 @@
     def __init__(self, name, schedule):
         self.name = name
         self.schedule = schedule
+        self.keys = []
 
     def evaluate(self):
-        self.words = simulate_tile(self.schedule)
+        self.clamped = []
+        self.words = simulate_tile(self.schedule, clamped=self.clamped)
         return self.words
 
     def write(self, directory):
@@ -206,12 +219,30 @@
         schedule = self.schedule
         write_lines(directory / "cycles.hex", [f"{word:012x}" for word in schedule.cycle_words()])
         write_lines(directory / "ring.hex", [f"{gate:05x}{valid:01x}{value:02x}" for gate, valid, value in schedule.ring])
-        write_lines(directory / "expect.hex", [f"0{first:01x}{value:04x}" for first, value in self.words])
+        write_lines(directory / "expect.hex", [word for word, _ in self.expect()])
         write_lines(directory / "case.txt", [
             HEADER,
             f"cycles {schedule.cycle_count}",
             f"ring_lines {len(schedule.ring)}",
             f"words {len(self.words)}",
             f"node {schedule.node}",
-        ])
+        ] + self.keys)
         return len(self.words)
+
+    def expect(self):
+        if len(self.clamped) != len(self.words):
+            raise ValueError(f"{self.name}: {len(self.words)} words but {len(self.clamped)} clamp flags")
+        return [(f"0{first:01x}{value:04x}", clamped) for (first, value), clamped in zip(self.words, self.clamped)]
+
+
+# CLAMP MAP
+# The 0-based lines of a case's expect.hex whose beam sum holds an element-beam muted for a clamped
+# delay, after a comment line with the case name and the counts. It is written beside the case
+# folders, never into them, so that the case files stay as the testbench reads them.
+def write_clamp_map(directory, case):
+    lines = case.expect()
+    clamped = [str(index) for index, (_, flag) in enumerate(lines) if flag]
+    directory = Path(directory)
+    directory.mkdir(parents=True, exist_ok=True)
+    write_lines(directory / f"{case.name}.txt", [f"# {case.name} lines {len(lines)} clamped {len(clamped)}"] + clamped)
+    return len(clamped)
diff -ruN a/model/rxbf_model/tile_bench.py b/model/rxbf_model/tile_bench.py
--- a/model/rxbf_model/tile_bench.py
+++ b/model/rxbf_model/tile_bench.py
@@ -1,7 +1,7 @@
 import numpy as np
 
 from .arithmetic import (
-    check_line_depth, element_delay, filter_output, round_and_saturate, tracker_step,
+    check_line_depth, clamp_delay, filter_output, interpolate, round_and_saturate, tracker_step,
 )
 from .ring import PacketParser, TileShadow, payload_target
 from .sequencer import CLOCK_PERIOD, RING_PERIOD
@@ -86,8 +86,11 @@
         return words
 
 
-def simulate_tile(schedule, margin=32):
-    """Literal model of the tile: delay-line slots, per-cycle tracker steps, scalar arithmetic."""
+def simulate_tile(schedule, margin=32, clamped=None):
+    """Literal model of the tile: delay-line slots, per-cycle tracker steps, scalar arithmetic.
+
+    A list passed as `clamped` receives, word by word, whether that beam sum muted an element-beam.
+    """
     line_depth = schedule.line_depth
     node = schedule.node
     windows = schedule.ring_window()
@@ -139,8 +142,10 @@
             for beam in range(2):
                 corners = [trackers[corner][beam][0] for corner in range(4)]
                 accumulator = 0
+                muted = False
                 for element in range(16):
-                    delay = element_delay(corners, element, offsets[beam], line_depth)
+                    fine = interpolate(corners, element) - 8 * offsets[beam]
+                    delay = clamp_delay(fine, line_depth)
                     integer, phase = delay >> 3, delay & 7
                     taps = []
                     for tap in range(4):
@@ -151,8 +156,12 @@
                         if value is None:
                             raise ValueError("read of a slot never written")
                         taps.append(value)
-                    accumulator += filter_output(taps, phase) * weights[beam][element]
+                    weight = weights[beam][element] if delay == fine else 0
+                    muted = muted or delay != fine
+                    accumulator += filter_output(taps, phase) * weight
                 words.append((1 if beam == 0 else 0, round_and_saturate(accumulator) & 0xFFFF))
+                if clamped is not None:
+                    clamped.append(muted)
 
         if schedule.run[cycle]:
             trackers = [[tracker_step(trackers[corner][beam]) for beam in range(2)] for corner in range(4)]
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -46,8 +46,8 @@
 swap_armed_low 4 ns        389     2 back-to-back trigger accepted, ring reset in the trigger frame, the
                                      deferred swap sees armed low (DROPPED), then a normal line
 limits         4 ns        410     1 apodization 255, full-scale samples, saturation at both rails, rounding
-                                     ties, clamped delays at both ends, all 8 phases, tracker state over
-                                     nearly the whole 24-bit range
+                                     ties, clamped and muted delays at both ends, all 8 phases, tracker
+                                     state over nearly the whole 24-bit range
 steep          4 ns        682     1 azimuth 36 degrees (about 8 samples of delay per patch), W 400, N 64,
                                      every tile on its own coarse offsets with no delay clamped, which one
                                      offset for all tiles can't give (checked by the generator)
@@ -86,6 +86,18 @@
 reaches, and its delay rises from clamped low to clamped high during the window. The coarse offsets
 of about 120 samples bring these delays into the usable range.
 
+An element-beam whose delay is clamped adds nothing to its beam sum in that output sample. Release
+1.0 added the sample read at the clamped delay instead, so in release 1.1 the expected data could
+change only in a beam sum that holds a clamped element-beam. Such a sum keeps its release 1.0 value
+where the term dropped is zero or is lost in the rounding. Besides limits and tile_limits, which
+clamp on purpose, this touched eight cases. In workload, core_reset, ring_reset,
+back_to_back, control, swap_armed_low and arm_race some elements clamp low in the first output
+samples (67 at most, in workload) of a window that starts close to the minimum, where the coarse
+offsets, centred at mid-window, can't hold the near-field curvature. In tile_ring the corner seeds
+taken from another line's geometry put some delays outside the range. steep, idle_swap, dropped
+and tile_workload stayed byte-identical. idle_swap has one clamped sum, in which the muted element
+has an apodization weight of zero.
+
 Tile-level cases
 ----------------
 
@@ -97,6 +109,9 @@
 tile_limits     8,832   15  flat beam 0 at phase 4 on a delay rounding tie and saturating at both
                             rails, beam 1 delays rising about 0.2 samples per output sample from
                             clamped low through all phases to clamped high
+tile_clamp      6,784   10  delays of both beams leaving the usable range at both ends during the
+                            window, elements clamped on one beam only and on both beams, delays
+                            exactly on both ends, every clamped element-beam muted
 tile_ring       9,472    0  every packet kind, packets for other points and nodes, a corner packet after
                             an unknown opcode in the same valid run, cut CORNER, APOD and OFFSET packets
 ============== ====== ===== ==============================================================================
@@ -104,6 +119,13 @@
 For tile_ring the generator also checks that each of 16 packet decisions (taken, ignored,
 skipped, cut) changes the beam sums of the window if it goes the other way.
 
+In tile_clamp, beam 0 tilts along the patch diagonal and rises by the whole usable span during the
+window of 96 samples, so the elements near the low corner start below the range and those near the
+high corner end above it. Beam 1 tilts along the rows and rises by 0.7 of the span, so only its
+outer columns clamp. The samples are full-scale noise. The generator checks that the sums of the
+window change if the mute is dropped or is taken from the element-beam before or after, which is
+what a flag with one flop too few or too many would do.
+
 The tile schedule writes input sample f in cycles 0 to 3 of frame f (rows 0 to 3), pulses
 seq_frame in cycle 8 of frame f for the output whose age 0 is sample f, holds seq_run high from
 the first seq_frame through the 32 cycles of the last frame, and pulses seq_swap at least 24
@@ -143,7 +165,23 @@
 The testbench reads ``case.txt`` with ``$fscanf``. Its first line is a comment that starts with
 ``#``. Every other line is a key followed by one or two decimal values. ``frames``,
 ``ring_lines``, ``words``, ``reads`` and ``ring_period_ps`` (top) or ``cycles``, ``ring_lines``,
-``words`` and ``node`` (tile) come first, in that order. The optional top keys follow:
+``words`` and ``node`` (tile) come first, in that order. tile_clamp then lists its clamp counts,
+which the testbench does not read. Each count runs over the output samples of the window (an
+element-beam clamped in 10 of them counts 10) except partly_clamped, which counts each element-beam
+once. The figures are for LINE_DEPTH 24:
+
+============================ ======== ==================================================================
+key                          value    meaning
+============================ ======== ==================================================================
+``clamped_low B0 B1``        80 84    delay below 8 eighths, on beam 0 and beam 1
+``clamped_high B0 B1``       74 80    delay above 8(LINE_DEPTH - 4) + 7 eighths
+``clamped_one_beam B0 B1``   67 77    elements clamped on beam 0 only and on beam 1 only
+``clamped_both_beams N``     87       elements clamped on both beams
+``partly_clamped B0 B1``     12 8     elements clamped in part of the window only
+``range_ends LOW HIGH``      10 10    delays of exactly 8 and 8(LINE_DEPTH - 4) + 7, not muted
+============================ ======== ==================================================================
+
+The optional top keys follow:
 
 =============================== ==================================================================
 key                             meaning
@@ -165,6 +203,17 @@
 The line number L in expect.hex counts the lines that start (swap with armed high) from 0. A line
 that is dropped or ignored has no number. A cut line keeps all N x 32 of its words in expect.hex.
 
+Every line of expect.hex is one beam sum. In a top case, the words of the started lines follow
+each other in line order, and word 32k + 2t + b of a line holds output sample k of tile t, beam b.
+In a tile case, line 2k + b holds output sample k of beam b, counted over the windows in order.
+READ values go to reads.hex and never appear in expect.hex.
+
+The clamp map that ``--clamp-map DIR`` writes for a case is ``DIR/NAME.txt``, outside the case
+folder. Its first line is ``# NAME lines WORDS clamped COUNT``, where WORDS is the number of lines
+of expect.hex. Each further line holds one 0-based line number of expect.hex, in ascending order,
+whose beam sum has at least one element-beam with a clamped, and so muted, delay. The case
+comparison uses these maps to show that release 1.1 changed no word outside such sums.
+
 Host rules held by the generator
 --------------------------------
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -157,17 +157,142 @@
     samples = np.full((24 + 8, 16), 100)
     output = tile_line(seeds, [34, 41], [[255] * 16, [1] * 16], samples, 24, 8, 16)
     assert output[:, 0].tolist() == [6375] * 8             # 16 * 100 * 255 / 64
-    assert output[:, 1].tolist() == [25] * 8               # 1600 / 64 = 25.0
+    assert output[:, 1].tolist() == [0] * 8                # every delay clamped low, so all muted
     samples[:, 3] = -512
-    output = tile_line(seeds, [34, 41], [[255] * 16, [1] * 16], samples, 24, 8, 16)
+    output = tile_line(seeds, [34, 39], [[255] * 16, [1] * 16], samples, 24, 8, 16)
     assert output[:, 0].tolist() == [3937] * 8             # (15 * 100 - 512) * 255 / 64 = 3936.56
     assert output[:, 1].tolist() == [15] * 8
     samples = np.full((24 + 8, 16), 2)
-    output = tile_line(seeds, [34, 41], [[1] * 16, [255] * 16], samples, 24, 8, 16)
+    output = tile_line(seeds, [34, 39], [[1] * 16, [255] * 16], samples, 24, 8, 16)
     assert output[:, 0].tolist() == [1] * 8                # 32 / 64, tie rounds up
     assert output[:, 1].tolist() == [128] * 8              # 8160 / 64 = 127.5
 
 
+# CLAMPED DELAYS
+
+EDGE_CORNERS = {
+    327: [1296, 1312, 1360, 1376],      # corner T giving E0 = 327 + i for element i
+    328: [1300, 1316, 1364, 1380],
+    329: [1304, 1320, 1368, 1384],
+}
+
+
+def held_seeds(beam0, beam1):
+    return [[flat_seed(beam0[corner], 768), flat_seed(beam1[corner], 768)] for corner in range(4)]
+
+
+def constant_samples(values):
+    return np.tile(np.asarray(values, dtype=np.int64), (24 + 8, 1))
+
+
+def by_hand(values, weights, elements):
+    return round_and_saturate(sum(int(values[element]) * int(weights[element]) for element in elements))
+
+
+def test_delay_at_either_end_is_not_muted():
+    # E = 8 + i on beam 0 and 88 + i on beam 1 at LINE_DEPTH 16, whose range is 8 to 103
+    seeds = held_seeds(EDGE_CORNERS[328], EDGE_CORNERS[328])
+    values = 101 + 23 * np.arange(16)
+    weights = 200 - 9 * np.arange(16)
+    output, details = tile_line(seeds, [40, 30], [weights, weights], constant_samples(values), 24, 8, 16,
+                                detail=True)
+    assert details["delay"][0, 0, 0] == 8 and details["delay"][0, 15, 1] == 103
+    assert not details["muted"].any()
+    everything = by_hand(values, weights, range(16))
+    assert output.tolist() == [[everything, everything]] * 8
+
+
+def test_clamp_at_either_end_is_muted():
+    # E = 7 + i on beam 0 and 89 + i on beam 1: element 0 clamps low on beam 0 only, element 15
+    # clamps high on beam 1 only, and their neighbours sit exactly on the ends
+    seeds = held_seeds(EDGE_CORNERS[327], EDGE_CORNERS[329])
+    values = 101 + 23 * np.arange(16)
+    weights = 200 - 9 * np.arange(16)
+    output, details = tile_line(seeds, [40, 30], [weights, weights], constant_samples(values), 24, 8, 16,
+                                detail=True)
+    assert details["unclamped"][0, :2, 0].tolist() == [7, 8]
+    assert details["unclamped"][0, 14:, 1].tolist() == [103, 104]
+
+    # address and phase clamped as before
+    assert details["delay"][0, :2, 0].tolist() == [8, 8]
+    assert details["delay"][0, 14:, 1].tolist() == [103, 103]
+
+    muted = np.zeros((8, 16, 2), dtype=bool)
+    muted[:, 0, 0] = muted[:, 15, 1] = True
+    assert np.array_equal(details["muted"], muted)
+    beam0 = by_hand(values, weights, range(1, 16))
+    beam1 = by_hand(values, weights, range(15))
+    assert output.tolist() == [[beam0, beam1]] * 8
+    assert beam0 != by_hand(values, weights, range(16))     # the sum of release 1.0
+    assert beam1 != by_hand(values, weights, range(16))
+
+
+def test_clamp_on_one_beam_leaves_the_other():
+    seeds = held_seeds(EDGE_CORNERS[327], EDGE_CORNERS[327])
+    samples = np.random.default_rng(11).integers(-512, 512, size=(24 + 8, 16))
+    weights = [[255] * 16, [255] * 16]
+    inside = tile_line(seeds, [39, 39], weights, samples, 24, 8, 16)
+
+    # beam 1 one sample later puts its element 0 at E = 7
+    output, details = tile_line(seeds, [39, 40], weights, samples, 24, 8, 16, detail=True)
+    assert output[:, 0].tolist() == inside[:, 0].tolist()
+    assert details["muted"][:, :, 1].tolist() == [[True] + [False] * 15] * 8
+    assert not details["muted"][:, :, 0].any()
+    filtered = details["filtered"][:, :, 1]
+    assert output[:, 1].tolist() == [round_and_saturate(255 * int(row[1:].sum())) for row in filtered]
+    assert all(row[0] != 0 for row in filtered)
+
+
+def test_muted_first_element_keeps_the_rounding_constant():
+    # element 0 at E = 7 is muted, so element 1 alone sets the sum
+    seeds = held_seeds(EDGE_CORNERS[327], EDGE_CORNERS[327])
+    weights = [[255, 1] + [0] * 14, [0] * 16]
+    for value, expected in ((32, 1), (31, 0), (-32, 0), (-33, -1)):
+        samples = constant_samples([511, value] + [0] * 14)
+        output = tile_line(seeds, [40, 40], weights, samples, 24, 8, 16)
+        assert output[:, 0].tolist() == [expected] * 8
+
+
+def test_tile_models_agree_when_delays_clamp():
+    line_depth, start, length, node = 12, 20, 24, 9
+    directions = [beam_direction(10, 5), beam_direction(13, 5)]
+    seeds = line_seeds(directions, start)
+    offsets = tile_offsets(directions, start, length, line_depth)
+
+    # E starts one sample below the range and rises about 0.5 samples per output sample, past its top
+    offset, span = 36, 1 << 20
+    for corner, (gx, gy) in enumerate(tile_corner_points(node)):
+        for beam in range(2):
+            rate = 0.45 + 0.1 * beam + 0.03 * corner
+            seeds[(gx, gy, beam)] = (32 * offset - 32, -1, -round(span * (1 - rate)), round(span * rate))
+    offsets[node] = [offset, offset]
+    generator = np.random.default_rng(5)
+    weights = [list(generator.integers(1, 256, 256)), list(generator.integers(1, 256, 256))]
+    first = 112
+    frame_count = first + length + 4
+    samples = generator.integers(-512, 512, size=(frame_count, 16))
+
+    schedule = TileSchedule(node, line_depth, frame_count)
+    schedule.samples(samples)
+    schedule.burst(0, [packet for packet in line_load(seeds, offsets, weights) if packet_for_node(packet, node)])
+    schedule.window(32 * (first - 1) + 16, first, length)
+    clamped = []
+    words = simulate_tile(schedule, clamped=clamped)
+
+    tile_seeds = [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(node)]
+    tile_weights = [[int(weights[beam][16 * (8 + r) + 4 + c]) for r in range(4) for c in range(4)] for beam in range(2)]
+    sums, details = tile_line(tile_seeds, offsets[node], tile_weights, samples[first - start:], start, length,
+                              line_depth, detail=True)
+    for beam in range(2):
+        assert (details["unclamped"][:, :, beam] < 8).any()
+        assert (details["unclamped"][:, :, beam] > 8 * (line_depth - 4) + 7).any()
+    assert words == [(1 - beam, int(sums[k][beam]) & 0xFFFF) for k in range(length) for beam in range(2)]
+
+    # clamp flags word by word, as the clamp map lists them
+    assert clamped == [bool(details["muted"][k, :, beam].any()) for k in range(length) for beam in range(2)]
+    assert any(clamped) and not all(clamped)
+
+
 @pytest.mark.parametrize("line_depth", [12, 24])
 def test_tile_models_agree(line_depth):
     start, length, node = line_depth + 8, 40, 6
