#!/usr/bin/env python3
"""Flush and core reset whose arrival at groups of flops is skewed within a core cycle."""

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
from four_state import kit_models

BENCH = os.path.join("tests", "reset_skew_tb.sv")
BENCH_PACKAGE = os.path.join("tb", "bbf_tb_pkg.sv")
TOP = "reset_skew_tb"

# Skews of each part, named by the group of flops that the reset reaches late. The run without
# skew comes first and is the reference of the flush part.
SKEWS = {
    "flush": ("out_valid_late", "dealing_late", "synced_late"),
    "capture": ("enable_late", "address_late"),
}
BENCH_CHECKS = {
    "flush": ("set-up", "landing", "resume", "register port", "write stop"),
    "capture": ("set-up", "fill", "buffers intact", "register port"),
}
# The bench's own checks of a run without skew, which must pass before a skewed run can fail.
SOUND_CHECKS = {
    "flush": ("simulation", "set-up", "landing", "resume", "register port"),
    "capture": ("simulation", "set-up", "fill", "register port"),
}

PULSE = re.compile(r"^PULSE (\d+) phase (\d+)/\d+ (\w+): sample_rst_n falls [\d.]+ ns after core edge (\d+), "
                   r"the flush net ([-\d.]+) ns after a core edge; DROP_COUNT (\d+) MARKER_ERRORS (\d+) "
                   r"LAST_DEAL (-?\d+) QUIET_FULL (-?\d+) RESUME (-?\d+)$", re.M)
PULSE_FIELDS = ("core edge", "DROP_COUNT", "MARKER_ERRORS", "last deal", "full quiet count", "resume")
RESET = re.compile(r"^RESET (\d+) phase (\d+)/\d+ buffer (\d) entry (\d+): .*CHANGED (\d+) \(first: (.*)\)$", re.M)

