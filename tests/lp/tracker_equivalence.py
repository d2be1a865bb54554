"""The low-power build's corner tracker against release 1.1's, cycle by cycle (tracker_tb.sv).

Release 1.1's tracker is copied into the work folder with its module renamed rxbf_tracker_ref, and
both run in one bench. --mutant applies one change to a copy of the low-power tracker first, to see
the bench fail on it: seed_m_bit12 is survivor 6 of the top's default mutant draw, bit 12 of the M
seed stuck at 1, which the line cases cannot show, because every M seed that they load has that bit
at 1. Prints one line, TEST tracker_equivalence PASS|FAIL, and exits non-zero unless it passed.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from check_support import simulate  # noqa: E402

MUTANTS = {
    "seed_m_bit12": ("m <= seed_m;", "m <= seed_m | (TRACK_BITS'(1) << 12);"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {sources} and {top}")
    parser.add_argument("--package", required=True)
    parser.add_argument("--clock-gate", required=True, help="the RTL clock gate wrapper")
    parser.add_argument("--cell-model", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--reference", required=True, help="release 1.1's rxbf_tracker.sv")
    parser.add_argument("--design", required=True, help="the low-power build's rxbf_tracker.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    def fail(text):
        print(f"TEST tracker_equivalence FAIL {text}")
        sys.exit(1)

    reference = pathlib.Path(arguments.reference).read_text()
    renamed, count = re.subn(r"^module\s+rxbf_tracker\b", "module rxbf_tracker_ref", reference, flags=re.M)
    if count != 1:
        fail(f"no module rxbf_tracker in {arguments.reference}")
    (work / "rxbf_tracker_ref.sv").write_text(renamed)
    design = pathlib.Path(arguments.design).resolve()
    label = "low-power tracker"
    if arguments.mutant:
        old, new = MUTANTS[arguments.mutant]
        text = design.read_text()
        if text.count(old) != 1:
            fail(f"the mutant's line '{old}' is not in {design} once")
        design = work / "rxbf_tracker_mutant.sv"
        design.write_text(text.replace(old, new))
        label = f"low-power tracker with mutant {arguments.mutant}"
    bench = pathlib.Path(__file__).resolve().parent / "tracker_tb.sv"
    sources = [pathlib.Path(arguments.cell_model).resolve(), pathlib.Path(arguments.package).resolve(),
               pathlib.Path(arguments.clock_gate).resolve(), design, work / "rxbf_tracker_ref.sv", bench]
    status, output = simulate(arguments.simulator, sources, "tracker_tb", work,
                              "tracker" + (f"_{arguments.mutant}" if arguments.mutant else ""),
                              plusargs=[f"+cycles={arguments.cycles}"])
    figure = re.search(r"^FIGURE cycles (\d+) loads (\d+) steps (\d+) advances (\d+) mismatches (\d+)$",
                       output, re.M)
    verdict = re.search(r"^TRACKER (PASS|FAIL)$", output, re.M)
    if not figure or not verdict:
        fail(f"{label}: the bench printed no result (exit {status}), see {work}")
    cycles, loads, steps, advances, mismatches = map(int, figure.groups())
    first = re.search(r"^MISMATCH .*$", output, re.M)
    text = (f"{label} against release 1.1's: {mismatches} mismatching cycles of {cycles}, {loads} random "
            f"loads, {steps} steps ({advances} advancing)")
    if verdict.group(1) == "PASS" and status == 0 and mismatches == 0:
        print(f"TEST tracker_equivalence PASS {text}")
        return 0
    fail(text + (f"; first {first.group(0)}" if first else ""))


if __name__ == "__main__":
    sys.exit(main())
