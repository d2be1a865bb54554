diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,7 +25,8 @@
 ============== ==============================================================================
 arithmetic     corner tracker recursion with wraparound at 24 and 14 bits, snapshots, bilinear
                interpolation, clamp and mute, the 8-phase coefficient table, filter,
-               apodization, round and saturate, and ``tile_line`` for a whole window
+               apodization, rounding half to even and saturation, and ``tile_line`` for a
+               whole window
 host           the host's seed calculator: probe geometry, quantized k4 and x2_4, seeds, coarse
                offsets, apodization windows and ring packet encoding
 ring           packet framing of the bridge and the ring nodes, and a tile's shadows
@@ -68,6 +69,24 @@
 ``tile_line`` for the top cases and from the literal tile model for the tile cases. The format is
 in the File formats section of Testbench cases.
 
+Rounding of the beam sums
+-------------------------
+
+A beam sum is the 23-bit sum of its 16 products, started from 32, shifted right by 6 bits and
+saturated to 16 bits. Up to release 1.4 the shift alone set the rounding, which takes a tie (a sum
+whose six low bits are zero) half up. From release 1.5 a tie inside the 16-bit range is taken to
+the even neighbour instead, which clears bit 0 of an odd result. The system adds 144 patch sums per
+beam, and ties rounded up would bias that sum by half an LSB each. A saturated sum stays saturated,
+so a tie at +32767.5 LSB still gives 0x7fff, while a tie at -32767.5 LSB gives -32768 (0x8000).
+``round_and_saturate`` rounds one sum with scalar integers for the literal tile model, and
+``round_sums`` rounds an array for ``tile_line``.
+
+With ``--tie-map DIR`` the generator also writes a tie map per case into DIR, which lists the lines
+of the case's ``expect.hex`` whose word release 1.5 takes one lower than release 1.4. The flags
+come from the sums ahead of rounding (``odd_ties``), taken from ``tile_line`` for the top cases and
+from the literal tile model for the tile cases, never from a comparison of the words. The format
+is in the File formats section of Testbench cases.
+
 Speed grades
 ------------
 
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -8,8 +8,8 @@
 
 import numpy as np
 
