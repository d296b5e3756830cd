#!/usr/bin/env python3
"""Layout with a foreign shape at the east edge."""

import argparse
import csv
import sys

import klayout.db as db

METAL3 = (30, 0)
BOUNDARY = (189, 4)
PIN_WIDTH = 0.2


def main():
    parser = argparse.ArgumentParser(description="Copy a layout with a Metal3 bar across two east share pins")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--top", default="salina_rb6")
    parser.add_argument("--depth", type=float, default=0.5, help="reach of the bar into the outline (um)")
    arguments = parser.parse_args()

    slots = list(csv.DictReader(open(arguments.pin_order)))
    if len(slots) < 2:
        print("case: FAIL %s holds fewer than two slots" % arguments.pin_order)
        sys.exit(1)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    boundary = layout.find_layer(*BOUNDARY)
    if top is None or boundary is None or top.shapes(boundary).is_empty():
        print("case: FAIL %s has no %s with a boundary" % (arguments.gds, arguments.top))
        sys.exit(1)
    edge = db.Region(top.shapes(boundary)).bbox().to_dtype(layout.dbu).right

    # Bridge the east pins of the first two slots and leave them at the edge
    bottom = float(slots[0]["y_um"]) - PIN_WIDTH / 2
    height = float(slots[1]["y_um"]) + PIN_WIDTH / 2
    bar = db.DBox(edge - arguments.depth, bottom, edge, height)
    top.shapes(layout.layer(*METAL3)).insert(bar)
    layout.write(arguments.output)
    print("case: Metal3 bar %s joins %s and %s at the east edge, written to %s" % (
        bar, slots[0]["east_pin"], slots[1]["east_pin"], arguments.output))


if __name__ == "__main__":
    main()
