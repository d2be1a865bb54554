import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# LEF SIZES
# {macro: (width, height)} in microns, from every LEF given.
def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# DEF COMPONENTS
# The die box and every placed component as (name, macro, x, y, orientation), in DEF units.
def placed_components(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {def_file}")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, macro, x, y, orientation = match.groups()
            components.append((name, macro, int(x), int(y), orientation))
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="Draw where the spare cells sit among the placed cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--marker", type=float, default=2.0, help="side of each spare marker, um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    units, die, components = placed_components(arguments.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cells", "blocks", "spares"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    spares = 0
    marker = int(arguments.marker * units / 2)
    for name, macro, x, y, orientation in components:
        if macro not in sizes:
            raise ValueError(f"no LEF size for {macro} ({name})")
        width, height = (round(size * units) for size in sizes[macro])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith(arguments.prefix):
            centre_x, centre_y = x + width // 2, y + height // 2
            top.shapes(layers["spares"]).insert(db.Box(centre_x - marker, centre_y - marker, centre_x + marker, centre_y + marker))
            spares += 1
        elif macro.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif width > 20 * units:
            top.shapes(layers["blocks"]).insert(db.Box(x, y, x + width, y + height))
        else:
            top.shapes(layers["cells"]).insert(db.Box(x, y, x + width, y + height))
    if not spares:
        raise ValueError(f"no component named {arguments.prefix}* in {arguments.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, colour, dither in [("die", 0x000000, 1), ("cells", 0xb0b0b0, 0), ("blocks", 0x6080c0, 2),
                                 ("spares", 0xd00000, 0)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print(f"{spares} spare cells drawn in {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
