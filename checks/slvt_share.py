import argparse
import re
import sys

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# DEF COMPONENTS
# (instance, master) of every component. A component that does not read as "- NAME MASTER ..." or
# a count that differs from the section's header fails the check.
def components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    count = int(section.group(1))
    found = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unread component line: {statement.strip()[:80]}")
        found += 1
        yield words[1], words[2]
    if found != count:
        raise ValueError(f"COMPONENTS declares {count} and holds {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--macro", action="append", default=[], help="masters of blocks, left out")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        counts = {"R": 0, "L": 0, "SL": 0}
        for instance, master in components(arguments.def_file):
            if master in arguments.macro or PHYSICAL.match(master):
                continue
            match = CELL.match(master)
            if not match:
                raise ValueError(f"{instance} is of {master}, no ASAP7 cell of a known Vt")
            counts[match.group(1)] += 1
    except (OSError, ValueError) as error:
        print(f"CHECK {arguments.name} FAIL {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"CHECK {arguments.name} FAIL no standard cell in {arguments.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    passed = share <= LIMIT_PERCENT
    print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} "
          f"SLVT {counts['SL']:,} of {total:,} cells ({share:.1f}%, at most {LIMIT_PERCENT:.0f}%), "
          f"LVT {counts['L']:,} ({100.0 * counts['L'] / total:.1f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
