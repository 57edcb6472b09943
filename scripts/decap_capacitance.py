#!/usr/bin/env python3
"""Small-signal capacitance of the kit's decap cells, from their transistor netlists."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

DECK = """* decap capacitance of {cell}
.lib cornerMOSlv.lib {corner}
.include sg13g2_stdcell.spice
.temp {temperature}
V1 vdd 0 dc {voltage} ac 1
X1 vdd 0 {cell}
.control
ac lin 1 {frequency} {frequency}
let capacitance = -imag(i(V1)) / (2 * pi * {frequency})
print capacitance
.endc
.end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--temperature", type=float, default=25.0)
    parser.add_argument("--frequency", type=float, default=1e6)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("decap_capacitance: PDK_ROOT is not set")
    settings = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "ngspice", ".spiceinit")
    if not os.path.isfile(settings):
        sys.exit(f"decap_capacitance: {settings} is missing")

    environment = dict(os.environ, PDK="ihp-sg13g2")
    with tempfile.TemporaryDirectory() as folder:
        shutil.copy(settings, folder)
        for cell in args.cells:
            deck = os.path.join(folder, cell + ".sp")
            with open(deck, "w") as stream:
                stream.write(DECK.format(cell=cell, corner=args.corner, temperature=args.temperature,
                                         voltage=args.voltage, frequency=args.frequency))
            result = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment,
                                    capture_output=True, text=True, timeout=120)
            found = re.search(r"^capacitance\s*=\s*(\S+)", result.stdout, re.M)
            if result.returncode != 0 or not found:
                sys.exit(f"decap_capacitance: no capacitance for {cell}\n{result.stdout}{result.stderr}")
            print(f"{cell} {float(found.group(1)) * 1e12:.4f} pF")


if __name__ == "__main__":
    main()
