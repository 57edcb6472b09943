#!/usr/bin/env python3
"""Write the lane's budget timing view from its own view and its mean clock insertion."""
import argparse
import fnmatch
import json
import re
import sys

SKIPPED = ("scan_in", "scan_out", "scan_en", "test_mode")


def fail(message):
    sys.exit(f"lane_budget_view: {message}")


def pin_blocks(text):
    """Yield (name, start, end) of every pin group, end at its closing brace."""
    for match in re.finditer(r'^(\s*)pin\("([^"]+)"\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(2), match.start(), index
                    break
        else:
            fail(f"pin {match.group(2)} has no closing brace")


def timing_groups(block):
    """Return the text of every timing() group in a pin group."""
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(block[match.start():index + 1])
                    break
    return groups


def table(group, name):
    match = re.search(name + r"\([^)]*\)\s*\{[^}]*\}", group)
    if not match:
        fail(f"a clock arc has no {name} table")
    return match.group(0)


def core_period(path):
    """The first clock's period in the design description."""
    with open(path) as stream:
        clocks = json.load(stream).get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        fail(f"{path} gives no core clock period")
    return float(clocks[0]["period_ns"])


def constraints(path, clock):
    """Setup uncertainty and late cell derate of the clock, as the SDC sets them."""
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"create_clock\s+-name\s+%s\b" % re.escape(clock), text):
        fail(f"{path} does not create clock {clock}")
    uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[(all_clocks|get_clocks\s+%s)\]" % re.escape(clock), text)
    derate = re.search(r"set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay", text)
    if not (uncertainty and derate):
        fail(f"{path} lacks the setup uncertainty of {clock} or the late cell derate")
    return float(uncertainty.group(1)), float(derate.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--insertion", required=True, help="file written by lane_insertion.tcl")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--sdc", required=True, help="the lane's constraints, for period, uncertainty and derate")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--design", required=True, help="design description that gives the core period")
    parser.add_argument("--bus-pins", nargs="*", default=[], help="pins of the register bus (glob patterns)")
    parser.add_argument("--bus-top-share", type=float, default=0.5,
                        help="fraction of the period that the top takes on the register bus")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.insertion) as stream:
        fields = stream.read().split()
    if len(fields) != 4:
        fail(f"{args.insertion} does not hold corner, clock, count and mean")
    insertion = float(fields[3])
    period = core_period(args.design)
    uncertainty, late_derate = constraints(args.sdc, args.clock)

    # A flop inside the lane is clocked at the pin's arrival plus the insertion. The setup value
    # puts the required time at the mean arrival plus the top's share, after the uncertainty that
    # the check subtracts. The clock-to-output value puts the arrival at the mean arrival plus the
    # lane's share, after the late derate.
    def budget(name):
        top_share = period * (args.bus_top_share if any(fnmatch.fnmatchcase(name, pattern)
                                                        for pattern in args.bus_pins) else 0.5)
        setup = period - uncertainty - top_share - insertion
        if setup <= 0.0:
            fail(f"insertion {insertion} ns leaves {name} no setup budget")
        return setup, (period - top_share + insertion) / late_derate

    with open(args.liberty) as stream:
        text = stream.read()
    library = re.search(r'library\s*\(\s*"?([^")]+)"?\s*\)', text)
    if not library:
        fail(f"{args.liberty} has no library group")
    text = text[:library.start(1)] + library.group(1) + "_budget" + text[library.end(1):]

    inputs = outputs = 0
    edits = []
    for name, start, end in pin_blocks(text):
        if name.startswith(SKIPPED):
            continue
        block = text[start:end]
        groups = timing_groups(block)
        clocked = [g for g in groups if re.search(r'related_pin\s*:\s*"%s"' % re.escape(args.clock_pin), g)]
        indent = "      "
        setup, output_delay = budget(name)
        if any(re.search(r"timing_type\s*:\s*setup_rising", g) for g in clocked):
            edits.append((end, (
                f"{indent}timing() {{\n"
                f"{indent}  related_pin : \"{args.clock_pin}\";\n"
                f"{indent}  timing_type : setup_rising;\n"
                f"{indent}  rise_constraint(scalar) {{\n{indent}    values(\"{setup:.5f}\");\n{indent}  }}\n"
                f"{indent}  fall_constraint(scalar) {{\n{indent}    values(\"{setup:.5f}\");\n{indent}  }}\n"
                f"{indent}}}\n")))
            inputs += 1
            continue
        edges = [g for g in clocked if re.search(r"timing_type\s*:\s*rising_edge", g)]
        if edges:
            rise = table(edges[0], "rise_transition")
            fall = table(edges[0], "fall_transition")
            edits.append((end, (
                f"{indent}timing() {{\n"
                f"{indent}  related_pin : \"{args.clock_pin}\";\n"
                f"{indent}  timing_type : rising_edge;\n"
                f"{indent}  cell_rise(scalar) {{\n{indent}    values(\"{output_delay:.5f}\");\n{indent}  }}\n"
                f"{indent}  {rise}\n"
                f"{indent}  cell_fall(scalar) {{\n{indent}    values(\"{output_delay:.5f}\");\n{indent}  }}\n"
                f"{indent}  {fall}\n"
                f"{indent}}}\n")))
            outputs += 1

    if inputs == 0 or outputs == 0:
        fail(f"found {inputs} budgeted inputs and {outputs} outputs in {args.liberty}")
    for position, addition in sorted(edits, reverse=True):
        text = text[:position] + addition + text[position:]

    header = (f"/* Generated by scripts/lane_budget_view.py from {args.liberty.split('/')[-1]}: "
              f"period {period} ns, insertion {insertion:.4f} ns, register bus top share {args.bus_top_share}. */\n")
    with open(args.output, "w") as stream:
        stream.write(header + text)
    print(f"budget view {args.output}: {inputs} inputs, {outputs} outputs, insertion {insertion:.4f} ns, "
          f"setup {setup:.4f} ns, clock to output {output_delay:.4f} ns")


if __name__ == "__main__":
    main()
