#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
from check_support import simulate  # noqa: E402

UNPATCHED = "unpatched"


def run_test(simulator, sources, top, work, test, cases):
    """One bench run: pass, fail when the bench reported mismatches, broken when it gave no result."""
    status, output = simulate(simulator, sources, top, work, test, plusargs=[f"+test={test}", f"+cases={cases}"])
    verdict = re.search(r"^BENCH (PASS|FAIL)", output, re.M)
    if verdict and verdict.group(1) == "PASS" and status == 0:
        return "pass", "BENCH PASS"
    if verdict and verdict.group(1) == "FAIL" and status != 0:
        first = re.search(r"^.*(expected|received|watchdog|not sent|unexpected).*$", output, re.M)
        return "fail", output[verdict.start():].splitlines()[0] + (f": {first.group(0).strip()}" if first else "")
    return "broken", f"no bench result (exit {status}), see {work / (test + '.log')}"


def copy_rtl(folder, patch):
    """rtl/ copied into the folder, with the patch applied. Gives the patch's error, if any."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if patch is None:
        return None
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder), "-i",
                             str(ROOT / patch)], capture_output=True, text=True)
    return None if result.returncode == 0 else (result.stdout + result.stderr).strip() or "patch failed"


def main():
    parser = argparse.ArgumentParser(description="Run a level's bench tests on each design review fault.")
    parser.add_argument("--simulator", required=True, help="command with {sources} and {top}")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design description of the level")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off configuration listing the faults")
    parser.add_argument("--cell-model", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--cases", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    tests = [re.search(r"\+test=(\w+)", plusarg).group(1) for plusarg in bench["plusargs"]]
    faults = [fault["patch"] for fault in tomllib.loads(arguments.signoff.read_text()).get("fault", [])]
    if not tests or not faults:
        print(f"FAULTS FAIL: {len(tests)} tests and {len(faults)} faults for {design['top']}")
        return 1
    work = arguments.work.resolve()
    cases = arguments.cases.resolve()
    cell_model = pathlib.Path(arguments.cell_model).resolve()

    # COPIES
    labels = [UNPATCHED] + [pathlib.Path(patch).stem for patch in faults]
    problems = []
    runs = []
    for label, patch in zip(labels, [None] + faults):
        folder = work / label
        error = copy_rtl(folder, patch)
        if error:
            problems.append(f"{label}: {patch} does not apply: {error}")
            continue
        rtl = [folder / path if path.startswith("rtl/") else ROOT / path for path in design["files"]]
        sources = [cell_model] + rtl + [ROOT / path for path in bench["files"]]
        runs += [(label, folder, sources, test) for test in tests]

    # BENCH RUNS
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_test(arguments.simulator, run[2], bench["top"], run[1], run[3], cases),
                                runs))
    outcome = {}
    for (label, _, _, test), (verdict, text) in zip(runs, results):
        outcome.setdefault(label, {})[test] = (verdict, text)
        print(f"{label:22s} {test:16s} {text}")

    # VERDICTS
    print()
    for label in labels:
        if label not in outcome:
            continue
        verdicts = outcome[label]
        caught = [test for test, (verdict, _) in verdicts.items() if verdict == "fail"]
        broken = [test for test, (verdict, _) in verdicts.items() if verdict == "broken"]
        if broken:
            problems.append(f"{label}: no result from {', '.join(broken)}")
        if label == UNPATCHED:
            print(f"{label:22s} passes {len(verdicts) - len(caught) - len(broken)} of {len(verdicts)} tests")
            if caught:
                problems.append(f"the unpatched copy fails {', '.join(caught)}")
        else:
            print(f"{label:22s} caught by {', '.join(caught) if caught else 'no test'}")
            if not caught:
                problems.append(f"{label}: no test fails")
    for problem in problems:
        print(f"FAULTS FAIL {problem}")
    if not problems:
        print(f"FAULTS PASS: {len(faults)} faults of {design['top']}, each caught")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
