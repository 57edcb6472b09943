#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path


def read_run(folder):
    report = json.loads((folder / "report.json").read_text())
    check = report["checks"].get("power", {})
    if check.get("status") != "pass":
        sys.exit(f"period_power: the power check in {folder} did not pass")
    return report["figures"]["power_mw"]


# The top's own cells, with the lane instances left out whatever the run counted for them.
def own_cells(folder, block):
    own = 0.0
    copies = 0
    with open(folder / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] == block:
                copies += 1
            else:
                own += float(row["total_w"]) * 1e3
    return own, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, required=True, help="sign-off folder of the lane")
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    lane = read_run(args.lane)
    read_run(args.top)
    top, copies = own_cells(args.top, "bbf_lane")
    if not copies:
        sys.exit(f"period_power: no bbf_lane instance in {args.top}")
    print(f"POWER AT {args.period_ns:g} ns: lane {lane:.3f} mW, top's own cells {top:.3f} mW, "
          f"block {copies * lane + top:.3f} mW ({copies} lanes and the top)")


if __name__ == "__main__":
    main()
