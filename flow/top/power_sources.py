import argparse
import re
import sys
import tomllib

BUMP_PITCH = 43.2
BUMP_SIZE = 20.0
BUMP_ROWS = 5
SHIFT_STEP = 0.054
NETS = ("VDD", "VSS")
LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / units / 2
            xs = sorted([float(x0) / units, float(x1) / units])
            ys = sorted([float(y0) / units, float(y1) / units])
            if xs[0] == xs[1]:
                straps[net].append((xs[0] - half, ys[0], xs[1] + half, ys[1]))
            else:
                straps[net].append((xs[0], ys[0] - half, xs[1], ys[1] + half))
    return die, straps


def on_strap(point, boxes):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def straps_under(straps, net, x):
    """Centres of the net's straps that lie wholly under a bump centred at x."""
    found = []
    for x0, _, x1, _ in straps[net]:
        centre = (x0 + x1) / 2
        if abs(centre - x) <= BUMP_SIZE / 2 - (x1 - x0) / 2 and centre not in found:
            found.append(centre)
    return found


def bump_points(die, straps):
    """Each bump feeds the straps of its net that pass under it, all along its width.

    The bump array is centred on the die, with as many bumps in each direction as fit whole, and
    is then moved sideways by at most half a strap pitch to where every bump covers as many
    straps of its own net as the others do.
    """
    points = {net: [] for net in NETS}
    _, _, width, height = die
    columns = int((width - BUMP_SIZE) // BUMP_PITCH) + 1
    rows = int((height - BUMP_SIZE) // BUMP_PITCH) + 1
    centred = (width - (columns - 1) * BUMP_PITCH) / 2
    y_offset = (height - (rows - 1) * BUMP_PITCH) / 2
    candidates = []
    for step in range(-100, 101):
        x_offset = centred + step * SHIFT_STEP
        counts = [len(straps_under(straps, NETS[column % 2], x_offset + column * BUMP_PITCH))
                  for column in range(columns)]
        candidates.append((-min(counts), max(counts) - min(counts), abs(step), x_offset))
    x_offset = min(candidates)[3]
    for row in range(rows):
        y = y_offset + row * BUMP_PITCH
        for column in range(columns):
            x = x_offset + column * BUMP_PITCH
            net = NETS[(row + column) % 2]
            for centre in straps_under(straps, net, x):
                for row_index in range(BUMP_ROWS):
                    offset = (row_index / (BUMP_ROWS - 1) - 0.5) * BUMP_SIZE
                    points[net].append((round(centre, 3), round(y + offset, 3)))
    return {net: sorted(found, key=lambda point: (point[1], point[0])) for net, found in points.items()}


def main():
    parser = argparse.ArgumentParser(
        description="Hold the power.sources bump points of a configuration to a final DEF: each on an "
                    "M9 strap of its own net, and the points of each net reaching to within one bump "
                    "pitch of every die edge. With --write, print the points of the bump pattern instead.")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()
    die, straps = read_def(arguments.def_file)

    if arguments.write:
        for net, points in bump_points(die, straps).items():
            rows = [f'["{LAYER}", {x:g}, {y:g}]' for x, y in points]
            print(f"sources.{net} = [")
            for start in range(0, len(rows), 4):
                print("  " + ", ".join(rows[start:start + 4]) + ",")
            print("]")
        return 0

    with open(arguments.config, "rb") as channel:
        sources = tomllib.load(channel)["power"]["sources"]
    failures = 0
    for net in NETS:
        points = [(x, y) for layer, x, y in sources.get(net, []) if layer == LAYER]
        if len(points) != len(sources.get(net, [])):
            print(f"FAIL {net}: sources off {LAYER}")
            failures += 1
        stray = [point for point in points if not on_strap(point, straps[net])]
        if stray:
            print(f"FAIL {net}: {len(stray)} of {len(points)} points on no {LAYER} strap of the net, "
                  f"first at {stray[0]}")
            failures += 1
        if not points:
            print(f"FAIL {net}: no points")
            failures += 1
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        gaps = {"west": min(xs) - die[0], "east": die[2] - max(xs),
                "south": min(ys) - die[1], "north": die[3] - max(ys)}
        widest = max(gaps, key=gaps.get)
        verdict = "PASS" if gaps[widest] <= BUMP_PITCH and not stray else "FAIL"
        if gaps[widest] > BUMP_PITCH:
            failures += 1
        print(f"{verdict} {net}: {len(points)} points, widest gap to the die edge {gaps[widest]:.1f} um "
              f"on the {widest} (at most one bump pitch, {BUMP_PITCH} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
