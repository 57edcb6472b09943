#!/usr/bin/env python3
"""Rewrite the clock gates of a flat netlist as load enables of the flops behind them."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--mux-cell", default="sg13g2_mux2_1")
    parser.add_argument("--or-cell", default="sg13g2_or2_1")
    parser.add_argument("--keep", action="append", default=[],
                        help="gate instance that stays a gate, because the reference has it too")
    return parser.parse_args()


def net(text):
    return text.strip()


def main():
    args = parse_args()
    source = open(args.netlist).read()
    keep = {"\\" + name if not name.startswith("\\") else name for name in args.keep}

    # GATES
    gates = {}
    for match in INSTANCE.finditer(source):
        cell, name, body = match.group(2), match.group(3), match.group(4)
        if cell != args.gate_cell or name in keep:
            continue
        pins = {pin: net(value) for pin, value in PIN.findall(body)}
        gates[pins["GCLK"]] = (name, pins["CLK"], pins["GATE"], pins["SCE"])

    if not gates:
        sys.exit("no clock gate of cell %s found" % args.gate_cell)

    # ENABLES
    wires = []
    cells = []
    enable_of = {}
    for number, (gclk, (name, clock, gate, test)) in enumerate(sorted(gates.items())):
        enable = "gate_enable_%d" % number
        wires.append(enable)
        cells.append("  %s gate_or_%d (.A(%s ), .B(%s ), .X(%s));\n" % (args.or_cell, number, gate, test, enable))
        enable_of[gclk] = (clock, enable)

    # FLOPS
    count = [0]
    moved = {gclk: 0 for gclk in gates}

    def rewrite(match):
        indent, cell, name, body = match.groups()
        if cell == args.gate_cell and name not in keep:
            return ""
        pins = dict((pin, net(value)) for pin, value in PIN.findall(body))
        clock_net = pins.get("CLK")
        if clock_net not in enable_of or "D" not in pins or "Q" not in pins:
            if clock_net in enable_of:
                sys.exit("%s on a gated clock has no D and Q" % name)
            return match.group(0)
        clock, enable = enable_of[clock_net]
        data = "gate_data_%d" % count[0]
        wires.append(data)
        cells.append("  %s gate_mux_%d (.A0(%s ), .A1(%s ), .S(%s), .X(%s));\n"
                     % (args.mux_cell, count[0], pins["Q"], pins["D"], enable, data))
        count[0] += 1
        moved[clock_net] += 1
        body = re.sub(r"\.CLK\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".CLK(%s )" % clock, body)
        body = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".D(%s)" % data, body)
        return "%s%s %s (%s);\n" % (indent, cell, name, body)

    result = INSTANCE.sub(rewrite, source)
    for gclk, flops in moved.items():
        if flops == 0:
            sys.exit("gate %s drives no flop" % gates[gclk][0])

    # DECLARATIONS AND CELLS
    first_wire = re.search(r"^\s*wire\b", result, re.M).start()
    declarations = "".join("  wire %s;\n" % wire for wire in wires)
    result = result[:first_wire] + declarations + result[first_wire:]
    end = result.rindex("endmodule")
    result = result[:end] + "".join(cells) + result[end:]
    open(args.output, "w").write(result)
    print("%d gates rewritten as enables of %d flops" % (len(gates), count[0]))


if __name__ == "__main__":
    main()
