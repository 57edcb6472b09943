#!/usr/bin/env python3
"""Mid-stream core reset whose core and flush synchronizers release one core cycle apart, in both orders."""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bbf_model import design_core_period
from check_latency import SUMMARY as LATENCY_SUMMARY
from drop_checks import CHECKERS, SUMMARIES as DROP_SUMMARIES
from four_state import kit_models

BENCH = os.path.join("tests", "reset_spread_tb.sv")
BENCH_PACKAGE = os.path.join("tb", "bbf_tb_pkg.sv")
TOP = "reset_spread_tb"
LATENCY = 18

# Together is the control run, in which both synchronizers release at the same edge.
ORDERS = ("none", "core_first", "flush_first")

# Every check that the bench must report once per run.
BENCH_CHECKS = ("spread", "mid-stream", "no stale kick", "dealing resumes", "latency", "no word dropped",
                "known outputs", "word tracker", "register port")

# BAD INPUTS
# The self-test runs the bench on each of these and passes only if the named check fails in every
# run. A mutant is a copy of one RTL file with one change, made in the build folder; the wrong
# expectation runs the real RTL with a latency the bench must not find.
MUTANTS = {
    # The kick FIFO's read side takes the sample reset pin alone, so a core reset no longer clears
    # it, and it goes on reading the words of its storage that were written before the reset.
    "kick-read-side": {"file": "rtl/bbf_top.sv",
                       "pattern": r"(\.rd_rst_n\s*\()sample_rst_sync_n(\),\s*\n\s*\.kick_valid)",
                       "replacement": r"\g<1>sample_rst_n\g<2>",
                       "check": "no stale kick"},
    # The sample FIFO's write side takes the sample reset pin alone, so it goes on writing through a
    # core reset while its read side is cleared. Where the write pointer has a reset of its own (the
    # patched top), that reset takes the pin too.
    "sample-write-side": {"file": "rtl/bbf_top.sv",
                          "pattern": r"\.wr_rst_n\s*\((?:sample_rst_sync_n|sample_write_rst_n)\),\s*\n"
                                     r"(?:\s*\.wr_ptr_rst_n\s*\(sample_core_rst_n\),\s*\n)?\s*\.in_valid\s*\(sample_valid",
                          "replacement": lambda match: re.sub(r"\b(sample_rst_sync_n|sample_write_rst_n|sample_core_rst_n)\b",
                                                              "sample_rst_n", match.group(0)),
                          "check": "no word dropped"},
    # The distributor starts at a marker without waiting for the lanes.
    "deal-before-ready": {"file": "rtl/bbf_distributor.sv",
                          "pattern": r"\n(\s*)&& lanes_ready && quiet_count",
                          "replacement": r"\n\g<1>&& quiet_count",
                          "check": "dealing resumes"},
    # The kick FIFO's reset leaves kick_valid unknown until the sample reset releases it.
    "kick-valid-unknown": {"file": "rtl/bbf_kick_fifo.sv",
                           "pattern": r"kick_valid <= 1'b0;",
                           "replacement": r"kick_valid <= 1'bx;",
                           "check": "known outputs"},
    # The real RTL against a latency of 17 core cycles.
    "latency-17": {"plusargs": ["+expect_latency=17"], "check": "latency"},
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its paths are taken from")
    parser.add_argument("--periods", nargs="+", type=float,
                        help="core periods in ns (default: that of design.json)")
    parser.add_argument("--orders", nargs="+", choices=ORDERS, default=list(ORDERS))
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="run on one of the self-test's bad inputs")
    parser.add_argument("--self-test", action="store_true",
                        help="run every mutant and pass only if each runs soundly up to the reset and fails its own check in every run")
    args = parser.parse_args()
    args.source_root = os.path.abspath(args.source_root)
    args.out = os.path.abspath(args.out)
    args.periods = args.periods or [design_core_period(os.path.join(args.source_root, "design.json"))]
    return args


