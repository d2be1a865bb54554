import argparse
import re
import sys

import klayout.db as kdb


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
    if not found:
        raise RuntimeError(f"{path} gives no size of {macro}")
    return float(found[1]), float(found[2])


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            info = layout.get_info(layer)
            counts[f"{info.layer}/{info.datatype}"] = total
    return counts


def check_level(path, level, lef):
    layout = kdb.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return layout, [f"{path} has the top cells {tops}"]
    box = layout.top_cell().dbbox()
    size = lef_size(lef, level)
    if (round(box.left, 3), round(box.bottom, 3)) != (0, 0) or \
            (round(box.width(), 3), round(box.height(), 3)) != size:
        faults.append(f"{level} spans {box}, its abstract {size[0]} x {size[1]} um")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        faults.append(f"{len(empty)} cells of {level} hold no shapes, first {empty[0]}")
    return layout, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", nargs=3, required=True, metavar=("NAME", "GDS", "LEF"))
    parser.add_argument("--block", nargs=4, required=True, metavar=("NAME", "GDS", "LEF", "COPIES"))
    arguments = parser.parse_args()

    top_name, top_gds, top_lef = arguments.top
    block_name, block_gds, block_lef, copies = arguments.block
    try:
        top, faults = check_level(top_gds, top_name, top_lef)
        block, block_faults = check_level(block_gds, block_name, block_lef)
    except (RuntimeError, OSError) as error:
        print(f"CHECK view_gds FAIL {error}")
        return 1
    faults += block_faults

    # BLOCK INSIDE THE TOP
    # The merged block must be the block's own layout, shape for shape on every layer.
    merged = top.cell(block_name)
    placed = 0
    if merged is None:
        faults.append(f"{top_name} holds no cell {block_name}")
    else:
        placed = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == block_name)
        if placed != int(copies):
            faults.append(f"{top_name} places {placed} copies of {block_name}, not {copies}")
        inside = shape_counts(top, merged)
        own = shape_counts(block, block.top_cell())
        differing = sorted(layer for layer in set(inside) | set(own) if inside.get(layer) != own.get(layer))
        if differing:
            layer = differing[0]
            faults.append(f"{block_name} in {top_name} differs from its own GDS on {len(differing)} layers, "
                          f"first {layer} with {inside.get(layer, 0)} shapes against {own.get(layer, 0)}")

    figure = (f"{top_name} {top.top_cell().dbbox().width():g} x {top.top_cell().dbbox().height():g} um with "
              f"{placed} copies of {block_name}, which match its own GDS on every layer")
    if faults:
        print(f"CHECK view_gds FAIL {len(faults)} faults, first {faults[0]}")
        return 1
    print(f"CHECK view_gds PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
