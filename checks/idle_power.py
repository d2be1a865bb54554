import argparse
import json
import pathlib
import re
import sys

from check_support import cell_models, module_instances, run_session, simulate

LIMIT_PERCENT = 15.0
LEAST_ANNOTATED_PERCENT = 95.0
TICKS_PER_NS = {"fs": 1e6, "ps": 1e3, "ns": 1.0}


class CheckError(Exception):
    pass


# WINDOWS
# The workload run of the top bench on the RTL prints the edges that bound the sustained and the
# idle window. They follow the case, so they are read afresh each time.
def windows(arguments, design, repo, work):
    bench = design["bench"]
    sources = [repo / path for path in design["files"] + bench["files"]]
    sources.insert(len(design["files"]), pathlib.Path(arguments.cell_model).resolve())
    plusargs = arguments.workload.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    status, output = simulate(arguments.simulator, sources, bench["top"], work, "workload_rtl",
                              plusargs=plusargs, cwd=repo)
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M))
    if status != 0 or not re.search(r"^BENCH PASS$", output, re.M):
        raise CheckError(f"the workload run on the RTL did not pass, see {work / 'workload_rtl.log'}")
    found = {}
    for name in ("load", "idle"):
        try:
            found[name] = (int(figures[f"{name}_start_ns"]), int(figures[f"{name}_end_ns"]))
        except KeyError:
            raise CheckError(f"the workload run printed no {name} window") from None
        if found[name][1] <= found[name][0]:
            raise CheckError(f"the {name} window is empty")
    return found


# ACTIVITY
# The bench runs on the netlists of both levels, and the simulator counts every net of the DUT
# from the window's start until it stops the run at the window's end.
def activity(arguments, design, repo, work, name, window, netlists, models):
    bench = design["bench"]
    bench_text = (repo / bench["files"][-1]).read_text()
    precision = re.search(r"timeprecision\s+(\d+)\s*(fs|ps|ns)\s*;", bench_text)
    if not precision:
        raise CheckError("the bench declares no timeprecision")
    ticks_per_ns = TICKS_PER_NS[precision.group(2)] / int(precision.group(1))
    saif = work / f"{name}.saif"
    saif.unlink(missing_ok=True)
    sources = models + netlists + [repo / path for path in bench["files"]]
    fields = {"activity": saif, "scope": f"{bench['top']}.dut",
              "start": round(window[0] * ticks_per_ns), "end": round(window[1] * ticks_per_ns)}
    plusargs = arguments.workload.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    _, output = simulate(arguments.activity_simulator, sources, bench["top"], work, f"{name}_gates",
                         fields=fields, plusargs=plusargs, cwd=repo)

    # The run is stopped at the window's end, so its exit status says nothing. The bench must not
    # have failed before, and the file must span the window. The simulator stops at its last event
    # before the end, which can be a fraction of a clk period early.
    if re.search(r"^(ERROR|BENCH FAIL)", output, re.M):
        raise CheckError(f"the bench failed on the netlists, see {work / (name + '_gates.log')}")
    if not saif.exists():
        raise CheckError(f"no activity written for the {name} window")
    header = saif.read_text()[:2000]
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not scale or not duration:
        raise CheckError(f"{saif} has no TIMESCALE or DURATION")
    spanned = int(duration.group(1)) * int(scale.group(1)) / TICKS_PER_NS[scale.group(2)]
    if abs(spanned - (window[1] - window[0])) > 1.0:
        raise CheckError(f"{saif} spans {spanned} ns, the {name} window {window[1] - window[0]} ns")
    return saif


# PIN ACTIVITY
# The simulator counts nets, and the timer takes activity only for pins and ports. Each net's
# counts are given to every cell pin on it, in the scope of the top or of a tile copy, and the
# top's nets stay as they are for its ports.
def saif_name(name):
    return re.sub(r"([^\w$])", r"\\\1", name)


