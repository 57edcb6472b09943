#!/usr/bin/env python3
"""Write the design description of a patched copy, with its paths taken from the project root."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    path = os.path.join(args.source, "design.json")
    with open(path) as stream:
        design = json.load(stream)

    def moved(name):
        target = os.path.join(args.source, name)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {name} is not in {args.source}")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key, [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
