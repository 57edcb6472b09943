#!/usr/bin/env python3
"""Power of one level by unit and by group, from the sign-off's power report by instance."""
import argparse
import collections
import csv
import re
import sys

# GROUPS
# Instance names follow the flow: the tree builder names its cells clkbuf_* and clkload*, repair
# names its hold cells hold*, and the remaining repair buffers rebuffer*, fanout*, split*, remap*,
# wire* and the port buffers input* and output*.
GROUPS = (
    ("fill", r"^(DECAP|FILLER|TAP|PHY_|ANTENNA)"),
    ("spare", r"^spare_"),
    ("clock tree", r"^(clkbuf|clkload|clone|delaybuf)"),
    ("hold buffers", r"^hold\d"),
    ("port buffers", r"^(input|output)\d"),
    ("repair buffers", r"^(rebuffer|fanout|split|remap|wire|max_length|place)\d"),
)


def group_of(instance, cell):
    if re.match(r"RM_IHPSG13_", cell):
        return "SRAM"
    if re.search(r"lgcp", cell):
        return "clock gates"
    for name, pattern in GROUPS:
        if re.match(pattern, instance):
            return name
    if re.search(r"df|dll|dlh", cell):
        return "flops"
    return "logic"


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    return "(flat)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    counts = collections.Counter()
    total = 0.0
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "total_w" not in reader.fieldnames:
            sys.exit(f"power_breakdown: {args.instances} has no total_w column")
        for row in reader:
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"power_breakdown: cannot read the line of {row.get('instance')}")
            group = group_of(row["instance"], row["cell"])
            by_group[group] += power
            counts[group] += 1
            if group not in ("fill", "clock tree", "hold buffers", "port buffers", "repair buffers", "spare"):
                by_unit[(unit_of(row["instance"]), group)] += power
            total += power

    print(f"# power by group{' of ' + args.label if args.label else ''} (mW)")
    print("group\tcells\tmW")
    for group, power in sorted(by_group.items(), key=lambda item: -item[1]):
        print(f"{group}\t{counts[group]}\t{power:.3f}")
    print(f"total\t{sum(counts.values())}\t{total:.3f}")
    print()
    print("unit\tgroup\tmW")
    for (unit, group), power in sorted(by_unit.items(), key=lambda item: -item[1]):
        if power >= 0.05:
            print(f"{unit}\t{group}\t{power:.3f}")


if __name__ == "__main__":
    main()
