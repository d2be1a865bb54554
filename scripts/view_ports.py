import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

PORT_LINE = re.compile(r"^PORT (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", re.M)


def run_session(arguments, name, environment, work):
    log = work / f"{name}.log"
    environment = dict(os.environ, LEVEL=arguments.level, SDC=arguments.sdc, WORK=str(work), **environment)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(arguments.session) + ["scripts/view_ports.tcl"],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    figures = {}
    for corner, port, direction, setup, hold in PORT_LINE.findall(log.read_text()):
        figures[(corner, port)] = (direction, setup, hold)
    if status != 0 or not figures:
        raise RuntimeError(f"the {name} session ended with {status} and gave {len(figures)} ports, see {log}")
    return figures


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="the timer's command, which takes a Tcl script")
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="ports listed but not compared")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        model = {}
        for corner, lib in arguments.view:
            model.update(run_session(arguments, f"model_{corner}", {
                "PORTS_SESSION": "model", "VIEW_CORNER": corner, "VIEW_LIB": lib,
                "CELL_LIB_FILES": os.environ.get(f"{corner}_LIB_FILES", "")}, work))
        pin = run_session(arguments, "flat_pin", {"PORTS_SESSION": "pin"}, work)
        mean = run_session(arguments, "flat_mean", {"PORTS_SESSION": "mean"}, work)
    except RuntimeError as error:
        print(f"CHECK view_ports FAIL {error}")
        return 1

    # COMPARISON
    corners = [corner for corner, _ in arguments.view]
    faults = []
    largest = 0.0
    groups = {}
    for (corner, port), (direction, *flat_slacks) in sorted(pin.items()):
        if corner not in corners:
            continue
        if (corner, port) not in model:
            faults.append(f"{port} at {corner} is not in the view")
            continue
        for index, check in enumerate(("setup", "hold")):
            view_slack = model[(corner, port)][index + 1]
            flat_slack = flat_slacks[index]
            mean_slack = mean[(corner, port)][index + 1]
            if "none" in (view_slack, flat_slack):
                if view_slack != flat_slack:
                    faults.append(f"{port} {check} at {corner}: view {view_slack}, flat {flat_slack}")
                continue
            difference = float(view_slack) - float(flat_slack)
            key = (corner, group_of(port), direction, check)
            row = groups.setdefault(key, [None, None, None, 0.0])
            for column, value in enumerate((float(mean_slack), float(flat_slack), float(view_slack))):
                row[column] = value if row[column] is None else min(row[column], value)
            if port in arguments.skip:
                continue
            row[3] = max(row[3], abs(difference))
            largest = max(largest, abs(difference))
            if abs(difference) > arguments.tolerance:
                faults.append(f"{port} {check} at {corner}: view {view_slack}, flat {flat_slack} ps")
    missing = sorted({port for corner, port in model} - {port for corner, port in pin})
    faults += [f"{port} is in the view only" for port in missing]

    table = work / "view_ports.txt"
    with open(table, "w") as stream:
        stream.write("# worst slack of each port group (ps): flat from the mean clock arrival as the flat\n"
                     "# timing check, flat and view from the clock pins, largest difference view - flat\n")
        stream.write("# corner group direction check flat_mean flat_pin view difference\n")
        for (corner, group, direction, check), row in groups.items():
            skipped = " not compared" if group in arguments.skip else ""
            stream.write(f"{corner} {group} {direction} {check} {row[0]:.1f} {row[1]:.1f} {row[2]:.1f} "
                         f"{row[3]:.1f}{skipped}\n")

    compared = len({port for _, port in pin} - set(arguments.skip))
    skipped = f"; {', '.join(arguments.skip)} not compared" if arguments.skip else ""
    if faults:
        print(f"CHECK view_ports FAIL {len(faults)} differences, first {faults[0]}{skipped}")
        return 1
    print(f"CHECK view_ports PASS largest difference {largest:.1f} ps over {compared} ports at "
          f"{' and '.join(corners)} (at most {arguments.tolerance:g}){skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
