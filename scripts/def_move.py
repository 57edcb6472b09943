#!/usr/bin/env python3
"""Copy of a DEF with some components moved, for the self-tests of the floorplan checks."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("COMPONENT", "DX", "DY"),
                        help="component name and its move in um")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    moves = {name: (round(float(dx) * scale), round(float(dy) * scale)) for name, dx, dy in arguments.move}
    moved = set()

    def shift(match):
        name = match.group(1)
        dx, dy = moves[name]
        moved.add(name)
        return f"{match.group(0)[:match.start(3) - match.start(0)]}{int(match.group(3)) + dx} {int(match.group(4)) + dy}" \
               f"{match.group(0)[match.end(4) - match.start(0):]}"

    names = "|".join(re.escape(name) for name in moves)
    pattern = re.compile(rf"^\s*-\s+({names})\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    text = pattern.sub(shift, text)
    missing = sorted(set(moves) - moved)
    if missing:
        print(f"FAIL no placed component {', '.join(missing)} in {arguments.def_file}")
        return 1
    open(arguments.output, "w").write(text)
    for name, (dx, dy) in sorted(moves.items()):
        print(f"moved {name} by {dx / scale:g} {dy / scale:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
