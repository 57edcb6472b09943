#!/usr/bin/env python3
"""Write a level's SDC for the hand-off views with the core period of the design description in place."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("design")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as stream:
        period = json.load(stream)["clocks"][0]["period_ns"]
    with open(args.sdc) as stream:
        text = stream.read()

    # The block that reads design.json becomes a plain setting, since the chip has no such file.
    block = re.compile(r"if \{!\[info exists core_period\]\} \{\n.*?\n\}\n", re.S)
    text, count = block.subn(f"set core_period {period}\n", text)
    if count > 1 or (count == 0 and "core_period" in text):
        sys.exit(f"handoff_sdc: {args.sdc} reads the core period in {count} places")
    text = re.sub(r"# The core period is the first clock of design\.json[^\n]*\n(#[^\n]*\n)*",
                  f"# Core period of this release ({period} ns)\n", text)
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
