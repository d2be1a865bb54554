import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--item", action="append", required=True)
    parser.add_argument("--basis", required=True)
    parser.add_argument("log")
    arguments = parser.parse_args()

    # ITEMS
    # Each named item must be judged once by the floorplan check, whatever its other items gave.
    try:
        text = pathlib.Path(arguments.log).read_text()
    except OSError as error:
        print(f"CHECK {arguments.name} FAIL {error}")
        return 1
    verdicts = {}
    for verdict, item, detail in re.findall(r"^(PASS|FAIL) (\S+): (.*)$", text, re.M):
        verdicts.setdefault(item, []).append((verdict, detail))
    missing = [item for item in arguments.item if len(verdicts.get(item, [])) != 1]
    if missing:
        print(f"CHECK {arguments.name} FAIL no single result for {', '.join(missing)} in {arguments.log}")
        return 1
    results = [(item, *verdicts[item][0]) for item in arguments.item]
    failed = [item for item, verdict, _ in results if verdict == "FAIL"]
    summary = "; ".join(f"{item}: {detail}" for item, verdict, detail in results
                        if verdict == "FAIL" or not failed)
    print(f"CHECK {arguments.name} {'FAIL' if failed else 'PASS'} {summary} ({arguments.basis})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
