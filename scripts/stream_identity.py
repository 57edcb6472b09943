#!/usr/bin/env python3
"""Kick and capture streams of the RTL, the sky130 reference netlist and the IHP netlist, compared."""

import argparse
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)

from four_state import kit_models
from scan_shift import delayed_cell_models, sram_models

DESIGNS = ("rtl", "sky130", "ihp")
WORDS_PER_TURN = 104
ADDR_CAPTURE_CTRL = 0x0006
ADDR_CAPTURE_STATUS = 0x0007
CAPTURE_WINDOWS = (0x0100, 0x0200)
SAMPLE_RESET_EVENT = 0xFFFF
CORE_RESET_EVENT = 0xFFFE
REG_RESET_EVENT = 0xFFFD
PROBES = {"ack_level": "u_reg_port.ack_level", "abandoned": "u_reg_port.abandoned"}

# Flop and latch outputs of both kits switch 0.1 ps after their clock edge. That is below the
# 1 ps grid of the bench's clock edges, so no edge of another clock can fall between the edge and
# the new value, and every crossing samples what the RTL samples. With the 0.1 ns of the scan
# shift check a few kick words and register reads come out one cycle later than in the RTL.
FLOP_DELAY = "0.0001"
TIMESCALE = "`timescale 1ns/100fs"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose file list is the RTL")
    parser.add_argument("--source-root",
                        help="folder that the RTL paths are taken from (default: the description's folder)")
    parser.add_argument("--sky130-netlist", help="needed for the sky130 design")
    parser.add_argument("--ihp-top-netlist", help="needed for the ihp design")
    parser.add_argument("--ihp-lane-netlist", help="needed for the ihp design")
    parser.add_argument("--cases", nargs="+", default=[os.path.join(ROOT, "tests", "cases", "workload")],
                        help="model case folders")
    parser.add_argument("--turns", type=int, help="turns of each case to stream (default: all)")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of the design description)")
    parser.add_argument("--package", help="package that sets GAIN_MULTS (default: rtl/bbf_pkg.sv of the sources)")
    parser.add_argument("--model", help="model folder (default: model/ of the sources)")
    parser.add_argument("--bench", help="stream bench (default: tests/stream_tb.sv of the sources)")
    parser.add_argument("--designs", nargs="+", choices=DESIGNS, default=list(DESIGNS))
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a simulation may take")
    parser.add_argument("--corrupt", nargs=2, type=int, metavar="BIT",
                        help="swap these two kick_data bits in a copy of the IHP top netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--sky130-kit", help="reference kit folder (default: sky130A in the PDK root)")
    args = parser.parse_args()
    args.sky130_kit = args.sky130_kit or os.path.join(args.pdk_root, "sky130A")
    args.out = os.path.abspath(args.out)
    args.source_root = os.path.abspath(args.source_root or os.path.dirname(os.path.abspath(args.design)))
    args.package = args.package or os.path.join(args.source_root, "rtl", "bbf_pkg.sv")
    args.model = args.model or os.path.join(args.source_root, "model")
    args.bench = args.bench or os.path.join(args.source_root, "tests", "stream_tb.sv")
    inputs = [args.design, args.package, args.bench]
    if "sky130" in args.designs:
        inputs.append(args.sky130_netlist or "the sky130 netlist (--sky130-netlist)")
    if "ihp" in args.designs:
        inputs += [args.ihp_top_netlist or "the IHP top netlist (--ihp-top-netlist)",
                   args.ihp_lane_netlist or "the IHP lane netlist (--ihp-lane-netlist)"]
    inputs += [os.path.join(case, name + ".hex") for case in args.cases
               for name in ("setup", "samples", "events", "kicks", "final")]
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit("FAIL stream identity: %s not found" % path)

    # The cases must have been made at the period that the bench and the model run at.
    # four_state has loaded the project's model already, which a patched copy's cases must not use.
    sys.path.insert(0, os.path.abspath(args.model))
    sys.modules.pop("bbf_model", None)
    from bbf_model import design_core_period
    from gen_cases import case_period
    args.period_ns = args.period_ns or design_core_period(args.design)
    for case in args.cases:
        made = case_period(case)
        if made != args.period_ns:
            sys.exit("FAIL stream identity: %s was made at a core period of %s ns, not %g ns"
                     % (case, made, args.period_ns))
    return args


