#!/usr/bin/env python3
"""Unit test of the capture restart pulse: CAPTURE_CTRL written around a single capture's entry 255."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bbf_model import design_core_period
from four_state import kit_models

BENCH = os.path.join("tests", "capture_restart_tb.sv")
TOP = "capture_restart_tb"
# The smallest hierarchy that makes and takes the pulse, with the kit bodies of its wrappers.
UNITS = ("bbf_clock_gate.sv", "bbf_mem_1p_256x32.sv", "bbf_capture.sv", "bbf_regs.sv")
RUNS = 6
CHECKS_PER_RUN = 8
# Release 1.5's bench also walks the top read data of a second decoder, one check per register.
TOP_READS = 106
TOP_READ_CHECKS = 6

# BAD INPUTS
# Each mutant is one text change of a copy of the decoder in the build folder; rtl/ is never
# touched. The change must apply exactly once, or the run fails.
MUTANTS = {
    # A write of 1 sends the restart whatever the enable, so also in the cycle of entry 255.
    "restart-on-write": ("bbf_regs.sv",
                         "capture_restart <= bus_wdata[0] && !capture_enable;",
                         "capture_restart <= bus_wdata[0];"),
    # The stop of a single capture wins over a write in the same cycle.
    "stop-wins": ("bbf_regs.sv",
                  "capture_enable  <= bus_wdata[0];",
                  "capture_enable  <= bus_wdata[0] && !(capture_single && capture_completing);"),
    # Bit 28 of the top read data's case multiplexer is stuck at 0 (release 1.5). Only
    # CAPTURE_STATUS drives it, from completed buffer 4096 on.
    "read-bit-28": ("bbf_regs.sv",
                    "        8'h08: top_rdata = {24'd0, grow_turns};\n"
                    "        default: top_rdata = '0;\n"
                    "      endcase\n",
                    "        8'h08: top_rdata = {24'd0, grow_turns};\n"
                    "        default: top_rdata = '0;\n"
                    "      endcase\n"
                    "      top_rdata[28] = 1'b0;\n"),
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its RTL paths are taken from")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of design.json)")
    parser.add_argument("--mutant", choices=sorted(MUTANTS),
                        help="run on a mutated copy of the RTL in the output folder (the test must fail)")
    parser.add_argument("--top-read", action="store_true",
                        help="the bench also walks the top read data (release 1.5 and later)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    return parser.parse_args()


# One line: the failed checks by run and name, whose details stand on the lines above it.
def verdict(failures, passed):
    if failures:
        names = [": ".join(line.split(": ")[:2]) for line in failures]
        print("CAPTURE RESTART FAIL (%d passed, %d failed): %s" % (passed, len(failures), "; ".join(names)))
        sys.exit(1)
    print("CAPTURE RESTART PASS (%d passed, 0 failed)" % passed)
    sys.exit(0)


def one_line(text):
    return " ".join(text.split())


def main():
    args = parse_args()
    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    source_root = os.path.abspath(args.source_root)
    design = json.load(open(os.path.join(source_root, "design.json")))
    period_ns = args.period_ns or design_core_period(os.path.join(source_root, "design.json"))
    sources = [os.path.join(source_root, path) for path in design["files"]
               if os.path.basename(path) in UNITS]
    missing = sorted(set(UNITS) - set(os.path.basename(path) for path in sources))
    if missing:
        print("FAIL %s" % ("design.json lists no %s" % ", ".join(missing)))
        verdict(["design.json lists no %s" % ", ".join(missing)], 0)

    if args.mutant:
        unit, old, new = MUTANTS[args.mutant]
        original = next(path for path in sources if os.path.basename(path) == unit)
        text = open(original).read()
        if text.count(old) != 1:
            message = "mutant %s: '%s' stands %d times in %s" % (args.mutant, one_line(old), text.count(old), unit)
            print("FAIL " + message)
            verdict([message], 0)
        mutated = os.path.join(out, "mutant", unit)
        os.makedirs(os.path.dirname(mutated))
        with open(mutated, "w") as handle:
            handle.write(text.replace(old, new))
        sources = [mutated if path == original else path for path in sources]
        print("mutant %s: %s: '%s' -> '%s'" % (args.mutant, unit, one_line(old), one_line(new)))

    argument_file = os.path.join(out, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for folder in design.get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(source_root, folder))
        handle.write("\n".join(kit_models(args.pdk_root, sources) + sources) + "\n")
        handle.write(os.path.join(source_root, BENCH) + "\n")

    command = shlex.split(args.simulator.format(top=TOP, args=argument_file))
    command.append("+period_ns=%g" % period_ns)
    log_file = os.path.join(out, "sim.log")
    start = time.time()
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
        except OSError as error:
            print("FAIL the simulator did not start: %s" % error)
            verdict(["the simulator did not start: %s" % error], 0)
    print("core period %g ns, simulated in %.1f s, log %s" % (period_ns, time.time() - start, log_file))

    # The bench prints one PASS or FAIL line per check and an END line with the counts of each
    # part. A run that ends early, reports fewer checks or exits non-zero without a failed check
    # fails.
    log_text = open(log_file).read()
    checks = re.findall(r"^(PASS|FAIL) (.*)$", log_text, flags=re.M)
    for result, line in checks:
        print(result, line)
    passed = sum(1 for result, _ in checks if result == "PASS")
    failures = [line for result, line in checks if result == "FAIL"]
    problems = []
    parts = [("capture restart bench", "runs", RUNS, RUNS * CHECKS_PER_RUN)]
    if args.top_read:
        parts.append(("top read data", "reads", TOP_READS, TOP_READ_CHECKS))
    reported = 0
    for part, unit, count, part_checks in parts:
        end = re.search(r"^END %s: (\d+) %s, (\d+) checks, (\d+) failed$" % (part, unit), log_text, flags=re.M)
        if not end:
            problems.append("the bench did not reach the end of its %s (exit %d)" % (part, status))
        elif (int(end.group(1)), int(end.group(2))) != (count, part_checks):
            problems.append("the %s ran %s %s and %s checks (expected %d and %d)"
                            % (part, end.group(1), unit, end.group(2), count, part_checks))
        else:
            reported += part_checks
    if not problems and reported != len(checks):
        problems.append("the bench reported %d checks (expected %d)" % (len(checks), reported))
    if status != 0 and not failures and not problems:
        problems.append("the simulator exited %d" % status)
    for line in problems:
        print("FAIL " + line)
    failures += problems
    if not checks:
        tail = [line for line in log_text.splitlines() if line.strip()][-3:]
        print("\n".join(tail))
    verdict(failures, passed)


if __name__ == "__main__":
    main()
