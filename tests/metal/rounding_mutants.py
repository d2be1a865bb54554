import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from check_support import simulate  # noqa: E402

TIE = "assign tie = (sum[output_beam][5:0] == 6'd0);"
OVERFLOW = "assign overflow = sum[output_beam][ACCUMULATOR_BITS-1] ^ sum[output_beam][ACCUMULATOR_BITS-2];"
ROUNDED = "assign rounded = {saturated[SUM_BITS-1:1], saturated[0] & !(tie && !overflow)};"

# MUTANTS
# Each replaces one of the three lines of the tie gate in the patched accumulator.
MUTANTS = {
    "tie_without_bit_5": (TIE, "assign tie = (sum[output_beam][4:0] == 5'd0);"),
    "tie_without_bit_0": (TIE, "assign tie = (sum[output_beam][5:1] == 5'd0);"),
    "tie_before_the_constant": (TIE, "assign tie = (sum[output_beam][5:0] == 6'd32);"),
    "tie_of_the_other_beam": (TIE, "assign tie = (sum[!output_beam][5:0] == 6'd0);"),
    "overflow_dropped": (ROUNDED, "assign rounded = {saturated[SUM_BITS-1:1], saturated[0] & !tie};"),
    "overflow_inverted": (ROUNDED, "assign rounded = {saturated[SUM_BITS-1:1], saturated[0] & !(tie && overflow)};"),
    "overflow_from_bit_22": (OVERFLOW, "assign overflow = sum[output_beam][ACCUMULATOR_BITS-1];"),
    "overflow_from_bits_22_and_20":
        (OVERFLOW, "assign overflow = sum[output_beam][ACCUMULATOR_BITS-1] ^ sum[output_beam][ACCUMULATOR_BITS-3];"),
    "overflow_of_the_other_beam":
        (OVERFLOW, "assign overflow = sum[!output_beam][ACCUMULATOR_BITS-1] ^ sum[!output_beam][ACCUMULATOR_BITS-2];"),
    "overflow_from_the_saturated_word":
        (OVERFLOW, "assign overflow = (saturated == 16'h7fff) || (saturated == 16'h8000);"),
    "bit_1_cleared":
        (ROUNDED, "assign rounded = {saturated[SUM_BITS-1:2], saturated[1] & !(tie && !overflow), saturated[0]};"),
    "bit_0_set_on_ties": (ROUNDED, "assign rounded = {saturated[SUM_BITS-1:1], saturated[0] | (tie && !overflow)};"),
    "gate_removed": (ROUNDED, "assign rounded = saturated;"),
}


# TILE CASES
# Every case folder whose case.txt names a node is a tile case.
def tile_cases(root):
    root = pathlib.Path(root)
    if not root.is_dir():
        raise ValueError(f"{root} is not a folder")
    names = []
    for folder in sorted(path for path in root.iterdir() if path.is_dir()):
        description = folder / "case.txt"
        if not description.is_file():
            raise ValueError(f"{folder} has no case.txt")
        if re.search(r"^node \d+$", description.read_text(), re.M):
            names.append(folder.name)
    if not names:
        raise ValueError(f"no tile case in {root}")
    return names


# One bench run: "pass", "fail" when the bench ran and reported mismatches, anything else is broken.
def run_case(simulator, sources, work, label, case, cases):
    status, output = simulate(simulator, sources, "rxbf_tile_tb", work, f"{label}_{case}",
                              plusargs=[f"+test={case}", f"+cases={cases}"])
    started = re.search(rf"^case {re.escape(case)}: node \d+", output, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)", output, re.M)
    if not started or not verdict:
        return "broken", f"the bench printed no result (exit {status}), see {work / (label + '_' + case)}.log"
    if verdict.group(1) == "PASS" and status == 0:
        return "pass", "BENCH PASS"
    if verdict.group(1) == "FAIL" and status != 0:
        first = re.search(r"word \d+ \(.*?\) at cycle \d+: expected \w+, received \w+", output)
        return "fail", output[verdict.start():].splitlines()[0] + (f", first {first.group(0)}" if first else "")
    return "broken", f"BENCH {verdict.group(1)} with exit {status}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {sources} and {top}")
    parser.add_argument("--rtl", required=True, nargs="+", help="the tile's RTL files, patched")
    parser.add_argument("--bench", required=True, nargs="+", help="package and tile testbench")
    parser.add_argument("--cell-model", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", nargs="*", choices=sorted(MUTANTS), help="default: all")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cases = pathlib.Path(arguments.cases).resolve()

    def fail(text):
        print(f"TEST rounding_mutants FAIL {text}")
        sys.exit(1)

    try:
        names = tile_cases(cases)
    except ValueError as error:
        fail(str(error))
    rtl = [pathlib.Path(path).resolve() for path in arguments.rtl]
    accumulators = [path for path in rtl if path.name == "rxbf_tile_accumulator.sv"]
    if len(accumulators) != 1:
        fail("the RTL list must hold rxbf_tile_accumulator.sv once")
    design = accumulators[0].read_text()
    head = [pathlib.Path(arguments.cell_model).resolve()]
    bench = [pathlib.Path(path).resolve() for path in arguments.bench]

    # PATCHED DESIGN
    failures = []
    for case in names:
        result, text = run_case(arguments.simulator, head + rtl + bench, work, "patched", case, cases)
        print(f"patched          {case:16s} {text}")
        if result != "pass":
            failures.append(f"patched design on {case}: {text}")
    if failures:
        fail("; ".join(failures))

    # MUTANTS
    survivors = []
    for mutant in arguments.mutant or sorted(MUTANTS):
        old, new = MUTANTS[mutant]
        if design.count(old) != 1:
            fail(f"the line '{old}' of mutant {mutant} is not in {accumulators[0]} once")
        folder = work / mutant
        folder.mkdir(exist_ok=True)
        copy = folder / "rxbf_tile_accumulator.sv"
        copy.write_text(design.replace(old, new))
        sources = head + [copy if path == accumulators[0] else path for path in rtl] + bench
        caught = []
        for case in names:
            result, text = run_case(arguments.simulator, sources, folder, mutant, case, cases)
            if result == "broken":
                fail(f"mutant {mutant} on {case}: {text}")
            if result == "fail":
                caught.append(case)
        print(f"{mutant:32s} {'caught by ' + ', '.join(caught) if caught else 'SURVIVES'}")
        if not caught:
            survivors.append(mutant)

    count = len(arguments.mutant or MUTANTS)
    if survivors:
        fail(f"{len(survivors)} of {count} mutants survive the {len(names)} tile cases: {', '.join(survivors)}")
    print(f"TEST rounding_mutants PASS patched design passes {len(names)} tile cases, {count} of {count} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