def read_hex(path):
    entries = [int(line.split("//")[0], 16) for line in open(path) if line.split("//")[0].strip()]
    if not entries or entries[0] != len(entries) - 1:
        sys.exit("%s: the count in entry 0 does not match the entries" % path)
    return entries[1:]


def capture_address(address):
    return any(base <= address < base + 256 for base in CAPTURE_WINDOWS)


def capture_read_back(address, status):
    if int(address >= CAPTURE_WINDOWS[1]) == (status >> 8) & 1:
        return address & 0xFF < status & 0xFF
    return status >> 16 != 0


# EXPECTED STREAMS
# The model runs the bench's prefix of the case, with the bench's extra capture enable, and is
# read at the addresses and in the order that the bench reads after the stream. Capture entries
# that the case lists beyond the read-back by CAPTURE_STATUS come last.
def expected_streams(args, folder, words):
    from bbf_model import Chip
    from gen_cases import package_gain_mults, run

    setup = [(entry >> 32, entry & 0xFFFFFFFF) for entry in read_hex(os.path.join(folder, "setup.hex"))]
    samples = [(entry >> 48, entry & (2**48 - 1)) for entry in read_hex(os.path.join(folder, "samples.hex"))]
    events = [(entry >> 48, (entry >> 32) & 0xFFFF, entry & 0xFFFFFFFF)
              for entry in read_hex(os.path.join(folder, "events.hex"))]
    final = [entry >> 32 for entry in read_hex(os.path.join(folder, "final.hex"))]
    case_kicks = [(entry >> 64, entry & (2**64 - 1)) for entry in read_hex(os.path.join(folder, "kicks.hex"))]

    chip = Chip(package_gain_mults(Path(args.package)), period_ns=args.period_ns)
    addresses = [address for address in final if not capture_address(address)]
    kicks, reads = run(chip, setup + [(ADDR_CAPTURE_CTRL, 1)], samples[:words],
                       [event for event in events if event[0] < words], addresses)
    status = chip.read(ADDR_CAPTURE_STATUS)
    reads.append((ADDR_CAPTURE_STATUS, status))
    active = (status >> 8) & 1
    if status >> 16:
        reads += [(CAPTURE_WINDOWS[1 - active] + index, chip.read(CAPTURE_WINDOWS[1 - active] + index))
                  for index in range(256)]
    reads += [(CAPTURE_WINDOWS[active] + index, chip.read(CAPTURE_WINDOWS[active] + index))
              for index in range(status & 0xFF)]
    reads += [(address, chip.read(address)) for address in final
              if capture_address(address) and not capture_read_back(address, status)]
    return kicks, reads, case_kicks[:len(kicks)] == kicks


# MODELS AND NETLISTS
def ihp_cell_models(pdk_root, folder):
    models = delayed_cell_models(pdk_root, folder)
    text = open(models[0]).read()
    text, delayed = re.subn(r"#0\.1 \(", "#%s (" % FLOP_DELAY, text)
    if not delayed:
        sys.exit("no delayed flop output found in %s" % models[0])
    text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", TIMESCALE, text)
    open(models[0], "w").write(text)
    return models


# The cell library and the macros are taken from the netlist, so that their names stay in the
# sky130 files of the project.
def sky130_models(kit, netlist, folder):
    text = open(netlist).read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)) - defined - {"module"}
    libraries = sorted(set(name.split("__")[0] for name in used if "__" in name))
    macros = sorted(name for name in used if "__" not in name)
    if len(libraries) != 1:
        sys.exit("%s: %d cell libraries, not one" % (netlist, len(libraries)))

    models = []
    cells = os.path.join(kit, "libs.ref", libraries[0], "verilog")
    for name in ("primitives.v", libraries[0] + ".v"):
        text = open(os.path.join(cells, name)).read()
        target = os.path.join(folder, name)
        with open(target, "w") as handle:
            handle.write("`define UNIT_DELAY #%s\n" % FLOP_DELAY)
            handle.write(re.sub(r"`timescale\s+\S+\s*/\s*\S+", TIMESCALE, text))
        models.append(target)

    # The macro models print every access unless told otherwise.
    for macro in macros:
        found = glob.glob(os.path.join(kit, "libs.ref", "*", "verilog", macro + ".v"))
        if len(found) != 1:
            sys.exit("%s: %d models of %s in %s" % (netlist, len(found), macro, kit))
        text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", open(found[0]).read())
        models.append(os.path.join(folder, macro + ".v"))
        open(models[-1], "w").write(text)
    return models