-from rxbf_model.arithmetic import check_line_depth, tile_line
-from rxbf_model.case_files import READ_QUIET, TileCase, TopCase, write_clamp_map
+from rxbf_model.arithmetic import check_line_depth, filter_output, odd_ties, round_sums, tile_line
+from rxbf_model.case_files import READ_QUIET, TileCase, TopCase, write_clamp_map, write_tie_map
 from rxbf_model.grade import Grade
 from rxbf_model.host import (
     DROPPED, GLOBAL_DELAY, IGNORED, LINES, OFFSET, STATUS, WLEN, WSTART,
@@ -578,6 +578,90 @@
     return case
 
 
+# Sums ahead of rounding (accumulator + 32) that beam 0 of tile_rounding is set to, in the order
+# of the window. Above and below the rails, at both rails and next to them, half-to-even ties of
+# either parity and sign, and two odd words that only look like ties in their low bits.
+ROUND_TARGETS = (
+    32768 * 64, -32767 * 64, 32767 * 64, -32768 * 64, 32769 * 64, -32769 * 64, 32766 * 64,
+    -32766 * 64, 3 * 64, -3 * 64, 4 * 64, -4 * 64, 32767 * 64 + 32, 5 * 64 + 1,
+)
+
+
+def filter_inputs():
+    """Taps (a, b, b, a) giving each phase-4 filter output, smallest magnitudes first."""
+    inputs = {}
+    for outer in sorted(range(-512, 512), key=abs):
+        for inner in sorted(range(-512, 512), key=abs):
+            inputs.setdefault(filter_output([outer, inner, inner, outer], 4), (outer, inner))
+    return inputs
+
+
+def tile_rounding(line_depth, grade):
+    node, start, length = 6, line_depth + 8, 128
+    spacing = 8
+    seeds = {}
+    for gx, gy in tile_corner_points(node):
+        seeds[(gx, gy, 0)] = flat_seed(32 * GLOBAL_DELAY + 14, 32 * start)
+        seeds[(gx, gy, 1)] = flat_seed(32 * GLOBAL_DELAY, 32 * start)
+    offsets = {node: [GLOBAL_DELAY - 6, GLOBAL_DELAY - 6]}
+
+    # Beam 0 weighs 15 elements at 255 and the last at 1, so that any sum can be hit exactly. Beam 1
+    # weighs all at 32, which makes half its sums ties.
+    weights = apodization("flat")
+    row, column = divmod(node, 4)
+    elements = [16 * (4 * row + r) + 4 * column + c for r in range(4) for c in range(4)]
+    weights[0][elements[15]] = 1
+    for element in elements:
+        weights[1][element] = 32
+
+    load_frames = math.ceil((len(sum(tile_load(node, seeds, offsets, weights), [])) + 1) * grade.ring_cycles / 32) + 6
+    first = load_frames + 4
+    frame_count = first + length + 4
+
+    # Beam 0 sits at delay 6.5 samples (phase 4), so output k reads the frames first + k - 8 to
+    # first + k - 5. Each target takes those four frames, on full-scale noise.
+    frames = echo_frames(frame_count, [], 205, noise=200.0)
+    inputs = filter_inputs()
+    targets = {}
+    for index, total in enumerate(ROUND_TARGETS):
+        k = spacing * (index + 1)
+        accumulator = total - 32
+        last = accumulator % 255
+        share, extra = divmod((accumulator - last) // 255, 15)
+        filtered = [share + 1] * extra + [share] * (15 - extra) + [last]
+        for element, value in zip(elements, filtered):
+            outer, inner = inputs[value]
+            frames[first + k - 8:first + k - 4, element] = [outer, inner, inner, outer]
+        targets[k] = accumulator
+    if spacing * len(ROUND_TARGETS) >= length - 4:
+        raise ValueError("tile_rounding: targets beyond the window")
+
+    schedule = TileSchedule(node, line_depth, frame_count, grade.clock_period, grade.ring_period)
+    schedule.samples(tile_samples(frames, node))
+    schedule.burst(64, tile_load(node, seeds, offsets, weights))
+    swap = 32 * (first - 1) + 16
+    if ring_done(schedule) + 32 > swap:
+        raise ValueError("tile_rounding: load too late")
+    schedule.window(swap, first, length)
+
+    tile_weights_pair = [tile_weights(weights, node, beam) for beam in range(2)]
+    window = tile_samples(frames, node)[first - start:first + length]
+    _, details = tile_line(tile_seed_array(seeds, node), offsets[node], tile_weights_pair, window, start, length,
+                           line_depth, detail=True)
+    accumulator = details["accumulator"]
+    missed = [k for k, value in targets.items() if accumulator[k, 0] != value]
+    if missed:
+        raise ValueError(f"tile_rounding: beam 0 misses its target in output samples {missed}")
+    counts = tie_coverage(accumulator)
+    missing = [key for key, value in counts.items() if value == 0]
+    if missing:
+        raise ValueError(f"tile_rounding: no {', '.join(missing)}")
+    case = TileCase("tile_rounding", schedule)
+    case.keys = [f"{key} {value}" for key, value in counts.items()]
+    case.rounding = accumulator
+    return case
+
+
 def tile_ring_runs(line_depth, start, grade):
     """Valid runs of tile_ring (lists of packets, node 0) and the alternatives its window must tell apart."""
     seeds, offsets = line_config(ANGLE1, start, 48, line_depth, grade)
@@ -694,7 +778,7 @@
 
     def sums(flags):
         kept = np.where(flags.reshape(filtered.shape), 0, weights)
-        return np.clip((np.sum(filtered * kept, axis=1) + 32) >> 6, -32768, 32767)
+        return round_sums(np.sum(filtered * kept, axis=1))
 
     none = np.zeros_like(muted)
     later = np.concatenate(([False], muted[:-1]))
@@ -708,8 +792,47 @@
     return 3
 
 
+def check_rounding(case):
+    """The window's sums must change under each rounding fault that the tie gate could have."""
+    accumulator = case.rounding
+    total = accumulator + 32
+    half_up = np.clip(total >> 6, -32768, 32767)
+    in_range = (total >= -32768 * 64) & (total < 32768 * 64)
+
+    def cleared(flags):
+        return np.where(flags, half_up & ~1, half_up)
+
+    faults = {
+        "half up": half_up,
+        "ties cleared also when saturated": cleared(total % 64 == 0),
+        "ties cleared only when saturated": cleared((total % 64 == 0) & ~in_range),
+        "tie taken from bits 4 to 0": cleared((total % 32 == 0) & in_range),
+        "tie taken from bits 5 to 1": cleared((total % 64 <= 1) & in_range),
+        "ties cleared on the other beam": cleared((total[:, ::-1] % 64 == 0) & in_range),
+    }
+    reference = round_sums(accumulator)
+    blind = [label for label, sums in faults.items() if np.array_equal(sums, reference)]
+    if blind:
+        raise ValueError(f"{case.name} cannot see: {', '.join(blind)}")
+    return len(faults)
+
+
 # CHECKS
 
+def tie_coverage(accumulator):
+    """Ties at the two rails, which the case set must hold between its cases."""
+    total = np.asarray(accumulator, dtype=np.int64) + 32
+    return {
+        "rail_tie_high": int(np.sum(total == 32768 * 64)),
+        "rail_tie_low": int(np.sum(total == -32767 * 64)),
+    }
+
+
+def rounding_counts(accumulator):
+    total = np.asarray(accumulator, dtype=np.int64) + 32
+    return {"ties": int(np.sum(total % 64 == 0)), "odd_ties": int(np.sum(odd_ties(accumulator)))}
+
+
 def coverage(details, line_depth):
     unclamped = details["unclamped"]
     delay = details["delay"]
@@ -724,7 +847,7 @@
         "delay_ties": int(np.sum((details["weighted"] + 128) % 256 == 0)),
         "filter_ties": int(np.sum((details["filter_sum"] + 128) % 256 == 0)),
         "sum_ties": int(np.sum((accumulator + 32) % 64 == 0)),
-    }
+    } | tie_coverage(accumulator)
 
 
 def merge_coverage(total, part):