# BAD INPUTS
# Each mutant is a copy of the top in the build folder with one change to the mended RTL, which
# must apply once. The self-test passes only if the run without skew stays sound and every run of
# the listed skews fails the named check.
MUTANTS = {
    # The flush asserts asynchronously again, through a reset synchronizer of the sample reset. The
    # FIFO's output valid takes the flush as its reset, so with the distributor alone late no word
    # passes, and the mutant shows with the FIFO's core side late or the distributor's position early.
    "flush-async": {"file": "rtl/bbf_top.sv",
                    "pattern": r"bbf_sync u_flush_reset \(\s*\.clk\s*\(core_clk\),\s*\.rst_n\s*\(core_rst_n\),\s*"
                               r"\.d\s*\(sample_rst_n\),\s*\.q\s*\(flush_sync_n\)\s*\);",
                    "replacement": "bbf_reset_sync u_flush_reset (\n    .clk       (core_clk),\n"
                                   "    .rst_n_in  (sample_rst_n && core_rst_n),\n    .test_mode (test_mode),\n"
                                   "    .rst_n_out (flush_sync_n)\n  );",
                    "part": "flush", "skews": ("out_valid_late", "synced_late"), "check": "agreement"},
    # The sample FIFO's write stop takes the sample reset pin at once, in every mode.
    "write-stop-async": {"file": "rtl/bbf_top.sv",
                         "pattern": r"assign sample_write_rst_n = test_mode \? sample_rst_n && core_rst_n : sample_write_sync_n;",
                         "replacement": "assign sample_write_rst_n = sample_rst_n && core_rst_n;",
                         "part": "flush", "skews": ("none",), "check": "write stop"},
    # The sample FIFO never stops its writes at a sample reset.
    "write-stop-missing": {"file": "rtl/bbf_top.sv",
                           "pattern": r"assign sample_write_rst_n = test_mode \? sample_rst_n && core_rst_n : sample_write_sync_n;",
                           "replacement": "assign sample_write_rst_n = test_mode ? sample_rst_n && core_rst_n : 1'b1;",
                           "part": "flush", "skews": ("none",), "check": "write stop"},
    # The capture and its controls take the core reset synchronizer's output again.
    "capture-async": {"file": "rtl/bbf_top.sv",
                      "pattern": r"assign capture_rst_n = test_mode \? core_rst_n : capture_sync_n;",
                      "replacement": "assign capture_rst_n = core_rst_sync_n;",
                      "part": "capture", "skews": ("enable_late",), "check": "buffers intact"},
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its paths are taken from")
    parser.add_argument("--periods", nargs="+", type=float,
                        help="core periods in ns (default: that of design.json)")
    parser.add_argument("--parts", nargs="+", choices=sorted(SKEWS), default=sorted(SKEWS, reverse=True))
    parser.add_argument("--fractions", nargs="+", type=float, default=[0.3, 0.7],
                        help="skews as fractions of the core period")
    parser.add_argument("--phases", type=int, default=12, help="phases of the sweep across a core cycle")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on one of the self-test's bad inputs")
    parser.add_argument("--self-test", action="store_true",
                        help="run every mutant and pass only if each fails its own check")
    args = parser.parse_args()
    args.source_root = os.path.abspath(args.source_root)
    args.out = os.path.abspath(args.out)
    args.periods = args.periods or [design_core_period(os.path.join(args.source_root, "design.json"))]
    if not all(0.0 < fraction < 1.0 for fraction in args.fractions):
        parser.error("each skew must lie between 0 and 1 core period")
    return args


# SOURCES
# The RTL files of design.json, or copies of them with the mutant's change.
def design_sources(args, folder, mutant):
    design = json.load(open(os.path.join(args.source_root, "design.json")))
    sources = [os.path.join(args.source_root, path) for path in design["files"]]
    if mutant:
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
                text, count = re.subn(pattern, lambda match: replacement, text)
                if count != 1:
                    return None, "the mutant %s changes %s %d times, not once" % (mutant, target, count)
            open(copy, "w").write(text)
            copied.append(copy)
        sources = copied
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return None, "missing " + " ".join(missing)
    return sources, ""


# RESET NETS
# The bench keys its skews on the nets that reach the distributor's flush input and the capture's
# reset input, and forces the ports of the sample FIFO and the register decoder on those nets.
def instance_ports(text, module, instance):
    match = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (module, instance), text, re.S)
    if not match:
        raise ValueError("no instance %s of %s in the top" % (instance, module))
    return {port: expression.strip() for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1))}


def reset_names(top_file):
    text = re.sub(r"//[^\n]*", "", open(top_file).read())
    names = {}
    flush_net = instance_ports(text, "bbf_distributor", "u_distributor").get("flush_n", "")
    capture_net = instance_ports(text, "bbf_capture", "u_capture").get("rst_n", "")
    for net, label in ((flush_net, "the distributor's flush"), (capture_net, "the capture's reset")):
        if not re.fullmatch(r"\w+", net):
            raise ValueError("%s is not a plain net: '%s'" % (label, net))
    names["FLUSH_NET"] = flush_net
    names["CAPTURE_RESET_NET"] = capture_net
    for key, module, instance, net in (("FIFO_FLUSH_PORT", "bbf_sample_fifo", "u_sample_fifo", flush_net),
                                       ("REGS_CAPTURE_PORT", "bbf_regs", "u_regs", capture_net)):
        ports = [port for port, expression in instance_ports(text, module, instance).items() if expression == net]
        if len(ports) != 1:
            raise ValueError("%s has %d ports on %s, not one" % (instance, len(ports), net))
        names[key] = ports[0]
    return names


