"""Power by class: a breakdown of an instance power table by what each cell does.

The table is either sign-off's instance table of one level or the idle power check's table of a
window, which holds the top's own cells and every tile copy's under the copy's instance name. The
netlists say what each cell does:

- clock network: the tree's buffers and inverters, the clock gates, and the registers, split by
  whether their clock runs every cycle (free) or behind a gate (gated)
- hold buffers, by the class of their endpoint: clk inputs (the chain starts at an input port),
  shift paths (it ends on a scan input) and functional paths (it ends on a data input)
- port buffers, and the other combinational cells by the unit of the first register they feed,
  or by the tiles' inputs or the output ports where they feed those first
- spare cells, free or used by a fix in metal
- leakage by threshold voltage

A register's internal power is mostly its clock pin's, and is given as the register's. Its
output's switching is given apart, as register data. Glitches are not counted: the activity is a
count of transitions per net, and the timer prices each transition alike.
"""
import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

from check_support import module_instances

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class BreakdownError(Exception):
    pass


# LIBERTY
# Output pins of every cell of the given libraries.
def output_pins(libraries):
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs[cell.group(1)] = {
                pin.group(1) for pin in re.finditer(
                    r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", body)}
    return outputs


# STRUCTURE
# Each instance of a module gets a class and, for combinational cells, a unit.
def classify(netlist, module, outputs, clock_ports, spare_prefix="spare_"):
    instances = module_instances(netlist, module)
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    tile_pin_nets = set()
    for cell, name, connections in instances:
        if cell == "rxbf_tile":
            tile_pin_nets.update(connections.values())
            continue
        cells[name] = (cell, connections)
        if cell not in outputs and not FILL.match(cell):
            raise BreakdownError(f"no Liberty cell {cell} for {name}")
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def output_nets(name):
        cell, connections = cells[name]
        return [net for pin, net in connections.items() if pin in outputs.get(cell, ())]

    # Clock network: from each clock port through buffers, inverters and clock gates.
    clock_of = {}
    gated = set()
    for port in clock_ports:
        queue = [(port, False)]
        while queue:
            net, behind_gate = queue.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name][0]
                if BUFFER.match(cell) or (GATE.match(cell) and pin == "CLK"):
                    if name in clock_of:
                        continue
                    clock_of[name] = port
                    is_gate = bool(GATE.match(cell))
                    if behind_gate:
                        gated.add(name)
                    queue.extend((out, behind_gate or is_gate) for out in output_nets(name))
                elif SEQUENTIAL.match(cell) and pin == "CLK":
                    clock_of[name] = port
                    if behind_gate:
                        gated.add(name)

    # Units: the first registers reached forward from a cell, by their names' first part.
    def unit_of_register(name):
        first = re.split(r"[.\[$/]", name, 1)[0]
        return first

    unit = {}
    for name, (cell, _) in cells.items():
        if SEQUENTIAL.match(cell):
            unit[name] = unit_of_register(name)

    def find_unit(start):
        seen = {start}
        frontier = [start]
        while frontier:
            reached = collections.Counter()
            following = []
            for name in frontier:
                for net in output_nets(name):
                    if not loads.get(net) and net not in drivers:
                        continue
                    for load, _ in loads.get(net, []):
                        if load in unit and SEQUENTIAL.match(cells[load][0]):
                            reached[unit[load]] += 1
                        elif load not in seen and not FILL.match(cells[load][0]):
                            seen.add(load)
                            following.append(load)
                    if not loads.get(net):
                        reached["tile inputs" if net in tile_pin_nets else "output ports"] += 1
            if reached:
                return reached.most_common(1)[0][0]
            frontier = following
        return "unread"

    def hold_class(name):
        # Back to the chain's source through any buffers (port buffers among them), forward to its
        # endpoint through hold buffers.
        source = name
        while True:
            cell, connections = cells[source]
            net = connections.get("A")
            driver = drivers.get(net)
            if driver is None:
                start = "port"
                break
            if not BUFFER.match(cells[driver[0]][0]):
                start = "cell"
                break
            source = driver[0]
        endpoint = name
        while True:
            nets = output_nets(endpoint)
            sinks = [load for net in nets for load in loads.get(net, [])]
            chained = [load for load, _ in sinks if re.match(r"^hold", load) and BUFFER.match(cells[load][0])]
            if len(sinks) == 1 and chained:
                endpoint = chained[0]
                continue
            break
        if start == "port":
            return "clk inputs"
        if sinks and all(pin == "SI" for _, pin in sinks):
            return "shift paths"
        return "functional paths"

    classes = {}
    for name, (cell, connections) in cells.items():
        if FILL.match(cell):
            classes[name] = ("fill", "")
        elif name.startswith(spare_prefix):
            # A spare is free while every input is still on its group's tie-low net.
            inputs = [net for pin, net in connections.items() if pin not in outputs.get(cell, ())]
            used = any(not net.endswith("_low") for net in inputs)
            classes[name] = ("spare cells", "used" if used else "free")
        elif GATE.match(cell):
            classes[name] = ("clock gates", clock_of.get(name, "unclocked"))
        elif SEQUENTIAL.match(cell):
            kind = "gated" if name in gated else "free"
            classes[name] = (f"registers, {kind} clock", clock_of.get(name, "unclocked"))
        elif name in clock_of:
            kind = "gated" if name in gated else "free"
            classes[name] = (f"clock tree buffers, {kind}", clock_of[name])
        elif name.startswith("hold") and BUFFER.match(cell):
            classes[name] = ("hold buffers", hold_class(name))
        elif re.match(r"^(input|output)\d+$", name):
            classes[name] = ("port buffers", "")
        else:
            classes[name] = ("combinational", find_unit(name))
    return classes, cells, drivers


# TABLE
def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path} has no instance power header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unread line")
            rows.append((fields[0].replace("\\", ""), fields[1], *map(float, fields[2:])))
    return rows


