#!/usr/bin/env python3
"""Copies of a changed top's GDS with one cell moved away from the change or one wire added in it."""
import argparse
import fnmatch
import sys

import klayout.db as db


def new_cells(path):
    with open(path) as stream:
        return [(words[0], float(words[2]), float(words[3])) for words in map(str.split, stream) if len(words) >= 4]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["moved-cell", "added-wire"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cells", required=True, help="new cells of the change: name, master, x and y in um")
    parser.add_argument("--cell", default="sg13g2_nand2_*", help="cell whose first instance away from the change is moved")
    parser.add_argument("--distance", type=float, default=300.0, help="um between the moved cell and every new cell")
    parser.add_argument("--dx", type=float, default=0.48, help="move in um, one site by default")
    parser.add_argument("--layer", default="126/0", help="layer/datatype of the added wire")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    cells = new_cells(args.cells)
    if not cells:
        sys.exit(f"gds_variant: no new cell in {args.cells}")

    if args.kind == "moved-cell":
        change = db.DBox()
        for name, x, y in cells:
            change += db.DPoint(x, y)
        away = change.enlarged(args.distance, args.distance)
        instance = next((instance for instance in top.each_inst()
                         if fnmatch.fnmatchcase(instance.cell.name, args.cell)
                         and not instance.dbbox().overlaps(away)), None)
        if instance is None:
            sys.exit(f"gds_variant: no instance of {args.cell} in {top.name} {args.distance} um away from the change")
        before = instance.dcplx_trans
        instance.transform(db.DCplxTrans(args.dx, 0.0))
        print(f"{instance.cell.name} moved by {args.dx} um, from {before} to {instance.dcplx_trans}, "
              f"outside {away}")
    else:
        # The wire runs along the middle of the first new cell, so it lies within the change.
        name, x, y = cells[0]
        layer, datatype = (int(value) for value in args.layer.split("/"))
        wire = db.DBox(x, y + 1.6, x + 3.0, y + 2.2)
        top.shapes(layout.layer(layer, datatype)).insert(wire)
        print(f"wire {wire} added on {layer}/{datatype} over new cell {name}")

    layout.write(args.target)


if __name__ == "__main__":
    main()
