import argparse
import json
import pathlib
import re
import sys

from check_support import simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design description")
    parser.add_argument("--bench", required=True, help="the monitor that wraps the top bench")
    parser.add_argument("--cell-model", required=True, help="the kit's model of the clock gate cell")
    parser.add_argument("--test", required=True, help="the bench run, with a core reset inside a line")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    repo = pathlib.Path.cwd()
    try:
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads((repo / arguments.design).read_text())
        bench = design["bench"]
        sources = [repo / path for path in design["files"]]
        sources += [pathlib.Path(arguments.cell_model).resolve()]
        sources += [repo / path for path in bench["files"]] + [repo / arguments.bench]
        for path in sources:
            if not path.is_file():
                raise FileNotFoundError(f"no source {path}")
        plusargs = arguments.test.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
        status, output = simulate(arguments.simulator, sources, "clock_activity_tb", work, "simulation",
                                  plusargs=plusargs, cwd=repo)
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK clock_activity FAIL {error}")
        return 1

    summary = re.findall(r"^CLOCK-ACTIVITY windows (\d+) triggered (\d+) cycles (\d+) most_edges (\d+) "
                         r"allowed (\d+)$", output, re.M)
    bench_passed = re.search(r"^BENCH PASS$", output, re.M) is not None
    if len(summary) != 1:
        print(f"CHECK clock_activity FAIL the simulation ended with {status} and no summary, "
              f"see {work / 'simulation.log'}")
        return 1
    windows, triggered, cycles, edges, allowed = (int(value) for value in summary[0])

    # The first reset opens one window and the core reset of the run another, and each must end at
    # a trigger. With fewer the run did not reach its reset or its next line, and the check would
    # judge nothing.
    passed = status == 0 and bench_passed and windows >= 2 and triggered == windows and edges <= allowed
    notes = "" if bench_passed and status == 0 else f"; the bench did not pass, see {work / 'simulation.log'}"
    print(f"CHECK clock_activity {'PASS' if passed else 'FAIL'} at most {edges} edges of a tile clock "
          f"(the swap burst allows {allowed}) in {windows} windows of {cycles:,} clk cycles from a "
          f"reset release to the next line's pre-roll, {triggered} of them ended by a line{notes}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
