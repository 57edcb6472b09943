#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_LEF = ROOT / "build/flow/bbf_top/views/bbf_top.lef"
PIN_TABLE = ROOT / "doc/integration_pins.rst"
SIDES = ["north", "south", "west", "east"]
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


# TOKENS
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def fail(self, message):
        raise LefError(f"line {self.line()}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def at_end(self):
        return self.index >= len(self.tokens)

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)


def number(reader, text):
    try:
        return float(text)
    except ValueError:
        reader.fail(f"'{text}' is not a number")


# MACRO CONTENTS
def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail(f"pin {pin} has a LAYER without a name")
            layer = words[0]
        elif keyword == "RECT":
            words = reader.statement()
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4:
                reader.fail(f"pin {pin} has a RECT without four coordinates")
            if layer is None:
                reader.fail(f"pin {pin} has a RECT before any LAYER")
            x0, y0, x1, y1 = (number(reader, word) for word in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "CLASS":
            reader.statement()
        else:
            reader.fail(f"pin {pin} has a port statement '{keyword}' that is not read")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"PIN {name} is closed by END {closing}")
            break
        if keyword == "PORT":
            pin["shapes"] += read_port(reader, name)
        elif keyword == "DIRECTION":
            pin["direction"] = " ".join(reader.statement())
        elif keyword == "USE":
            pin["use"] = " ".join(reader.statement())
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            reader.statement()
        else:
            reader.fail(f"PIN {name} has a statement '{keyword}' that is not read")
    if not pin["direction"]:
        reader.fail(f"PIN {name} has no DIRECTION")
    if not pin["shapes"]:
        reader.fail(f"PIN {name} has no shape")
    return pin


def skip_obstructions(reader):
    while True:
        keyword = reader.next()
        if keyword == "END":
            return
        if keyword in ("LAYER", "RECT", "POLYGON", "VIA"):
            reader.statement()
        else:
            reader.fail(f"OBS has a statement '{keyword}' that is not read")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "class": None, "symmetry": None, "pins": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"MACRO {name} is closed by END {closing}")
            break
        if keyword == "PIN":
            macro["pins"].append(read_pin(reader, reader.next()))
        elif keyword == "OBS":
            skip_obstructions(reader)
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"MACRO {name} has a SIZE that is not 'W BY H'")
            macro["size"] = (number(reader, words[0]), number(reader, words[2]))
        elif keyword == "CLASS":
            macro["class"] = " ".join(reader.statement())
        elif keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(reader.statement())
        elif keyword in ("FOREIGN", "ORIGIN", "SITE"):
            reader.statement()
        else:
            reader.fail(f"MACRO {name} has a statement '{keyword}' that is not read")
    if macro["size"] is None:
        reader.fail(f"MACRO {name} has no SIZE")
    return macro


def read_lef(path):
    text = Path(path).read_text()
    reader = Reader(tokenize(text))
    macros = []
    database_units = None
    while not reader.at_end():
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement()
        elif keyword == "UNITS":
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != "UNITS":
                        reader.fail("UNITS is not closed by END UNITS")
                    break
                words = [word] + reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    database_units = int(number(reader, words[2]))
        elif keyword == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END outside a MACRO that is not END LIBRARY")
        else:
            reader.fail(f"statement '{keyword}' is not read")

    # Every PIN line of the file must have become a pin, so that none was passed over.
    written = len(re.findall(r"^\s*PIN\s", re.sub(r"#.*", "", text), flags=re.M))
    read = sum(len(macro["pins"]) for macro in macros)
    if written != read:
        raise LefError(f"{written} PIN statements in the file, {read} read")
    return macros, database_units or 1000


# PLACEMENT ON THE EDGES
# Coordinates are compared in database units, so that rounding in the file cannot move a pin off its edge.
def side_of(shape, width, height, grid):
    x0, y0, x1, y1 = (round(value * grid) for value in shape[1:])
    width, height = round(width * grid), round(height * grid)
    sides = []
    if x0 == 0:
        sides.append("west")
    if x1 == width:
        sides.append("east")
    if y0 == 0:
        sides.append("south")
    if y1 == height:
        sides.append("north")
    return sides


