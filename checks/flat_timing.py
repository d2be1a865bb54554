import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="the timer's command, which takes a Tcl script")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--basis", required=True, help="what the netlists and parasitics are")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-setup", type=float, default=0.0, help="least worst setup slack in ps")
    parser.add_argument("--min-hold", type=float, default=0.0, help="least worst hold slack in ps")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    figures = {}
    for mode, sdc in arguments.mode:
        log = work / f"{mode}.log"
        environment = dict(os.environ, MODE=mode, SDC=sdc, REPORT=str(work / f"{mode}.rpt"))
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(arguments.session) + ["checks/flat_timing.tcl"],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
        text = log.read_text()
        for corner, setup_wns, setup_tns, hold_wns, hold_tns in re.findall(
                rf"^FLAT {re.escape(mode)} (\S+) setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M):
            figures[(mode, corner)] = tuple(float(value) for value in (setup_wns, setup_tns, hold_wns, hold_tns))
        if status != 0 or any((mode, corner) not in figures for corner in CORNERS):
            print(f"CHECK flat_timing FAIL the {mode} session ended with {status} and gave "
                  f"{sum(key[0] == mode for key in figures)} of {len(CORNERS)} corners, see {log}")
            return 1

    table = work / "flat_timing.txt"
    with open(table, "w") as stream:
        stream.write(f"# {arguments.basis}\n# mode corner setup_wns setup_tns hold_wns hold_tns (ps)\n")
        for (mode, corner), values in figures.items():
            stream.write(f"{mode} {corner} " + " ".join(f"{value:.1f}" for value in values) + "\n")

    setup = min(figures.items(), key=lambda item: item[1][0])
    hold = min(figures.items(), key=lambda item: item[1][2])
    negative = sum(values[1] + values[3] for values in figures.values())
    # The bounds are compared at the 0.1 ps to which the figures are printed and recorded.
    passed = round(setup[1][0], 1) >= arguments.min_setup and round(hold[1][2], 1) >= arguments.min_hold
    print(f"CHECK flat_timing {'PASS' if passed else 'FAIL'} worst setup {setup[1][0]:.1f} ps "
          f"({' '.join(setup[0])}), worst hold {hold[1][2]:.1f} ps ({' '.join(hold[0])}), "
          f"TNS {negative:.1f} ps over {len(figures)} mode-corners, at least {arguments.min_setup:.1f} and "
          f"{arguments.min_hold:.1f} ps wanted; {arguments.basis}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
