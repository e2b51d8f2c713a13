#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  Top cell, die box and pin labels of GDS
# ============================================================================

import argparse
import json
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Top cell, die box and pin labels of a GDS, as JSON")
    parser.add_argument("gds")
    parser.add_argument("--drop-label", nargs=2, metavar=("NAME", "OUT"),
                        help="write a copy without the top cell's labels of that name instead")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()

    # Bad input for the read-back
    if args.drop_label:
        name, target = args.drop_label
        for index in layout.layer_indexes():
            shapes = tops[0].shapes(index)
            doomed = [shape for shape in shapes.each() if shape.is_text() and shape.text.string == name]
            for shape in doomed:
                shapes.erase(shape)
        layout.write(target)
        return

    found = {"tops": [cell.name for cell in tops], "dbu": layout.dbu, "boxes": {}, "texts": []}
    if len(tops) == 1:
        top = tops[0]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = f"{info.layer}/{info.datatype}"
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found["texts"].append([shape.text.string, key, shape.text.x, shape.text.y])
                elif (info.layer, info.datatype) == (235, 0) or info.datatype == 251:
                    box = shape.bbox()
                    found["boxes"].setdefault(key, []).append([box.left, box.bottom, box.right, box.top])
    json.dump(found, sys.stdout)


if __name__ == "__main__":
    main()