def argument_file(args, folder, mutant):
    os.makedirs(folder, exist_ok=True)
    sources, problem = design_sources(args, folder, mutant)
    if sources is None:
        return None, problem, {}
    top_file = [path for path in sources if os.path.basename(path) == "bbf_top.sv"]
    if len(top_file) != 1:
        return None, "design.json names %d files bbf_top.sv" % len(top_file), {}
    try:
        names = reset_names(top_file[0])
    except ValueError as error:
        return None, str(error), {}
    bench = [os.path.join(args.source_root, path) for path in (BENCH_PACKAGE, BENCH)]
    missing = [path for path in bench if not os.path.isfile(path)]
    if missing:
        return None, "missing " + " ".join(missing), {}
    lines = ["+define+FUNCTIONAL", "--timescale 1ns/1ps"]
    lines += ["+define+%s=%s" % item for item in sorted(names.items())]
    lines += kit_models(args.pdk_root, sources) + sources + bench
    path = os.path.join(folder, "args.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, "", names


# ONE RUN
# Returns the results of the run's own checks, the log text and the seconds it took. A run that
# cannot start, times out, exits other than 0 or leaves a check unreported fails.
def run(args, arguments, period, part, skew, fraction, folder):
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.simulator.format(top=TOP, args=arguments))
    command += ["+period_ns=%g" % period, "+part=%s" % part, "+skew=%s" % skew,
                "+skew_fraction=%g" % fraction, "+phases=%d" % args.phases]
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
        return [(False, "simulation", "cannot start the simulator: %s" % error)], "", 0.0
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
    for name in BENCH_CHECKS[part]:
        found = reported.pop(name, [])
        if len(found) != 1:
            results.append((False, name, "reported %d times" % len(found)))
        else:
            results.append((found[0][0], name, found[0][1]))
    for name, found in reported.items():
        results.append((False, name, "; ".join(detail for _, detail in found)))

    if part == "capture":
        faults = [match for match in RESET.findall(text) if int(match[4]) > 0]
        if faults:
            results.append((False, "changed entries", "; ".join(
                "reset %s at phase %s, buffer %s entry %s in flight: %s entries changed, first %s" % match
                for match in faults[:4]) + ("; and %d more resets" % (len(faults) - 4) if len(faults) > 4 else "")))
    return results, text, seconds


def pulses(text):
    return {int(match[0]): (int(match[1]), match[2], tuple(int(value) for value in match[3:4] + match[5:]))
            for match in PULSE.findall(text)}


# The flush part of a skewed run must give every pulse the same counts and cycles as the run
# without skew. A pulse at another core edge shows that an earlier pulse left the design elsewhere.
def agreement(reference, text, phases):
    expected = pulses(reference)
    found = pulses(text)
    if len(expected) != 2 * phases:
        return False, "the run without skew has %d pulses, not %d" % (len(expected), 2 * phases)
    differences = []
    for index in sorted(expected):
        phase, landing, values = expected[index]
        if index not in found:
            differences.append("pulse %d (phase %d, %s) missing" % (index, phase, landing))
            continue
        other = found[index][2]
        fields = ["%s %d, without skew %d" % (name, mine, theirs)
                  for name, mine, theirs in zip(PULSE_FIELDS, other, values) if mine != theirs]
        if fields:
            differences.append("pulse %d (phase %d/%d, %s): %s" % (index, phase, phases, landing, ", ".join(fields)))
    if differences:
        return False, "%d of %d pulses differ: %s" % (len(differences), len(expected), "; ".join(differences[:4])) + (
            "; and %d more" % (len(differences) - 4) if len(differences) > 4 else "")
    return True, "all %d pulses agree with the run without skew" % len(expected)


