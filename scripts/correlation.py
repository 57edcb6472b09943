#!/usr/bin/env python3
"""Correlation of the layout's own final figures with the sign-off's, for one level.

For each corner and mode, the routed DEF that the sign-off read is timed twice in one timer, with
the mode's constraints: once on the layout's own final extraction (nominal, its capacitance scaled
to the corner and calibrated as the flow does), once on the sign-off's extraction of that corner.
Compared are:

- clock arrival at every register and macro clock pin (midway between early and late, rising
  edge): the layout's against the sign-off's own sink arrivals (timing/MODE/CORNER/sta.tsv) for
  registers, and against the sign-off's extraction timed here for macro pins, which the sign-off
  does not list; within ARRIVAL_PS;
  'spread' is the largest minus the smallest of these differences, the most that the skew between
  two pins can be off;
- worst setup slack, within SETUP_PS, and worst hold slack, within HOLD_PS, against the
  sign-off's figures (report.json).

The column 'timer' gives how far the sign-off's extraction timed here lies from the sign-off's own
figures, which shows that what is left is the extraction's, not the timer's.

Anything that can't be read (a missing file, a figure left out, an unparsed line, a sign-off of
another layout) fails the check. The last line is CORRELATION PASS or CORRELATION FAIL; a fail
exits 1.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import shlex
import subprocess
import sys

ARRIVAL_PS = 20.0
SETUP_PS = 50.0
HOLD_PS = 20.0


class Unread(Exception):
    pass


def read_figures(path):
    """worst {max,min}, arrivals {pin: (macro, ns)}, unannotated count, from correlation.tcl."""
    worst, arrivals, unannotated = {}, {}, None
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "unannotated":
                unannotated = int(words[1])
            elif words[0] == "worst" and len(words) == 3:
                worst[words[1]] = float(words[2])
            elif words[0] == "arrival" and len(words) == 5:
                arrivals[words[2]] = (words[3] == "1", float(words[4]))
            else:
                raise ValueError
        except ValueError:
            raise Unread(f"{path}:{number}: can't read '{line.strip()}'")
    if set(worst) != {"max", "min"} or unannotated is None or not arrivals:
        raise Unread(f"{path} lacks the worst slacks, the annotation count or the arrivals")
    return worst, arrivals, unannotated


def read_sinks(path):
    """The sign-off's own arrival at each register clock pin, in ns."""
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    sinks = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            try:
                sinks[words[2]] = float(words[3])
            except (IndexError, ValueError):
                raise Unread(f"{path}:{number}: can't read '{line.strip()}'")
    if not sinks:
        raise Unread(f"{path} lists no clock sink")
    return sinks


