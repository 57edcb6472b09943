#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?|-?nan|-?inf"
GROUP = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)"
                   rf"\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(?:{NUMBER})%$")
KNOWN = [
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
    re.compile(rf"^(?:{NUMBER})%\s+(?:{NUMBER})%\s+(?:{NUMBER})%$"),
]
ENTRIES = re.compile(r"^activity entries (\d+) applied (\d+)$")
PINS = re.compile(r"^pins (\d+) unannotated (\d+)$")
PARTITION = re.compile(r"^partition (\S+) (\d+)$")
SECONDS = re.compile(r"^seconds (\d+(?:\.\d+)?)$")
PARASITICS = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
COLUMNS = ("internal", "switching", "leakage", "total")


class Failure(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path.read_text().splitlines()


def parse_report(path):
    result = {"partitions": {}}
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or any(pattern.match(text) for pattern in KNOWN):
            continue
        if match := GROUP.match(text):
            values = [float(value) for value in match.groups()[1:]]
            if any(value != value or abs(value) == float("inf") for value in values):
                raise Failure(f"{path}:{number}: not a number: {line}")
            result[match.group(1)] = dict(zip(COLUMNS, values))
        elif match := ENTRIES.match(text):
            result["entries"], result["applied"] = int(match.group(1)), int(match.group(2))
        elif match := PINS.match(text):
            result["pins"], result["unannotated"] = int(match.group(1)), int(match.group(2))
        elif match := PARTITION.match(text):
            result["partitions"][match.group(1)] = int(match.group(2))
        elif match := PARASITICS.match(text):
            result[match.group(2)] = int(match.group(1))
        elif match := SECONDS.match(text):
            result["seconds"] = float(match.group(1))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    for key in ("Total", "entries", "pins", "partially unannotated", "seconds"):
        if key not in result:
            raise Failure(f"{path}: no {key} line")
    if result["pins"] == 0:
        raise Failure(f"{path}: no pins counted")
    return result


def check_log(path):
    # The timer prints nothing on a clean run, so any line is a warning or error to look at.
    for number, line in enumerate(read_lines(path), 1):
        if line.strip():
            raise Failure(f"{path}:{number}: unparsed line: {line}")


def signoff_figures(signoff, level):
    report = signoff / level / "report.json"
    lines = read_lines(report)
    try:
        power = json.loads("\n".join(lines))["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{report}: no power figure ({error})")

    # The share of unannotated pins comes from the sign-off's own count and list.
    log = signoff / level / "power" / "power.log"
    counts = [int(match.group(1)) for line in read_lines(log) if (match := re.match(r"^PINS (\d+)$", line))]
    if len(counts) != 1 or counts[0] == 0:
        raise Failure(f"{log}: expected one PINS line")
    left = [line for line in read_lines(signoff / level / "power" / "unannotated.txt") if line.strip()]
    return power, counts[0], len(left) / counts[0]


def main():
    parser = argparse.ArgumentParser(
        description="Workload power of every level and corner, checked against the sign-off's typical figure")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--tsv", type=Path, required=True)
    args = parser.parse_args()
    if args.typical not in args.corners:
        raise Failure(f"the typical corner {args.typical} is not among {args.corners}")

    # REPORTS
    figures = {}
    seconds = 0.0
    problems = []
    references = {level: signoff_figures(args.signoff, level) for level in args.levels}
    for level in args.levels:
        for corner in args.corners:
            check_log(args.reports / f"{level}_{corner}.log")
            report = parse_report(args.reports / f"{level}_{corner}.rpt")
            seconds += report["seconds"]
            # A net with part of its parasitics missing would carry too little switching power.
            if report["partially unannotated"]:
                problems.append(f"{level} {corner}: {report['partially unannotated']} drivers with "
                                f"partial parasitics")
            if report["applied"] != report["entries"]:
                problems.append(f"{level} {corner}: {report['entries'] - report['applied']} activity "
                                f"entries name no pin or port")
            share = report["unannotated"] / report["pins"]
            _, counted, allowed = references[level]
            if report["pins"] != counted:
                problems.append(f"{level} {corner}: {report['pins']} pins counted, the sign-off {counted}")
            print(f"{level} {corner}: {report['pins']} pins, {report['unannotated']} unannotated "
                  f"({100 * share:.3f}%, sign-off {100 * allowed:.3f}%), {report['seconds']:.1f} s")
            if share > allowed:
                problems.append(f"{level} {corner}: {100 * share:.3f}% of pins unannotated, "
                                f"above the sign-off's {100 * allowed:.3f}%")
            figures[level, corner] = report

    # BLOCK
    # The top's report names the partitions that it holds, each counted with its own analysis.
    top = args.levels[-1]
    rows = []
    for corner in args.corners:
        block = {column: figures[top, corner]["Total"][column] for column in COLUMNS}
        for partition, count in figures[top, corner]["partitions"].items():
            if (partition, corner) not in figures:
                raise Failure(f"{top} holds {count} {partition}, which was not analysed")
            for column in COLUMNS:
                block[column] += count * figures[partition, corner]["Total"][column]
        for level in args.levels:
            rows.append((level, corner, figures[level, corner]["Total"]))
        rows.append(("block", corner, block))

    # TYPICAL CROSS-CHECK
    # The sign-off's figure of the top level already holds its partitions.
    checks = [(level, level) for level in args.levels[:-1]] + [("block", top)]
    for name, level in checks:
        measured = next(row[2]["total"] for row in rows if row[0] == name and row[1] == args.typical)
        reference = references[level][0]
        deviation = measured * 1e3 / reference - 1
        print(f"{name} {args.typical}: {measured * 1e3:.3f} mW, sign-off {reference:.3f} mW, "
              f"{100 * deviation:+.2f}%")
        if abs(deviation) > args.tolerance:
            problems.append(f"{name} {args.typical}: {100 * deviation:+.2f}% from the sign-off, "
                            f"beyond {100 * args.tolerance:.0f}%")

    for name, corner, values in rows:
        print(f"{name:10} {corner:5}" + "".join(f" {values[column] * 1e3:10.4f}" for column in COLUMNS))
    print(f"{len(figures)} analyses in {seconds:.0f} s")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # Figures are written only when every check has passed.
    with args.tsv.open("w") as table:
        table.write("level\tcorner\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for name, corner, values in rows:
            table.write("\t".join([name, corner] + [f"{values[column] * 1e3:.4f}" for column in COLUMNS]) + "\n")
    print(f"CORNER POWER PASS, figures in {args.tsv}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