def breakdown(rows, levels, copies):
    """rows: (instance, cell, internal, switching, leakage, total); levels: {prefix: classes}."""
    lines = collections.OrderedDict()
    vt = collections.Counter()
    counts = collections.Counter()
    register_data = collections.Counter()
    unmatched = []
    for instance, cell, internal, switching, leakage, total in rows:
        scope = "top"
        name = instance
        match = re.match(r"^(u_tile_\d+)/(.*)$", instance)
        if match and "tile" in levels:
            scope, name = "tile", match.group(2)
        classes, cells, drivers = levels[scope]
        if FILL.match(cell):
            # Fill, decap and tap cells are physical only and some netlists leave them out; their
            # power, if any, keeps a line of its own so that the lines add up to the table's total.
            kind, detail = "physical cells", "fill, decap, tap"
        elif name not in classes:
            unmatched.append(instance)
            continue
        else:
            kind, detail = classes[name]
        key = (scope, kind, detail)
        entry = lines.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        suffix = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
        vt[(scope, VT[suffix.group(1)] if suffix else "other")] += leakage
        counts[(scope, VT[suffix.group(1)] if suffix else "other")] += 1
    if unmatched:
        raise BreakdownError(f"{len(unmatched)} instances are not in the netlists, first {unmatched[0]}")
    result = []
    for (scope, kind, detail), (count, internal, switching, leakage, total) in lines.items():
        divide = copies if scope == "tile" else 1
        result.append({"scope": scope, "class": kind, "detail": detail, "cells": count // divide,
                       "internal_mw": 1e3 * internal / divide, "switching_mw": 1e3 * switching / divide,
                       "leakage_mw": 1e3 * leakage / divide, "total_mw": 1e3 * total / divide})
    leakage_lines = [{"scope": scope, "vt": name, "cells": counts[(scope, name)] // (copies if scope == "tile" else 1),
                      "leakage_mw": 1e3 * value / (copies if scope == "tile" else 1)}
                     for (scope, name), value in sorted(vt.items())]
    return result, leakage_lines


ORDER = ["clock tree buffers, free", "clock tree buffers, gated", "clock gates", "registers, free clock",
         "registers, gated clock", "hold buffers", "port buffers", "combinational", "spare cells",
         "physical cells"]


def write_text(result, leakage_lines, title, stream):
    stream.write(f"{title}\n")
    for scope in ("tile", "top"):
        mine = [line for line in result if line["scope"] == scope]
        if not mine:
            continue
        whole = sum(line["total_mw"] for line in mine)
        stream.write(f"\n{scope}: {whole:.4f} mW\n")
        stream.write(f"{'class':34s} {'detail':18s} {'cells':>6s} {'internal':>9s} {'switching':>9s} "
                     f"{'leakage':>9s} {'total':>9s} {'share':>6s}\n")
        for kind in ORDER:
            for line in sorted((line for line in mine if line["class"] == kind), key=lambda l: -l["total_mw"]):
                stream.write(f"{kind:34s} {line['detail'][:18]:18s} {line['cells']:6d} {line['internal_mw']:9.4f} "
                             f"{line['switching_mw']:9.4f} {line['leakage_mw']:9.4f} {line['total_mw']:9.4f} "
                             f"{100 * line['total_mw'] / whole:5.1f}%\n")
        for line in leakage_lines:
            if line["scope"] == scope:
                stream.write(f"leakage {line['vt']:26s} {'':18s} {line['cells']:6d} {'':9s} {'':9s} "
                             f"{line['leakage_mw']:9.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instance power table")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", help="for a flat table of the top and its tiles")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()
    try:
        outputs = output_pins(arguments.liberty)
        levels = {}
        tile = classify(arguments.tile_netlist, "rxbf_tile", outputs, ["clk", "ring_clk"])
        copies = 1
        rows = read_table(arguments.table)
        if arguments.top_netlist:
            levels["top"] = classify(arguments.top_netlist, "rxbf_top", outputs, ["clk", "ring_clk"])
            levels["tile"] = tile
            copies = len({re.match(r"^(u_tile_\d+)/", row[0]).group(1) for row in rows
                          if re.match(r"^u_tile_\d+/", row[0])})
            if copies != 16:
                raise BreakdownError(f"the table holds {copies} tile copies, not 16")
            rows = [row for row in rows if not re.fullmatch(r"u_tile_\d+", row[0])]
        else:
            levels["top"] = tile
        result, leakage_lines = breakdown(rows, levels, copies)
        if arguments.top_netlist:
            pass
        else:
            for line in result:
                line["scope"] = "tile"
            for line in leakage_lines:
                line["scope"] = "tile"
    except (BreakdownError, OSError, ValueError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    pathlib.Path(arguments.json).write_text(json.dumps({"title": arguments.title, "lines": result,
                                                        "leakage": leakage_lines}, indent=1) + "\n")
    with open(arguments.text, "w") as stream:
        write_text(result, leakage_lines, arguments.title, stream)
    sys.stdout.write(pathlib.Path(arguments.text).read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
