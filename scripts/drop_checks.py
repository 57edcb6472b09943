#!/usr/bin/env python3
"""Every bench run on the RTL with the drop checks bound into the design, and the tap wait of flush_refresh."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bbf_model import GAIN_STRIDES, LANE_BUNCHES, SAMPLE_PERIOD_NS, bench_period, design_core_period
from four_state import kit_models
from gen_cases import case_period, package_gain_mults

CHECKERS = [os.path.join("tb", "bbf_drop_check.sv"), os.path.join("tb", "bbf_latency_check.sv")]
LANES = 4


# TAP WAIT LIMIT
# The wrap into a new tap phase brings the last tap of a turn and the first of the next within
# LANE_BUNCHES mod S + 1 samples (6 at S = 9), which take at least floor(6 Ts / Tc) core cycles
# with a word on every sample clock. The first waits up to S cycles for a slot boundary and the
# second starts S cycles after it, so a tap waits at most 2S - floor(6 Ts / Tc) core cycles.
# Returns the limit and the lane bunch of the last tap before lane bunch 0's.
def tap_wait_limit(stride, period_ns):
    samples = LANE_BUNCHES % stride + 1
    limits = {2 * stride - math.floor(samples * SAMPLE_PERIOD_NS / core)
              for core in (period_ns, bench_period(period_ns))}
    if len(limits) != 1:
        sys.exit("FAIL tap wait: the limit at %g ns depends on the bench's rounding of the period" % period_ns)
    last_tap = stride - 1 + stride * ((LANE_BUNCHES - stride) // stride)
    return limits.pop(), last_tap

# One summary line per bound check: the four lanes' tap queues and the two FIFOs.
SUMMARIES = {
    "tap queue": (r"u_lane\d\.u_gain_pipe\.u_drop_check: up to \d+ taps in the queue", LANES),
    "sample FIFO": (r"u_sample_fifo\.u_drop_check: at most \d+ of \d+ entries", 1),
    "kick FIFO": (r"u_kick_fifo\.u_drop_check: at most \d+ of \d+ entries", 1),
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs (default: every run of design.json)")
    parser.add_argument("--checkers", nargs="+", default=CHECKERS, help="checker files, from the source root")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its paths are taken from")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of design.json)")
    parser.add_argument("--cases", help="model cases made at that period (default: tests/cases of the source root)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    return resolve_period(parser.parse_args())


# The period defaults to the source root's, and the cases must have been made at it.
def resolve_period(args):
    args.source_root = os.path.abspath(args.source_root)
    args.period_ns = args.period_ns or design_core_period(os.path.join(args.source_root, "design.json"))
    args.cases = os.path.abspath(args.cases or os.path.join(args.source_root, "tests", "cases"))
    folders = sorted(path for path in Path(args.cases).glob("*") if (path / "samples.hex").is_file())
    if not folders:
        sys.exit("FAIL cases: no case in %s" % args.cases)
    for folder in folders:
        made = case_period(folder)
        if made != args.period_ns:
            sys.exit("FAIL cases: %s was made at a core period of %s ns, not %g ns" % (folder, made, args.period_ns))
    return args


# BOUND RUNS
# Writes one argument file and yields each run with its exit status and log. A run that cannot
# start, or that times out, comes back with a status other than 0. The runs start in a folder of
# their own, where the bench finds the cases under tests/cases, and take the core period last.
def bound_runs(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    root = os.path.abspath(args.source_root)
    run_folder = os.path.join(out, "run")
    os.makedirs(os.path.join(run_folder, "tests"), exist_ok=True)
    link = os.path.join(run_folder, "tests", "cases")
    if os.path.islink(link):
        os.remove(link)
    os.symlink(args.cases, link)
    design = json.load(open(os.path.join(root, "design.json")))
    bench = design["bench"]
    sources = [os.path.join(root, path) for path in design["files"]]
    bench_files = [os.path.join(root, path) for path in bench["files"]]
    checkers = [os.path.join(root, path) for path in args.checkers]
    missing = [path for path in sources + bench_files + checkers if not os.path.isfile(path)]
    if missing:
        yield "files", "missing " + " ".join(missing), "", 0.0
        return

    argument_file = os.path.join(out, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n--timescale 1ns/1ps\n")
        for folder in design.get("inc", []) + bench.get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(root, folder))
        handle.write("\n".join(kit_models(args.pdk_root, sources) + sources + bench_files + checkers) + "\n")

    for run in (args.runs if args.runs else bench["plusargs"]):
        name = re.sub(r"[^A-Za-z0-9_.=-]+", "_", run.strip().lstrip("+"))[:80]
        command = shlex.split(args.simulator.format(top=bench["top"], args=argument_file)) + shlex.split(run)
        command.append("+period_ns=%g" % args.period_ns)
        log_file = os.path.join(out, name + ".log")
        start = time.time()
        try:
            with open(log_file, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=run_folder,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
        yield run, status, open(log_file, errors="replace").read(), time.time() - start


def bench_problems(status, text):
    problems = []
    if isinstance(status, str):
        problems.append(status)
    elif status != 0:
        problems.append("exit %d" % status)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        problems.append("no BENCH PASS")
    return problems


# TAP WAIT AFTER A FLUSH
# In flush_refresh the tap of lane bunch 0 at the last marker before a flush must queue behind the
# last tap of the turn before and wait the longest time that the clocks allow, in every lane.
def flush_tap_problems(text, wait, ahead):
    found = re.findall(r"u_lane(\d)\.u_gain_pipe\.u_drop_check: flush (\d+): last tap before it of lane bunch (-?\d+), "
                       r"wait (\d+) core cycles behind lane bunch (-?\d+)", text)
    lanes = {}
    for lane, flush, bunch, cycles, before in found:
        if (int(bunch), int(cycles), int(before)) == (0, wait, ahead):
            lanes.setdefault(int(flush), set()).add(lane)
    flushes = [flush for flush in sorted(lanes) if len(lanes[flush]) == LANES]
    if flushes:
        return [], "lane bunch 0 waits %d core cycles behind lane bunch %d before flush %s in all %d lanes" % (
            wait, ahead, " and ".join(str(flush) for flush in flushes), LANES)
    longest = max((int(cycles) for _, _, bunch, cycles, _ in found if bunch == "0"), default=None)
    return ["no flush before which the tap of lane bunch 0 waits %d core cycles behind lane bunch %d in all %d lanes "
            "(%d flush lines, longest wait of lane bunch 0 there %s)" % (wait, ahead, LANES, len(found), longest)], ""


def main():
    args = parse_args()
    args.out = os.path.abspath(args.out)
    stride = GAIN_STRIDES[package_gain_mults(Path(args.source_root) / "rtl" / "bbf_pkg.sv")]
    wait_limit, last_tap = tap_wait_limit(stride, args.period_ns)
    print("core period %g ns, S = %d: a tap waits at most %d core cycles, lane bunch 0 behind lane bunch %d"
          % (args.period_ns, stride, wait_limit, last_tap))

    passed = failed = 0
    flush_runs = 0
    for run, status, text, seconds in bound_runs(args):
        problems = bench_problems(status, text)
        drops = re.findall(r"dropped, the (?:tap queue|FIFO) is full", text)
        if drops:
            problems.append("%d drops" % len(drops))
        for unit, (pattern, count) in SUMMARIES.items():
            found = len(re.findall(pattern, text))
            if found != count:
                problems.append("%d of %d %s checks reported" % (found, count, unit))
        waits = [int(wait) for wait in re.findall(r"longest wait (\d+) core cycles", text)]
        if waits and max(waits) > wait_limit:
            problems.append("a tap waits %d core cycles, at most %d at these clocks" % (max(waits), wait_limit))
        detail = "no drop, longest tap wait %s core cycles" % (max(waits) if waits else "unknown")
        if re.search(r"\+test=flush_refresh\b", run):
            flush_runs += 1
            flush_problems, flush_detail = flush_tap_problems(text, wait_limit, last_tap)
            problems += flush_problems
            if flush_detail:
                detail += "; " + flush_detail

        if problems:
            failed += 1
            print("FAIL %s: %s (%.0f s)" % (run, ", ".join(problems), seconds))
        else:
            passed += 1
            print("PASS %s: %s (%.0f s)" % (run, detail, seconds))

    if not args.runs and not flush_runs:
        failed += 1
        print("FAIL flush_refresh: the bench's run list holds no flush_refresh run")

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
