import argparse
import os
import pathlib
import re
import sys

from check_support import run_session

# The spread of the 16 tile clock pins must stay within the clock uncertainty that the constraints
# already carry for the check that the corner limits: setup at SS and hold at FF.
PIN_SPREAD_LIMIT_PS = {"SS": 27.0, "FF": 8.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="the timer's command, which takes a Tcl script")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--basis", required=True, help="what the databases and parasitics are")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    views = os.environ.get("TOP_VIEWS", "").split()
    if len(views) != 2:
        print("CHECK clock_skew FAIL TOP_VIEWS does not name the tile's SS and FF views")
        return 1
    levels = {
        "rxbf_top": {"LEVEL": "rxbf_top", "DATABASE": os.environ.get("TOP_DB", ""),
                     "SPEF": os.environ.get("TOP_SPEF", ""), "SDC": arguments.top_sdc,
                     "SS_LIB_FILES": os.environ.get("SS_LIB_FILES", "") + " " + views[0],
                     "FF_LIB_FILES": os.environ.get("FF_LIB_FILES", "") + " " + views[1]},
        "rxbf_tile": {"LEVEL": "rxbf_tile", "DATABASE": os.environ.get("TILE_DB", ""),
                      "SPEF": os.environ.get("TILE_SPEF", ""), "SDC": arguments.tile_sdc},
    }
    pins = {}
    skews = {}
    for level, variables in levels.items():
        log = work / f"{level}.log"
        status, output = run_session(arguments.session, "checks/clock_skew.tcl", variables, log)
        failure = re.search(r"^CHECK \S+ FAIL (.*)$", output, re.M)
        for corner, low, high in re.findall(r"^SKEW pins (\S+) (\S+) (\S+) ", output, re.M):
            pins[corner] = (float(low), float(high))
        for corner, side, skew in re.findall(r"^SKEW registers (\S+) (\S+) (\S+)$", output, re.M):
            skews[(level, corner, side)] = float(skew)
        if status != 0 or failure:
            reason = failure.group(1) if failure else f"ended with {status}"
            print(f"CHECK clock_skew FAIL the {level} session {reason}, see {log}")
            return 1
    if sorted(pins) != ["FF", "SS"] or len(skews) != 4:
        print(f"CHECK clock_skew FAIL not every figure was read, see {work}")
        return 1

    spreads = {corner: high - low for corner, (low, high) in pins.items()}
    passed = all(spreads[corner] <= limit for corner, limit in PIN_SPREAD_LIMIT_PS.items())
    print(f"CHECK clock_skew {'PASS' if passed else 'FAIL'} tile clk pins spread "
          f"{spreads['SS']:.1f} ps at SS (at most {PIN_SPREAD_LIMIT_PS['SS']:.0f}) and "
          f"{spreads['FF']:.1f} ps at FF (at most {PIN_SPREAD_LIMIT_PS['FF']:.0f}), arriving "
          f"{pins['SS'][0]:.0f} to {pins['SS'][1]:.0f} ps at SS; register skew, not judged: top "
          f"{skews[('rxbf_top', 'SS', 'setup')]:.1f} ps setup SS and "
          f"{skews[('rxbf_top', 'FF', 'hold')]:.1f} ps hold FF, tile "
          f"{skews[('rxbf_tile', 'SS', 'setup')]:.1f} and {skews[('rxbf_tile', 'FF', 'hold')]:.1f} ps; "
          f"{arguments.basis}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
