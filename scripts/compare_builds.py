import argparse
import json
import os
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# RELEASES
# The folders of each release under the build root, and its sign-off configurations. Release 1.1
# is an ECO on release 1.0's databases, built in the same trees, so both names give one set.
RELEASE_1_0 = (("synth", "rxbf_tile", "rxbf_top", "views", "eco"),
               ("rxbf_tile", "rxbf_top", "rxbf_tile_eco", "rxbf_top_eco"))
RELEASES = {
    "1.0": RELEASE_1_0,
    "1.1": RELEASE_1_0,
    "1.2": (("g40",), ("rxbf_tile_g40", "rxbf_top_g40")),
    "1.3": (("lp",), ("rxbf_tile_lp", "rxbf_top_lp")),
    "1.4": (("spare",), ("rxbf_tile_spare", "rxbf_top_spare")),
    "1.5": (("metal",), ("rxbf_tile_metal", "rxbf_top_metal")),
    "2.0": (("area",), ("rxbf_tile_area", "rxbf_top_area")),
}

# FILE KINDS
SUFFIX_KINDS = {".v": "netlists", ".def": "DEFs", ".spef": "SPEFs", ".lef": "views", ".lib": "views",
                ".sdc": "SDCs", ".gds": "GDS", ".odb": "databases"}
MODEL_FOLDERS = {"cases", "clamp_map", "tie_map"}
# Sign-off runs, checks, hand-off copies, trials and benches write beside the flow's files.
LEFT_OUT = {"signoff", "checks", "ci", "handoff", "bad_inputs", "bad_cases", "bench", "mutants",
            "breakdown", "tests", "compare", "__pycache__"}


def tree_kind(relative):
    parts = relative.parts
    if any(part in LEFT_OUT for part in parts[:-1]):
        return None
    if len(parts) > 1 and parts[0] in MODEL_FOLDERS:
        return "cases and maps"
    if parts[-1].startswith("scan_chains"):
        return "chain reports"
    return SUFFIX_KINDS.get(relative.suffix)


def kind_of(path):
    return tree_kind(Path(*path.parts[1:])) if len(path.parts) > 1 else None


def tree_files(root, tree):
    files = set()
    for folder, folders, names in os.walk(root / tree):
        folders[:] = sorted(name for name in folders if name not in LEFT_OUT)
        for name in names:
            path = Path(folder, name).relative_to(root)
            if tree_kind(path.relative_to(tree)):
                files.add(path)
    return files


# SIGN-OFF INPUTS
# The built files that each configuration names: its files, the macro's views and GDS, the frozen
# start and the workload's cases, and the patched RTL, bench and cases of its design description.
# The macro's report is a sign-off result and is left out. So is the design's model, a patched
# copy of the project's model, whose later commits made the clock period and sample rate
# parameters without changing a case. The cases that it writes are compared instead.
def build_paths(value):
    if isinstance(value, str):
        return [value] if value.startswith("build/") else []
    if isinstance(value, dict):
        value = list(value.values())
    if isinstance(value, list):
        return [path for item in value for path in build_paths(item)]
    return []


def signoff_inputs(configurations):
    paths = set()
    for name in configurations:
        with open(PROJECT / "signoff" / f"{name}.toml", "rb") as handle:
            configuration = tomllib.load(handle)
        paths.update(build_paths(configuration.get("files", {})))
        for macro in configuration.get("macro", []):
            paths.update(build_paths([macro.get(key) for key in ("lef", "lib", "gds")]))
        paths.update(build_paths(configuration.get("frozen", {}).get("start")))
        for word in configuration.get("power", {}).get("workload", "").split():
            if word.startswith("+cases="):
                paths.update(build_paths(word.removeprefix("+cases=")))
        if "design" in configuration:
            with open(PROJECT / configuration["design"]) as handle:
                design = json.load(handle)
            bench = design.get("bench", {})
            paths.update(build_paths([design.get(key) for key in ("files", "inc")]))
            paths.update(build_paths([bench.get(key) for key in ("files", "inc", "data")]))
    return {Path(path).relative_to("build") for path in paths}


def expand(roots, path):
    if not any((root / path).is_dir() for root in roots):
        return {path}
    files = set()
    for root in roots:
        for folder, folders, names in os.walk(root / path):
            folders[:] = sorted(name for name in folders if name != "__pycache__")
            files.update(Path(folder, name).relative_to(root) for name in names)
    return files


# CONTENT
def first_difference(reference, build):
    with open(reference, "rb") as left, open(build, "rb") as right:
        offset = 0
        while True:
            block = left.read(1 << 20)
            other = right.read(1 << 20)
            if block != other:
                return offset + next((index for index, (a, b) in enumerate(zip(block, other)) if a != b),
                                     min(len(block), len(other)))
            if not block:
                return None
            offset += len(block)


