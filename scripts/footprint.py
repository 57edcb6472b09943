#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

PIN_SKIPPED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")
MACRO_SKIPPED = ("FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY")
HEADER_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class FootprintError(Exception):
    pass


def micron(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise FootprintError(f"'{text}' is not a number")
    # Adding zero turns -0 into 0.
    return format(value.normalize() + 0, "f")


# LEF READER
class Reader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                self.tokens.append((token, number))
        self.index = 0

    def fail(self, message):
        line = self.tokens[max(self.index - 1, 0)][1] if self.tokens else 0
        raise FootprintError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            self.fail("the file ends inside a statement")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def close(self, name):
        if (word := self.next()) != name:
            self.fail(f"{name} is closed by END {word}")


def read_geometry(reader, owner, keyword, layer):
    words = reader.statement()
    if words[:1] == ["MASK"]:
        words = words[2:]
    if layer is None:
        reader.fail(f"{owner} has a {keyword} before any LAYER")
    if keyword == "RECT" and len(words) != 4 or keyword == "POLYGON" and (len(words) < 6 or len(words) % 2):
        reader.fail(f"{owner} has a {keyword} with {len(words)} coordinates")
    try:
        coordinates = [micron(word) for word in words]
    except FootprintError as error:
        reader.fail(f"{owner} has a {keyword} with {error}")
    if keyword == "RECT":
        x = sorted(coordinates[0::2], key=Decimal)
        y = sorted(coordinates[1::2], key=Decimal)
        coordinates = [x[0], y[0], x[1], y[1]]
    return (layer, keyword.lower(), tuple(coordinates))


def read_port(reader, pin):
    shapes = []
    layer = None
    while (keyword := reader.next()) != "END":
        if keyword == "LAYER":
            layer = (reader.statement() or [None])[0]
        elif keyword in ("RECT", "POLYGON"):
            shapes.append(read_geometry(reader, f"pin {pin}", keyword, layer))
        elif keyword == "CLASS":
            reader.statement()
        else:
            reader.fail(f"pin {pin} has a port statement {keyword} that is not read")
    return shapes


def read_pin(reader, name):
    pin = {"direction": "-", "use": "-", "shapes": []}
    while (keyword := reader.next()) != "END":
        if keyword == "PORT":
            pin["shapes"] += read_port(reader, name)
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = " ".join(reader.statement())
        elif keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
            reader.statement()
        else:
            reader.fail(f"pin {name} has a statement {keyword} that is not read")
    reader.close(name)
    pin["shapes"].sort(key=shape_order)
    return pin


def read_obstructions(reader):
    layers = set()
    layer = None
    while (keyword := reader.next()) != "END":
        if keyword == "LAYER":
            layer = (reader.statement() or [None])[0]
        elif keyword in ("RECT", "POLYGON"):
            layers.add(read_geometry(reader, "OBS", keyword, layer)[0])
        else:
            reader.fail(f"OBS has a statement {keyword} that is not read")
    return layers


def read_macro(reader, name):
    macro = {"name": name, "class": "-", "size": None, "origin": ("0", "0"), "pins": {}, "obs": set()}
    while (keyword := reader.next()) != "END":
        if keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            macro["obs"] |= read_obstructions(reader)
        elif keyword == "CLASS":
            macro["class"] = " ".join(reader.statement())
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"macro {name} has a SIZE that is not 'W BY H'")
            macro["size"] = (micron(words[0]), micron(words[2]))
        elif keyword == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.fail(f"macro {name} has an ORIGIN that is not 'X Y'")
            macro["origin"] = (micron(words[0]), micron(words[1]))
        elif keyword in MACRO_SKIPPED:
            reader.statement()
        else:
            reader.fail(f"macro {name} has a statement {keyword} that is not read")
    reader.close(name)
    if macro["size"] is None:
        reader.fail(f"macro {name} has no SIZE")
    return macro