@@ -733,9 +856,12 @@
     return total
 
 
-def require_coverage(name, report):
-    missing = [key for key, value in report.items() if key != "phases" and value == 0]
-    if report["phases"] != list(range(8)):
+def require_coverage(name, report, whole_set=False):
+    """Keys of tie_coverage are required in one case of the set, every other key in each covered case."""
+    set_keys = tie_coverage([]).keys()
+    keys = set_keys if whole_set else [key for key in report if key != "phases" and key not in set_keys]
+    missing = [key for key in keys if report.get(key, 0) == 0]
+    if not whole_set and report["phases"] != list(range(8)):
         missing.append("phases")
     if missing:
         raise ValueError(f"{name}: no {', '.join(missing)}")
@@ -763,6 +889,7 @@
             frames[frame, 4 * row + column] = value - 1024 if value >= 512 else value
     expected = []
     clamped = []
+    accumulators = []
     for swap, first, length in schedule.windows:
         played = [(valid, value) for (gate, valid, value), window in zip(schedule.ring, schedule.ring_window())
                   if window[0] < swap]
@@ -774,10 +901,13 @@
         for k in range(length):
             expected += [(1, int(sums[k][0]) & 0xFFFF), (0, int(sums[k][1]) & 0xFFFF)]
             clamped += [bool(details["muted"][k, :, beam].any()) for beam in range(2)]
+            accumulators += [int(value) for value in details["accumulator"][k]]
     if expected != case.words:
         raise ValueError(f"{case.name}: literal and vectorised tile models differ")
     if clamped != case.clamped:
         raise ValueError(f"{case.name}: literal and vectorised tile models mute different sums")
+    if accumulators != case.accumulators():
+        raise ValueError(f"{case.name}: literal and vectorised tile models sum differently ahead of rounding")
 
 
 def check_idle(case):
@@ -821,12 +951,22 @@
 
 # MAIN
 
-def build(line_depth, grade, output, names=None, clamp_map=None):
+def report_rounding(case, words, totals, tie_map):
+    accumulators = case.accumulators()
+    counts = rounding_counts(accumulators) | tie_coverage(accumulators)
+    merge_coverage(totals, counts)
+    print(f"{case.name:16s} " + ", ".join(f"{key} {value}" for key, value in counts.items()))
+    if tie_map:
+        print(f"{case.name:16s} tie map {write_tie_map(tie_map, case)} of {words} sums")
+
+
+def build(line_depth, grade, output, names=None, clamp_map=None, tie_map=None):
     check_line_depth(line_depth)
     top = [workload, core_reset, ring_reset, back_to_back, control, swap_armed_low, limits, steep,
            idle_swap, arm_race, dropped]
-    tiles = [tile_workload, tile_limits, tile_clamp, tile_ring]
+    tiles = [tile_workload, tile_limits, tile_clamp, tile_rounding, tile_ring]
     total_cycles = 0
+    totals = {}
     for maker in top:
         if names and maker.__name__ not in names:
             continue
@@ -845,6 +985,7 @@
               f"reads {len(case.outcome.reads):2d}  counters {case.outcome.counters}")
         if clamp_map:
             print(f"{case.name:16s} clamp map {write_clamp_map(clamp_map, case)} of {words} sums")
