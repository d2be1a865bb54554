import argparse
import re
import sys
from pathlib import Path


# CASE FOLDERS
# {name: folder} of the cases under a root. Files beside the case folders (the README) are not
# cases and are left out. A root that can't be listed or holds no case fails the check.
def case_folders(root):
    root = Path(root)
    if not root.is_dir():
        raise ValueError(f"{root} is not a folder")
    folders = {path.name: path for path in sorted(root.iterdir()) if path.is_dir()}
    if not folders:
        raise ValueError(f"no case folder in {root}")
    return folders


# {file name: bytes} of one case. A case folder holds plain files only.
def case_files(folder):
    files = {}
    for path in sorted(folder.iterdir()):
        if not path.is_file():
            raise ValueError(f"{path} is not a plain file")
        files[path.name] = path.read_bytes()
    if not files:
        raise ValueError(f"{folder} holds no file")
    return files


def changed_lines(before, after):
    before = before.decode().splitlines()
    after = after.decode().splitlines()
    if len(before) != len(after):
        return f"{len(before):,} lines before and {len(after):,} after"
    count = sum(old != new for old, new in zip(before, after))
    return f"{count:,} of {len(after):,} lines"


# COMPARISONS
# Each gives (passed, text) for one case.
def compare_kept(name, released, regenerated):
    if regenerated is None:
        return False, "missing from the regenerated cases"
    old = case_files(released)
    new = case_files(regenerated)
    problems = []
    if old.keys() != new.keys():
        only_old = sorted(old.keys() - new.keys())
        only_new = sorted(new.keys() - old.keys())
        if only_old:
            problems.append(f"missing {', '.join(only_old)}")
        if only_new:
            problems.append(f"extra {', '.join(only_new)}")
    differing = [file for file in sorted(old.keys() & new.keys()) if old[file] != new[file]]
    if differing:
        problems.append("differs in " + ", ".join(f"{file} ({changed_lines(old[file], new[file])})"
                                                   for file in differing))
    if problems:
        return False, "; ".join(problems)
    return True, f"byte-identical, {len(new)} files"


def compare_changed(name, released, regenerated):
    if regenerated is None:
        return False, "missing from the regenerated cases"
    old = case_files(released)
    new = case_files(regenerated)
    if "expect.hex" not in old or "expect.hex" not in new:
        return False, "no expect.hex on both sides"
    if old["expect.hex"] == new["expect.hex"]:
        return False, "expect.hex unchanged"
    others = sorted(file for file in old.keys() | new.keys()
                    if file != "expect.hex" and old.get(file) != new.get(file))
    text = f"changed, expect.hex differs in {changed_lines(old['expect.hex'], new['expect.hex'])}"
    return True, text + (f", also {', '.join(others)}" if others else ", other files identical")


def check_new(name, regenerated):
    if regenerated is None:
        return False, "missing from the regenerated cases"
    files = case_files(regenerated)
    missing = [file for file in ("case.txt", "expect.hex") if file not in files]
    if missing:
        return False, f"new, but without {', '.join(missing)}"
    return True, f"new, {len(files)} files"


# CLAMPED SUMS
# A clamp map lists the expect.hex lines of one case whose beam sum holds a muted element-beam,
# after a first line "# NAME lines WORDS clamped COUNT". Anything else in it fails the check. The
# comparisons below give (passed, text, kind) for one case.
def read_clamp_map(directory, name):
    path = Path(directory) / f"{name}.txt"
    if not path.is_file():
        raise ValueError(f"no clamp map {path}")
    try:
        lines = path.read_text().splitlines()
    except UnicodeDecodeError:
        raise ValueError(f"{path} is not text") from None
    header = re.fullmatch(r"# (\S+) lines ([0-9]+) clamped ([0-9]+)", lines[0]) if lines else None
    if header is None or header[1] != name:
        raise ValueError(f"{path}: first line is not '# {name} lines WORDS clamped COUNT'")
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


def compare_clamped(name, released, regenerated, clamp_maps, must_change):
    if regenerated is None:
        return False, "missing from the regenerated cases", None
    old = case_files(released)
    new = case_files(regenerated)
    if old.keys() != new.keys():
        only_old = sorted(old.keys() - new.keys())
        only_new = sorted(new.keys() - old.keys())
        return False, "; ".join(([f"missing {', '.join(only_old)}"] if only_old else [])
                                + ([f"extra {', '.join(only_new)}"] if only_new else [])), None
    if "expect.hex" not in new:
        return False, "no expect.hex", None
    differing = [file for file in sorted(new) if file != "expect.hex" and old[file] != new[file]]
    if differing:
        return False, f"differs in {', '.join(differing)}, which must stay byte-identical", None

    before = old["expect.hex"].decode().splitlines()
    after = new["expect.hex"].decode().splitlines()
    words, clamped = read_clamp_map(clamp_maps, name)
    if len(after) != words:
        return False, f"expect.hex has {len(after):,} lines, the clamp map says {words:,}", None
    if len(before) != len(after):
        return False, f"expect.hex has {len(before):,} lines before and {len(after):,} after", None
    changed = [index for index, (old_word, new_word) in enumerate(zip(before, after)) if old_word != new_word]
    outside = [index for index in changed if index not in clamped]
    text = f"{len(changed):,} of {len(after):,} lines changed"
    if outside:
        text = f"{text}, {len(outside):,} outside the {len(clamped):,} clamped sums (first at line {outside[0]})"
        return False, text, None
    if must_change and not changed:
        return False, f"{text}, but the case is named changed", None
    others = f"{len(new) - 1} other files identical"
    if not changed:
        return True, f"expect.hex unchanged ({len(after):,} lines, {len(clamped):,} clamped), {others}", "identical"
    return True, f"{text}, all inside the {len(clamped):,} clamped sums, {others}", "changed"


