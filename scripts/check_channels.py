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


def read_outline(path):
    """Core box, from the rows, and the named regions of a DEF, in um."""
    scale = None
    rows = []
    regions = {}
    region_text = ""
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]) / scale, int(fields[4]) / scale, int(fields[7]), int(fields[9])))
            elif line.startswith("REGIONS"):
                region_text = line
            elif region_text:
                region_text += line
                if line.startswith("END REGIONS"):
                    break
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", region_text, re.S | re.M):
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        regions[name] = [tuple(float(value) / scale for value in box) for box in boxes]
    return scale, rows, regions


def main():
    parser = argparse.ArgumentParser(description="Channel widths between the lanes of the routed top")
    parser.add_argument("--def", dest="def_file", default=str(TOP_DEF))
    parser.add_argument("--lef", nargs="+", default=[str(LANE_LEF)] + sorted(glob.glob(SRAM_LEFS)))
    parser.add_argument("--limit", type=float, default=40.0, help="widest channel in um")
    parser.add_argument("--rows", type=int, default=1, help="rows of lanes")
    parser.add_argument("--region", action="append", default=[],
                        help="named region that may stand between two lanes of a row in place of a plain channel")
    parser.add_argument("--band", action="append", default=[], metavar="NAME=UM",
                        help="least height of a band, south, middle or north (two rows)")
    parser.add_argument("--site-height", type=float, default=3.78)
    arguments = parser.parse_args()

    masters = read_sizes(arguments.lef)
    boxes = read_components(arguments.def_file, masters)
    passed = failed = 0
    if arguments.rows == 2:
        return two_rows(arguments, boxes)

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


def two_rows(arguments, boxes):
    """Two rows of two lanes: plain channels, column regions and band heights."""
    passed = failed = 0

    def verdict(name, value, ok, bound):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name:40s} {value:9.2f} um  ({bound})")

    missing = [lane for lane in LANES if lane not in boxes]
    if missing:
        print(f"FAIL no placed lane {', '.join(missing)} in {arguments.def_file}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    _, row_lines, regions = read_outline(arguments.def_file)
    if not row_lines:
        print(f"FAIL no rows in {arguments.def_file}, so the core is unknown")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    core_y0 = min(y for _, y, _, _ in row_lines)
    core_y1 = max(y + count_y * arguments.site_height for _, y, _, count_y in row_lines)
    for lane in LANES:
        master, x0, y0, x1, y1 = boxes[lane]
        print(f"     {lane:8s} {master} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")

    # ROWS
    # Lanes that share their y span form a row, south first.
    rows = []
    for lane in sorted(LANES, key=lambda name: (boxes[name][2], boxes[name][1])):
        if rows and abs(boxes[rows[-1][0]][2] - boxes[lane][2]) < 0.01:
            rows[-1].append(lane)
        else:
            rows.append([lane])
    if len(rows) != 2 or any(len(row) != 2 for row in rows):
        print(f"FAIL the lanes stand in {len(rows)} rows of {', '.join(str(len(row)) for row in rows)}, not two rows of two")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    west_macros = {name: box for name, box in boxes.items()
                   if name not in LANES and box[3] <= min(boxes[lane][1] for lane in LANES)}
    if not west_macros:
        print("FAIL no macro of the west region, so no west channel is measured")
        failed += 1
    for number, row in zip(("south", "north"), rows):
        row.sort(key=lambda name: boxes[name][1])
        if west_macros:
            edge_name = max(west_macros, key=lambda name: west_macros[name][3])
            width = boxes[row[0]][1] - west_macros[edge_name][3]
            verdict(f"{number} row: west channel to {row[0]}", width, 0 <= width <= arguments.limit,
                    f"plain, 0 to {arguments.limit:g}")
        west, east = row
        gap = (boxes[west][3], boxes[east][1])
        span = (boxes[west][2], boxes[west][4])
        width = gap[1] - gap[0]
        if width <= arguments.limit:
            verdict(f"{number} row: column channel {west} to {east}", width, width >= 0,
                    f"plain, 0 to {arguments.limit:g}")
            continue
        covering = [name for name in arguments.region for box in regions.get(name, [])
                    if box[0] <= gap[0] + 0.01 and box[2] >= gap[1] - 0.01
                    and box[1] <= span[0] + 0.01 and box[3] >= span[1] - 0.01]
        verdict(f"{number} row: column {west} to {east}", width, bool(covering),
                f"region {covering[0]}" if covering else
                f"wider than {arguments.limit:g} and no region of {', '.join(arguments.region) or 'none'} covers it")

    # BANDS
    south_row, north_row = rows
    heights = {"south": boxes[south_row[0]][2] - core_y0,
               "middle": boxes[north_row[0]][2] - boxes[south_row[0]][4],
               "north": core_y1 - boxes[north_row[0]][4]}
    least = {}
    for item in arguments.band:
        name, _, value = item.partition("=")
        if name not in heights or not value:
            print(f"FAIL --band {item}: give south, middle or north and a height")
            failed += 1
            continue
        least[name] = float(value)
    for name in ("south", "middle", "north"):
        if name not in least:
            print(f"FAIL {name} band: no least height given")
            failed += 1
            continue
        verdict(f"{name} band", heights[name], heights[name] >= least[name] - 0.01, f"at least {least[name]:g}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