+        report_rounding(case, words, totals, tie_map)
     if not names:
         print(f"{'top total':16s} cycles {total_cycles}")
     for maker in tiles:
@@ -866,11 +1007,22 @@
             print(f"{case.name:16s} {check_alternatives(case, line_depth)} packet decisions visible in the sums")
         if getattr(case, "mute", None):
             print(f"{case.name:16s} {check_mute(case)} mute faults visible in the sums, {', '.join(case.keys)}")
+        if getattr(case, "rounding", None) is not None:
+            print(f"{case.name:16s} {check_rounding(case)} rounding faults visible in the sums")
         words = case.write(output)
         print(f"{case.name:16s} cycles {case.schedule.cycle_count:6d}  words {words:5d}  "
               f"ring lines {len(case.schedule.ring)}")
         if clamp_map:
             print(f"{case.name:16s} clamp map {write_clamp_map(clamp_map, case)} of {words} sums")
+        report_rounding(case, words, totals, tie_map)
+
+    # The rail ties are needed once in the set. A named subset without tile_rounding can't be held to it.
+    summary = ", ".join(f"{key} {value}" for key, value in totals.items())
+    if names and "tile_rounding" not in names:
+        print(f"{'set total':16s} {summary} (rail ties not required of this subset)")
+    else:
+        require_coverage("the case set", totals, whole_set=True)
+        print(f"{'set total':16s} {summary}")
 
 
 def main():
@@ -883,6 +1035,9 @@
                         help="sample rate of the speed grade (default: 1 / (32 clk periods))")
     parser.add_argument("--clamp-map", type=Path, default=None,
                         help="also write NAME.txt here per case, listing the expect.hex lines with a clamped delay")
+    parser.add_argument("--tie-map", type=Path, default=None,
+                        help="also write NAME.txt here per case, listing the expect.hex lines that round half to "
+                             "even one lower than half up")
     parser.add_argument("cases", nargs="*", help="case names (default: all)")
     arguments = parser.parse_args()
     line_depth = arguments.line_depth or package_line_depth()
@@ -894,7 +1049,7 @@
         grade = replace(grade, sample_rate=arguments.sample_rate_mhz * 1e6)
     print(f"{'grade':16s} clk {grade.clock_period:g} ps  sample rate {grade.sample_rate / 1e6:g} MS/s  "
           f"ring_clk {grade.ring_period:g} ps, {grade.dropped_ring_period:g} ps in dropped")
-    build(line_depth, grade, arguments.output, set(arguments.cases), arguments.clamp_map)
+    build(line_depth, grade, arguments.output, set(arguments.cases), arguments.clamp_map, arguments.tie_map)
 
 
 if __name__ == "__main__":
diff -ruN a/model/rxbf_model/__init__.py b/model/rxbf_model/__init__.py
--- a/model/rxbf_model/__init__.py
+++ b/model/rxbf_model/__init__.py
@@ -6,7 +6,9 @@
     element_delay,
     filter_output,
     interpolate,
+    odd_ties,
     round_and_saturate,
+    round_sums,
     tile_line,
     tracker_run,
     tracker_snapshots,
@@ -22,7 +24,9 @@
     "element_delay",
     "filter_output",
     "interpolate",
+    "odd_ties",
     "round_and_saturate",
+    "round_sums",
     "tile_line",
     "tracker_run",
     "tracker_snapshots",
diff -ruN a/model/rxbf_model/arithmetic.py b/model/rxbf_model/arithmetic.py
--- a/model/rxbf_model/arithmetic.py
+++ b/model/rxbf_model/arithmetic.py
@@ -129,10 +129,28 @@
 
 
 def round_and_saturate(accumulator):
-    value = (int(accumulator) + 32) >> 6
+    total = int(accumulator) + 32
+    value = total >> 6
+    if total % 64 == 0:
+        value -= value % 2
     return min(max(value, -(1 << (SUM_BITS - 1))), (1 << (SUM_BITS - 1)) - 1)
 
 
