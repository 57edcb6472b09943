#!/usr/bin/env python3
"""Latency of every word from the sample FIFO read to the kick FIFO write, over the bench's runs."""

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from drop_checks import CHECKERS, bench_problems, bound_runs, resolve_period

SUMMARY = re.compile(r"u_kick_fifo\.u_latency_check: (\d+) words, latency (-?\d+) to (-?\d+) core cycles, "
                     r"(\d+) pairing faults, (\d+) off the core edge")
COUNT = re.compile(r"u_kick_fifo\.u_latency_check: (\d+) words took (-?\d+) core cycles")
FIRST = re.compile(r"u_kick_fifo\.u_latency_check: (first (?:pairing fault|word of another latency) .*)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs (default: every run of design.json)")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its paths are taken from")
    parser.add_argument("--limit", type=int, default=20, help="core cycles")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of design.json)")
    parser.add_argument("--cases", help="model cases made at that period (default: tests/cases of the source root)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = resolve_period(parser.parse_args())
    args.checkers = CHECKERS
    return args


def main():
    args = parse_args()
    passed = failed = 0
    counts = {}
    workload_words = None

    def verdict(name, ok, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))

    # RUNS
    # A run counts only with a clean bench and exactly one latency summary, whose words must all
    # have been paired with a read on a core edge.
    for run, status, text, seconds in bound_runs(args):
        problems = bench_problems(status, text)
        summaries = SUMMARY.findall(text)
        if len(summaries) != 1:
            problems.append("%d latency summaries in the log" % len(summaries))
        else:
            words, low, high, faults, off_edge = (int(value) for value in summaries[0])
            if faults:
                problems.append("%d pairing faults" % faults)
            if off_edge:
                problems.append("%d words not a whole number of core cycles" % off_edge)
            run_counts = {int(latency): int(number) for number, latency in COUNT.findall(text)}
            if sum(run_counts.values()) != words:
                problems.append("latency counts add up to %d of %d words" % (sum(run_counts.values()), words))
            for latency, number in run_counts.items():
                counts[latency] = counts.get(latency, 0) + number
            if re.search(r"\+test=workload\b", run):
                workload_words = words
        if problems:
            problems += FIRST.findall(text)

        if problems:
            verdict(run, False, "; ".join(problems))
        else:
            spread = "%d to %d" % (low, high) if low != high else "%d" % low
            verdict(run, True, "%d words, %s core cycles (%.0f s)" % (words, spread if words else "no", seconds))

    # LATENCY
    # Every word takes the same number of core cycles, at most the limit, and the workload run
    # must have measured some.
    words = sum(counts.values())
    figures = ", ".join("%d words at %d" % (counts[latency], latency) for latency in sorted(counts))
    verdict("words measured", words > 0 and bool(workload_words),
            "%d words over the runs, %s in the workload run" % (words, workload_words))
    if counts:
        verdict("same latency for every word", len(counts) == 1, figures)
        verdict("latency limit", max(counts) <= args.limit,
                "longest %d core cycles, limit %d" % (max(counts), args.limit))
    if len(counts) == 1:
        print("LATENCY %d core cycles, %d words (%d core periods from the read edge to the write edge)"
              % (max(counts), words, max(counts) - 1))
    elif counts:
        print("LATENCY irregular: %s" % figures)
    else:
        print("LATENCY not measured")

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
