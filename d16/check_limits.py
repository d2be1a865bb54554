#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

TOP_LIMITS = "limits"
TILE_LIMITS = "tile_limits"
WSTART = 0
STATUS = 2
TOPWR = 0x40
ARM = 0x50
READ = 0x60
CLEAR = 0x70


# CASE FILES

def package_line_depth(path):
    match = re.search(r"LINE_DEPTH\s*=\s*(\d+)", path.read_text())
    if not match:
        raise SystemExit(f"LINE_DEPTH not found in {path}")
    return int(match.group(1))


def hex_lines(path):
    if not path.is_file():
        raise SystemExit(f"missing {path}")
    return [int(line, 16) for line in path.read_text().split()]


def ring_lines(case):
    """(valid, byte) of every line of a case's ring.hex, in playing order."""
    return [((word >> 8) & 0xF, word & 0xFF) for word in hex_lines(case / "ring.hex")]


def case_keys(case):
    keys = {}
    for line in (case / "case.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            name, _, value = line.partition(" ")
            keys.setdefault(name, []).append(value)
    return keys


def load_model(folder):
    sys.path.insert(0, str(folder.resolve()))
    from rxbf_model.arithmetic import ELEMENT_WEIGHTS, tracker_snapshots
    from rxbf_model.ring import PacketParser, node_stream
    return argparse.Namespace(ELEMENT_WEIGHTS=ELEMENT_WEIGHTS, tracker_snapshots=tracker_snapshots,
                              PacketParser=PacketParser, node_stream=node_stream)


# ELEMENT DELAYS

def element_delays(model, seeds, offsets, length):
    """Unclamped E (output sample, element, beam) of one tile over a window, as the tile computes it."""
    snapshots = model.tracker_snapshots(np.array([seeds[corner][beam] for corner in range(4) for beam in range(2)]),
                                        [32 * k for k in range(length)]).reshape(length, 4, 2)
    weighted = np.einsum("ec,kcb->keb", model.ELEMENT_WEIGHTS, snapshots)
    return ((weighted + 128) >> 8) - 8 * np.asarray(offsets, dtype=np.int64).reshape(1, 1, 2)


def tile_window(case):
    """Window length of a tile case with one swap, from its cycles.hex."""
    words = hex_lines(case / "cycles.hex")
    swaps = sum((word >> 45) & 1 for word in words)
    frames = sum((word >> 44) & 1 for word in words)
    if swaps != 1:
        raise SystemExit(f"{case.name}: {swaps} swaps, the check reads one window")
    return frames


def top_window(model, case):
    """WSTART and WLEN last written in a top case's ring stream."""
    parser = model.PacketParser()
    window = {}
    for valid, value in ring_lines(case):
        for event in parser.feed(valid, value):
            if event[0] == "end" and event[1] == TOPWR and event[2] in (0, 1):
                window[event[2]] = event[3][0] | event[3][1] << 8
    if set(window) != {0, 1}:
        raise SystemExit(f"{case.name}: WSTART or WLEN never written")
    return window[0], window[1]


def delay_hits(model, case, nodes, length, low, high):
    """Element-beams with a non-zero weight at each edge value of E, and the extremes of E."""
    lines = ring_lines(case)
    wanted = (low - 1, low, high, high + 1)
    hits = dict.fromkeys(wanted, 0)
    smallest, largest = None, None
    for node in nodes:
        shadow, _ = model.node_stream(node, lines)
        seeds, offsets, weights = shadow.active()
        delays = element_delays(model, seeds, offsets, length)
        weighted = np.asarray(weights, dtype=np.int64).T.reshape(1, 16, 2) > 0
        for value in wanted:
            hits[value] += int(np.sum((delays == value) & weighted))
        smallest = int(delays.min()) if smallest is None else min(smallest, int(delays.min()))
        largest = int(delays.max()) if largest is None else max(largest, int(delays.max()))
    return hits, smallest, largest


def check_delays(model, cases, line_depth, failures):
    low, high = 8, 8 * (line_depth - 4) + 7
    tile = cases / TILE_LIMITS
    node = int(case_keys(tile)["node"][0])
    length = tile_window(tile)
    words = len(hex_lines(tile / "expect.hex"))
    if words != 2 * length:
        failures.append(f"{TILE_LIMITS}: {words} words for a window of {length}")
    top = cases / TOP_LIMITS
    _, top_length = top_window(model, top)
    words = len(hex_lines(top / "expect.hex"))
    if words != 32 * top_length:
        failures.append(f"{TOP_LIMITS}: {words} words for one line of {top_length}")
    for name, case, nodes, window in ((TILE_LIMITS, tile, [node], length), (TOP_LIMITS, top, range(16), top_length)):
        hits, smallest, largest = delay_hits(model, case, nodes, window, low, high)
        print(f"{name:12s} E {smallest} to {largest}, weighted element-beams at "
              + ", ".join(f"E {value}: {count}" for value, count in hits.items()))
        missing = [str(value) for value, count in hits.items() if count == 0]
        if missing:
            failures.append(f"{name}: no weighted element-beam at E {', '.join(missing)}")


# WINDOW START AND STATUS

def arms_and_reads(model, case):
    """The last ARM ahead of each STATUS read with the WSTART written before it, and every STATUS
    value. A CLEAR in between clears the code, so that ARM is not paired. Read values are matched
    to READ packets in order, so a case with ring resets, which can swallow a READ, is not read."""
    reads = hex_lines(case / "reads.hex")
    parser = model.PacketParser()
    start = None
    pending = None
    arms = []
    status = []
    count = 0
    for valid, value in ring_lines(case):
        for event in parser.feed(valid, value):
            if event[0] == "address" and event[1] == READ:
                if count >= len(reads):
                    raise SystemExit(f"{case.name}: more READs than lines of reads.hex")
                if event[2] == STATUS:
                    status.append(reads[count])
                    if pending is not None:
                        arms.append((pending, reads[count]))
                    pending = None
                count += 1
            elif event[0] == "end" and event[1] == TOPWR and event[2] == WSTART:
                start = event[3][0] | event[3][1] << 8
            elif event[0] == "end" and event[1] == ARM and start is not None:
                pending = start
            elif event[0] == "end" and event[1] == CLEAR:
                pending = None
    if count != len(reads):
        raise SystemExit(f"{case.name}: {count} READs against {len(reads)} lines of reads.hex")
    return arms, status


def check_window_start(model, cases, line_depth, failures):
    smallest = line_depth + 4
    seen = {}
    depths = set()
    for case in sorted(path for path in cases.iterdir() if (path / "reads.hex").is_file()):
        if "ring_reset" in case_keys(case):
            continue
        arms, status = arms_and_reads(model, case)
        depths |= {value >> 8 for value in status}
        for wstart, value in arms:
            code, armed = (value >> 5) & 7, value & 1
            if (wstart < smallest) != (code == 1):
                failures.append(f"{case.name}: ARM at WSTART {wstart} read back with code {code}")
            seen.setdefault(wstart, set()).add((code, armed, case.name))
    for wstart, label, wanted in ((smallest, "accepted", (0, 1)), (smallest - 1, "refused", (1, 0))):
        found = sorted(name for code, armed, name in seen.get(wstart, ()) if (code, armed) == wanted)
        print(f"WSTART {wstart:3d}   {label} in {', '.join(found) if found else 'no case'}")
        if not found:
            failures.append(f"no ARM at WSTART {wstart} {label}")
    print(f"STATUS depth field {', '.join(str(depth) for depth in sorted(depths)) or 'never read'}")
    if depths != {line_depth}:
        failures.append(f"STATUS depth field reads {sorted(depths)}, not {line_depth}")


def main():
    parser = argparse.ArgumentParser(description="Check that the limits cases reach the edges of the line depth.")
    parser.add_argument("--model", type=Path, required=True, help="folder that holds rxbf_model")
    parser.add_argument("--package", type=Path, required=True, help="RTL package that sets LINE_DEPTH")
    parser.add_argument("--cases", type=Path, required=True)
    arguments = parser.parse_args()

    model = load_model(arguments.model)

    line_depth = package_line_depth(arguments.package)
    print(f"LINE_DEPTH {line_depth}, E in range 8 to {8 * (line_depth - 4) + 7}")
    failures = []
    check_delays(model, arguments.cases, line_depth, failures)
    check_window_start(model, arguments.cases, line_depth, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print("limits check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
