#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


# LIBERTY READER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    stream = list(tokens(Path(path).read_text(errors="replace")))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(stream):
            word = stream[position]
            if word == "}":
                position += 1
                return group
            following = stream[position + 1] if position + 1 < len(stream) else ""
            if following == ":":
                value = stream[position + 2]
                position += 3
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.attributes[word] = value
            elif following == "(":
                position += 2
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position])
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    group.groups.append(parse_group(word, values))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.attributes.setdefault(word, values)
            else:
                position += 1
        return group

    while stream[position] != "{":
        position += 1
    library_args = [stream[2]] if len(stream) > 2 else []
    position += 1
    return parse_group("library", library_args)


def pins(cell):
    found = list(cell.find("pin"))
    for bus in cell.find("bus"):
        found.extend(bus.find("pin"))
    return found


def table_value(table, slew, load):
    """Bilinear read of a 2-D Liberty table at (input slew, output load)."""
    first = [float(value) for value in table.attributes["index_1"][0].split(",")]
    second = [float(value) for value in table.attributes["index_2"][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(first, slew)
    column = bracket(second, load)
    row_share = (slew - first[row]) / (first[row + 1] - first[row])
    column_share = (load - second[column]) / (second[column + 1] - second[column])
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_share
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_share
    return low + (high - low) * row_share


def arc_delays(cell, slew, load):
    """Worst rise and fall delay over the cell's combinational arcs."""
    rise = fall = 0.0
    for pin in pins(cell):
        for timing in pin.find("timing"):
            for table in timing.find("cell_rise"):
                rise = max(rise, table_value(table, slew, load))
            for table in timing.find("cell_fall"):
                fall = max(fall, table_value(table, slew, load))
    return rise, fall


# CELL CLASSES

def output_pins(cell):
    return [pin for pin in pins(cell) if pin.attributes.get("direction") == "output"]


def output_function(cell):
    outputs = output_pins(cell)
    if len(outputs) != 1:
        return None
    return outputs[0].attributes.get("function", "").replace(" ", "")


def bare_function(cell):
    function = output_function(cell)
    return function.replace("(", "").replace(")", "") if function else None


def is_buffer(cell):
    return bare_function(cell) == "A"


def is_inverter(cell):
    return bare_function(cell) in ("!A", "A'")


def drive(cell):
    match = re.search(r"_(\d+)$", cell.name())
    return int(match.group(1)) if match else 0


def rated_slew(cell):
    """Worst output transition at the cell's own max_capacitance, from a 0.1 ns input."""
    worst = 0.0
    for pin in output_pins(cell):
        load = float(pin.attributes.get("max_capacitance", 0) or 0)
        for timing in pin.find("timing"):
            for kind in ("rise_transition", "fall_transition"):
                for table in timing.find(kind):
                    if load and "index_2" in table.attributes:
                        worst = max(worst, table_value(table, 0.1, load))
    return worst


SINGLE_SUPPLY = {"primary_power", "primary_ground", "nwell", "pwell"}


def power_domain_cell(cell):
    if cell.attributes.get("is_level_shifter") == "true" or cell.attributes.get("is_isolation_cell") == "true":
        return True
    return any(pin.attributes.get("pg_type") not in SINGLE_SUPPLY for pin in cell.find("pg_pin"))


def classify(library, cells, platform_bars, platform_reason="barred by the flow platform", weak_factor=None):
    """Return {cell: (scope, reason)} for every cell that logic must not use."""
    barred = {}
    slew_limit = float(library.attributes.get("default_max_transition", "0"))
    plain_buffer = min((cell for cell in cells.values() if is_buffer(cell)), key=lambda cell: float(cell.attributes["area"]))
    plain_delay = max(arc_delays(plain_buffer, 0.1, 0.001))
    for name, cell in sorted(cells.items()):
        outputs = output_pins(cell)
        kinds = {pin.attributes.get("direction") for pin in pins(cell)}
        if cell.attributes.get("is_filler_cell") == "true":
            barred[name] = ("all", "filler cell without logic")
        elif cell.attributes.get("is_decap_cell") == "true":
            barred[name] = ("all", "decoupling capacitor, placed by the fill step only")
        elif power_domain_cell(cell):
            barred[name] = ("all", "power-domain cell, and the design has a single supply")
        elif "inout" in kinds:
            barred[name] = ("all", "bus holder on an inout pin, and the design has no shared bus")
        elif not outputs:
            barred[name] = ("all", "no logic output (antenna diode or decoupling capacitor), placed by its own step")
        elif "clock_gating_integrated_cell" in cell.attributes:
            if any("clock_gate_test_pin" in pin.attributes for pin in pins(cell)):
                barred[name] = ("all", "integrated clock gate, used only where bbf_clock_gate instantiates it")
            else:
                barred[name] = ("all", "clock gate without a test enable, which scan shift could not open")
        elif any("three_state" in pin.attributes for pin in outputs):
            barred[name] = ("all", "three-state driver, and the design has no internal bus")
        elif cell.find("latch"):
            barred[name] = ("all", "latch, while the design is built of edge-triggered flops")
        elif cell.find("test_cell"):
            barred[name] = ("synthesis", "scan flop, swapped in by the scan step rather than mapped by synthesis")
        elif is_buffer(cell) and drive(cell) <= 2 and max(arc_delays(cell, 0.1, 0.001)) > 1.8 * plain_delay:
            barred[name] = ("synthesis", "delay cell, left to hold repair and never used as logic")
        elif weak_factor and rated_slew(cell) > weak_factor * slew_limit:
            barred[name] = ("all", f"weak pull-up, {rated_slew(cell):.1f} ns output slew at its rated load against a {slew_limit:.2f} ns limit")
        elif name in platform_bars:
            barred[name] = ("all", platform_reason)
    return barred


def platform_dont_use(config):
    text = Path(config).read_text()
    match = re.search(r"DONT_USE_CELLS\s*\+=\s*((?:.*\\\n)*.*)", text)
    if not match:
        return set()
    return set(match.group(1).replace("\\", " ").split())


def clock_cells(cells, barred):
    """Buffers and inverters for the clock tree: drive 2 and up, balanced rise and fall, none barred."""
    chosen = {"buffers": [], "inverters": []}
    for name, cell in sorted(cells.items(), key=lambda item: drive(item[1])):
        if name in barred or drive(cell) < 2:
            continue
        rise, fall = arc_delays(cell, 0.1, 0.02)
        if abs(rise - fall) > 0.25 * max(rise, fall):
            continue
        if is_buffer(cell):
            chosen["buffers"].append(name)
        elif is_inverter(cell):
            chosen["inverters"].append(name)
    return chosen


def tie_cells(cells):
    found = {}
    for name, cell in sorted(cells.items()):
        for pin in output_pins(cell):
            function = pin.attributes.get("function", "").strip()
            if function in ("0", "1") and function not in found:
                found[function] = (name, pin.name())
    return found


# KIT LOOKUP

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

SRAM_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

MEMORY_KINDS = {
    "bbf_mem_2p_256x32": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bbf_mem_1p_256x48": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "bbf_mem_1p_256x32": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}


def existing(path):
    if not Path(path).is_file():
        sys.exit(f"missing kit file {path}")
    return str(path)


def memory_views(sram_dir):
    views = {}
    for kind, macro in MEMORY_KINDS.items():
        entry = {
            "name": macro,
            "lef": existing(sram_dir / "lef" / f"{macro}.lef"),
            "gds": existing(sram_dir / "gds" / f"{macro}.gds"),
        }
        for corner, suffix in SRAM_CORNERS.items():
            entry[f"lib_{corner}"] = existing(sram_dir / "lib" / f"{macro}_{suffix}.lib")
        views[kind] = entry
    return views


def pad_cells(io_lib):
    library = read_liberty(io_lib)
    return sorted(cell.name() for cell in library.find("cell"))


# WRITERS

def make_list(name, values, assign="="):
    if not values:
        return f"{name} {assign}\n"
    body = " \\\n    ".join(values)
    return f"{name} {assign} \\\n    {body}\n"


def write_make(path, setup):
    lines = []
    lines.append("# KIT\n")
    for key in ("PLATFORM_DIR", "TECH_LEF", "SC_LEF", "SC_GDS"):
        lines.append(f"IHP_{key} = {setup[key]}\n")
    for corner in CORNERS:
        lines.append(f"IHP_LIB_{corner.upper()} = {setup['libs'][corner]}\n")

    lines.append("\n# CELLS THAT LOGIC MUST NOT USE\n")
    for name, (scope, reason) in sorted(setup["barred"].items()):
        lines.append(f"# {name}: {reason}\n")
    flow = sorted(name for name, (scope, reason) in setup["barred"].items() if scope == "all")
    synthesis = sorted(setup["barred"])
    lines.append(make_list("IHP_DONT_USE_CELLS", flow))
    lines.append(make_list("IHP_SYNTH_DONT_USE", synthesis))

    lines.append("\n# TIE CELLS\n")
    lines.append(f"IHP_TIE_HIGH = {' '.join(setup['ties']['1'])}\n")
    lines.append(f"IHP_TIE_LOW = {' '.join(setup['ties']['0'])}\n")

    lines.append("\n# MACROS BY WRAPPER\n")
    for kind, views in setup["memories"].items():
        lines.append(f"IHP_MACRO_{kind} = {views['name']}\n")
        for key in ("lef", "gds", "lib_slow", "lib_typ", "lib_fast"):
            lines.append(f"IHP_MACRO_{kind}_{key.upper()} = {views[key]}\n")
    lines.append(make_list("IHP_MACRO_LEFS", [views["lef"] for views in setup["memories"].values()]))
    lines.append(make_list("IHP_MACRO_GDS", [views["gds"] for views in setup["memories"].values()]))
    for corner in CORNERS:
        key = f"lib_{corner}"
        lines.append(make_list(f"IHP_MACRO_LIBS_{corner.upper()}", [views[key] for views in setup["memories"].values()]))

    lines.append("\n# CLOCK CELLS\n")
    gate = setup["clock_gate"]
    lines.append(f"IHP_CLOCK_GATE = {gate['cell']}\n")
    lines.append(f"IHP_CLOCK_GATE_PINS = {gate['clock']} {gate['enable']} {gate['test_enable']} {gate['gated']}\n")
    lines.append(make_list("IHP_CLOCK_BUFFERS", setup["clock"]["buffers"]))
    lines.append(make_list("IHP_CLOCK_INVERTERS", setup["clock"]["inverters"]))
    lines.append(f"IHP_CLOCK_ROOT_BUFFER = {setup['clock']['buffers'][-1]}\n")
    Path(path).write_text("".join(lines))


def tcl_list(values):
    return "{" + " ".join(values) + "}"


def write_tcl(path, setup):
    memories = setup["memories"].values()
    lines = []
    lines.append("# KIT\n")
    lines.append("set kit(name) ihp-sg13g2\n")
    lines.append(f"set kit(platform_dir) {{{setup['PLATFORM_DIR']}}}\n")
    lines.append(f"set kit(tech_lef) {{{setup['TECH_LEF']}}}\n")
    lines.append(f"set kit(cell_lef) {{{setup['SC_LEF']}}}\n")
    lines.append(f"set kit(cell_gds) {{{setup['SC_GDS']}}}\n")
    for corner in CORNERS:
        lines.append(f"set kit(lib_{corner}) {{{setup['libs'][corner]}}}\n")

    lines.append("\n# CELLS THAT LOGIC MUST NOT USE\n")
    for name, (scope, reason) in sorted(setup["barred"].items()):
        lines.append(f"# {name}: {reason}\n")
    flow = sorted(name for name, (scope, reason) in setup["barred"].items() if scope == "all")
    lines.append(f"set kit(dont_use) {tcl_list(flow)}\n")
    lines.append(f"set kit(synth_dont_use) {tcl_list(sorted(setup['barred']))}\n")

    lines.append("\n# TIE CELLS\n")
    lines.append(f"set kit(tie_high) {tcl_list(setup['ties']['1'])}\n")
    lines.append(f"set kit(tie_low) {tcl_list(setup['ties']['0'])}\n")

    lines.append("\n# MACROS BY WRAPPER\n")
    lines.append("set kit(macros) [dict create]\n")
    for kind, views in setup["memories"].items():
        pairs = " ".join(f"{key} {{{value}}}" for key, value in views.items())
        lines.append(f"dict set kit(macros) {kind} [dict create {pairs}]\n")
    lines.append(f"set kit(macro_lefs) {tcl_list([views['lef'] for views in memories])}\n")
    lines.append(f"set kit(macro_gds) {tcl_list([views['gds'] for views in memories])}\n")
    for corner in CORNERS:
        lines.append(f"set kit(macro_libs_{corner}) {tcl_list([views['lib_' + corner] for views in memories])}\n")

    lines.append("\n# CLOCK CELLS\n")
    gate = setup["clock_gate"]
    lines.append(f"set kit(clock_gate) {gate['cell']}\n")
    lines.append(f"set kit(clock_gate_pins) {tcl_list([gate['clock'], gate['enable'], gate['test_enable'], gate['gated']])}\n")
    lines.append(f"set kit(clock_buffers) {tcl_list(setup['clock']['buffers'])}\n")
    lines.append(f"set kit(clock_inverters) {tcl_list(setup['clock']['inverters'])}\n")
    lines.append(f"set kit(clock_root_buffer) {setup['clock']['buffers'][-1]}\n")
    Path(path).write_text("".join(lines))


def clock_gate_pins(cell):
    found = {"cell": cell.name()}
    for pin in pins(cell):
        attributes = pin.attributes
        if "clock_gate_clock_pin" in attributes:
            found["clock"] = pin.name()
        elif "clock_gate_enable_pin" in attributes:
            found["enable"] = pin.name()
        elif "clock_gate_test_pin" in attributes:
            found["test_enable"] = pin.name()
        elif "clock_gate_out_pin" in attributes:
            found["gated"] = pin.name()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/setup/ihp")
    arguments = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"

    # The stdcell views come from the flow platform, which place and route reads too.
    setup = {
        "PLATFORM_DIR": str(platform),
        "TECH_LEF": existing(platform / "lef" / "sg13g2_tech.lef"),
        "SC_LEF": existing(platform / "lef" / "sg13g2_stdcell.lef"),
        "SC_GDS": existing(platform / "gds" / "sg13g2_stdcell.gds"),
        "libs": {corner: existing(platform / "lib" / f"sg13g2_stdcell_{suffix}.lib") for corner, suffix in CORNERS.items()},
    }

    library = read_liberty(setup["libs"]["slow"])
    cells = {cell.name(): cell for cell in library.find("cell")}
    platform_reason = "barred by the flow platform, and sg13g2_dfrbpq_2 gives the same drive"
    setup["barred"] = classify(library, cells, platform_dont_use(platform / "config.mk"), platform_reason, weak_factor=3)
    for pad in pad_cells(existing(pdk_root / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib")):
        setup["barred"][pad] = ("all", "I/O pad, and the block has no pad ring")
    setup["clock"] = clock_cells(cells, setup["barred"])
    ties = tie_cells(cells)
    setup["ties"] = {value: list(ties[value]) for value in ("0", "1")}

    gate_cell = "sg13g2_slgcp_1"
    setup["clock_gate"] = clock_gate_pins(cells[gate_cell])

    # The kit's SRAM views are used because the platform lacks two of the three macros, and its copy
    # of the 256x48 slow Liberty gives A_DOUT a max_capacitance of 6.4e-14 in picofarads.
    setup["memories"] = memory_views(pdk_root / "sg13g2_sram")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "setup.mk", setup)
    write_tcl(out / "setup.tcl", setup)
    for name, (scope, reason) in sorted(setup["barred"].items()):
        print(f"{name:24} {scope:10} {reason}")
    print(f"clock buffers: {' '.join(setup['clock']['buffers'])}")
    print(f"clock inverters: {' '.join(setup['clock']['inverters'])}")


if __name__ == "__main__":
    main()