# SOURCES
# The RTL files of design.json, or copies of them with the mutant's change, which must apply once.
def design_sources(args, folder, mutant):
    design = json.load(open(os.path.join(args.source_root, "design.json")))
    sources = [os.path.join(args.source_root, path) for path in design["files"]]
    if mutant and "file" in MUTANTS[mutant]:
        target, pattern, replacement = (MUTANTS[mutant][key] for key in ("file", "pattern", "replacement"))
        copy_root = os.path.join(folder, "rtl_copy")
        if os.path.isdir(copy_root):
            shutil.rmtree(copy_root)
        copied = []
        for path in design["files"]:
            copy = os.path.join(copy_root, path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            text = open(os.path.join(args.source_root, path)).read()
            if path == target:
                text, count = re.subn(pattern, replacement, text)
                if count != 1:
                    return None, "the mutant %s changes %s %d times, not once" % (mutant, target, count)
            open(copy, "w").write(text)
            copied.append(copy)
        sources = copied
    lines = ["+define+FUNCTIONAL", "--timescale 1ns/1ps"]
    lines += ["+incdir+%s" % os.path.join(args.source_root, path) for path in design.get("inc", [])]
    bench = [os.path.join(args.source_root, path) for path in [BENCH_PACKAGE] + CHECKERS + [BENCH]]
    missing = [path for path in sources + bench if not os.path.isfile(path)]
    if missing:
        return None, "missing " + " ".join(missing)
    lines += kit_models(args.pdk_root, sources) + sources + bench
    argument_file = os.path.join(folder, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return argument_file, ""


# ONE RUN
# Returns a list of (passed, check, detail). A run that cannot start, times out, exits other than 0
# or leaves a check unreported fails.
def run(args, argument_file, period, order, folder, plusargs):
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.simulator.format(top=TOP, args=argument_file))
    command += ["+period_ns=%g" % period, "+order=%s" % order] + plusargs
    log_file = os.path.join(folder, "sim.log")
    start = time.time()
    status = None
    try:
        with open(log_file, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    except OSError as error:
        return [(False, "simulation", "cannot start the simulator: %s" % error)], 0.0
    seconds = time.time() - start
    text = open(log_file, errors="replace").read()

    results = []
    if status is None:
        results.append((False, "simulation", "timed out after %.0f s, see %s" % (args.timeout, log_file)))
    elif status != 0:
        results.append((False, "simulation", "simulator exit %d after %.0f s, see %s" % (status, seconds, log_file)))
    elif not re.search(r"^BENCH DONE ", text, re.M):
        results.append((False, "simulation", "the bench did not finish, see %s" % log_file))
    else:
        results.append((True, "simulation", "%.1f s" % seconds))

    reported = {}
    for verdict, name, detail in re.findall(r"^CHECK (PASS|FAIL) ([^:]+): (.*)$", text, re.M):
        reported.setdefault(name, []).append((verdict == "PASS", detail))
    for name in BENCH_CHECKS:
        found = reported.pop(name, [])
        if len(found) != 1:
            results.append((False, name, "reported %d times" % len(found)))
        else:
            results.append((found[0][0], name, found[0][1]))
    for name, found in reported.items():
        results.append((False, name, "; ".join(detail for _, detail in found)))

    # The project's latency checker over the whole run, words before the reset included.
    summaries = LATENCY_SUMMARY.findall(text)
    if len(summaries) != 1:
        results.append((False, "latency checker", "%d summaries in the log" % len(summaries)))
    else:
        words, low, high, faults, off_edge = (int(value) for value in summaries[0])
        passed = words > 0 and low == high == LATENCY and faults == 0 and off_edge == 0
        results.append((passed, "latency checker", "%d words, %d to %d core cycles, %d pairing faults, %d off the core edge"
                        % (words, low, high, faults, off_edge)))

    # The project's drop checkers, one summary per tap queue and FIFO, and no drop.
    problems = []
    for unit, (pattern, count) in DROP_SUMMARIES.items():
        found = len(re.findall(pattern, text))
        if found != count:
            problems.append("%d of %d %s summaries" % (found, count, unit))
    drops = re.findall(r"dropped, the (?:tap queue|FIFO) is full", text)
    if drops:
        problems.append("%d drops" % len(drops))
    fails = re.findall(r"^CHECKER FAIL .*$", text, re.M)
    if fails:
        problems.append("%d checker failures, first: %s" % (len(fails), fails[0]))
    results.append((not problems, "drop checkers", "; ".join(problems) or "no drop in the tap queues and FIFOs"))
    return results, seconds


def run_all(args, folder, mutant=None):
    os.makedirs(folder, exist_ok=True)
    argument_file, problem = design_sources(args, folder, mutant)
    outcomes = []
    if argument_file is None:
        outcomes.append((None, None, [(False, "sources", problem)]))
        return outcomes
    plusargs = MUTANTS[mutant].get("plusargs", []) if mutant else []
    for period in args.periods:
        for order in args.orders:
            results, seconds = run(args, argument_file, period, order,
                                   os.path.join(folder, "period_%g" % period, order), plusargs)
            outcomes.append((period, order, results))
    return outcomes


def print_outcomes(outcomes):
    failures = []
    passed = failed = 0
    for period, order, results in outcomes:
        label = "%g ns %s" % (period, order) if period is not None else "set-up"
        for ok, name, detail in results:
            print("%s %s %s: %s" % ("PASS" if ok else "FAIL", label, name, detail))
            passed += ok
            failed += not ok
            if not ok:
                failures.append("%s %s: %s" % (label, name, detail))
    return passed, failed, failures


def self_test(args):
    failed_mutants = []
    for mutant in sorted(MUTANTS):
        expected = MUTANTS[mutant]["check"]
        print("== bad input %s, expected to fail %s" % (mutant, expected))
        outcomes = run_all(args, os.path.join(args.out, "mutant_" + mutant), mutant)
        print_outcomes(outcomes)
        for period, order, results in outcomes:
            verdicts = {name: ok for ok, name, _ in results}
            label = "%s at %s ns %s" % (mutant, period, order)
            if period is None:
                failed_mutants.append("%s: no run" % mutant)
            elif not verdicts.get("simulation", False):
                failed_mutants.append("%s: the simulation did not complete" % label)
            elif not verdicts.get("mid-stream", False):
                failed_mutants.append("%s: the stream before the reset fails, so the reset is not what fails" % label)
            elif verdicts.get(expected, True):
                failed_mutants.append("%s: %s passes" % (label, expected))
    if failed_mutants:
        print("RESET SPREAD SELF-TEST FAIL: " + "; ".join(failed_mutants))
        return 1
    print("RESET SPREAD SELF-TEST PASS: %d bad inputs, each fails its own check in every run" % len(MUTANTS))
    return 0


def main():
    args = parse_args()
    print("core periods %s ns, orders %s" % (" ".join("%g" % period for period in args.periods), " ".join(args.orders)))
    if args.self_test:
        return self_test(args)
    folder = os.path.join(args.out, "mutant_" + args.mutant) if args.mutant else args.out
    outcomes = run_all(args, folder, args.mutant)
    passed, failed, failures = print_outcomes(outcomes)
    print("%d passed, %d failed" % (passed, failed))
    runs = sum(1 for period, _, _ in outcomes if period is not None)
    if failed or not runs:
        print("RESET SPREAD FAIL: " + ("; ".join(failures) or "no run"))
        return 1
    print("RESET SPREAD PASS: %d runs (%s ns, orders %s), every check passed"
          % (runs, " and ".join("%g" % period for period in args.periods), ", ".join(args.orders)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("RESET SPREAD FAIL: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