def corrupted_copy(netlist, bits, folder):
    text = open(netlist).read()
    names = ["(kick_data[%d])" % bit for bit in bits]
    for name in names:
        if text.count(name) != 1:
            sys.exit("%s: %s is connected %d times, not once" % (netlist, name, text.count(name)))
    text = text.replace(names[0], "(swap)").replace(names[1], names[0]).replace("(swap)", names[1])
    target = os.path.join(folder, "6_final.corrupt.v")
    open(target, "w").write(text)
    return target


# The bench stamps each register access with the core edge at which the register port's
# acknowledge flop rose, and counts the accesses that the core abandoned after a register reset.
# A netlist keeps each flop's output net under its RTL name, escaped.
def probe_module(design, top_netlist, folder):
    text = open(top_netlist).read() if design != "rtl" else ""
    assigns = []
    for port, flop in PROBES.items():
        if design == "rtl":
            path = "stream_tb.dut.%s" % flop
        else:
            if not re.search(r"^\s*wire\s+\\%s\s*;" % re.escape(flop), text, flags=re.M):
                sys.exit("FAIL stream identity: %s has no net %s" % (top_netlist, flop))
            path = "stream_tb.dut.\\%s " % flop
        assigns.append("  assign %s = %s;\n" % (port, path))
    target = os.path.join(folder, "stream_probe.sv")
    with open(target, "w") as handle:
        ports = ",\n".join("  output wire %s" % port for port in PROBES)
        handle.write("module stream_probe (\n%s\n);\n\n" % ports)
        handle.write("".join(assigns) + "\nendmodule\n")
    return target


# The kit models and netlist copies of a design are written once and shared by its cases.
def design_sources(args, design):
    folder = os.path.join(args.out, "models", design)
    os.makedirs(folder, exist_ok=True)
    defines = ["+define+FUNCTIONAL"]
    if design == "rtl":
        description = json.load(open(args.design))
        sources = [os.path.join(args.source_root, path) for path in description["files"]]
        defines += ["+incdir+%s" % os.path.join(args.source_root, path) for path in description.get("inc", [])]
        return defines + kit_models(args.pdk_root, sources) + sources + [probe_module(design, None, folder)]
    if design == "sky130":
        netlist = os.path.abspath(args.sky130_netlist)
        return defines + sky130_models(args.sky130_kit, netlist, folder) + [
            netlist, probe_module(design, netlist, folder)]
    top = os.path.abspath(args.ihp_top_netlist)
    if args.corrupt:
        top = corrupted_copy(top, args.corrupt, folder)
    netlists = [os.path.abspath(args.ihp_lane_netlist), top]
    return (defines + ihp_cell_models(args.pdk_root, folder) + sram_models(args.pdk_root, netlists) + netlists
            + [probe_module(design, top, folder)])


