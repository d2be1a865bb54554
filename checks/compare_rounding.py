import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"([0-9a-f]{2})([0-9a-f]{4})")


# CASE FOLDERS
# As in the case comparison: the folders under a root are the cases, and a root that can't be
# listed or holds no case fails the check.
def case_folders(root):
    root = Path(root)
    if not root.is_dir():
        raise ValueError(f"{root} is not a folder")
    folders = {path.name: path for path in sorted(root.iterdir()) if path.is_dir()}
    if not folders:
        raise ValueError(f"no case folder in {root}")
    return folders


def case_files(folder):
    files = {}
    for path in sorted(folder.iterdir()):
        if not path.is_file():
            raise ValueError(f"{path} is not a plain file")
        files[path.name] = path.read_bytes()
    if not files:
        raise ValueError(f"{folder} holds no file")
    return files


# EXPECTED WORDS
# Every line of expect.hex is two hex digits of line number and first flag, then the 16-bit beam
# sum. Gives [(prefix, sum)].
def expected_words(files, label):
    if "expect.hex" not in files:
        raise ValueError(f"{label}: no expect.hex")
    words = []
    for number, text in enumerate(files["expect.hex"].decode().splitlines(), 1):
        match = WORD.fullmatch(text)
        if match is None:
            raise ValueError(f"{label} expect.hex line {number}: {text!r} is not a word")
        words.append((match[1], int(match[2], 16)))
    return words


# TIE MAP
# The 0-based expect.hex lines of one case that round one lower half to even than half up, after
# a first line "# NAME lines WORDS ties COUNT". Anything else in it fails the check.
def read_tie_map(directory, name):
    path = Path(directory) / f"{name}.txt"
    if not path.is_file():
        raise ValueError(f"no tie map {path}")
    try:
        lines = path.read_text().splitlines()
    except UnicodeDecodeError:
        raise ValueError(f"{path} is not text") from None
    header = re.fullmatch(r"# (\S+) lines ([0-9]+) ties ([0-9]+)", lines[0]) if lines else None
    if header is None or header[1] != name:
        raise ValueError(f"{path}: first line is not '# {name} lines WORDS ties COUNT'")
    words, count = int(header[2]), int(header[3])
    numbers = []
    for index, text in enumerate(lines[1:], 2):
        if not re.fullmatch(r"[0-9]+", text):
            raise ValueError(f"{path} line {index}: {text!r} is not a line number")
        numbers.append(int(text))
    if any(later <= earlier for earlier, later in zip(numbers, numbers[1:])):
        raise ValueError(f"{path}: line numbers not strictly ascending")
    if len(numbers) != count:
        raise ValueError(f"{path}: {len(numbers)} line numbers, the first line says {count}")
    if numbers and numbers[-1] >= words:
        raise ValueError(f"{path}: line {numbers[-1]} is past the {words} lines of expect.hex")
    return words, set(numbers)


# COMPARISONS
# Each gives (passed, text, changed words) for one case.
def compare_case(name, released, regenerated, tie_maps):
    if regenerated is None:
        return False, "missing from the regenerated cases", 0
    old = case_files(released)
    new = case_files(regenerated)
    if old.keys() != new.keys():
        only_old = sorted(old.keys() - new.keys())
        only_new = sorted(new.keys() - old.keys())
        return False, "; ".join(([f"missing {', '.join(only_old)}"] if only_old else [])
                                + ([f"extra {', '.join(only_new)}"] if only_new else [])), 0
    differing = [file for file in sorted(new) if file != "expect.hex" and old[file] != new[file]]
    if differing:
        return False, f"differs in {', '.join(differing)}, which must stay byte-identical", 0

    before = expected_words(old, f"{name} (released)")
    after = expected_words(new, f"{name} (regenerated)")
    words, ties = read_tie_map(tie_maps, name)
    if len(after) != words:
        return False, f"expect.hex has {len(after):,} lines, the tie map says {words:,}", 0
    if len(before) != len(after):
        return False, f"expect.hex has {len(before):,} lines before and {len(after):,} after", 0

    problems = []
    changed = 0
    for index, ((old_prefix, old_sum), (new_prefix, new_sum)) in enumerate(zip(before, after)):
        if old_prefix != new_prefix:
            problems.append(f"line {index} line number or first flag changed")
        elif index in ties and new_sum != (old_sum - 1) & 0xFFFF:
            kind = "unchanged" if new_sum == old_sum else "changed by other than -1"
            problems.append(f"line {index} marked, {old_sum:04x} to {new_sum:04x}, {kind}")
        elif index not in ties and new_sum != old_sum:
            problems.append(f"line {index} not marked, {old_sum:04x} to {new_sum:04x}")
        else:
            changed += new_sum != old_sum
    if problems:
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        return False, "; ".join(problems[:3]) + more, changed
    return True, (f"{changed:,} of {len(after):,} words changed by -1, exactly the {len(ties):,} marked, "
                  f"{len(new) - 1} other files identical"), changed


def check_new(name, regenerated, tie_maps):
    if regenerated is None:
        return False, "missing from the regenerated cases", 0
    files = case_files(regenerated)
    words, ties = read_tie_map(tie_maps, name)
    lines = len(expected_words(files, name))
    if words != lines:
        return False, f"expect.hex has {lines:,} lines, the tie map says {words:,}", 0
    return True, f"new, not compared, {len(files)} files, {len(ties):,} of {lines:,} sums marked", 0


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare half-to-even cases with half-up ones through the tie map.")
    parser.add_argument("--released", required=True, type=Path, help="cases rounded half up")
    parser.add_argument("--regenerated", required=True, type=Path, help="cases rounded half to even")
    parser.add_argument("--tie-map", required=True, type=Path, help="folder of tie maps of the regenerated cases")
    parser.add_argument("--new", nargs="*", default=[], help="cases that only the regeneration has")
    arguments = parser.parse_args()

    try:
        released = case_folders(arguments.released)
        regenerated = case_folders(arguments.regenerated)
        if not arguments.tie_map.is_dir():
            raise ValueError(f"{arguments.tie_map} is not a folder")
    except (OSError, ValueError) as error:
        print(f"CHECK case_compare_rounding FAIL {error}")
        return 1

    new = set(arguments.new)
    failures = [f"new case {name} is already released" for name in sorted(new & released.keys())]
    total = 0
    compared = 0
    for name in sorted(released.keys() | regenerated.keys() | new):
        try:
            if name in released:
                passed, text, changed = compare_case(name, released[name], regenerated.get(name), arguments.tie_map)
                compared += passed
            elif name in new:
                passed, text, changed = check_new(name, regenerated.get(name), arguments.tie_map)
            else:
                passed, text, changed = False, "extra case, not named new", 0
        except (OSError, ValueError, UnicodeDecodeError) as error:
            passed, text, changed = False, f"unreadable: {error}", 0
        print(f"{name:16s} {'ok  ' if passed else 'FAIL'} {text}")
        total += changed
        if not passed:
            failures.append(f"{name} {text}")

    if failures:
        print(f"CHECK case_compare_rounding FAIL {'; '.join(failures)}")
        return 1
    print(f"CHECK case_compare_rounding PASS {compared} cases changed in their marked ties only, {total:,} words "
          f"by -1, every other word and file identical, {len(new)} new ({', '.join(sorted(new)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