def run_all(args, folder, mutant=None):
    outcomes = []
    arguments, problem, names = argument_file(args, folder, mutant)
    if arguments is None:
        outcomes.append(("set-up", [(False, "sources", problem)]))
        return outcomes, 0.0
    print("reset nets: " + ", ".join("%s=%s" % item for item in sorted(names.items())))
    total = 0.0
    parts = [MUTANTS[mutant]["part"]] if mutant else args.parts
    for period in args.periods:
        for part in parts:
            base = os.path.join(folder, "period_%g" % period, part)
            results, reference, seconds = run(args, arguments, period, part, "none", 0.5, os.path.join(base, "none"))
            total += seconds
            outcomes.append(("%g ns %s none" % (period, part), results))
            sound = all(ok for ok, name, _ in results if name in SOUND_CHECKS[part])
            for skew in SKEWS[part]:
                for fraction in args.fractions:
                    label = "%g ns %s %s %g" % (period, part, skew, fraction)
                    results, text, seconds = run(args, arguments, period, part, skew, fraction,
                                                 os.path.join(base, "%s_%g" % (skew, fraction)))
                    total += seconds
                    if part == "flush":
                        ok, detail = agreement(reference, text, args.phases) if sound else (
                            False, "the run without skew is not sound")
                        results.append((ok, "agreement", detail))
                    outcomes.append((label, results))
    return outcomes, total


def print_outcomes(outcomes):
    failures = []
    passed = failed = 0
    for label, results in outcomes:
        for ok, name, detail in results:
            print("%s %s %s: %s" % ("PASS" if ok else "FAIL", label, name, detail))
            passed += ok
            failed += not ok
            if not ok:
                failures.append("%s %s" % (label, name))
    return passed, failed, failures


def self_test(args):
    failed_mutants = []
    for mutant in sorted(MUTANTS):
        expected = MUTANTS[mutant]
        print("== bad input %s, expected to fail %s with %s" % (mutant, expected["check"], ", ".join(expected["skews"])))
        outcomes, _ = run_all(args, os.path.join(args.out, "mutant_" + mutant), mutant)
        print_outcomes(outcomes)
        verdicts = {label: {name: ok for ok, name, _ in results} for label, results in outcomes}
        if "set-up" in verdicts:
            failed_mutants.append("%s: no run" % mutant)
            continue
        for period in args.periods:
            reference = "%g ns %s none" % (period, expected["part"])
            if not all(verdicts[reference].get(name, False) for name in SOUND_CHECKS[expected["part"]]):
                failed_mutants.append("%s at %g ns: the run without skew is not sound" % (mutant, period))
            for skew in expected["skews"]:
                # A check of the run without skew itself is listed as the skew "none".
                for fraction in (args.fractions if skew != "none" else (None,)):
                    label = reference if skew == "none" else "%g ns %s %s %g" % (period, expected["part"], skew, fraction)
                    if not verdicts[label].get("simulation", False):
                        failed_mutants.append("%s: the simulation did not complete" % label)
                    elif verdicts[label].get(expected["check"], True):
                        failed_mutants.append("%s: %s %s passes" % (mutant, label, expected["check"]))
    if failed_mutants:
        print("RESET SKEW SELF-TEST FAIL: " + "; ".join(failed_mutants))
        return 1
    print("RESET SKEW SELF-TEST PASS: %d bad inputs, each fails its own check in every listed run" % len(MUTANTS))
    return 0


def main():
    args = parse_args()
    print("core periods %s ns, skews of %s core period, %d phases" % (
        " ".join("%g" % period for period in args.periods), " and ".join("%g" % value for value in args.fractions),
        args.phases))
    if args.self_test:
        return self_test(args)
    folder = os.path.join(args.out, "mutant_" + args.mutant) if args.mutant else args.out
    start = time.time()
    outcomes, simulated = run_all(args, folder, args.mutant)
    passed, failed, failures = print_outcomes(outcomes)
    print("%d passed, %d failed" % (passed, failed))
    runs = sum(1 for label, _ in outcomes if label != "set-up")
    if failed or not runs:
        print("RESET SKEW FAIL: " + ("; ".join(failures) or "no run"))
        return 1
    print("RESET SKEW PASS: %d runs in %.0f s (%.0f s simulated), every check passed" % (
        runs, time.time() - start, simulated))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("RESET SKEW FAIL: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