def corner_name(signoff, mode, corner):
    folder = pathlib.Path(signoff) / "timing" / mode
    names = sorted(p.name for p in folder.glob(corner + "_*")) if folder.is_dir() else []
    if len(names) != 1:
        raise Unread(f"no single {corner} corner under {folder}")
    return names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the sign-off read")
    parser.add_argument("--def-key", required=True, help="the DEF's name among the sign-off's inputs")
    parser.add_argument("--lefs", required=True, help="LEF files, blank-separated")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="Liberty files of a corner, blank-separated; once per corner")
    parser.add_argument("--layout-spef", required=True, help="the layout's own final extraction (nominal)")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder")
    parser.add_argument("--sdc", required=True, help="constraints with MODE in place of the mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("correlation.tcl")))
    parser.add_argument("--flow-common", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--view-corners", required=True)
    parser.add_argument("--wire-resistance", required=True, help="the level's WIRE_RESISTANCE")
    parser.add_argument("--extraction-capacitance", required=True, help="the level's EXTRACTION_CAPACITANCE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--shift-ps", type=float, default=0.0,
                        help="self-test: doctor the layout's arrivals by this much")
    parser.add_argument("--table", help="also write the table here")
    args = parser.parse_args()

    failures = []
    rows = []
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    corners = dict(item.split("=", 1) for item in args.libs)

    def runs():
        """(key, env) of every timing session."""
        for corner in corners:
            for mode in args.modes:
                so_corner = corner_name(args.signoff, mode, corner)
                common = dict(os.environ, LEF_FILES=args.lefs, DEF_FILE=args.def_file, LIB_FILES=corners[corner],
                              SDC_FILE=args.sdc.replace("MODE", mode), FLOW_COMMON=args.flow_common,
                              PLATFORM_DIR=args.platform, VIEW_CORNERS=args.view_corners, CORNER=corner,
                              WIRE_RESISTANCE=args.wire_resistance,
                              EXTRACTION_CAPACITANCE=args.extraction_capacitance)
                yield (corner, mode, "layout"), dict(common, SPEF_FILE=args.layout_spef, SPEF_NOMINAL="1",
                                                     OUT_FILE=str(work / f"layout_{mode}_{corner}.tsv"))
                yield (corner, mode, "signoff"), dict(
                    common, SPEF_FILE=str(pathlib.Path(args.signoff) / "parasitics" / f"{so_corner}.spef"),
                    SPEF_NOMINAL="0", OUT_FILE=str(work / f"signoff_{mode}_{corner}.tsv"))

    def run(item):
        key, env = item
        for name in ("DEF_FILE", "SPEF_FILE", "SDC_FILE"):
            if not os.path.isfile(env[name]):
                raise Unread(f"{env[name]} is missing")
        if os.path.exists(env["OUT_FILE"]):
            os.remove(env["OUT_FILE"])
        log = env["OUT_FILE"][:-4] + ".log"
        with open(log, "w") as out:
            code = subprocess.call(shlex.split(args.runner) + [args.script], env=env, stdout=out, stderr=subprocess.STDOUT)
        if code != 0:
            raise Unread(f"timing session {' '.join(key)} ended with {code}; see {log}")
        return key, read_figures(env["OUT_FILE"])

    try:
        if not os.path.isfile(args.def_file):
            raise Unread(f"{args.def_file} is missing")
        report_path = pathlib.Path(args.signoff) / "report.json"
        if not report_path.is_file():
            raise Unread(f"{report_path} is missing")
        report = json.load(open(report_path))
        signed = report.get("inputs", {}).get(args.def_key)
        if signed != hashlib.sha256(open(args.def_file, "rb").read()).hexdigest():
            raise Unread(f"the sign-off in {args.signoff} read another {args.def_key} than {args.def_file}")
        figures_so = report.get("figures", {})
        items = list(runs())
    except (Unread, OSError, ValueError) as error:
        print(f"correlation: {error}")
        print("CORRELATION FAIL")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(run, item) for item in items]:
            try:
                key, value = future.result()
                results[key] = value
            except (Unread, OSError) as error:
                failures.append(str(error))

    header = ["level", "corner", "mode", "pins", "arrival_ps", "spread_ps", "worst_pin", "setup_layout", "setup_signoff", "setup_ps",
              "hold_layout", "hold_signoff", "hold_ps", "timer_ps", "verdict"]
    for corner in corners:
        for mode in args.modes:
            if (corner, mode, "layout") not in results or (corner, mode, "signoff") not in results:
                failures.append(f"{args.level} {corner} {mode}: no figures")
                continue
            try:
                so_corner = corner_name(args.signoff, mode, corner)
                sinks = read_sinks(pathlib.Path(args.signoff) / "timing" / mode / so_corner / "sta.tsv")
                setup_so = figures_so[f"setup_slack_{mode}_{so_corner}_ns"]
                hold_so = figures_so[f"hold_slack_{mode}_{so_corner}_ns"]
            except (Unread, KeyError) as error:
                failures.append(f"{args.level} {corner} {mode}: {error}")
                continue
            (worst_l, arr_l, unann_l) = results[(corner, mode, "layout")]
            (worst_s, arr_s, unann_s) = results[(corner, mode, "signoff")]
            verdict = []
            if unann_l > unann_s:
                verdict.append(f"{unann_l - unann_s} more unannotated drivers")
            missing = [pin for pin in arr_s if pin not in arr_l]
            if missing:
                verdict.append(f"{len(missing)} pins without layout arrival, e.g. {missing[0]}")
            worst_gap, worst_pin, timer, gaps = 0.0, "-", 0.0, []
            for pin, (macro, retimed) in arr_s.items():
                if pin not in arr_l:
                    continue
                reference = retimed if macro else sinks.get(pin.replace("\\", ""), None)
                if reference is None:
                    # A register pin that the sign-off lists as no sink (a clock gate, a divider) keeps the
                    # sign-off's extraction timed here.
                    reference = retimed
                else:
                    timer = max(timer, abs(retimed - reference) * 1000)
                gap = (arr_l[pin][1] + args.shift_ps / 1000 - reference) * 1000
                gaps.append(gap)
                if abs(gap) > abs(worst_gap):
                    worst_gap, worst_pin = gap, pin
            timer = max(timer, abs(worst_s["max"] - setup_so) * 1000, abs(worst_s["min"] - hold_so) * 1000)
            setup_gap = (worst_l["max"] - setup_so) * 1000
            hold_gap = (worst_l["min"] - hold_so) * 1000
            if abs(worst_gap) > ARRIVAL_PS:
                verdict.append(f"arrival off by {worst_gap:.1f} ps")
            if abs(setup_gap) > SETUP_PS:
                verdict.append(f"setup off by {setup_gap:.1f} ps")
            if abs(hold_gap) > HOLD_PS:
                verdict.append(f"hold off by {hold_gap:.1f} ps")
            rows.append([args.level, corner, mode, str(len(arr_s)), f"{worst_gap:+.1f}",
                         f"{max(gaps) - min(gaps):.1f}" if gaps else "-", worst_pin,
                         f"{worst_l['max']:.3f}", f"{setup_so:.3f}", f"{setup_gap:+.1f}",
                         f"{worst_l['min']:.3f}", f"{hold_so:.3f}", f"{hold_gap:+.1f}", f"{timer:.1f}",
                         "ok" if not verdict else "; ".join(verdict)])
            failures.extend(f"{args.level} {corner} {mode}: {text}" for text in verdict)

    lines = ["\t".join(header)] + ["\t".join(row) for row in rows]
    print("\n".join(lines))
    if args.table:
        pathlib.Path(args.table).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"correlation: {failure}")
    print(f"limits: arrival {ARRIVAL_PS:.0f} ps, setup {SETUP_PS:.0f} ps, hold {HOLD_PS:.0f} ps")
    if failures or not rows:
        print("CORRELATION FAIL")
        return 1
    print("CORRELATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
