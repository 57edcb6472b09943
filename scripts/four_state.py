#!/usr/bin/env python3
"""Four-state simulation of the RTL top through its resets."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bbf_model import design_core_period


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {args} for the top module and the argument file")
    parser.add_argument("--source-root", default=ROOT,
                        help="folder that holds design.json and the bench, and that its RTL paths are taken from")
    parser.add_argument("--period-ns", type=float, help="core period (default: that of design.json)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    return parser.parse_args()


# KIT MODELS
# The SRAM wrappers and the clock gate instantiate kit cells, so their models are found by the
# names in the RTL.
def kit_models(pdk_root, sources):
    sram_folder = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cell_folder = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    text = "".join(open(path).read() for path in sources)
    memories = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", text)))
    models = []
    if any("_1P_" in name for name in memories):
        models.append(os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in name for name in memories):
        models.append(os.path.join(sram_folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    models += [os.path.join(sram_folder, name + ".v") for name in memories]
    if re.search(r"\bsg13g2_\w+\s", text):
        models += [os.path.join(cell_folder, "sg13g2_udp.v"), os.path.join(cell_folder, "sg13g2_stdcell.v")]
    return models


def main():
    args = parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    source_root = os.path.abspath(args.source_root)
    design = json.load(open(os.path.join(source_root, "design.json")))
    period_ns = args.period_ns or design_core_period(os.path.join(source_root, "design.json"))
    sources = [os.path.join(source_root, path) for path in design["files"]]
    argument_file = os.path.join(out, "args.f")
    with open(argument_file, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for folder in design.get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(source_root, folder))
        handle.write("\n".join(kit_models(args.pdk_root, sources) + sources) + "\n")
        handle.write(os.path.join(source_root, "tests", "four_state_tb.sv") + "\n")

    command = shlex.split(args.simulator.format(top="four_state_tb", args=argument_file))
    command.append("+period_ns=%g" % period_ns)
    log_file = os.path.join(out, "sim.log")
    start = time.time()
    with open(log_file, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode
    print("core period %g ns, simulated in %.0f s, log %s" % (period_ns, time.time() - start, log_file))

    log_text = open(log_file).read()
    for line in log_text.splitlines():
        if line.startswith(("reg_rdata after", "kick words")):
            print(line)
    checks = re.findall(r"^(PASS|FAIL) (.*)$", log_text, flags=re.M)
    for verdict, line in checks:
        print(verdict, line)

    passed = sum(1 for verdict, _ in checks if verdict == "PASS")
    failed = len(checks) - passed
    if status != 0 or not checks:
        print("FAIL simulation: exit %d, %d checks reported" % (status, len(checks)))
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