def read_lef(path, name=None):
    try:
        with open(path) as stream:
            reader = Reader(path, stream.read())
    except (OSError, UnicodeDecodeError) as error:
        raise FootprintError(f"cannot read {path}: {error}")
    macros = {}
    while reader.index < len(reader.tokens):
        keyword = reader.next()
        if keyword == "MACRO":
            macro = read_macro(reader, reader.next())
            macros[macro["name"]] = macro
        elif keyword == "UNITS":
            while reader.next() != "END":
                reader.statement()
            reader.close("UNITS")
        elif keyword == "END":
            reader.close("LIBRARY")
        elif keyword in HEADER_SKIPPED:
            reader.statement()
        else:
            reader.fail(f"statement {keyword} is not read")
    if name is None and len(macros) == 1:
        return next(iter(macros.values()))
    if name not in macros:
        wanted = f"no macro {name}" if name else "more or fewer than one macro"
        raise FootprintError(f"{path} holds {wanted} (macros: {' '.join(macros) or 'none'})")
    return macros[name]


# TABLE
def shape_order(shape):
    return (shape[0], shape[1], tuple(Decimal(value) for value in shape[2]))


def table_rows(macro):
    rows = [("macro", macro["name"]), ("class", macro["class"]), ("size",) + macro["size"],
            ("origin",) + macro["origin"]]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        rows.append(("pin", name, pin["direction"], pin["use"]))
        rows += [(kind, name, layer) + coordinates for layer, kind, coordinates in pin["shapes"]]
    rows += [("obs", layer) for layer in sorted(macro["obs"])]
    return rows


def read_row(macro, kind, *values):
    pins = macro["pins"]
    key = "name" if kind == "macro" else kind
    if kind in ("macro", "class") and len(values) == 1 and macro[key] is None:
        macro[key] = values[0]
    elif kind in ("size", "origin") and len(values) == 2 and macro[key] is None:
        macro[key] = tuple(micron(value) for value in values)
    elif kind == "pin" and len(values) == 3 and values[0] not in pins:
        pins[values[0]] = {"direction": values[1], "use": values[2], "shapes": []}
    elif kind == "rect" and len(values) == 6 and values[0] in pins or \
            kind == "polygon" and len(values) >= 8 and len(values) % 2 == 0 and values[0] in pins:
        pins[values[0]]["shapes"].append((values[1], kind, tuple(micron(value) for value in values[2:])))
    elif kind == "obs" and len(values) == 1:
        macro["obs"].add(values[0])
    else:
        raise FootprintError(f"unknown row {kind}")


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise FootprintError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# Generated by "):
        raise FootprintError(f"{path}:1: the first line is not the generated-table note")
    macro = {"name": None, "class": None, "size": None, "origin": None, "pins": {}, "obs": set()}
    for number, line in enumerate(lines[1:], 2):
        try:
            read_row(macro, *line.split("\t"))
        except (FootprintError, TypeError):
            raise FootprintError(f"{path}:{number}: cannot parse '{line}'")
    for key in ("name", "class", "size", "origin"):
        if macro[key] is None:
            raise FootprintError(f"{path} has no {'macro' if key == 'name' else key} line")
    if not macro["pins"]:
        raise FootprintError(f"{path} lists no pin")
    for pin in macro["pins"].values():
        pin["shapes"].sort(key=shape_order)
    return macro


# COMPARISON
def shape_text(shapes):
    return ", ".join(f"{layer} {' '.join(coordinates)}" for layer, _, coordinates in sorted(shapes, key=shape_order))


