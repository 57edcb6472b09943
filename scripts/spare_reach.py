#!/usr/bin/env python3
"""Distance from the level's own flops to the nearest free spare of each kind, from a list of scripts/spare_list.py."""
import argparse
import csv
import math
import re
import sys

KINDS = ("inv", "nand", "nor", "mux", "buf", "flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("spares", help="free spares, as written by scripts/spare_list.py")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit(f"spare_reach: {args.def_file} has no units or no components")
    scale = float(units.group(1))

    # FLOPS
    # Every flip-flop cell of the level but the spares; blocks and their flops are left out.
    flops = []
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(sg13g2_\S*df\S*)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, re.S)
        if found and not found.group(1).startswith("spare_"):
            flops.append((found.group(1), int(found.group(3)) / scale, int(found.group(4)) / scale))
    if not flops:
        sys.exit(f"spare_reach: no flop in {args.def_file}")

    spares = {kind: [] for kind in KINDS}
    with open(args.spares) as stream:
        rows = csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t")
        for row in rows:
            if row["kind"] in spares:
                spares[row["kind"]].append((float(row["x_um"]), float(row["y_um"])))

    print("kind\tfree\tfarthest_flop\tdistance_um")
    for kind in KINDS:
        if not spares[kind]:
            sys.exit(f"spare_reach: no free spare of the kind {kind}")
        worst = max(flops, key=lambda flop: min(abs(flop[1] - x) + abs(flop[2] - y) for x, y in spares[kind]))
        distance = min(abs(worst[1] - x) + abs(worst[2] - y) for x, y in spares[kind])
        print(f"{kind}\t{len(spares[kind])}\t{worst[0]}\t{distance:.0f}")


if __name__ == "__main__":
    main()
