#!/usr/bin/env python3
"""Corrects the check tables of the inputs in a Liberty view and adds the reset arcs."""
import argparse
import csv
import re
import sys
from pathlib import Path

RESET_TYPES = {"recovery_rising", "removal_rising"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}


class ViewError(Exception):
    pass


def templates(lines):
    """Axes of every lu_table_template, as (related slews, constrained slews, related first)."""
    found = {}
    name = None
    fields = {}
    for line in lines:
        opening = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
        if opening:
            name, fields = opening.group(1), {}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*(variable_[12])\s*:\s*(\w+)\s*;", line)
        index = re.match(r'\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if variable:
            fields[variable.group(1)] = variable.group(2)
        elif index:
            fields[index.group(1)] = [float(value) for value in index.group(2).split(",")]
        elif line.strip() == "}":
            found[name] = fields
            name = None
    axes = {}
    for name, fields in found.items():
        kinds = (fields.get("variable_1"), fields.get("variable_2"))
        if kinds == ("related_pin_transition", "constrained_pin_transition"):
            axes[name] = (fields["index_1"], fields["index_2"], True)
        elif kinds == ("constrained_pin_transition", "related_pin_transition"):
            axes[name] = (fields["index_2"], fields["index_1"], False)
    return axes


def check_tables(lines):
    """Every setup and hold table of an input pin, with the lines that hold its values."""
    axes = templates(lines)
    tables = []
    pin = direction = related = kind = None
    number = 0
    while number < len(lines):
        line = lines[number]
        if opening := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line):
            pin, direction = opening.group(1), None
        elif found := re.match(r"\s*direction\s*:\s*(\w+)\s*;", line):
            direction = found.group(1)
        elif re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            related = kind = None
        elif found := re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line):
            related = found.group(1)
        elif found := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = found.group(1)
        constraint = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{", line)
        if constraint and direction == "input" and kind in CHECK_TYPES:
            edge, template = constraint.groups()
            if template not in axes:
                raise ViewError(f"{pin} {kind} {edge}: template {template} is not over the two slews")
            first = number + 1
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
                if last - first > 100 or lines[last].strip() == "}":
                    raise ViewError(f"{pin} {kind} {edge}: values not understood")
            text = " ".join(lines[first:last + 1])
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
            related_slews, constrained_slews, related_first = axes[template]
            if not related_first:
                rows = [list(column) for column in zip(*rows)]
            if len(rows) != len(related_slews) or any(len(row) != len(constrained_slews) for row in rows):
                raise ViewError(f"{pin} {kind} {edge}: values do not fill {template}")
            tables.append({"pin": pin, "clock": related, "type": kind, "edge": edge, "first": first, "last": last,
                           "related": related_slews, "constrained": constrained_slews,
                           "related_first": related_first, "rows": rows})
            number = last
        number += 1
    return tables


def write_points(arguments):
    lines = Path(arguments.liberty).read_text().splitlines()
    tables = check_tables(lines)
    with open(arguments.points, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["pin", "clock", "type", "edge", "related", "constrained"])
        for table in tables:
            writer.writerow([table["pin"], table["clock"], table["type"], table["edge"], repr(table["related"][0]),
                             ",".join(repr(slew) for slew in table["constrained"])])
    print(f"{arguments.points}: {len(tables)} check tables")
    return 0


def values_lines(rows, related_first, indent):
    if not related_first:
        rows = [list(column) for column in zip(*rows)]
    text = [f'"{",".join(f"{value:.5f}" for value in row)}"' for row in rows]
    lines = [f"{indent}values({text[0]},\\"] + [f"{indent}{row},\\" for row in text[1:]]
    lines[-1] = lines[-1][:-2] + ");"
    return lines


def correct_checks(lines, path, checks_path):
    """Shifts each column of a check table so that its first row gives the routed design's check."""
    timed = {}
    with open(checks_path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["arc"] in ("", None):
                raise ViewError(f"{checks_path}: no check timed for {row['pin']} {row['type']} {row['edge']}")
            key = (row["pin"], row["clock"], row["type"], row["edge"], float(row["related"]), float(row["constrained"]))
            timed[key] = float(row["arc"])

    # The timing model carries the wire from each pin into its setup tables at the early delay, which
    # does not grow with the slew at the pin as the late delay does. The error depends on that slew
    # alone, so one row timed on the routed design corrects every column.

    tables = check_tables(lines)
    largest = (0.0, None)
    # Tables are rewritten from the last in the file, so that earlier line numbers stay valid.
    for table in sorted(tables, key=lambda table: table["first"], reverse=True):
        corrections = []
        for column, slew in enumerate(table["constrained"]):
            key = (table["pin"], table["clock"], table["type"], table["edge"], table["related"][0], slew)
            if key not in timed:
                raise ViewError(f"{checks_path}: {table['pin']} {table['type']} {table['edge']} not timed at {slew} ns")
            corrections.append(timed[key] - table["rows"][0][column])
        rows = [[value + correction for value, correction in zip(row, corrections)] for row in table["rows"]]
        worst = max(corrections, key=abs)
        if abs(worst) > abs(largest[0]):
            largest = (worst, f"{table['pin']} {table['clock']} {table['type']} {table['edge']}")
        indent = re.match(r"\s*", lines[table["first"]]).group(0)
        lines[table["first"]:table["last"] + 1] = values_lines(rows, table["related_first"], indent)
    print(f"{path}: {len(tables)} check tables, the largest correction {largest[0]:+.4f} ns"
          + (f" ({largest[1]})" if largest[1] else ""))
    return lines


def pin_span(lines, name):
    """First and last line of the group pin("name") of the cell."""
    opening = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')
    starts = [number for number, line in enumerate(lines) if opening.match(line)]
    if len(starts) != 1:
        raise ViewError(f"pin {name} is in the view {len(starts)} times")
    depth = 0
    for number in range(starts[0], len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return starts[0], number
    raise ViewError(f"pin {name} is not closed")


def arc_group(indent, clock, kind, value):
    # An active-low reset releases on its rising edge, which is the only edge these checks see.
    return [
        f"{indent}timing() {{",
        f'{indent}  related_pin : "{clock}";',
        f"{indent}  timing_type : {kind};",
        f'{indent}  rise_constraint(scalar) {{ values("{value}"); }}',
        f"{indent}}}",
    ]


def add_reset_arcs(lines, path, arcs_path, pins):
    with open(arcs_path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        if row["type"] not in RESET_TYPES:
            raise ViewError(f"{arcs_path}: unknown arc type {row['type']}")
        float(row["value"])
    for pin in pins:
        kinds = {row["type"] for row in rows if row["pin"] == pin}
        if kinds != RESET_TYPES:
            raise ViewError(f"{arcs_path}: {pin} has {sorted(kinds) or 'no arcs'}, not both recovery and removal")
    if any(re.search(r"timing_type\s*:\s*(recovery|removal)_", line) for line in lines):
        raise ViewError(f"{path} already has recovery or removal arcs")

    spans = []
    for pin in sorted({row["pin"] for row in rows}):
        first, last = pin_span(lines, pin)
        spans.append((last, pin, re.match(r"\s*", lines[first]).group(0) + "  "))
    for last, pin, indent in sorted(spans, reverse=True):
        added = []
        for row in rows:
            if row["pin"] == pin:
                added += arc_group(indent, row["clock"], row["type"], row["value"])
        lines[last:last] = added
    print(f"{path}: {len(rows)} reset arcs on {len(spans)} pins")
    return lines


def write_view(arguments):
    path = Path(arguments.liberty)
    lines = path.read_text().splitlines()
    lines = correct_checks(lines, path, arguments.checks)
    lines = add_reset_arcs(lines, path, arguments.arcs, arguments.pins)
    header = ("/* Generated by scripts/handoff_timing.tcl, with check tables corrected and reset arcs added"
              " by scripts/liberty_arcs.py. */")
    path.write_text("\n".join([header] + lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="list the slews at which each check table of an input is timed")
    points.add_argument("liberty", help="view written by the timing model")
    points.add_argument("points", help="table of pin, clock, type, edge and slews for scripts/handoff_checks.tcl")
    points.set_defaults(run=write_points)
    view = commands.add_parser("view", help="correct the check tables and add the reset arcs, in place")
    view.add_argument("liberty", help="view written by the timing model")
    view.add_argument("checks", help="checks timed by scripts/handoff_checks.tcl")
    view.add_argument("arcs", help="reset arcs from scripts/handoff_ports.tcl")
    view.add_argument("--pins", nargs="*", default=[], help="reset pins that must get both arcs")
    view.set_defaults(run=write_view)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (ViewError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