def check_new_clamped(name, regenerated, clamp_maps):
    passed, text = check_new(name, regenerated)
    if not passed or not (Path(clamp_maps) / f"{name}.txt").exists():
        return passed, text, "new"
    words, clamped = read_clamp_map(clamp_maps, name)
    lines = len(case_files(regenerated)["expect.hex"].decode().splitlines())
    if words != lines:
        return False, f"expect.hex has {lines:,} lines, the clamp map says {words:,}", None
    return True, f"{text}, {len(clamped):,} of {lines:,} sums clamped", "new"


# Every released case may differ in its clamped sums only, so --changed only asks that a case
# does change.
def compare_all_clamped(released, regenerated, changed, new, clamp_maps, failures):
    counts = {"identical": 0, "changed": 0, "new": 0}
    for name in sorted(released.keys() | regenerated.keys() | new):
        try:
            if name in released:
                passed, text, kind = compare_clamped(name, released[name], regenerated.get(name), clamp_maps,
                                                     name in changed)
            elif name in new:
                passed, text, kind = check_new_clamped(name, regenerated.get(name), clamp_maps)
            else:
                passed, text, kind = False, "extra case, not named new", None
        except (OSError, ValueError, UnicodeDecodeError) as error:
            passed, text, kind = False, f"unreadable: {error}", None
        print(f"{name:16s} {'ok  ' if passed else 'FAIL'} {text}")
        if passed:
            counts[kind] += 1
        else:
            failures.append(f"{name} {text}")

    if failures:
        print(f"CHECK case_compare_clamped FAIL {'; '.join(failures)}")
        return 1
    print(f"CHECK case_compare_clamped PASS {counts['changed']} cases changed in clamped sums only, "
          f"{counts['identical']} with expect.hex unchanged, every other file byte-identical, "
          f"{counts['new']} new ({', '.join(sorted(new)) or 'none'})")
    return 0


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare regenerated testbench cases with the released ones.")
    parser.add_argument("--released", required=True, type=Path)
    parser.add_argument("--regenerated", required=True, type=Path)
    parser.add_argument("--changed", nargs="*", default=[], help="cases whose expected data must change")
    parser.add_argument("--new", nargs="*", default=[], help="cases that only the regeneration has")
    parser.add_argument("--clamp-map", type=Path, default=None,
                        help="folder of clamp maps: expect.hex may then differ in the clamped sums only")
    arguments = parser.parse_args()
    check = "case_compare" if arguments.clamp_map is None else "case_compare_clamped"

    try:
        released = case_folders(arguments.released)
        regenerated = case_folders(arguments.regenerated)
        if arguments.clamp_map is not None and not arguments.clamp_map.is_dir():
            raise ValueError(f"{arguments.clamp_map} is not a folder")
    except (OSError, ValueError) as error:
        print(f"CHECK {check} FAIL {error}")
        return 1

    failures = []
    changed = set(arguments.changed)
    new = set(arguments.new)
    for name in sorted(changed & new):
        failures.append(f"{name} is named both changed and new")
    for name in sorted(changed - released.keys()):
        failures.append(f"changed case {name} is not released")
    for name in sorted(new & released.keys()):
        failures.append(f"new case {name} is already released")

    if arguments.clamp_map is not None:
        return compare_all_clamped(released, regenerated, changed, new, arguments.clamp_map, failures)

    counts = {"identical": 0, "changed": 0, "new": 0}
    for name in sorted(released.keys() | regenerated.keys() | new):
        try:
            if name in released and name not in changed:
                passed, text = compare_kept(name, released[name], regenerated.get(name))
                kind = "identical"
            elif name in released:
                passed, text = compare_changed(name, released[name], regenerated.get(name))
                kind = "changed"
            elif name in new:
                passed, text = check_new(name, regenerated.get(name))
                kind = "new"
            else:
                passed, text, kind = False, "extra case, not named new", None
        except (OSError, ValueError, UnicodeDecodeError) as error:
            passed, text, kind = False, f"unreadable: {error}", None
        print(f"{name:16s} {'ok  ' if passed else 'FAIL'} {text}")
        if passed:
            counts[kind] += 1
        else:
            failures.append(f"{name} {text}")

    if failures:
        print(f"CHECK case_compare FAIL {'; '.join(failures)}")
        return 1
    print(f"CHECK case_compare PASS {counts['identical']} cases byte-identical, "
          f"{counts['changed']} with changed expected data ({', '.join(sorted(changed)) or 'none'}), "
          f"{counts['new']} new ({', '.join(sorted(new)) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