# SIMULATION
def simulate(args, sources, case, words, folder):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "stream.log")
    if os.path.exists(log):
        os.remove(log)
    argument_file = os.path.join(folder, "args.f")
    lines = sources + [os.path.abspath(args.bench)]
    lines += ["+case=%s" % os.path.abspath(case), "+log=%s" % log, "+words=%d" % words,
              "+period_ns=%g" % args.period_ns]
    with open(argument_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    command = args.simulator.format(top="stream_tb", args=argument_file)
    start = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as output:
        process = subprocess.Popen(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.time() - start

    if status is None:
        return None, "timed out after %.0f s, see %s/sim.log" % (args.timeout, folder)
    if status != 0:
        return None, "simulator exit %d after %.0f s, see %s/sim.log" % (status, seconds, folder)
    if not os.path.exists(log):
        return None, "no stream log after %.0f s" % seconds
    lines = [line.rstrip("\n") for line in open(log) if line.strip()]
    if not lines:
        return None, "empty stream log after %.0f s" % seconds
    for number, line in enumerate(lines, 1):
        if re.search(r"[xXzZ]", " ".join(line.split()[1:])):
            return None, "unknown value at line %d: %s" % (number, line)
    return lines, "%d lines in %.0f s" % (len(lines), seconds)


# COMPARISONS
def compare_pair(first, second, logs):
    left, right = logs[first], logs[second]
    if left is None or right is None:
        missing = [design for design in (first, second) if logs[design] is None]
        return False, "no stream of %s" % " and ".join(missing)
    differing = [index for index in range(min(len(left), len(right))) if left[index] != right[index]]
    if not differing and len(left) == len(right):
        return True, "%d lines identical" % len(left)
    if differing:
        index = differing[0]
        detail = "%d lines differ, first line %d: %s '%s', %s '%s'" % (
            len(differing), index + 1, first, left[index], second, right[index])
    else:
        detail = "the first %d lines are identical" % min(len(left), len(right))
    if len(left) != len(right):
        detail += "; %s has %d lines, %s %d" % (first, len(left), second, len(right))
    return False, detail


# The reads after the last kick word are the read-back. The polls before the stream are not modelled.
def compare_model(lines, kicks, reads):
    if lines is None:
        return False, "no stream"
    kick_lines = [index for index, line in enumerate(lines) if line.startswith("kick ")]
    seen_kicks = [(int(lines[index].split()[2], 2), int(lines[index].split()[3], 16)) for index in kick_lines]
    after = kick_lines[-1] + 1 if kick_lines else 0
    seen_reads = [(int(line.split()[3], 16), int(line.split()[4], 16)) for line in lines[after:]
                  if line.startswith("read ")]

    for label, seen, expected, digits in (("kick word", seen_kicks, kicks, 16), ("read", seen_reads, reads, 8)):
        for index, (got, want) in enumerate(zip(seen, expected)):
            if got != want:
                return False, "%s %d is %x %0*x, the model gives %x %0*x" % (
                    label, index + 1, got[0], digits, got[1], want[0], digits, want[1])
        if len(seen) != len(expected):
            return False, "%d %ss, the model expects %d" % (len(seen), label, len(expected))
    return True, "%d kick words and %d reads after the stream" % (len(kicks), len(reads))


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)
    print("core period %g ns" % args.period_ns)
    sources = {design: design_sources(args, design) for design in args.designs}

    results = []
    for case in args.cases:
        name = os.path.basename(os.path.normpath(case))
        words = len(read_hex(os.path.join(case, "samples.hex")))
        if args.turns is not None:
            words = min(words, args.turns * WORDS_PER_TURN)
        kicks, reads, case_agrees = expected_streams(args, case, words)
        events = [(entry >> 48, (entry >> 32) & 0xFFFF) for entry in read_hex(os.path.join(case, "events.hex"))]
        resets = []
        for label, kind in (("sample", SAMPLE_RESET_EVENT), ("core", CORE_RESET_EVENT),
                            ("register", REG_RESET_EVENT)):
            found = [str(word) for word, address in events if address == kind and word < words]
            resets.append("%s resets before words %s" % (label, " ".join(found) or "none"))
        print("%s: %d words, %s" % (name, words, ", ".join(resets)))
        if not case_agrees:
            results.append((False, "%s model = kicks.hex" % name, "the model's kick words differ from the case"))

        logs = {}
        for design in args.designs:
            logs[design], detail = simulate(args, sources[design], case, words, os.path.join(args.out, name, design))
            print("%s %s: %s" % (name, design, detail))
            if logs[design] is None:
                results.append((False, "%s %s" % (name, design), detail))

        for position, first in enumerate(args.designs):
            for second in args.designs[position + 1:]:
                passed, detail = compare_pair(first, second, logs)
                results.append((passed, "%s %s = %s" % (name, first, second), detail))
        for design in args.designs:
            passed, detail = compare_model(logs[design], kicks, reads)
            results.append((passed, "%s %s = model" % (name, design), detail))

    for passed, name, detail in results:
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = sum(1 for result in results if not result[0])
    print("%s stream identity: %d of %d checks failed" % ("FAIL" if failed else "PASS", failed, len(results)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
