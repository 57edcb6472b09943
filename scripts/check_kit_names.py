#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# The pattern is written so that this file does not match it.
NAMES = re.compile(rb"sky130_(?:fd|sram)_\w*|sram_1rw(?:1r)\w*")
ALLOWED = ("rtl/sky130/", "setup/make_sky130_setup.py")


def main():
    parser = argparse.ArgumentParser(description="No sky130 cell or macro name outside the sky130 files")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent),
                        help="git work tree, or a folder outside one")
    arguments = parser.parse_args()

    # Tracked files and new ones that git does not ignore, or every file of a folder that is not
    # the top of a work tree, such as a patched copy in the build folder
    root = Path(arguments.root).resolve()
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], cwd=root, capture_output=True, text=True)
    if top.returncode == 0 and Path(top.stdout.strip()).resolve() == root:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 cwd=root, capture_output=True, check=True).stdout
        files = sorted(set(name.decode() for name in listing.split(b"\0") if name))
    else:
        files = sorted(str(path.relative_to(root)) for path in root.rglob("*")
                       if path.is_file() and "__pycache__" not in path.parts)
    if not files:
        print(f"FAIL no file listed under {root}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for name in files:
        if name.startswith(ALLOWED):
            continue
        path = root / name
        if not path.is_file():
            continue
        hits = []
        if NAMES.search(name.encode()):
            hits.append(("path", name.encode()))
        for number, line in enumerate(path.read_bytes().splitlines(), 1):
            for match in NAMES.finditer(line):
                hits.append((number, match.group()))
        if hits:
            failed += 1
            for where, text in hits[:5]:
                print(f"FAIL {name}:{where}: {text.decode(errors='replace')}")
            if len(hits) > 5:
                print(f"FAIL {name}: {len(hits) - 5} more")
        else:
            passed += 1

    print(f"{len(files)} files listed, {passed + failed} outside the sky130 files searched")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
