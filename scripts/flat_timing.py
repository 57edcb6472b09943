#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RESULTS = ROOT / "build/flow/bbf_top/results/ihp-sg13g2/bbf_top/base"
LANE_RESULTS = ROOT / "build/flow/bbf_lane/results/ihp-sg13g2/bbf_lane/base"
LANE_VIEWS = ROOT / "build/flow/bbf_lane/views"
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def session(mode, corner, arguments):
    out = Path(arguments.out)
    top_results = Path(arguments.top_results)
    top_spef = arguments.top_spef or top_results / f"6_final_{corner}.rpt.spef"
    lane_spef = arguments.lane_spef or LANE_VIEWS / f"bbf_lane_{corner}.spef"
    names = dict(corner=corner, corner_name=CORNER_NAMES[corner])
    environment = dict(os.environ, MODE=mode, CORNER=corner, THREADS=str(arguments.threads),
                       TOP_RESULTS=str(top_results), LANE_RESULTS=str(LANE_RESULTS),
                       TOP_SPEF=str(top_spef).format(**names),
                       LANE_SPEF=str(lane_spef).format(**names),
                       SDC=str(Path(arguments.constraints) / f"bbf_top.{mode}.sdc"),
                       REPORT_DIR=str(out), CLOCK_TREE="1" if mode == "func" else "0")
    log = out / f"flat_{mode}_{corner}.log"
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts/flat_timing.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    return mode, corner, result.returncode, time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description="Flat timing and core clock tree of bbf_top with its lanes")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--constraints", default=str(ROOT / "constraints"),
                        help="folder holding bbf_top.<mode>.sdc")
    parser.add_argument("--top-results", default=str(TOP_RESULTS), help="folder of the top's final netlist")
    parser.add_argument("--top-spef", help="top SPEF, {corner} (slow, fast) and {corner_name} (the sign-off's) are "
                        "replaced (default: the flow's corner copy)")
    parser.add_argument("--lane-spef", help="lane SPEF, replaced as the top's (default: the lane view's)")
    parser.add_argument("--out", default=str(ROOT / "build/own_l/flat"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads per session")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)

    if not os.access("/opt/signoff/sdc.tcl", os.R_OK):
        print("FAIL /opt/signoff/sdc.tcl, which the constraints source, is not readable")
        print("0 passed, 1 failed")
        return 1

    # SESSIONS
    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, arguments), runs))

    # VERDICTS
    passed = failed = 0
    for mode, corner, code, seconds, log in results:
        text = log.read_text()
        print(f"== {mode} {corner}: {seconds:.0f} s, {log}")
        for line in text.splitlines():
            if line.startswith(("CHECK", "FIGURE")):
                print("  " + line)
        checks = re.findall(r"^CHECK .* (PASS|FAIL)$", text, re.M)
        passed += checks.count("PASS")
        failed += checks.count("FAIL")
        if not checks or not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
            print(f"  FAIL the session ended early (exit {code}), see the log")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