def place_pin(pin, width, height, grid):
    sides = set()
    for shape in pin["shapes"]:
        touched = side_of(shape, width, height, grid)
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            raise LefError(f"pin {pin['name']} has a shape on {where} of the block")
        sides.add(touched[0])
    if len(sides) != 1:
        raise LefError(f"pin {pin['name']} has shapes on the {' and '.join(sorted(sides))} edges")
    side = sides.pop()
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x0, y0, x1, y1 = pin["shapes"][0][1:]
    position = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
    along, across = (x1 - x0, y1 - y0) if side in ("north", "south") else (y1 - y0, x1 - x0)
    return {"side": side, "layer": ", ".join(layers), "position": position, "shape": (along, across)}


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_runs(indices):
    runs = [[indices[0]]]
    for index in indices[1:]:
        if index == runs[-1][-1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


def bit_order(positions):
    if len(positions) < 2:
        return ""
    if all(later > earlier for earlier, later in zip(positions, positions[1:])):
        return "ascending"
    if all(later < earlier for earlier, later in zip(positions, positions[1:])):
        return "descending"
    return "mixed"


def signal_rows(pins):
    groups = defaultdict(dict)
    for pin in pins:
        base, index = split_name(pin["name"])
        key = (base, pin["direction"], pin["side"], pin["layer"], index is not None)
        if index in groups[key]:
            raise LefError(f"pin {pin['name']} is listed twice")
        groups[key][index] = pin["position"]
    rows = []
    for (base, direction, side, layer, is_bus), bits in groups.items():
        if not is_bus:
            rows.append((side, bits[None], f"``{base}``", direction, layer, f"{bits[None]:.2f}", ""))
            continue
        for run in bit_runs(sorted(bits)):
            positions = [bits[index] for index in run]
            name = f"``{base}[{run[-1]}:{run[0]}]``" if len(run) > 1 else f"``{base}[{run[0]}]``"
            span = f"{min(positions):.2f} to {max(positions):.2f}" if len(run) > 1 else f"{positions[0]:.2f}"
            rows.append((side, min(positions), name, direction, layer, span, bit_order(positions)))
    rows.sort(key=lambda row: (SIDES.index(row[0]), row[1], row[2]))
    return [(name, direction, side, layer, span, order) for side, _, name, direction, layer, span, order in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        across = [shape for shape in pin["shapes"] if shape[3] - shape[1] >= shape[4] - shape[2]]
        if len(across) == len(pin["shapes"]):
            heading = "east-west"
            widths = {round(shape[4] - shape[2], 3) for shape in pin["shapes"]}
            centres = sorted((shape[2] + shape[4]) / 2 for shape in pin["shapes"])
            extent = f"x {min(s[1] for s in pin['shapes']):.2f} to {max(s[3] for s in pin['shapes']):.2f}"
        elif not across:
            heading = "north-south"
            widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
            centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
            extent = f"y {min(s[2] for s in pin['shapes']):.2f} to {max(s[4] for s in pin['shapes']):.2f}"
        else:
            raise LefError(f"supply pin {pin['name']} has straps in both directions")
        gaps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        pitch = f"{gaps.pop():.2f}" if len(gaps) == 1 else "uneven"
        rows.append((f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"])),
                     ", ".join(f"{value:.2f}" for value in sorted(widths)), heading, extent, pitch,
                     f"{'y' if heading == 'east-west' else 'x'} {centres[0]:.2f}"))
    return rows


# REPORT
def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def write_table(macro, grid, source):
    width, height = macro["size"]
    signals = [pin for pin in macro["pins"] if pin["use"] not in SUPPLY_USES]
    supplies = [pin for pin in macro["pins"] if pin["use"] in SUPPLY_USES]
    for pin in signals:
        pin.update(place_pin(pin, width, height, grid))
        pin["direction"] = pin["direction"].lower()

    lines = [f".. generated by scripts/pin_table.py from the top's LEF ({source}), not to be edited by hand", ""]
    symmetry = f"SYMMETRY {macro['symmetry']}" if macro["symmetry"] else "no SYMMETRY, which allows R0 only"
    lines += [f"The abstract of ``{macro['name']}`` is {width:.2f} by {height:.2f} um, class {macro['class']}, with "
              f"{symmetry}.",
              f"It has {len(signals)} signal pins and {len(supplies)} supply pins.",
              "Positions are in um from the lower left corner of the block, x along the north and south edges and y "
              "along the west and east edges, at the centre of the pin shape.", ""]

    per_side = []
    for side in SIDES:
        on_side = [pin for pin in signals if pin["side"] == side]
        if not on_side:
            continue
        positions = [pin["position"] for pin in on_side]
        shapes = sorted({f"{pin['shape'][0]:.2f} x {pin['shape'][1]:.2f}" for pin in on_side})
        per_side.append((side, str(len(on_side)), str(sum(pin["direction"] == "input" for pin in on_side)),
                         str(sum(pin["direction"] == "output" for pin in on_side)),
                         ", ".join(sorted({pin["layer"] for pin in on_side})),
                         f"{min(positions):.2f} to {max(positions):.2f}", ", ".join(shapes)))
    lines += list_table("Signal pins per side",
                        ("Side", "Pins", "Inputs", "Outputs", "Layer", "Span (um)", "Size along x into the edge (um)"),
                        per_side, (10, 8, 9, 9, 12, 22, 30))

    lines += list_table("Signal pins", ("Pin", "Direction", "Side", "Layer", "Position (um)", "Bit order"),
                        signal_rows(signals), (26, 12, 10, 12, 24, 16))

    lines += ["A bus takes one row when its bits are contiguous on one edge and layer.",
              "Its bits are in index order along the edge only where the last column says ascending or descending,",
              "and the LEF gives the position of each bit.", ""]

    if supplies:
        lines += list_table("Supply pins",
                            ("Pin", "Use", "Layer", "Straps", "Width (um)", "Direction", "Extent (um)", "Pitch (um)",
                             "First strap centre (um)"),
                            supply_rows(supplies), (10, 10, 12, 8, 10, 12, 20, 10, 12))
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin table of the top's abstract, as reStructuredText")
    parser.add_argument("--lef", default=str(TOP_LEF))
    parser.add_argument("--macro", default="bbf_top")
    parser.add_argument("--out", default=str(PIN_TABLE))
    arguments = parser.parse_args()

    try:
        macros, grid = read_lef(arguments.lef)
        chosen = [macro for macro in macros if macro["name"] == arguments.macro]
        if len(chosen) != 1:
            raise LefError(f"{len(chosen)} MACRO {arguments.macro} in the file, 1 expected")
        source = os.path.abspath(arguments.lef)
        if source.startswith(str(ROOT) + os.sep):
            source = os.path.relpath(source, ROOT)
        text = write_table(chosen[0], grid, source)
    except (LefError, OSError) as error:
        print(f"FAIL pin table from {arguments.lef}: {error}", file=sys.stderr)
        return 1

    # Write through a temporary file, so that a failed run leaves the old table in place.
    folder = os.path.dirname(os.path.abspath(arguments.out))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as handle:
        handle.write(text)
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, arguments.out)
    print(f"PASS pin table of {chosen[0]['name']}: {len(chosen[0]['pins'])} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
