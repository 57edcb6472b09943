#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_DEF = ROOT / "build/flow/bbf_top/results/ihp-sg13g2/bbf_top/base/6_final.def"
LANE_LEF = ROOT / "build/flow/bbf_lane/views/bbf_lane.lef"
SRAM_LEFS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path, masters):
    """Placed boxes of the components whose master is in masters, in um."""
    boxes = {}
    scale = None
    inside = False
    entry = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = entry.search(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    width, height = masters[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = float(x) / scale, float(y) / scale
                    boxes[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Channel widths between the lanes of the routed top")
    parser.add_argument("--def", dest="def_file", default=str(TOP_DEF))
    parser.add_argument("--lef", nargs="+", default=[str(LANE_LEF)] + sorted(glob.glob(SRAM_LEFS)))
    parser.add_argument("--limit", type=float, default=40.0, help="widest channel in um")
    arguments = parser.parse_args()

    masters = read_sizes(arguments.lef)
    boxes = read_components(arguments.def_file, masters)
    passed = failed = 0

    def verdict(name, width, ok):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name:32s} {width:9.2f} um  (0 to {arguments.limit:g})")

    # LANES
    missing = [lane for lane in LANES if lane not in boxes]
    if missing:
        print(f"FAIL no placed lane {', '.join(missing)} in {arguments.def_file}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    for lane in LANES:
        master, x0, y0, x1, y1 = boxes[lane]
        print(f"     {lane:8s} {master} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")
    row = sorted(LANES, key=lambda lane: boxes[lane][1])
    for west, east in zip(row, row[1:]):
        overlap_y = min(boxes[west][4], boxes[east][4]) - max(boxes[west][2], boxes[east][2])
        if overlap_y <= 0:
            print(f"FAIL {west} and {east} do not share a row, so no channel lies between them")
            failed += 1
            continue
        width = boxes[east][1] - boxes[west][3]
        verdict(f"channel {west} to {east}", width, 0 <= width <= arguments.limit)

    # WEST REGION
    # Every macro that ends west of the first lane belongs to the west region, and its channel to
    # the first lane is measured from the easternmost of them.
    first = boxes[row[0]]
    west_macros = {name: box for name, box in boxes.items() if name not in LANES and box[3] <= first[1]}
    if west_macros:
        edge_name = max(west_macros, key=lambda name: west_macros[name][3])
        print(f"     west region edge at {west_macros[edge_name][3]:.2f} ({edge_name})")
        width = first[1] - west_macros[edge_name][3]
        verdict(f"channel west region to {row[0]}", width, 0 <= width <= arguments.limit)
    else:
        print(f"     no macro west of {row[0]}, so no west channel is measured")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