+def round_sums(accumulator):
+    """round_and_saturate over an array of accumulators."""
+    total = np.asarray(accumulator, dtype=np.int64) + 32
+    value = total >> 6
+    value = np.where(total % 64 == 0, value & ~1, value)
+    return np.clip(value, -(1 << (SUM_BITS - 1)), (1 << (SUM_BITS - 1)) - 1)
+
+
+def odd_ties(accumulator):
+    """Sums that release 1.5 takes one lower than release 1.4: in-range ties whose half-up value is odd."""
+    total = np.asarray(accumulator, dtype=np.int64) + 32
+    in_range = (total >= -(1 << (SUM_BITS + 5))) & (total < 1 << (SUM_BITS + 5))
+    return (total % 64 == 0) & in_range & ((total >> 6) % 2 == 1)
+
+
 def tile_line(seeds, offsets, apodization, samples, window_start, window_length, line_depth,
               detail=False, snapshots=None):
     """Beam sums of one tile for one line, shape (N, 2).
@@ -178,7 +196,7 @@
     weights = np.where(muted, 0, apodization.T.reshape(1, 16, 2))
     products = filtered * weights
     accumulator = products.sum(axis=1)
-    output = np.clip((accumulator + 32) >> 6, -32768, 32767)
+    output = round_sums(accumulator)
     if not detail:
         return output
     return output, {
diff -ruN a/model/rxbf_model/case_files.py b/model/rxbf_model/case_files.py
--- a/model/rxbf_model/case_files.py
+++ b/model/rxbf_model/case_files.py
@@ -3,7 +3,7 @@
 
 import numpy as np
 
-from .arithmetic import tile_line, tracker_snapshots
+from .arithmetic import odd_ties, tile_line, tracker_snapshots
 from .host import arm_packet, read_packet
 from .sequencer import (
     ARM_FRAMES, ARM_RING_CYCLES, CLOCK_PERIOD, RING_PERIOD, Scenario, check_margins, ring_frames,
@@ -132,8 +132,9 @@
         check_margins(scenario, outcome, arm_margin=self.arm_margin)
         self.outcome = outcome
         results = [line_sums(line, self.samples, self.line_depth) for line in outcome.lines]
-        self.line_words = [sums for sums, _ in results]
-        self.line_clamps = [clamped for _, clamped in results]
+        self.line_words = [sums for sums, _, _ in results]
+        self.line_clamps = [clamped for _, clamped, _ in results]
+        self.line_accumulators = [accumulators for _, _, accumulators in results]
         cut_lines = [line.number for line in outcome.lines if line.cut]
         if cut_lines != ([] if self.cut is None else [self.cut]):
             raise ValueError(f"{self.name}: lines cut by a reset {cut_lines}, expected {self.cut}")
@@ -174,10 +175,14 @@
                         lines.append((word, bool(clamps[k][tile][beam])))
         return lines
 
+    def accumulators(self):
+        """Sums ahead of rounding, one per line of expect.hex."""
+        return [int(value) for sums in self.line_accumulators for value in sums.reshape(-1)]
+
 
 def line_sums(line, frames, line_depth):
-    """Beam sums (N, tile, beam) of a started line from the frames of its firing, and flags (N, tile,
-    beam) of the sums that hold a muted element-beam."""
+    """Beam sums (N, tile, beam) of a started line from the frames of its firing, flags (N, tile,
+    beam) of the sums that hold a muted element-beam, and the sums ahead of rounding (N, tile, beam)."""
     first = line.first_frame
     start, length = line.window_start, line.window_length
     window = np.asarray(frames[first:first + start + length])
@@ -189,6 +194,7 @@
     snapshots = tracker_snapshots(np.array(unique), [32 * k for k in range(length)])
     sums = np.zeros((length, 16, 2), dtype=np.int64)
     clamped = np.zeros((length, 16, 2), dtype=bool)
+    accumulators = np.zeros((length, 16, 2), dtype=np.int64)
     for tile, (seeds, offsets, weights) in enumerate(line.config):
         tile_snapshots = np.zeros((length, 4, 2), dtype=np.int64)
         for corner in range(4):
@@ -197,7 +203,8 @@
         sums[:, tile, :], details = tile_line(seeds, offsets, weights, tile_samples(window, tile),
                                               start, length, line_depth, detail=True, snapshots=tile_snapshots)
         clamped[:, tile, :] = details["muted"].any(axis=1)
-    return sums, clamped
+        accumulators[:, tile, :] = details["accumulator"]
+    return sums, clamped, accumulators
 
 
 class TileCase:
@@ -210,7 +217,8 @@
 
     def evaluate(self):
         self.clamped = []
-        self.words = simulate_tile(self.schedule, clamped=self.clamped)
+        self.sums = []
+        self.words = simulate_tile(self.schedule, clamped=self.clamped, accumulators=self.sums)
         return self.words
 
     def write(self, directory):
@@ -234,6 +242,11 @@
             raise ValueError(f"{self.name}: {len(self.words)} words but {len(self.clamped)} clamp flags")
         return [(f"0{first:01x}{value:04x}", clamped) for (first, value), clamped in zip(self.words, self.clamped)]
 
+    def accumulators(self):
+        if len(self.sums) != len(self.words):
+            raise ValueError(f"{self.name}: {len(self.words)} words but {len(self.sums)} sums")
+        return list(self.sums)
+
 
 # CLAMP MAP
 # The 0-based lines of a case's expect.hex whose beam sum holds an element-beam muted for a clamped
@@ -246,3 +259,16 @@
     directory.mkdir(parents=True, exist_ok=True)
     write_lines(directory / f"{case.name}.txt", [f"# {case.name} lines {len(lines)} clamped {len(clamped)}"] + clamped)
     return len(clamped)
+
+
+# TIE MAP
+# The 0-based lines of a case's expect.hex that round half to even one lower than half up, after
+# a comment line with the case name and the counts. The flags come from the sums ahead of rounding,
+# not from the words, and the map is written beside the case folders like the clamp map.
+def write_tie_map(directory, case):
+    flags = odd_ties(case.accumulators())
+    lines = [str(index) for index in np.flatnonzero(flags)]
+    directory = Path(directory)
+    directory.mkdir(parents=True, exist_ok=True)
+    write_lines(directory / f"{case.name}.txt", [f"# {case.name} lines {len(flags)} ties {len(lines)}"] + lines)
+    return len(lines)
diff -ruN a/model/rxbf_model/tile_bench.py b/model/rxbf_model/tile_bench.py
--- a/model/rxbf_model/tile_bench.py
+++ b/model/rxbf_model/tile_bench.py
@@ -86,10 +86,11 @@
         return words
 
 
-def simulate_tile(schedule, margin=32, clamped=None):
+def simulate_tile(schedule, margin=32, clamped=None, accumulators=None):
     """Literal model of the tile: delay-line slots, per-cycle tracker steps, scalar arithmetic.
 
