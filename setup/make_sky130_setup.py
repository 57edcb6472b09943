#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_ihp_setup import classify, clock_cells, clock_gate_pins, existing, make_list, platform_dont_use, read_liberty, tcl_list, tie_cells


# KIT
# The reference is synthesized at the slow corner only. The SRAM ships a typical Liberty alone,
# so its arcs are typical and every figure that rests on them is an estimate.

CELL_LIBRARY = "sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_1"

# Probe points have metal on every layer, which no Liberty attribute shows.
NAMED_BARS = {
    "sky130_fd_sc_hd__probe_p_8": "probe point with metal on every layer",
    "sky130_fd_sc_hd__probec_p_8": "probe point with metal on every layer",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/setup/sky130")
    parser.add_argument("--sdc", nargs="*", default=[], help="functional constraints to carry over")
    arguments = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
    cell_dir = pdk / "sky130_fd_sc_hd"
    sram_dir = pdk / "sky130_sram_macros"

    liberty = existing(cell_dir / "lib" / CELL_LIBRARY)
    library = read_liberty(liberty)
    cells = {cell.name(): cell for cell in library.find("cell")}

    barred = classify(library, cells, platform_dont_use(platform / "config.mk"))
    for name, reason in NAMED_BARS.items():
        barred[name] = ("all", reason)
    clocks = clock_cells(cells, barred)
    ties = tie_cells(cells)
    gate = clock_gate_pins(cells[CLOCK_GATE])

    views = {
        "tech_lef": existing(cell_dir / "techlef" / "sky130_fd_sc_hd__nom.tlef"),
        "sc_lef": existing(cell_dir / "lef" / "sky130_fd_sc_hd.lef"),
        "lib_slow": liberty,
        "sram": SRAM,
        "sram_lef": existing(sram_dir / "lef" / f"{SRAM}.lef"),
        "sram_gds": existing(sram_dir / "gds" / f"{SRAM}.gds"),
        "sram_lib_typ": existing(sram_dir / "lib" / f"{SRAM}_TT_1p8V_25C.lib"),
    }

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    synthesis = sorted(barred)

    lines = ["# KIT\n"]
    for key, value in views.items():
        lines.append(f"SKY130_{key.upper()} = {value}\n")
    lines.append("\n# CELLS THAT LOGIC MUST NOT USE\n")
    for name, (scope, reason) in sorted(barred.items()):
        lines.append(f"# {name}: {reason}\n")
    lines.append(make_list("SKY130_SYNTH_DONT_USE", synthesis))
    lines.append("\n# TIE AND CLOCK CELLS\n")
    lines.append(f"SKY130_TIE_HIGH = {' '.join(ties['1'])}\n")
    lines.append(f"SKY130_TIE_LOW = {' '.join(ties['0'])}\n")
    lines.append(f"SKY130_CLOCK_GATE = {gate['cell']}\n")
    lines.append(make_list("SKY130_CLOCK_BUFFERS", clocks["buffers"]))
    (out / "setup.mk").write_text("".join(lines))

    lines = ["# KIT\n", "set kit(name) sky130A\n"]
    lines.append(f"set kit(tech_lef) {{{views['tech_lef']}}}\n")
    lines.append(f"set kit(cell_lef) {{{views['sc_lef']}}}\n")
    lines.append(f"set kit(lib_slow) {{{liberty}}}\n")
    lines.append(f"set kit(macro_lefs) {tcl_list([views['sram_lef']])}\n")
    lines.append(f"set kit(macro_gds) {tcl_list([views['sram_gds']])}\n")
    lines.append(f"set kit(macro_libs_slow) {tcl_list([views['sram_lib_typ']])}\n")
    lines.append("\n# CELLS THAT LOGIC MUST NOT USE\n")
    lines.append(f"set kit(synth_dont_use) {tcl_list(synthesis)}\n")
    lines.append("\n# TIE AND CLOCK CELLS\n")
    lines.append(f"set kit(tie_high) {tcl_list(ties['1'])}\n")
    lines.append(f"set kit(tie_low) {tcl_list(ties['0'])}\n")
    lines.append(f"set kit(clock_gate) {gate['cell']}\n")
    lines.append(f"set kit(clock_buffers) {tcl_list(clocks['buffers'])}\n")
    (out / "setup.tcl").write_text("".join(lines))

    # The reference is built from the functional constraints, with the port drivers of the same
    # strength taken from this library.
    for sdc in arguments.sdc:
        text = re.sub(r"\bsg13g2_buf_(\d+)\b", r"sky130_fd_sc_hd__buf_\1", Path(sdc).read_text())
        (out / Path(sdc).name).write_text(text)

    for name, (scope, reason) in sorted(barred.items()):
        print(f"{name:40} {scope:10} {reason}")


if __name__ == "__main__":
    main()
