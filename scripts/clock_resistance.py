#!/usr/bin/env python3
"""Resistance and capacitance of the clock path from the root to given pins, in two SPEF files."""
import argparse
import re
import statistics
import sys


def clock_drivers(netlist):
    """Output net to input net of every buffer and inverter on a net named clknet_*."""
    text = open(netlist).read()
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        output = pins.get("X", pins.get("Y"))
        if output and output.startswith("clknet_") and "A" in pins:
            drivers[output] = pins["A"]
        for pin, net in pins.items():
            if net.startswith("clknet_") and pin in ("CLK", "A_CLK", "B_CLK", "clk"):
                loads.setdefault(net, []).append(name.lstrip("\\") + "/" + pin)
    for match in re.finditer(r"^\s*(RM_\w+|bbf_lane)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name, body = match.group(2), match.group(3)
        for pin, net in re.findall(r"\.(\w*CLK\w*|clk)\((clknet_\w+)\)", body):
            loads.setdefault(net, []).append(name.lstrip("\\") + "/" + pin)
    return drivers, loads


def spef_nets(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    text = open(path).read()
    if "*C_UNIT 1 PF" not in text or "*R_UNIT 1 OHM" not in text:
        sys.exit(f"clock_resistance: {path} uses other units than pF and ohm")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    nets = {}
    for match in re.finditer(r"\*D_NET (\S+) ([\d.eE+-]+)\n(.*?)\*END", text, re.S):
        key, total, body = match.groups()
        name = names.get(key.lstrip("*"), key).replace("\\", "")
        resistance = 0.0
        if "*RES" in body:
            resistance = sum(float(value) for value in re.findall(r"^\d+ \S+ \S+ ([\d.eE+-]+)\s*$", body.split("*RES")[1], re.M))
        nets[name] = (float(total), resistance)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--pins", nargs="+", required=True, help="clock pins to trace, as INSTANCE/PIN")
    args = parser.parse_args()

    drivers, loads = clock_drivers(args.netlist)
    pin_net = {pin: net for net, pins in loads.items() for pin in pins}
    spefs = [spef_nets(path) for path in args.spef]

    def path(net):
        chain = [net]
        while chain[-1] in drivers:
            chain.append(drivers[chain[-1]])
        return chain

    def totals(chain):
        return [(sum(spef.get(net, (0, 0))[0] for net in chain), sum(spef.get(net, (0, 0))[1] for net in chain)) for spef in spefs]

    print("path\tnets\tC_first_pF\tR_first_ohm\tC_second_pF\tR_second_ohm")
    for pin in args.pins:
        if pin not in pin_net:
            sys.exit(f"clock_resistance: {pin} is on no clock net of the netlist")
        chain = path(pin_net[pin])
        (c1, r1), (c2, r2) = totals(chain)
        print(f"{pin}\t{len(chain)}\t{c1:.3f}\t{r1:.0f}\t{c2:.3f}\t{r2:.0f}")
    leaves = [net for net in loads if net.startswith("clknet_leaf_")]
    if not leaves:
        sys.exit("clock_resistance: no clock leaf found")
    rows = [totals(path(net)) for net in leaves]
    print("mean of %d leaves\t-\t%.3f\t%.0f\t%.3f\t%.0f" % (
        len(leaves), statistics.mean(row[0][0] for row in rows), statistics.mean(row[0][1] for row in rows),
        statistics.mean(row[1][0] for row in rows), statistics.mean(row[1][1] for row in rows)))


if __name__ == "__main__":
    main()
