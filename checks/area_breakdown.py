import argparse
import collections
import datetime
import pathlib
import re
import sys

from check_support import module_instances, run_session
from power_breakdown import FILL, BreakdownError, classify

MACRO = "rxbf_tile"
CLOCK_PORTS = ["clk", "ring_clk"]
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
TOOL_NAME = re.compile(r"^([A-Za-z_]+?)(\d+)$")
# Names that the repairs give their cells. Setup repair also rebuilds gates (remapN), and those stay
# with the logic of their unit.
REPAIR = {"rebuffer": "setup", "split": "setup", "load_slew": "electrical", "max_cap": "electrical",
          "max_length": "electrical", "wire": "electrical", "fanout": "electrical"}
REBUILT_LOGIC = {"remap", "clone"}

# LINES
ORDER = ["scan flops", "plain flops", "lockup latches", "clock gates", "clock tree buffers", "hold buffers",
         "repair buffers", "port buffers", "spare cells", "routed ECO round", "combinational"]
ALWAYS = [("hold buffers", "clk inputs"), ("hold buffers", "shift paths"), ("hold buffers", "functional paths"),
          ("repair buffers", "setup"), ("repair buffers", "electrical")]


# LEF
# Size in nm (integers, so that sums are exact) and output pins of every cell.
def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs[macro] = set()
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise BreakdownError(f"no cell sizes in {' '.join(paths)}")
    return sizes, outputs


# STAGE NETLISTS
# A stage is given by its database, from which a netlist is written, or by a netlist already
# written from one.
def stage_netlist(level, stage, path, session, work):
    source = pathlib.Path(path)
    if not source.is_file():
        raise BreakdownError(f"no stage database or netlist {path} for {level} {stage}")
    if source.suffix != ".odb":
        return source, 0
    if not session:
        raise BreakdownError(f"{path} is a database, and no --session was given to write its netlist")
    folder = pathlib.Path(work)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.{stage}.v"
    netlist.unlink(missing_ok=True)
    log = folder / f"{level}.{stage}.log"
    status, text = run_session(session, "checks/stage_netlist.tcl",
                               {"DATABASE": str(source), "NETLIST": str(netlist)}, log)
    written = re.search(r"^netlist of \S+: \d+ ports and (\d+) physical cells left out$", text, re.M)
    if status != 0 or not netlist.is_file() or not written:
        raise BreakdownError(f"no netlist written from {path}, see {log}")
    return netlist, int(written.group(1))


# CLASSES
def area_class(name, cell, kind, detail):
    if kind == "spare cells":
        return kind, detail
    if kind == "clock gates":
        return kind, detail
    if kind.startswith("registers"):
        if cell.startswith("DLL"):
            return "lockup latches", ""
        if cell.startswith("SDF"):
            return "scan flops", ""
        if cell.startswith("DFF"):
            return "plain flops", ""
        raise BreakdownError(f"cannot classify {name}: {cell} is neither a flop nor a lockup latch")
    if kind.startswith("clock tree buffers"):
        return "clock tree buffers", detail
    if kind in ("hold buffers", "port buffers"):
        return kind, detail
    if kind != "combinational":
        raise BreakdownError(f"cannot classify {name} ({cell}), class {kind}")

    # The layout tools name their cells by a word and a number.
    made = TOOL_NAME.match(name)
    if not made:
        return kind, detail
    prefix = made.group(1)
    if prefix in REPAIR:
        if not BUFFER.match(cell):
            raise BreakdownError(f"cannot classify {name}: a repair name on {cell}, which is no buffer")
        return "repair buffers", REPAIR[prefix]
    if prefix in REBUILT_LOGIC:
        return kind, detail
    if prefix == "hold":
        raise BreakdownError(f"cannot classify {name}: a hold name on {cell}, which is no buffer")
    raise BreakdownError(f"cannot classify {name} ({cell}): no class for cells named {prefix}N")


def stage_lines(netlist, level, sizes, outputs, spare_prefix, base=None):
    instances = module_instances(netlist, level)
    expected_cells = 0
    expected_area = 0
    left_out = 0
    for cell, name, _ in instances:
        if cell == MACRO:
            continue
        if cell not in sizes:
            raise BreakdownError(f"no LEF size for {cell} (instance {name} in {netlist})")
        if FILL.match(cell):
            left_out += 1
            continue
        width, height = sizes[cell]
        expected_cells += 1
        expected_area += width * height

    classes, cells, _ = classify(netlist, level, outputs, CLOCK_PORTS, spare_prefix)
    added = set()
    if base is not None:
        kept = {name for _, name, _ in module_instances(base, level)}
        added = set(cells) - kept

    lines = collections.defaultdict(lambda: [0, 0])
    for name, (cell, _) in cells.items():
        if FILL.match(cell):
            continue
        kind, detail = area_class(name, cell, *classes[name])
        if name in added:
            kind, detail = "routed ECO round", f"{kind}, {detail}" if detail else kind
        width, height = sizes[cell]
        lines[(kind, detail)][0] += 1
        lines[(kind, detail)][1] += width * height

    cell_sum = sum(count for count, _ in lines.values())
    area_sum = sum(area for _, area in lines.values())
    if (cell_sum, area_sum) != (expected_cells, expected_area):
        raise BreakdownError(f"{netlist}: the lines add up to {cell_sum} cells and {area_sum / 1e6:.5f} um2, "
                             f"the netlist holds {expected_cells} cells and {expected_area / 1e6:.5f} um2")
    return lines, (expected_cells, expected_area), left_out