-    A list passed as `clamped` receives, word by word, whether that beam sum muted an element-beam.
+    A list passed as `clamped` receives, word by word, whether that beam sum muted an element-beam,
+    and one passed as `accumulators` the sum ahead of rounding.
     """
     line_depth = schedule.line_depth
     node = schedule.node
@@ -162,6 +163,8 @@
                 words.append((1 if beam == 0 else 0, round_and_saturate(accumulator) & 0xFFFF))
                 if clamped is not None:
                     clamped.append(muted)
+                if accumulators is not None:
+                    accumulators.append(accumulator)
 
         if schedule.run[cycle]:
             trackers = [[tracker_step(trackers[corner][beam]) for beam in range(2)] for corner in range(4)]
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -112,6 +112,9 @@
 tile_clamp      6,784   10  delays of both beams leaving the usable range at both ends during the
                             window, elements clamped on one beam only and on both beams, delays
                             exactly on both ends, every clamped element-beam muted
+tile_rounding   7,808    6  beam 0 on 14 chosen sums (ties at and beyond both rails, at +32766.5 and
+                            -32767.5, in-range ties of both parities and signs, odd sums with bits
+                            4:0 or 5:1 zero), half of the sums of beam 1 on ties
 tile_ring       9,472    0  every packet kind, packets for other points and nodes, a corner packet after
                             an unknown opcode in the same valid run, cut CORNER, APOD and OFFSET packets
 ============== ====== ===== ==============================================================================
@@ -126,6 +129,22 @@
 window change if the mute is dropped or is taken from the element-beam before or after, which is
 what a flag with one flop too few or too many would do.
 
+Release 1.5 rounds a tie of the beam sums to even where release 1.4 rounded it up, so its cases
+differ from release 1.4's in exactly the words of the in-range ties whose half-up value is odd,
+each one lower. A tie at the positive rail (a 23-bit sum of exactly 32768 x 64 with its starting
+32 in, which is +32767.5 LSB) must stay at 0x7fff, and a tie at -32767.5 LSB (-32767 x 64) goes
+from 0x8001 to 0x8000. Of the earlier cases, only limits holds a tie at -32767.5 LSB (in two sums)
+and none holds one at the positive rail, so tile_rounding was added for both.
+
+In tile_rounding, beam 0 is flat at phase 4 and weighs 15 elements at 255 and the last at 1. In
+every eighth output sample, the four samples that each element's filter reads are set to the taps
+that give the filtered value needed, so that the sum hits one of 14 chosen values exactly. The
+other samples are full-scale noise. Beam 1 is flat at phase 0 with every weight at 32, so its sum
+is 32 times an integer and half of its sums tie. The generator checks that each chosen sum is hit,
+and that the sums of the window change under six rounding faults: half up, ties cleared also when
+saturated or only when saturated, a tie taken from bits 4 to 0 or from bits 5 to 1, and the tie of
+the other beam.
+
 The tile schedule writes input sample f in cycles 0 to 3 of frame f (rows 0 to 3), pulses
 seq_frame in cycle 8 of frame f for the output whose age 0 is sample f, holds seq_run high from
 the first seq_frame through the 32 cycles of the last frame, and pulses seq_swap at least 24
@@ -165,8 +184,9 @@
 The testbench reads ``case.txt`` with ``$fscanf``. Its first line is a comment that starts with
 ``#``. Every other line is a key followed by one or two decimal values. ``frames``,
 ``ring_lines``, ``words``, ``reads`` and ``ring_period_ps`` (top) or ``cycles``, ``ring_lines``,
-``words`` and ``node`` (tile) come first, in that order. tile_clamp then lists its clamp counts,
-which the testbench does not read. Each count runs over the output samples of the window (an
+``words`` and ``node`` (tile) come first, in that order. tile_rounding then lists the number of
+its sums that tie at each rail (``rail_tie_high`` and ``rail_tie_low``, below), and tile_clamp its
+clamp counts. The testbench reads neither. Each count runs over the output samples of the window (an
 element-beam clamped in 10 of them counts 10) except partly_clamped, which counts each element-beam
 once. The figures are for LINE_DEPTH 24:
 
@@ -208,12 +228,23 @@
 In a tile case, line 2k + b holds output sample k of beam b, counted over the windows in order.
 READ values go to reads.hex and never appear in expect.hex.
 
+The coverage keys ``rail_tie_high`` (sums at 32768 x 64 with the 32 in) and ``rail_tie_low`` (at
+-32767 x 64) must be held by at least one case of the set, not by each case, and the generator
+refuses to write a whole set without them. It prints, for every case, its ties, the odd ties of its
+tie map and its rail ties, and the totals over the set.
+
 The clamp map that ``--clamp-map DIR`` writes for a case is ``DIR/NAME.txt``, outside the case
 folder. Its first line is ``# NAME lines WORDS clamped COUNT``, where WORDS is the number of lines
 of expect.hex. Each further line holds one 0-based line number of expect.hex, in ascending order,
 whose beam sum has at least one element-beam with a clamped, and so muted, delay. The case
 comparison uses these maps to show that release 1.1 changed no word outside such sums.
 
+The tie map that ``--tie-map DIR`` writes has the same form, with the first line
+``# NAME lines WORDS ties COUNT``. It lists the lines of expect.hex whose sum ahead of rounding is a
+tie inside the 16-bit range with an odd half-up value, the words that release 1.5 takes one lower.
+The rounding comparison uses these maps to show that release 1.5 changed exactly these words, each
+by minus one.
+
 Host rules held by the generator
 --------------------------------
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -9,8 +9,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 from rxbf_model.arithmetic import (  # noqa: E402
-    COEFFICIENTS, clamp_delay, element_delay, filter_output, interpolate, round_and_saturate,
-    tile_line, tracker_run, tracker_snapshots,
+    COEFFICIENTS, clamp_delay, element_delay, filter_output, interpolate, odd_ties, round_and_saturate,
+    round_sums, tile_line, tracker_run, tracker_snapshots,
 )
 from rxbf_model.case_files import TopCase  # noqa: E402
 from rxbf_model.host import (  # noqa: E402
@@ -146,11 +146,65 @@
     cases = {
         2097119: 32767, 2097120: 32767, 2097183: 32767, 10 ** 7: 32767,
         -2097184: -32768, -2097185: -32768, -10 ** 7: -32768,
-        31: 0, 32: 1, -32: 0, -33: -1, 408000: 6375,
+        31: 0, 33: 1, -32: 0, -33: -1, 408000: 6375,
     }
     assert {value: round_and_saturate(value) for value in cases} == cases
 
 
+# HALF TO EVEN
+
+def exact(accumulator):
+    # round() of a Fraction takes ties to even
+    return min(max(round(Fraction(accumulator, 64)), -32768), 32767)
+
+
+def half_up(accumulator):
+    return min(max((accumulator + 32) >> 6, -32768), 32767)
+
+
+SWEEP = [*range(-2097400, -2096900), *range(-400, 400), *range(2096900, 2097400)]
+
+
+def test_ties_in_range_round_to_even():
+    cases = {32: 0, 96: 2, 160: 2, 224: 4, -32: 0, -96: -2, -160: -2, -224: -4, 408032: 6376, -408032: -6376}
+    assert {value: round_and_saturate(value) for value in cases} == cases
+    assert round_sums(list(cases)).tolist() == list(cases.values())
+
+
+def test_ties_at_the_rails():
+    cases = {
+        2097120: 32767,      # +32767.5 stays saturated
+        -2097120: -32768,    # -32767.5 goes to the even -32768, which is not saturation
+        2097056: 32766,      # +32766.5
+        -2097184: -32768,    # -32768.5
+        2097184: 32767,      # +32768.5
+        -2097248: -32768,    # -32769.5
+    }
+    assert {value: round_and_saturate(value) for value in cases} == cases
+    assert round_sums(list(cases)).tolist() == list(cases.values())
+    assert odd_ties(list(cases)).tolist() == [False, True, True, False, False, False]
+
+
+def test_other_values_round_as_before():
+    values = np.random.default_rng(15).integers(-2500000, 2500000, 20000)
+    values = values[(values + 32) % 64 != 0]
+    assert [round_and_saturate(value) for value in values] == [half_up(int(value)) for value in values]
+    assert round_sums(values).tolist() == [half_up(int(value)) for value in values]
+
+
+def test_rounding_matches_exact_half_to_even():
+    assert [round_and_saturate(value) for value in SWEEP] == [exact(value) for value in SWEEP]
+    assert round_sums(SWEEP).tolist() == [exact(value) for value in SWEEP]
+
+
+def test_odd_ties_are_the_words_that_change():
+    marked = odd_ties(SWEEP)
+    changed = [exact(value) != half_up(value) for value in SWEEP]
+    assert marked.tolist() == changed
+    assert all((half_up(value) - exact(value)) == 1 for value, flag in zip(SWEEP, marked) if flag)
+    assert marked[SWEEP.index(-2097120)] and not marked[SWEEP.index(2097120)]
+
+
 def test_tile_line_by_hand():
     flat = flat_seed(1294, 768)
     seeds = [[flat, flat] for _ in range(4)]
@@ -164,7 +218,7 @@
     assert output[:, 1].tolist() == [15] * 8
     samples = np.full((24 + 8, 16), 2)
     output = tile_line(seeds, [34, 39], [[1] * 16, [255] * 16], samples, 24, 8, 16)
-    assert output[:, 0].tolist() == [1] * 8                # 32 / 64, tie rounds up
+    assert output[:, 0].tolist() == [0] * 8                # 32 / 64, tie to even
     assert output[:, 1].tolist() == [128] * 8              # 8160 / 64 = 127.5
 
 
@@ -247,7 +301,7 @@
     # element 0 at E = 7 is muted, so element 1 alone sets the sum
     seeds = held_seeds(EDGE_CORNERS[327], EDGE_CORNERS[327])
     weights = [[255, 1] + [0] * 14, [0] * 16]
-    for value, expected in ((32, 1), (31, 0), (-32, 0), (-33, -1)):
+    for value, expected in ((33, 1), (31, 0), (96, 2), (-32, 0), (-33, -1)):
         samples = constant_samples([511, value] + [0] * 14)
         output = tile_line(seeds, [40, 40], weights, samples, 24, 8, 16)
         assert output[:, 0].tolist() == [expected] * 8
@@ -277,7 +331,8 @@
     schedule.burst(0, [packet for packet in line_load(seeds, offsets, weights) if packet_for_node(packet, node)])
     schedule.window(32 * (first - 1) + 16, first, length)
     clamped = []
-    words = simulate_tile(schedule, clamped=clamped)
+    accumulators = []
+    words = simulate_tile(schedule, clamped=clamped, accumulators=accumulators)
 
     tile_seeds = [[seeds[(gx, gy, beam)] for beam in range(2)] for gx, gy in tile_corner_points(node)]
     tile_weights = [[int(weights[beam][16 * (8 + r) + 4 + c]) for r in range(4) for c in range(4)] for beam in range(2)]
@@ -292,6 +347,9 @@
     assert clamped == [bool(details["muted"][k, :, beam].any()) for k in range(length) for beam in range(2)]
     assert any(clamped) and not all(clamped)
 
+    # sums ahead of rounding, as the tie map reads them
+    assert accumulators == [int(details["accumulator"][k, beam]) for k in range(length) for beam in range(2)]
+
 
 @pytest.mark.parametrize("line_depth", [12, 24])
 def test_tile_models_agree(line_depth):