def pin_activity(saif, netlists):
    pins = {}
    for module, netlist in (("rxbf_top", netlists[0]), ("rxbf_tile", netlists[1])):
        by_net = {}
        for cell, instance, connections in module_instances(netlist, module):
            if cell == "rxbf_tile":
                continue
            for pin, net in connections.items():
                by_net.setdefault(net, []).append((instance, pin))
        pins[module] = by_net

    lines = saif.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("(INSTANCE")), None)
    if start is None:
        raise CheckError(f"{saif} holds no INSTANCE")
    header = lines[:start]
    scopes = {}
    stack = []
    for number, line in enumerate(lines[start:], start + 1):
        line = line.strip()
        entry = re.match(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", line)
        if line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
        elif line in ("(NET", "(PORT"):
            stack.append(None)
        elif line == ")" and stack:
            stack.pop()
        elif line == ")" and number == len(lines):
            pass
        elif entry and stack and stack[-1] is None:
            names = [name for name in stack if name is not None]
            if names[:2] != ["rxbf_top_tb", "dut"]:
                raise CheckError(f"{saif}:{number}: counts outside rxbf_top_tb/dut")
            scopes.setdefault(tuple(names[2:]), []).append((entry.group(1).replace("\\", ""), entry.group(2)))
        else:
            raise CheckError(f"{saif}:{number}: unread line: {line[:80]}")

    annotated = saif.with_suffix(".pins.saif")
    with open(annotated, "w") as stream:
        stream.write("\n".join(header) + "\n(INSTANCE rxbf_top_tb\n(INSTANCE dut\n(NET\n")
        stream.write("".join(f"({saif_name(net)} {counts})\n" for net, counts in scopes.get((), [])) + ")\n")
        for scope, nets in scopes.items():
            if len(scope) > 1 or (scope and not re.fullmatch(r"u_tile_\d+", scope[0])):
                raise CheckError(f"{saif}: unexpected scope {'/'.join(scope)}")
            by_net = pins["rxbf_tile" if scope else "rxbf_top"]
            by_instance = {}
            for net, counts in nets:
                for instance, pin in by_net.get(net, []):
                    by_instance.setdefault(instance, []).append(f"({saif_name(pin)} {counts})")
            if scope:
                stream.write(f"(INSTANCE {scope[0]}\n")
            for instance, entries in by_instance.items():
                stream.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
            if scope:
                stream.write(")\n")
        stream.write(")\n)\n)\n")
    return annotated


# POWER
def power(arguments, work, name, saif):
    report = work / f"{name}_power.json"
    report.unlink(missing_ok=True)
    instances = work / f"{name}_instances.tsv"
    instances.unlink(missing_ok=True)
    variables = {"SAIF": str(saif), "SAIF_SCOPE": arguments.saif_scope, "REPORT": str(report),
                 "INSTANCES": str(instances)}
    status, output = run_session(arguments.session, "checks/power.tcl", variables, work / f"{name}_power.log")
    if status != 0 or not report.exists() or not instances.exists():
        raise CheckError(f"the {name} power session ended with {status}, see {work / (name + '_power.log')}")
    annotated = re.search(r"^Annotated (\d+) pin activities\.$", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no pin annotation count read in {work / (name + '_power.log')}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < LEAST_ANNOTATED_PERCENT:
        raise CheckError(f"only {share:.1f}% of pins have the {name} window's activity")
    total = json.loads(report.read_text())["Total"]["total"]
    return float(total), share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design description")
    parser.add_argument("--workload", required=True, help="plusargs of the workload run")
    parser.add_argument("--cell-model", required=True, help="the kit's model of the clock gate cell")
    parser.add_argument("--platform-verilog", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--activity-simulator", required=True)
    parser.add_argument("--saif-scope", required=True)
    parser.add_argument("--session", required=True, help="the timer's command, which takes a Tcl script")
    parser.add_argument("--basis", required=True, help="what the netlists and parasitics are")
    parser.add_argument("--work", required=True)
    parser.add_argument("--full-load-limit-mw", type=float,
                        help="a bound on full load itself, for a build with a power goal")
    arguments = parser.parse_args()

    try:
        repo = pathlib.Path.cwd()
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(pathlib.Path(arguments.design).read_text())
        netlists = [pathlib.Path(path).resolve() for path in (arguments.top_netlist, arguments.tile_netlist)]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"no netlist {path}")
        bounds = windows(arguments, design, repo, work)
        models = cell_models(arguments.platform_verilog, work)
        results = {}
        for name in ("load", "idle"):
            saif = activity(arguments, design, repo, work, name, bounds[name], netlists, models)
            results[name] = power(arguments, work, name, pin_activity(saif, netlists))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"CHECK idle_power FAIL {error}")
        return 1

    ratio = 100.0 * results["idle"][0] / results["load"][0]
    passed = ratio <= LIMIT_PERCENT
    bound = ""
    if arguments.full_load_limit_mw is not None:
        passed = passed and 1e3 * results["load"][0] <= arguments.full_load_limit_mw
        bound = f", full load at most {arguments.full_load_limit_mw:g} mW"
    print(f"CHECK idle_power {'PASS' if passed else 'FAIL'} idle {1e3 * results['idle'][0]:.3f} mW "
          f"against full load {1e3 * results['load'][0]:.3f} mW, {ratio:.1f}% (at most "
          f"{LIMIT_PERCENT:.0f}%{bound}); SS 100 C, standard cells of the top and 16 tiles, "
          f"{min(results['idle'][1], results['load'][1]):.1f}% of pins annotated; {arguments.basis}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
