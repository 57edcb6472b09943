#!/usr/bin/env python3
"""Failing setup endpoints of scripts/period_paths.tcl by path group, with each group's worst path."""
import argparse
import csv
import re
import sys

# First match wins.
GROUPS = (
    ("SRAM read", lambda r: r["start_master"].startswith("RM_IHPSG13_")),
    ("SRAM address, data and write enable", lambda r: r["end_master"].startswith("RM_IHPSG13_")),
    ("crossings", lambda r: re.search(r"u_(sample|kick)_fifo\.(wr_gray|rd_gray|storage)|u_reg_port\.(req_level|ack_level|held_|core_rdata)",
                                      r["start"])),
    ("top's half at the lane pins", lambda r: bool(r["lane_pins"])),
    ("lane register access", lambda r: re.search(r"(^|/)u_ctrl\.|^cfg_", r["start"] + " " + r["end"])),
    ("top register bus", lambda r: re.search(r"^u_(regs|reg_port)\.", r["end"])),
    ("capture", lambda r: re.search(r"^u_capture\.", r["end"])),
    ("distributor and kick merge", lambda r: re.search(r"^u_(distributor|kick_merge)\.", r["end"])),
    ("gain pipe: gain read, multipliers and Newton steps", lambda r: re.search(r"(^|/)u_gain_pipe\.", r["end"])),
    ("state path multipliers", lambda r: re.search(r"(^|/)u_state_path\.", r["end"])),
    ("other", lambda r: True),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=TABLE written by scripts/period_paths.tcl")
    args = parser.parse_args()

    print("| Level | Group | Failing | TNS (ns) | Worst slack (ns) | Worst path | Launch / capture clock (ns) |")
    print("|---|---|---|---|---|---|---|")
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"period_groups: {item} is not LABEL=TABLE")
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        grouped = {}
        for row in rows:
            row["slack"] = float(row["slack"])
            name = next(group for group, test in GROUPS if test(row))
            grouped.setdefault(name, []).append(row)
        if not grouped:
            print(f"| {label} | none listed | 0 | 0 | | | |")
        for name, _ in GROUPS:
            members = grouped.get(name)
            if not members:
                continue
            failing = [row for row in members if row["slack"] < 0]
            worst = min(members, key=lambda row: row["slack"])
            print(f"| {label} | {name} | {len(failing)} | {sum(row['slack'] for row in failing):.3f} | "
                  f"{worst['slack']:.3f} | {worst['start']} to {worst['end']} | "
                  f"{worst['launch_clock'] or '-'} / {worst['capture_clock'] or '-'} |")


if __name__ == "__main__":
    main()
