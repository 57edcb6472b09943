#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["level", "kind", "corner_or_mode", "file", "sha256", "commit", "note"]


def digest(path, skip=None):
    """sha256 of a file, leaving out the lines that match skip."""
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        if skip is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        else:
            for line in stream:
                if not skip.match(line):
                    hasher.update(line)
    return hasher.hexdigest()


def commit(root):
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=root, capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-modified" if status.stdout.strip() else "")


def expected(levels, corners, modes):
    """(level, kind, corner or mode, file name) of every hand-off view."""
    views = []
    for level in levels:
        views += [(level, "gds", "-", f"{level}.gds"), (level, "lef", "-", f"{level}.lef"),
                  (level, "netlist", "-", f"{level}.v"), (level, "lvs netlist", "-", f"{level}.lvs.v"),
                  (level, "spare cells", "-", f"{level}.spares.tsv")]
        views += [(level, "liberty", corner, f"{level}_{corner}.lib") for corner in corners]
        views += [(level, "liberty", f"{mode} {corner}", f"{level}_{mode}_{corner}.lib")
                  for mode in modes for corner in corners]
        views += [(level, "spef", corner, f"{level}_{corner}.spef") for corner in corners]
        views += [(level, "sdc", mode, f"{level}.{mode}.sdc") for mode in modes]
        views += [(level, "plain sdc", f"{mode} {corner}", f"{level}.{mode}.{corner}.sdc")
                  for mode in modes for corner in corners]
    return views


def spef_units(path):
    units = {}
    with open(path, "rb") as stream:
        for line in stream:
            match = re.match(rb"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1).decode()] = f"{match.group(2).decode()} {match.group(3).decode()}"
            if line.startswith(b"*NAME_MAP") or len(units) == 2:
                break
    return units


def sourced(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*source\s+(\S+)", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views in one folder")
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", default=["bbf_lane", "bbf_top"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", help="manifest file (default: FOLDER/MANIFEST.tsv)")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    out = Path(arguments.out) if arguments.out else folder / "MANIFEST.tsv"
    out.unlink(missing_ok=True)

    # FILES
    views = expected(arguments.levels, arguments.corners, arguments.modes)
    names = {name for *_, name in views}
    missing = [name for name in sorted(names) if not (folder / name).is_file()]
    extra = [path.name for path in sorted(folder.iterdir()) if path.name not in names and path != out]
    for name in missing:
        print(f"FAIL {folder / name} is missing")
    for name in extra:
        print(f"FAIL {folder / name} is no hand-off view")
    if missing or extra:
        return 1

    built_from = commit(ROOT)
    rows = []
    notes = {}
    sums = {}
    failed = False

    # PARASITICS BY CORNER
    # Corner files that differ only in their unit lines come from one extraction, which is
    # written into the manifest so that nobody takes them for separate extractions.
    unit_line = re.compile(rb"\*[CR]_UNIT\s")
    for level in arguments.levels:
        spefs = {corner: folder / f"{level}_{corner}.spef" for corner in arguments.corners}
        whole = {corner: sums.setdefault(path.name, digest(path)) for corner, path in spefs.items()}
        body = {corner: digest(path, unit_line) for corner, path in spefs.items()}
        for corner, path in spefs.items():
            units = spef_units(path)
            if "C" not in units or "R" not in units:
                print(f"FAIL {path} has no C_UNIT or R_UNIT line")
                failed = True
                continue
            copies = [other for other in arguments.corners if other != corner and whole[other] == whole[corner]]
            shared = [other for other in arguments.corners if other != corner and body[other] == body[corner]]
            note = f"C_UNIT {units['C']}, R_UNIT {units['R']}"
            if copies:
                print(f"FAIL {path} is the same file as the {', '.join(copies)} corner")
                failed = True
            elif shared:
                note += f", same extraction as {', '.join(shared)} with other units"
                print(f"NOTE {path.name}: {note}")
            else:
                note += ", own extraction"
            notes[path.name] = note

    # GENERATED VIEWS
    # A generated view names its script in its first comment line, and a plain SDC reads no file.
    for level, kind, mode, name in views:
        if kind not in ("plain sdc", "lvs netlist", "spare cells") and not (kind == "liberty" and " " in mode):
            continue
        with open(folder / name) as stream:
            first = next((line for line in stream if line.strip()), "")
        script = re.search(r"Generated by (scripts/[\w/]+\.(?:tcl|py))\b", first)
        if not script or not (ROOT / script.group(1)).is_file():
            print(f"FAIL {name} does not name the script that generated it in its first line")
            failed = True
            continue
        notes[name] = f"generated by {script.group(1)}"
        if kind == "plain sdc" and sourced(folder / name):
            print(f"FAIL {name} reads another file")
            failed = True

    # CONSTRAINTS AND WHAT THEY SOURCE
    includes = {}
    for level, kind, mode, name in views:
        if kind != "sdc":
            continue
        paths = sourced(folder / name)
        for path in paths:
            if not Path(path).is_absolute() or not Path(path).is_file():
                print(f"FAIL {name} sources {path}, which cannot be read from here")
                failed = True
            else:
                includes[path] = digest(path)
        notes[name] = "sources " + " ".join(paths) if paths else "stands alone"

    if failed:
        return 1

    # MANIFEST
    for level, kind, corner, name in views:
        value = sums.get(name) or digest(folder / name)
        rows.append([level, kind, corner, name, value, built_from, notes.get(name, "")])
    for path, value in sorted(includes.items()):
        rows.append(["-", "include", "-", path, value, "-", "sourced by the SDC, not copied"])
    with open(out, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"{out}: {len(views)} views of {', '.join(arguments.levels)} from {built_from}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
