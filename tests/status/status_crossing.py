import argparse
import pathlib
import re
import signal
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import simulate  # noqa: E402

SOURCES = ["rtl/rxbf_pkg.sv", "rtl/rxbf_sync.sv", "rtl/rxbf_ring_parser.sv"]
COUNTER = "rtl/rxbf_top_gray_counter.sv"

# Survivor 17 of the top's default mutant draw: the lowest-set-bit term of bit 13 stuck at 0, so
# that a count stops at 16,383. The top bench counts too little to reach it.
MUTANTS = {
    "step_bit13": ("lowest[position] = count_gray[position] && !seen;",
                   "lowest[position] = count_gray[position] && (position == 13 ? 1'b0 : !seen);"),
}


class Expired(Exception):
    pass


def expire(signal_number, frame):
    raise Expired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {sources} and {top}")
    parser.add_argument("--bridge", required=True, help="the rxbf_top_bridge.sv under test")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds of wall time for the run")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="a change to a copy of the counter")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "status_crossing.log"

    def fail(text):
        print(f"TEST status_crossing FAIL {text}")
        sys.exit(1)

    if not arguments.simulator.strip():
        fail("no simulator command given")
    bridge = pathlib.Path(arguments.bridge).resolve()
    if not bridge.is_file():
        fail(f"no bridge at {arguments.bridge}")
    counter = ROOT / COUNTER
    if arguments.mutant:
        old, new = MUTANTS[arguments.mutant]
        text = counter.read_text()
        if text.count(old) != 1:
            fail(f"the mutant's line '{old}' is not in {COUNTER} once")
        counter = work.resolve() / f"rxbf_top_gray_counter_{arguments.mutant}.sv"
        counter.write_text(text.replace(old, new))
    bench = pathlib.Path(__file__).resolve().parent / "status_crossing_tb.sv"
    sources = [ROOT / name for name in SOURCES] + [counter, bridge, bench]

    # An expired run raises inside the simulator call, which then kills the simulator.
    signal.signal(signal.SIGALRM, expire)
    signal.alarm(arguments.timeout)
    try:
        status, output = simulate(arguments.simulator, sources, "status_crossing_tb", work.resolve(),
                                  "status_crossing")
    except Expired:
        fail(f"no result after {arguments.timeout} s, see {log}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    except (KeyError, IndexError, ValueError) as error:
        fail(f"the simulator command does not fit: {error!r}")
    finally:
        signal.alarm(0)

    results = re.findall(r"^TEST status_crossing (?:PASS|FAIL)\b.*$", output, re.M)
    if len(results) != 1:
        fail(f"the bench printed {len(results)} result lines (exit {status}), see {log}")
    result = results[0]
    if result.startswith("TEST status_crossing FAIL"):
        print(result)
        return 1
    if status != 0:
        fail(f"the bench passed but the simulator exited with {status}, see {log}")
    print(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
