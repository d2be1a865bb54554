"""The raw reset pins of the top reach only their synchronizers' flops, in every mode.

Each pin's net is followed through buffers in a structural netlist. Every other pin that it
reaches must be the asynchronous reset pin of a flop of that pin's synchronizer, and every flop of
the synchronizer must be reached. With buffers alone on the way, no mode can route the raw reset
anywhere else. Prints one line, CHECK reset_fanout PASS|FAIL, and exits non-zero unless it passed.
"""
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
RESET_PIN = "RESETN"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path, module):
    text = open(path).read()
    found = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        return None
    loads = collections.defaultdict(list)
    cells = {}
    outputs = {}
    pins = collections.defaultdict(set)
    for cell, name, body in INSTANCE.findall(found.group(1)):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            pins[name].add(pin)
            if net:
                loads[net.lstrip("\\")].append((name, pin))
                if pin == "Y":
                    outputs[name] = net.lstrip("\\")
    return cells, loads, outputs, pins


def follow(port, cells, loads, outputs):
    """Returns the pins that the port reaches past its buffers, and the buffers passed."""
    reached = []
    buffers = []
    nets = [port]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if BUFFER.match(cell) and pin == "A":
                buffers.append(name)
                if name in outputs:
                    nets.append(outputs[name])
            elif not (BUFFER.match(cell) and pin == "Y"):
                reached.append((name, pin, cell))
    return reached, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="rxbf_top")
    parser.add_argument("--reset", nargs=2, action="append", metavar=("PORT", "SYNCHRONIZER"), required=True,
                        help="a reset port and the instance name of its synchronizer")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.module)
    if netlist is None:
        print(f"CHECK reset_fanout FAIL no module {arguments.module} in {arguments.netlist}")
        sys.exit(1)
    cells, loads, outputs, pins = netlist

    findings = []
    summary = []
    for port, synchronizer in arguments.reset:
        flops = sorted(name for name in cells if name.startswith(synchronizer + "."))
        if not flops:
            findings.append(f"{synchronizer} has no cells")
            continue
        if not loads.get(port):
            findings.append(f"{port} has no loads")
            continue
        reached, buffers = follow(port, cells, loads, outputs)
        foreign = [f"{name}/{pin} ({cell})" for name, pin, cell in reached
                   if not (name.startswith(synchronizer + ".") and pin == RESET_PIN)]
        taken = {(name, pin) for name, pin, _ in reached}
        missed = [name for name in flops if RESET_PIN in pins[name] and (name, RESET_PIN) not in taken]
        if foreign:
            findings.append(f"{port} reaches {len(foreign)} pins outside {synchronizer}'s reset pins, "
                            f"first {foreign[0]}")
        if missed:
            findings.append(f"{port} misses the reset pin of {missed[0]}")
        summary.append(f"{port} reaches {len(reached)} {RESET_PIN} pins of {synchronizer} "
                       f"through {len(buffers)} buffers")

    if findings:
        print("CHECK reset_fanout FAIL " + "; ".join(findings))
        sys.exit(1)
    print("CHECK reset_fanout PASS " + "; ".join(summary) + ", and nothing else")


if __name__ == "__main__":
    main()