# LAYOUT
# Both files are read whole and compared cell by cell and layer by layer, shapes and texts with
# their strings, so the library header and its dates take no part.
def layout_difference(reference, build):
    try:
        import klayout.db as kdb
    except ImportError:
        return "no klayout module in this Python, run it with the layout viewer's ($PYTHON_EXE)"
    layouts = []
    for path in (reference, build):
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            return f"{path} cannot be read: {str(error).splitlines()[0]}"
        layouts.append(layout)

    tops = [sorted(cell.name for cell in layout.top_cells()) for layout in layouts]
    if tops[0] != tops[1]:
        return f"top cells {' '.join(tops[0])} in the reference, {' '.join(tops[1])} in the build"
    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    if names[0] != names[1]:
        only = sorted(names[0] - names[1])
        extra = sorted(names[1] - names[0])
        return f"{len(only)} cells only in the reference, {len(extra)} only in the build, first {(only + extra)[0]}"

    dbu = layouts[0].dbu
    place = {"cell": "", "layer": ""}
    found = []

    def note(what, side):
        def record(item, property_id):
            if what == "instance":
                layout = layouts[0] if side == "reference" else layouts[1]
                found.append(f"instance of {layout.cell(item.cell_index).name} ({item.trans.to_dtype(dbu)}) in "
                             f"cell {place['cell']} only in the {side}")
            elif what == "text":
                found.append(f"text {item.string!r} at {item.bbox().to_dtype(dbu).center()} um in cell "
                             f"{place['cell']}, layer {place['layer']}, only in the {side}")
            else:
                found.append(f"{what} at {item.bbox().to_dtype(dbu)} um in cell {place['cell']}, "
                             f"layer {place['layer']}, only in the {side}")
        return record

    diff = kdb.LayoutDiff()
    diff.on_begin_cell = lambda cell_a, cell_b: place.update(cell=(cell_a or cell_b).name)
    diff.on_begin_layer = lambda info, index_a, index_b: place.update(layer=f"{info.layer}/{info.datatype}")
    diff.on_dbu_differs = lambda dbu_a, dbu_b: found.append(f"database unit {dbu_a} against {dbu_b}")
    for side, letter in (("reference", "a"), ("build", "b")):
        for what in ("polygon", "box", "path", "edge", "edge_pair", "text", "instance"):
            setattr(diff, f"on_{what}_in_{letter}_only", note(what.replace("_", " "), side))
        setattr(diff, f"on_layer_in_{letter}_only",
                lambda info, side=side: found.append(f"layer {info.layer}/{info.datatype} only in the {side}"))
    # The shapes of a difference reach the callbacks only with Verbose, which prints nothing here.
    if diff.compare(layouts[0], layouts[1], kdb.LayoutDiff.Verbose):
        return None
    if not found:
        return "layouts differ"
    return f"{len(found)} differences, first {found[0]}"


def main():
    parser = argparse.ArgumentParser(
        description="Compare the built files of releases in two build folders: every file by content, "
                    "the GDS by layout.")
    parser.add_argument("--reference", required=True, type=Path, help="build folder of the reference")
    parser.add_argument("--build", required=True, type=Path, help="build folder to compare with it")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--release", choices=sorted(RELEASES))
    choice.add_argument("--tree", nargs="+", help="folders under the build folders, without sign-off inputs")
    parser.add_argument("--list", action="store_true", help="print a line for every identical file too")
    arguments = parser.parse_args()

    if arguments.release:
        label = arguments.release
        trees, configurations = RELEASES[label]
        extra = signoff_inputs(configurations)
    else:
        label = ",".join(arguments.tree)
        trees = tuple(arguments.tree)
        extra = set()

    # FILE SET
    # The release's trees on both sides, and the sign-off inputs wherever they lie. A file on one
    # side only is missing from the other. A tree with no file of these kinds in the reference
    # cannot be compared and counts as missing.
    reference, build = arguments.reference, arguments.build
    files = {}
    missing = 0
    for tree in trees:
        found = tree_files(reference, tree)
        if not found:
            print(f"MISSING {tree}/: no built file in the reference {reference}")
            missing += 1
        for path in found | tree_files(build, tree):
            files[path] = kind_of(path)
    for path in extra:
        for expanded in expand((reference, build), path):
            files.setdefault(expanded, kind_of(expanded) or "patched sources")

    # COMPARISON
    identical = 0
    layouts = 0
    differ = 0
    for path in sorted(files):
        if not (reference / path).is_file():
            print(f"MISSING {path}: not in the reference")
            missing += 1
        elif not (build / path).is_file():
            print(f"MISSING {path}: not in the build")
            missing += 1
        elif (offset := first_difference(reference / path, build / path)) is None:
            if files[path] == "GDS":
                layouts += 1
            else:
                identical += 1
            if arguments.list:
                print(f"IDENTICAL {path}: content, {files[path]}")
        elif files[path] == "GDS":
            reason = layout_difference(reference / path, build / path)
            if reason is None:
                layouts += 1
                if arguments.list:
                    print(f"IDENTICAL {path}: layout, GDS")
            else:
                print(f"DIFFER {path}: layout, {reason}")
                differ += 1
        else:
            sizes = [(root / path).stat().st_size for root in (reference, build)]
            print(f"DIFFER {path}: content, first at byte {offset:,} ({sizes[0]:,} bytes in the reference, "
                  f"{sizes[1]:,} in the build)")
            differ += 1

    counts = {}
    for kind in files.values():
        counts[kind] = counts.get(kind, 0) + 1
    print(f"{label}: {len(files)} files" + "".join(f", {counts[kind]} {kind}" for kind in sorted(counts)))
    verdict = "PASS" if files and not differ and not missing else "FAIL"
    print(f"COMPARE {label} {verdict}: {identical} files identical in content, {layouts} GDS identical by layout, "
          f"{differ} differ, {missing} missing")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
