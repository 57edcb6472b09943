#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Port-to-port latency of the workload run, read from the testbench's figure lines")
    parser.add_argument("log", help="simulator log of the workload run")
    parser.add_argument("--limit", type=float, default=20.0,
                        help="core cycles from the sample FIFO read register to the kick FIFO write")
    parser.add_argument("--crossings", type=float, default=10.0,
                        help="core cycles allowed for the two FIFO crossings around the pipeline")
    arguments = parser.parse_args()
    text = Path(arguments.log).read_text(errors="replace")
    passed = failed = 0

    def verdict(name, ok, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # FIGURES
    # The testbench measures from a sample word at the ports to its kick word at the ports, so
    # the figure holds the pipeline and both FIFO crossings. The pipeline alone is bounded only
    # through the crossing allowance.
    core = re.findall(r"^FIGURE port_latency_core_cycles (\S+)", text, re.M)
    sample = re.findall(r"^FIGURE port_latency_sample_cycles (\S+)", text, re.M)
    spread = re.findall(r"port latency (\d+) to (\d+) sample cycles over (\d+) kick words", text)
    if not core:
        verdict("port latency figure", False, "no 'FIGURE port_latency_core_cycles' line in the log")
        print(f"{passed} passed, {failed} failed")
        return 1

    latency = float(core[-1])
    bound = arguments.limit + arguments.crossings
    print(f"     port latency {latency:.2f} core cycles"
          + (f", {sample[-1]} sample cycles" if sample else ""))
    verdict("port latency", latency <= bound,
            f"{latency:.2f} core cycles, limit {arguments.limit:g} for the pipeline + "
            f"{arguments.crossings:g} for the crossings = {bound:g}")
    print(f"     the pipeline keeps its limit if the crossings take {latency - arguments.limit:.2f} core cycles "
          f"or more")

    # A fixed pipeline gives the same latency to every word, give or take one sample edge of phase.
    if spread:
        low, high, words = (int(value) for value in spread[-1])
        verdict("constant latency", high - low <= 1,
                f"{low} to {high} sample cycles over {words} kick words")
    else:
        verdict("constant latency", False, "no 'port latency A to B sample cycles' line in the log")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
