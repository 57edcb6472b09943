#!/usr/bin/env python3
"""Resistance and capacitance of the clock path from the root to given pins, in two SPEF files.

Each path is the chain of clock nets from the pin up to the root. R is the sum of all resistors of
those nets and C their total capacitance; with --path, R_path is the resistance along the wires
from each net's driver to the load on the path (the next buffer's input, or the pin), that is,
from the root to the pin itself. A SPEF whose capacitance unit is scaled (a corner's copy) is read
at that scale."""
import argparse
import heapq
import re
import statistics
import sys


def clock_drivers(netlist):
    """Output net to input net of every buffer and inverter on a net named clknet_*."""
    text = open(netlist).read()
    drivers = {}
    buffers = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip().lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        output = pins.get("X", pins.get("Y"))
        if output and output.startswith("clknet_") and "A" in pins:
            drivers[output] = pins["A"]
            buffers[output] = name.lstrip("\\") + "/A"
        for pin, net in pins.items():
            if net.startswith("clknet_") and pin in ("CLK", "A_CLK", "B_CLK", "clk"):
                loads.setdefault(net, []).append(name.lstrip("\\") + "/" + pin)
    for match in re.finditer(r"^\s*(RM_\w+|bbf_lane)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name, body = match.group(2), match.group(3)
        for pin, net in re.findall(r"\.(\w*CLK\w*|clk)\((clknet_\w+)\)", body):
            loads.setdefault(net, []).append(name.lstrip("\\") + "/" + pin)
    return drivers, loads, buffers


def spef_nets(path, graphs=False):
    """Total capacitance (pF) and summed resistance (ohm) of each net; with graphs, also its
    resistor graph, with pins named INSTANCE/PIN."""
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT ([\d.eE+-]+) PF\s*$", text, re.M)
    if not unit or "*R_UNIT 1 OHM" not in text:
        sys.exit(f"clock_resistance: {path} uses other units than pF and ohm")
    scale = float(unit.group(1))
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))

    def node(word):
        key, _, pin = word.lstrip("*").partition(":")
        name = names.get(key, key).replace("\\", "")
        return f"{name}/{pin}" if pin else name

    nets = {}
    for match in re.finditer(r"\*D_NET (\S+) ([\d.eE+-]+)\n(.*?)\*END", text, re.S):
        key, total, body = match.groups()
        name = names.get(key.lstrip("*"), key).replace("\\", "")
        resistors = []
        if "*RES" in body:
            resistors = re.findall(r"^\d+ (\S+) (\S+) ([\d.eE+-]+)\s*$", body.split("*RES")[1], re.M)
        resistance = sum(float(value) for _, _, value in resistors)
        if graphs:
            graph = {}
            for a, b, value in resistors:
                a, b = node(a), node(b)
                graph.setdefault(a, []).append((b, float(value)))
                graph.setdefault(b, []).append((a, float(value)))
            conns = re.findall(r"^\*[IP] (\S+) ([IOB])", body.split("*CAP")[0], re.M)
            drivers = [node(word) for word, kind in conns
                       if (kind == "O" and ":" in word) or (kind == "I" and ":" not in word)]
            nets[name] = (float(total) * scale, resistance, graph, drivers)
        else:
            nets[name] = (float(total) * scale, resistance)
    return nets


def path_resistance(net, load):
    """Resistance from the net's driver to the load pin along its resistors (ohm)."""
    _, _, graph, drivers = net
    if not drivers or load not in graph:
        return None
    best = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        distance, here = heapq.heappop(queue)
        if here == load:
            return distance
        if distance > best.get(here, float("inf")):
            continue
        for there, value in graph.get(here, []):
            if distance + value < best.get(there, float("inf")):
                best[there] = distance + value
                heapq.heappush(queue, (distance + value, there))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--pins", nargs="+", required=True, help="clock pins to trace, as INSTANCE/PIN")
    parser.add_argument("--path", action="store_true", help="also the resistance along the wires, root to pin")
    args = parser.parse_args()

    drivers, loads, buffers = clock_drivers(args.netlist)
    pin_net = {pin: net for net, pins in loads.items() for pin in pins}
    spefs = [spef_nets(path, args.path) for path in args.spef]

    def path(net):
        chain = [net]
        while chain[-1] in drivers:
            chain.append(drivers[chain[-1]])
        return chain

    def totals(chain):
        return [(sum(spef.get(net, (0, 0))[0] for net in chain), sum(spef.get(net, (0, 0))[1] for net in chain)) for spef in spefs]

    def along(pin, chain, spef):
        total = 0.0
        for at, net in enumerate(chain):
            load = pin if at == 0 else buffers[chain[at - 1]]
            if net not in spef:
                sys.exit(f"clock_resistance: {net} is not in the SPEF")
            value = path_resistance(spef[net], load)
            if value is None:
                sys.exit(f"clock_resistance: no resistor path to {load} on {net}")
            total += value
        return total

    head = "path\tnets\tC_first_pF\tR_first_ohm\tC_second_pF\tR_second_ohm"
    print(head + ("\tRpath_first_ohm\tRpath_second_ohm" if args.path else ""))
    for pin in args.pins:
        if pin not in pin_net:
            sys.exit(f"clock_resistance: {pin} is on no clock net of the netlist")
        chain = path(pin_net[pin])
        (c1, r1), (c2, r2) = totals(chain)
        line = f"{pin}\t{len(chain)}\t{c1:.3f}\t{r1:.0f}\t{c2:.3f}\t{r2:.0f}"
        if args.path:
            line += f"\t{along(pin, chain, spefs[0]):.0f}\t{along(pin, chain, spefs[1]):.0f}"
        print(line)
    leaves = [net for net in loads if net.startswith("clknet_leaf_")]
    if not leaves:
        sys.exit("clock_resistance: no clock leaf found")
    rows = [totals(path(net)) for net in leaves]
    print("mean of %d leaves\t-\t%.3f\t%.0f\t%.3f\t%.0f" % (
        len(leaves), statistics.mean(row[0][0] for row in rows), statistics.mean(row[0][1] for row in rows),
        statistics.mean(row[1][0] for row in rows), statistics.mean(row[1][1] for row in rows)))


if __name__ == "__main__":
    main()