# SHIFT-PATH HOLD REPAIR
# Hold buffers on shift paths, the routed ECO round's among them, and the lockup latches.
def shift_hold_repair(lines):
    cells = area = 0
    for (kind, detail), (count, size) in lines.items():
        if (kind, detail) in (("hold buffers", "shift paths"), ("lockup latches", "")) or \
                (kind == "routed ECO round" and detail == "hold buffers, shift paths"):
            cells += count
            area += size
    return cells, area


# OUTPUT
def ordered_keys(stages):
    keys = set(ALWAYS)
    for lines, _, _ in stages.values():
        keys.update(lines)
    for kind in ORDER[:-1]:
        if not any(key[0] == kind for key in keys):
            keys.add((kind, ""))
    last = list(stages.values())[-1][0]

    def rank(key):
        kind, detail = key
        position = ORDER.index(kind)
        if kind == "hold buffers":
            return position, ["clk inputs", "shift paths", "functional paths"].index(detail), ""
        if kind == "combinational":
            return position, -last.get(key, (0, 0))[1], detail
        return position, 0, detail
    return sorted(keys, key=rank)


def um2(area):
    return area / 1e6


def write_outputs(level, title, stages, sources, text_path, tsv_path):
    keys = ordered_keys(stages)
    names = list(stages)
    rows = []
    for key in keys:
        rows.append(("class", *key, [stages[stage][0].get(key, (0, 0)) for stage in names]))
    rows.append(("total", "total", "", [stages[stage][1] for stage in names]))
    rows.append(("summary", "shift-path hold repair", "hold buffers and latches",
                 [shift_hold_repair(stages[stage][0]) for stage in names]))

    with open(tsv_path, "w") as stream:
        stream.write("level\tstage\tline\tclass\tdetail\tcells\tarea_um2\n")
        for line, kind, detail, values in rows:
            for stage, (count, area) in zip(names, values):
                stream.write(f"{level}\t{stage}\t{line}\t{kind}\t{detail}\t{count}\t{um2(area):.5f}\n")

    with open(text_path, "w") as stream:
        stream.write(f"{title}\n")
        stream.write("Cell area in um2 from the LEF size of each cell. Fill, decap and tap cells are left out.\n\n")
        stream.write(f"{'':53s}" + "".join(f"{stage:>20s}" for stage in names) + "\n")
        stream.write(f"{'class':22s} {'detail':30s}" + f"{'cells':>10s}{'um2':>10s}" * len(names) + "\n")
        for line, kind, detail, values in rows:
            if line != "class":
                stream.write("\n")
            stream.write(f"{kind:22s} {detail[:30]:30s}" +
                         "".join(f"{count:10d}{um2(area):10.2f}" for count, area in values) + "\n")
        stream.write("\n")
        for stage in names:
            left_out = stages[stage][2]
            stream.write(f"{stage}: {sources[stage]}, {left_out} fill, decap and tap cells left out\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "PATH"),
                        help="a stage's database (.odb) or a netlist written from it, in flow order")
    parser.add_argument("--eco-round", nargs=2, metavar=("STAGE", "PATH"),
                        help="the cells of STAGE that PATH, the stage before the round, lacks are the round's")
    parser.add_argument("--session", help="layout session that writes a database's netlist")
    parser.add_argument("--work", default=".", help="folder of the written netlists")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--title", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()
    try:
        sizes, outputs = read_lefs(arguments.lef)
        base_stage = base = None
        if arguments.eco_round:
            base_stage = arguments.eco_round[0]
            if base_stage not in [name for name, _ in arguments.stage]:
                raise BreakdownError(f"--eco-round names {base_stage}, which is no --stage")
            base_path = arguments.eco_round[1]
            base, _ = stage_netlist(arguments.level, pathlib.Path(base_path).stem, base_path, arguments.session,
                                    arguments.work)
        stages = {}
        sources = {}
        for name, path in arguments.stage:
            netlist, physical = stage_netlist(arguments.level, name, path, arguments.session, arguments.work)
            written = datetime.datetime.fromtimestamp(pathlib.Path(path).stat().st_mtime)
            sources[name] = f"{path} of {written:%Y-%m-%d %H:%M}"
            lines, total, left_out = stage_lines(netlist, arguments.level, sizes, outputs, arguments.spare_prefix,
                                                 base if name == base_stage else None)
            stages[name] = (lines, total, left_out + physical)
        if base_stage:
            sources[base_stage] += f", ECO round against {arguments.eco_round[1]}"
    except (BreakdownError, OSError, ValueError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1
    write_outputs(arguments.level, arguments.title, stages, sources, arguments.text, arguments.tsv)
    sys.stdout.write(pathlib.Path(arguments.text).read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
