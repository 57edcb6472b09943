#!/usr/bin/env python3
"""Writes the patches of a change kept as patches (eco/NAME/*.patch) from an edited copy.

The copy is one made by `make eco-src` (build/eco/NAME/src) and then edited. Each patch is the
unified difference between the repository's own files and the copy's, in the form that
`patch -p1` applies: rtl.patch holds rtl/, bench.patch design.json and tb/, model.patch model/ and
tests.patch tests/ (the generated cases left out). A group without a difference writes no patch and
removes an old one.

    python3 scripts/eco_patches.py --copy build/eco/grow_damp/src --out eco/grow_damp
"""
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

GROUPS = {
    "rtl.patch": ["rtl"],
    "bench.patch": ["design.json", "tb"],
    "model.patch": ["model"],
    "tests.patch": ["tests"],
}
IGNORED = ["__pycache__", "*.pyc", "cases"]


def copy_item(root, item, dest):
    source = os.path.join(root, item)
    target = os.path.join(dest, item)
    if os.path.isdir(source):
        shutil.copytree(source, target, ignore=shutil.ignore_patterns(*IGNORED))
    elif os.path.isfile(source):
        shutil.copy2(source, target)
    else:
        sys.exit(f"eco_patches: {source} is missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="edited copy made by make eco-src")
    parser.add_argument("--out", required=True, help="folder of the patches")
    parser.add_argument("--root", default=".", help="the repository's root")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        for name, items in GROUPS.items():
            for side, root in (("a", args.root), ("b", args.copy)):
                os.makedirs(os.path.join(work, name, side), exist_ok=True)
                for item in items:
                    copy_item(root, item, os.path.join(work, name, side))
            result = subprocess.run(["diff", "-ru", "a", "b"] if len(items) > 1 else
                                    ["diff", "-ru", os.path.join("a", items[0]), os.path.join("b", items[0])],
                                    cwd=os.path.join(work, name), capture_output=True, text=True)
            if result.returncode > 1:
                sys.exit(f"eco_patches: diff failed for {name}: {result.stderr.strip()}")
            if "Only in" in result.stdout:
                for line in result.stdout.splitlines():
                    if line.startswith("Only in"):
                        print(f"eco_patches: {name}: {line}", file=sys.stderr)
                sys.exit("eco_patches: new or removed files are not written as patches; add them to the repository")
            # File headers carry no time, so that a patch depends on content alone.
            lines = [line.split("\t")[0] if line.startswith(("--- ", "+++ ")) else line
                     for line in result.stdout.splitlines()]
            text = "\n".join(lines) + "\n" if lines else ""
            path = os.path.join(args.out, name)
            if text:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"eco_patches: {path}: {sum(line.startswith('diff -ru') for line in lines)} files")
            elif os.path.exists(path):
                os.remove(path)
                print(f"eco_patches: {path}: no difference, removed")


if __name__ == "__main__":
    main()
