#!/usr/bin/env python3
"""Holds the LVS netlist of a level against the COMPONENTS of its routed DEF."""
import argparse
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")


def components(path):
    """{instance: master} from the COMPONENTS section of a DEF."""
    found = {}
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(found):
        raise ValueError(f"{path} declares {declared} components and lists {len(found)}")
    return found


def instances(path, masters):
    """{instance: (master, set of connected pins)} of the module in a flat Verilog netlist."""
    text = open(path).read()
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master not in masters:
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin.lstrip("\\") for pin in re.findall(r"\.(\\\S+|\w+)\s*\(", body)}
        found[name.replace("\\", "")] = (master, pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    placed = components(arguments.def_file)
    written = instances(arguments.netlist, set(placed.values()))
    failures = []

    missing = sorted(set(placed) - set(written))
    extra = sorted(set(written) - set(placed))
    for name in missing[:20]:
        failures.append(f"{name} ({placed[name]}) is in the DEF and not in the netlist")
    for name in extra[:20]:
        failures.append(f"{name} ({written[name][0]}) is in the netlist and not in the DEF")
    if len(missing) + len(extra) > 40:
        failures.append(f"{len(missing)} instances missing and {len(extra)} extra in all")
    for name in sorted(set(placed) & set(written)):
        master, pins = written[name]
        if master != placed[name]:
            failures.append(f"{name} is a {master} in the netlist and a {placed[name]} in the DEF")
        unpowered = [supply for supply in SUPPLIES if not any(pin.startswith(supply) for pin in pins)]
        if unpowered:
            failures.append(f"{name} ({master}) has no {' or '.join(unpowered)} connection")

    counts = Counter(placed.values())
    print(f"{arguments.def_file}: {len(placed)} components of {len(counts)} masters")
    print(f"{arguments.netlist}: {len(written)} instances")
    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if failures:
        print(f"LVS NETLIST CHECK FAIL ({len(failures)} findings)")
        return 1
    print("LVS NETLIST CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
