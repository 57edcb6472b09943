#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


def set_core_period(path, period_ns):
    design = json.loads(path.read_text())
    clock = design["clocks"][0]
    if clock["port"] not in ("core_clk", "clk"):
        sys.exit(f"period_copy: the first clock of {path} is {clock['port']}")
    clock["period_ns"] = period_ns
    clock["target_ns"] = period_ns
    path.write_text(json.dumps(design, indent=2) + "\n")


def make_cases(source):
    subprocess.run([sys.executable, "model/gen_cases.py", "--out", "tests/cases"], cwd=source, check=True,
                   stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--build", type=Path, required=True, help="build folder whose layouts the copy reads")
    parser.add_argument("--patched", help="patched copy under the build folder, such as eco/grow_damp")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    build = args.build.resolve()
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    # TRACKED FILES
    tracked = subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True, check=True).stdout
    for name in filter(None, tracked.split("\0")):
        if Path(name).is_file():
            target = args.out / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(name, target)

    # CORE PERIOD
    set_core_period(args.out / "design.json", args.period_ns)
    for path in sorted((args.out / "designs").glob("*.json")):
        set_core_period(path, args.period_ns)
    make_cases(args.out)

    # LAYOUTS
    # The layouts are read through links, so nothing in the copy is rebuilt.
    (args.out / "build").mkdir()
    for name in ("flow", "synth", "setup"):
        os.symlink(build / name, args.out / "build" / name)

    # PATCHED COPY
    if args.patched:
        patched = args.out / "build" / args.patched
        patched.mkdir(parents=True)
        shutil.copytree(build / args.patched / "src", patched / "src", symlinks=True)
        os.symlink(build / args.patched / "synth", patched / "synth")
        set_core_period(patched / "src" / "design.json", args.period_ns)
        make_cases(patched / "src")
        source = Path("build") / args.patched / "src"
        subprocess.run([sys.executable, "scripts/eco_design.py", "--source", str(source),
                        "--output", str(source.parent / "design.json")], cwd=args.out, check=True)


if __name__ == "__main__":
    main()
