#!/usr/bin/env python3
"""Every bench run on the RTL with the tap-queue and FIFO drop checks bound into the design."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from four_state import kit_models

CHECKER = os.path.join(ROOT, "tb", "bbf_drop_check.sv")

# One summary line per bound check: the four lanes' tap queues and the two FIFOs.
SUMMARIES = {
    "tap queue": (r"u_lane\d\.u_gain_pipe\.u_drop_check: up to \d+ taps in the queue", 4),
    "sample FIFO": (r"u_sample_fifo\.u_drop_check: at most \d+ of \d+ entries", 1),
    "kick FIFO": (r"u_kick_fifo\.u_drop_check: at most \d+ of \d+ entries", 1),
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs (default: every run of design.json)")
    parser.add_argument("--checker", default=CHECKER)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    return parser.parse_args()


def main():
    args = parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    missing = [path for path in sources + bench_files + [args.checker] if not os.path.isfile(path)]
    if missing:
        print("FAIL missing files: " + " ".join(missing))
        print("0 passed, 1 failed")
        return 1

    argument_file = os.path.join(out, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n--timescale 1ns/1ps\n")
        for folder in design.get("inc", []) + bench.get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(ROOT, folder))
        handle.write("\n".join(kit_models(args.pdk_root, sources) + sources + bench_files + [args.checker]) + "\n")

    # RUNS
    passed = failed = 0
    runs = args.runs if args.runs else bench["plusargs"]
    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_.=-]+", "_", run.strip().lstrip("+"))
        command = shlex.split(args.simulator.format(top=bench["top"], args=argument_file)) + shlex.split(run)
        log_file = os.path.join(out, name + ".log")
        start = time.time()
        try:
            with open(log_file, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        text = open(log_file).read()

        problems = []
        if status != 0:
            problems.append("exit %s" % status)
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
            problems.append("no BENCH PASS")
        drops = re.findall(r"dropped, the (?:tap queue|FIFO) is full", text)
        if drops:
            problems.append("%d drops" % len(drops))
        for unit, (pattern, count) in SUMMARIES.items():
            found = len(re.findall(pattern, text))
            if found != count:
                problems.append("%d of %d %s checks reported" % (found, count, unit))

        if problems:
            failed += 1
            print("FAIL %s: %s (%.0f s, %s)" % (run, ", ".join(problems), time.time() - start, log_file))
        else:
            passed += 1
            waits = re.findall(r"longest wait (\d+) core cycles", text)
            print("PASS %s: no drop, longest tap wait %s core cycles (%.0f s)"
                  % (run, max(int(wait) for wait in waits), time.time() - start))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
