#!/usr/bin/env python3
import argparse

import klayout.db as kdb

# GDS layer numbers of the routing metals; pins are on datatype 2 and drawn metal on 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN = 2
DRAWING = 0


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes onto drawn metal.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    for name, number in METALS.items():
        pins = kdb.Region(top.shapes(layout.layer(number, PIN)))
        drawn = kdb.Region(top.shapes(layout.layer(number, DRAWING)))
        missing = pins - drawn
        top.shapes(layout.layer(number, DRAWING)).insert(missing)
        print(f"{name}: {pins.count()} pin shapes, {missing.count()} drawn anew")
    layout.write(args.target)


if __name__ == "__main__":
    main()
