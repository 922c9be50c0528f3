#!/usr/bin/env python3
"""Compare the masks of two GDS files layer by layer: the area that differs on each drawing layer."""
import argparse
import sys

import klayout.db as db

# ASAP7 drawing layers (GDS layer/datatype), from the kit's layer properties
LAYERS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--same", nargs="*", default=[], help="layers that must not differ")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"{path}: {len(layout.top_cells())} top cells, one expected")
        layouts.append(layout)
    store = db.DeepShapeStore()
    store.threads = 4

    failures = 0
    for name, (layer, datatype) in LAYERS.items():
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        pieces = difference.count()
        verdict = ""
        if name in args.same and pieces:
            verdict = "  FAIL"
            failures += 1
        print(f"{name:3} {pieces:8d} pieces {area:12.6f} um2 differ{verdict}")
    for name in args.same:
        if name not in LAYERS:
            sys.exit(f"unknown layer {name}")
    print(f"mask compare: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
