import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Write a GDS again, with one shape of its top cell moved if asked.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--move-um", type=float, default=0.0, help="moves the first shape of the top cell east")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()

    # The first layer of the top cell that holds a shape gives up its first shape.
    if arguments.move_um:
        step = round(arguments.move_um / layout.dbu)
        moved = None
        for layer in layout.layer_indexes():
            shapes = top.shapes(layer)
            if shapes.is_empty():
                continue
            shape = next(iter(shapes.each()))
            before = shape.dbbox()
            shape.transform(kdb.Trans(step, 0))
            info = layout.get_info(layer)
            kind = next((name for name in ("box", "path", "polygon", "text") if getattr(shape, f"is_{name}")()), "shape")
            moved = f"{kind} of {top.name} on {info.layer}/{info.datatype} moved from {before} to {shape.dbbox()}"
            break
        if moved is None:
            print(f"bad_gds: no shape in {top.name} of {arguments.source}")
            return 1
        print(f"bad_gds: {moved}")

    layout.write(arguments.output)
    print(f"bad_gds: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