def compare(table, lef):
    differences = []
    for key, label in (("class", "class"), ("size", "outline size"), ("origin", "origin")):
        if table[key] != lef[key]:
            separator = " by " if key == "size" else " "
            old, new = (value if key == "class" else separator.join(value) for value in (table[key], lef[key]))
            differences.append(f"{label} changed: {old} in the table, {new} in the LEF")

    for name in sorted(table["pins"].keys() | lef["pins"].keys()):
        old, new = table["pins"].get(name), lef["pins"].get(name)
        if new is None:
            differences.append(f"pin {name} missing from the LEF")
            continue
        if old is None:
            differences.append(f"pin {name} added: {new['direction']} {new['use']} {shape_text(new['shapes'])}")
            continue
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key} changed: {old[key]} in the table, {new[key]} in the LEF")
        gone = collections.Counter(old["shapes"]) - collections.Counter(new["shapes"])
        come = collections.Counter(new["shapes"]) - collections.Counter(old["shapes"])
        if gone and come:
            same_layers = {shape[0] for shape in gone} == {shape[0] for shape in come}
            differences.append(f"pin {name} {'moved' if same_layers else 'on another layer'}: "
                               f"{shape_text(gone.elements())} in the table, {shape_text(come.elements())} in the LEF")
        elif gone:
            differences.append(f"pin {name} lost shapes: {shape_text(gone.elements())}")
        elif come:
            differences.append(f"pin {name} gained shapes: {shape_text(come.elements())}")

    if table["obs"] != lef["obs"]:
        missing = " ".join(sorted(table["obs"] - lef["obs"])) or "none"
        added = " ".join(sorted(lef["obs"] - table["obs"])) or "none"
        differences.append(f"obstruction layers changed: {missing} missing from the LEF, {added} added")
    return differences


# SELF-TEST COPY
# The copy is edited as text so that everything but the moved pin stays byte for byte.
def move_pin(path, pin, dx, dy, output):
    with open(path) as stream:
        lines = stream.read().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0 + dx} {y0 + dy} {x1 + dx} {y1 + dy} ;\n"
            moved += 1
    if not moved:
        raise FootprintError(f"{path} has no RECT of pin {pin} to move")
    with open(output, "w") as stream:
        stream.writelines(lines)
    print(f"moved {moved} shape{'' if moved == 1 else 's'} of pin {pin} by {dx} {dy} into {output}")


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF abstract and its check against a committed table")
    modes = parser.add_subparsers(dest="mode", required=True)
    table = modes.add_parser("table", help="write the pin table of a LEF macro")
    table.add_argument("lef")
    table.add_argument("--macro")
    table.add_argument("--release", help="release that the LEF belongs to")
    table.add_argument("--output", required=True)
    check = modes.add_parser("check", help="compare a LEF with a committed table")
    check.add_argument("lef")
    check.add_argument("table")
    move = modes.add_parser("move", help="copy a LEF with the shapes of one pin moved")
    move.add_argument("lef")
    move.add_argument("pin")
    move.add_argument("--dx", type=Decimal, default=Decimal(0))
    move.add_argument("--dy", type=Decimal, default=Decimal(0))
    move.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.mode == "move":
        try:
            move_pin(args.lef, args.pin, args.dx, args.dy, args.output)
        except (OSError, FootprintError) as error:
            sys.exit(f"footprint: {error}")
        return 0

    if args.mode == "table":
        try:
            macro = read_lef(args.lef, args.macro)
        except FootprintError as error:
            sys.exit(f"footprint: {error}")
        release = f" of release {args.release}" if args.release else ""
        with open(args.output, "w") as stream:
            stream.write(f"# Generated by scripts/footprint.py from {args.lef}{release}. Do not edit by hand.\n")
            stream.writelines("\t".join(row) + "\n" for row in table_rows(macro))
        print(f"{macro['name']}: {len(macro['pins'])} pins written to {args.output}")
        return 0

    try:
        expected = read_table(args.table)
        found = read_lef(args.lef, expected["name"])
    except FootprintError as error:
        print(f"FAIL {error}")
        print("FOOTPRINT FAIL")
        return 2
    differences = compare(expected, found)
    for difference in differences:
        print(f"FAIL {difference}")
    print(f"{expected['name']}: {len(expected['pins'])} pins in {args.table}, {len(found['pins'])} in {args.lef}, "
          f"{len(differences)} difference{'' if len(differences) == 1 else 's'}")
    print("FOOTPRINT FAIL" if differences else "FOOTPRINT PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
