import argparse
import json
import pathlib
import re
import sys

from check_support import simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the top's design description")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell-model", required=True, help="the kit's model of the clock gate cell")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    try:
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(pathlib.Path(arguments.design).read_text())
        sources = [pathlib.Path(path).resolve() for path in design["files"]]
        sources += [pathlib.Path(arguments.cell_model).resolve(), pathlib.Path(arguments.bench).resolve()]
        for path in sources:
            if not path.is_file():
                raise FileNotFoundError(f"no source {path}")
        status, output = simulate(arguments.simulator, sources, "four_state_tb", work, "simulation")
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK four_state FAIL {error}")
        return 1

    summary = re.findall(r"^FOUR-STATE clk edges (\d+) ring edges (\d+) unknown (\d+) valid (\d+) "
                         r"first (\d+) expected (\d+)$", output, re.M)
    if len(summary) != 1:
        print(f"CHECK four_state FAIL the simulation ended with {status} and no summary, "
              f"see {work / 'simulation.log'}")
        return 1
    clk_edges, ring_edges, unknown, valid, first, expected = (int(value) for value in summary[0])

    # A run in which the window never opened would judge the outputs only at rest. An assertion of
    # the RTL that failed ends the run with a non-zero status after the summary.
    ran = valid == expected and first == expected // 32
    passed = status == 0 and unknown == 0 and ran
    ending = "" if status == 0 else f"; the simulation ended with {status}, see {work / 'simulation.log'}"
    print(f"CHECK four_state {'PASS' if passed else 'FAIL'} {unknown} unknown control outputs over "
          f"{clk_edges:,} clk and {ring_edges:,} ring_clk edges after reset, {valid} of {expected} "
          f"valid words and {first} first flags in the window{ending}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
