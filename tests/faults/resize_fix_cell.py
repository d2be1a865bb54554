# Deliberate test bug: the cell that drives the given net in a copy of the fixed tile's DEF is
# swapped to its LVT twin, which keeps its footprint and place but needs another implant mask.
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
net = sys.argv[2]
text = path.read_text()
nets = text[text.index("\nNETS "):]
match = re.search(r"\n\s+- " + re.escape(net) + r"\b(.*?);", nets, re.S)
if not match:
    sys.exit(f"no net {net} in {path}")
drivers = re.findall(r"\(\s*(\S+)\s+Y\s*\)", match.group(1))
if len(drivers) != 1:
    sys.exit(f"net {net} has {len(drivers)} drivers on a Y pin")
instance = drivers[0]
pattern = re.compile(r"(\n\s+- " + re.escape(instance) + r" \S+)_ASAP7_75t_R ")
text, count = pattern.subn(r"\1_ASAP7_75t_L ", text, count=1)
if count != 1:
    sys.exit(f"{instance} is not an RVT component in {path}")
path.write_text(text)
print(f"{instance} swapped to LVT in {path}")
