#!/usr/bin/env python3
"""Shift test of the scan chains in the routed lane and top netlists."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = {"lane": 2, "top": 12}
LANES = 4


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--designs", nargs="+", choices=sorted(CHAINS), default=["lane", "top"])
    parser.add_argument("--chains", help="chain description: TSV of design, chain and instance for each flop on a "
                        "chain that is no scan cell, held against those found in the netlists")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pattern", type=int, default=1400,
                        help="pattern bits a chain, more than the longest chain")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a simulation may take")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    return parser.parse_args()


# CELL MODELS
# The kit's flops switch Q in the same time step as the clock edge, so in some simulators a flop
# behind a deeper clock tree branch takes its neighbour's new value. A run-time copy of the
# models gives every flop and latch output 0.1 ns, so the result does not hang on event order.
def delayed_cell_models(pdk_root, out):
    source = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    target = os.path.join(out, "sg13g2_stdcell_qdelay.v")
    text = open(source).read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    changed = []
    for module in modules:
        name = re.match(r"module (\w+)", module)
        storage = re.search(r"\bihp_(dff|latch)\w*\s*\(", module)
        if name and storage and "lgcp" not in name.group(1):
            module = re.sub(r"^(\s*)(buf|not)\s*\((Q\w*),", r"\1\2 #0.1 (\3,", module, flags=re.M)
        changed.append(module)
    with open(target, "w") as handle:
        handle.write("".join(changed))
    return [target, os.path.join(os.path.dirname(source), "sg13g2_udp.v")]


def sram_models(pdk_root, netlists):
    folder = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(netlist).read(), flags=re.M))
    files = [os.path.join(folder, name + ".v") for name in sorted(names)]
    behavioural = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
    for kind, name in behavioural.items():
        if any("_%s_" % kind in path for path in files):
            files.insert(0, os.path.join(folder, name))
    return files


def scan_flops(netlist):
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s", open(netlist).read(), flags=re.M))


# FLOPS BESIDE THE SCAN CELLS
# A metal-only change can put a plain flop, such as a spare, on a chain through a spare mux. Such
# a flop is found by its output, which reaches the scan input of a scan cell or a scan output port
# through buffers and inverters alone.
PASS_THROUGH = re.compile(r"sg13g2_(?:buf|inv|dlygate|dlyb)\w*$")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "L_LO", "L_HI")


def chain_flops(netlist):
    instances = []
    for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", open(netlist).read(),
                                       flags=re.M | re.S):
        instances.append((cell, name, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}))
    loads = {}
    scan_inputs = set()
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, pin, pins))
        if cell.startswith("sg13g2_sdf") and pins.get("SCD"):
            scan_inputs.add(pins["SCD"])

    def reaches_chain(net, depth):
        if net in scan_inputs or re.fullmatch(r"scan_out\[\d+\]", net):
            return True
        return depth < 16 and any(
            reaches_chain(pins.get("X") or pins.get("Y") or "", depth + 1)
            for cell, pin, pins in loads.get(net, []) if pin == "A" and PASS_THROUGH.match(cell))

    return sorted(name for cell, name, pins in instances
                  if cell.startswith("sg13g2_df") and any(reaches_chain(pins[pin], 0) for pin in ("Q", "Q_N")
                                                          if pins.get(pin)))


# CHAIN DESCRIPTION
# A change may list the flops that it puts on chains beside the scan cells, one row of design,
# chain and instance each. The list must name exactly the flops found in the netlists. The chain
# of a row is reported, not proved.
def read_chains(path, found):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["design", "chain", "instance"]:
        return ["%s does not begin with the header design, chain, instance" % path], []
    problems = []
    listed = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or row[0] not in CHAINS or not row[1].isdigit() or int(row[1]) >= CHAINS[row[0]]:
            problems.append("%s row %d is no design, chain and instance: %s" % (path, number, " ".join(row)))
        else:
            listed.append((row[0], int(row[1]), row[2]))
    named = sorted((design, instance) for design, _, instance in listed)
    seen = sorted((design, instance) for design, flops in found.items() for instance in flops)
    if not problems and named != seen:
        problems.append("the description lists %s, the netlists put %s on chains" % (
            " ".join("%s %s" % item for item in named) or "no flop",
            " ".join("%s %s" % item for item in seen) or "no flop"))
    return problems, listed


def lane_instances(netlist):
    return len(re.findall(r"^\s*bbf_lane\s", open(netlist).read(), flags=re.M))


# PATTERNS
# Each chain gets alternating bits, a walking one and then a pseudo-random tail from its own
# seed, so a delay is found at exactly one offset and crossed chains do not match.
def pattern(chain, length):
    bits = [index % 2 for index in range(128)]
    for gap in range(1, 24):
        bits += [1] + [0] * gap
    state = 0xACE1 ^ (chain * 0x1D35 + 1)
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def write_stream(path, chains, length, cycles):
    streams = [pattern(chain, length) + pattern(chain + 100, cycles - length) for chain in range(chains)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    return streams


def read_record(path, chains):
    lines = [line.strip() for line in open(path) if line.strip()]
    return [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]


# Output k holds input k - length + 1, because it is sampled after the k-th shifting edge.
def chain_length(sent, seen, length):
    matches = []
    for delay in range(0, len(seen) - length + 1):
        if all(seen[delay + index] == str(sent[index]) for index in range(length)):
            matches.append(delay + 1)
    return matches


def describe(seen, length):
    window = "".join(seen)
    known = [index for index, value in enumerate(window) if value in "01"]
    if not known:
        return "scan_out is never 0 or 1"
    unknown = len(window) - len(known)
    return "no offset reproduces the pattern (%d of %d outputs unknown, first known at shift %d)" % (
        unknown, len(window), known[0] + 1)


def run_design(args, design, results, added):
    folder = os.path.join(args.out, design)
    os.makedirs(folder, exist_ok=True)
    chains = CHAINS[design]
    cycles = 2 * args.pattern
    netlists = [args.lane_netlist] if design == "lane" else [args.top_netlist, args.lane_netlist]

    stream_file = os.path.join(folder, "stream.mem")
    record_file = os.path.join(folder, "record.txt")
    streams = write_stream(stream_file, chains, args.pattern, cycles)
    if os.path.exists(record_file):
        os.remove(record_file)

    tests = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")
    sources = delayed_cell_models(args.pdk_root, args.out) + sram_models(args.pdk_root, netlists)
    sources += [os.path.abspath(path) for path in netlists]
    sources.append(os.path.abspath(os.path.join(tests, "scan_shift_tb.sv")))
    argument_file = os.path.join(folder, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        if design == "lane":
            handle.write("+define+SCAN_LANE\n")
        handle.write("\n".join(sources) + "\n")
        handle.write("+stream=%s\n+record=%s\n+cycles=%d\n" % (stream_file, record_file, cycles))

    command = args.simulator.format(top="scan_shift_tb", args=argument_file)
    start = time.time()
    try:
        with open(os.path.join(folder, "sim.log"), "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - start
    print("%s: simulated %d shifts in %.0f s" % (design, cycles, seconds))
    if status != 0 or not os.path.exists(record_file):
        results.append((design, "simulation", False, "simulator exit %s, see %s/sim.log" % (status, folder)))
        return

    # CHAINS
    seen = read_record(record_file, chains)
    lengths = {}
    for chain in range(chains):
        matches = chain_length(streams[chain], seen[chain], args.pattern)
        name = "scan_in[%d] -> scan_out[%d]" % (chain, chain)
        if len(matches) == 1:
            lengths[chain] = matches[0]
            results.append((design, name, True, "%d flops" % matches[0]))
        elif matches:
            results.append((design, name, False, "pattern matches at several lengths %s" % matches))
        else:
            results.append((design, name, False, "broken: " + describe(seen[chain], args.pattern)))

    # FLOP COUNT
    # Every scan flop must sit on exactly one chain, so the lengths add up to the flop count, with
    # the plain flops that drive a chain.
    expected = scan_flops(netlists[0]) + len(added[design])
    if design == "top":
        expected += lane_instances(args.top_netlist) * (scan_flops(args.lane_netlist) + len(added["lane"]))
    total = sum(lengths.values())
    complete = len(lengths) == chains and total == expected
    beside = "".join(", with %s" % instance for instance in added[design])
    results.append((design, "flops on chains", complete,
                    "%d on chains, %d in the netlist%s" % (total, expected, beside)))


def main():
    args = parse_args()
    if "top" in args.designs and not args.top_netlist:
        sys.exit("--top-netlist is needed for the top")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    verdict_file = os.path.join(args.out, "verdict.txt")
    if os.path.exists(verdict_file):
        os.remove(verdict_file)

    results = []
    added = {design: [] for design in CHAINS}
    try:
        added["lane"] = chain_flops(args.lane_netlist)
        if args.top_netlist:
            added["top"] = chain_flops(args.top_netlist)
    except OSError as error:
        results.append(("-", "netlists", False, str(error)))
    if args.chains:
        try:
            problems, listed = read_chains(args.chains, added)
        except OSError as error:
            problems, listed = [str(error)], []
        results += [("-", "chain description", False, problem) for problem in problems]
        if not problems:
            results.append(("-", "chain description", True, ", ".join(
                "%s on %s chain %d" % (instance, design, chain) for design, chain, instance in listed) or "no flop"))
    for design in args.designs:
        try:
            run_design(args, design, results, added)
        except (OSError, ValueError) as error:
            results.append((design, "run", False, str(error)))

    # VERDICT
    # The first line is PASS only when every design ran and every chain and count passed.
    failed = sum(1 for result in results if not result[2])
    lines = ["%-4s %-6s %-28s %s" % ("PASS" if passed else "FAIL", design, name, detail)
             for design, name, passed, detail in results]
    with open(verdict_file, "w") as handle:
        handle.write("\n".join(["FAIL" if failed or not results else "PASS"] + lines) + "\n")
    print("\n".join(lines))
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
