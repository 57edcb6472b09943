#!/usr/bin/env python3
"""Copies of a GDS with one cell moved or one wire added, for the self-test of the mask XOR."""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["moved-cell", "added-wire"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_nand2_*", help="cell whose first instance in the top is moved")
    parser.add_argument("--dx", type=float, default=0.48, help="move in um, one site by default")
    parser.add_argument("--layer", default="10/0", help="layer/datatype of the added wire")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]

    if args.kind == "moved-cell":
        instance = next((instance for instance in top.each_inst()
                         if fnmatch.fnmatchcase(instance.cell.name, args.cell)), None)
        if instance is None:
            sys.exit(f"gds_variant: no instance of {args.cell} in {top.name}")
        before = instance.dcplx_trans
        instance.transform(db.DCplxTrans(args.dx, 0.0))
        print(f"{instance.cell.name} moved by {args.dx} um, from {before} to {instance.dcplx_trans}")
    else:
        layer, datatype = (int(value) for value in args.layer.split("/"))
        box = top.dbbox()
        wire = db.DBox(box.center().x, box.center().y, box.center().x + 20.0, box.center().y + 0.2)
        top.shapes(layout.layer(layer, datatype)).insert(wire)
        print(f"wire {wire} added on {layer}/{datatype}")

    layout.write(args.target)


if __name__ == "__main__":
    main()
