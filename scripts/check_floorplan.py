#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# Edge normals, and the DEF orientations as maps of them
NORMALS = {"south": (0, -1), "north": (0, 1), "east": (1, 0), "west": (-1, 0)}
ORIENTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


def read_config(path):
    """Variables of a flow config.mk, with continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
    return values


def read_lefs(paths):
    """Routing layer order, site sizes, and size, class and signal pin boxes of every macro."""
    layers, sites, masters = [], {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body).group(1)
            pins = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin_body):
                    pins.append([float(v) for v in rect.split()])
            symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind,
                             "pins": pins, "symmetry": set(symmetry.group(1).split()) if symmetry else set()}
    return layers, sites, masters


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                               text).groups()]
    rows = [(site, int(nx), int(ny)) for site, nx, ny in
            re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        if name and place:
            x, y, orient = place.groups()
            components[name.group(1)] = (name.group(2), float(x) / scale, float(y) / scale, orient)
        elif name:
            components[name.group(1)] = (name.group(2), None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            pins[name.group(1)] = (float(place.group(1)) / scale if place else None,
                                   float(place.group(2)) / scale if place else None,
                                   layer.group(1) if layer else None)

    nets, routed_layers = {}, set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


def placed_box(master, x, y, orient):
    width, height = master["size"]
    if x is None:
        return (0.0, 0.0, width, height)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def std_cells(design, masters):
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master and master["class"] == "CORE" and not re.search(r"fill|decap|tap", master_name):
            yield name, master_name, placed_box(master, x, y, orient)


def macros(design, masters):
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master and master["class"] == "BLOCK":
            yield name, master_name, orient, placed_box(master, x, y, orient)


def utilization(design, masters, sites):
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in std_cells(design, masters))
    row_area = sum(nx * ny * sites[site][0] * sites[site][1] for site, nx, ny in design["rows"])
    return cell_area / row_area


def pin_edge(master):
    """The LEF edge that every signal pin of a macro touches."""
    width, height = master["size"]
    edges = set()
    for x0, y0, x1, y1 in master["pins"]:
        touching = {"south": y0 <= 0.01, "north": y1 >= height - 0.01, "west": x0 <= 0.01,
                    "east": x1 >= width - 0.01}
        edges.update(edge for edge, hit in touching.items() if hit)
    return edges.pop() if len(edges) == 1 else None


def faced_side(edge, orient):
    if edge is None or orient not in ORIENTATIONS:
        return None
    normal = ORIENTATIONS[orient](*NORMALS[edge])
    return next(side for side, vector in NORMALS.items() if vector == normal)


def allowed_orientations(symmetry):
    """DEF orientations that a LEF SYMMETRY statement allows; without one, only N (R0)."""
    allowed = {"N"}
    if "X" in symmetry:
        allowed.add("FS")
    if "Y" in symmetry:
        allowed.add("FN")
    if {"X", "Y"} <= symmetry:
        allowed.add("S")
    if "R90" in symmetry:
        allowed |= {"W", "E"} | ({"FW", "FE"} if symmetry & {"X", "Y"} else set())
    return allowed


def reaches(design, source, target):
    """Whether the net on one terminal reaches another terminal, through buffers and inverters."""
    net_of = {term: net for net, terms in design["nets"].items() for term in terms}
    pending, seen = [net_of.get(source)], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            if (inst, pin) == target:
                return True
            master = design["components"].get(inst, ("",))[0]
            if re.search(r"_(buf|inv)_\d+$", master):
                pending.extend(net_of.get((inst, output)) for output in ("X", "Y"))
    return False


def trace_chain(design, scan_masters, start_port, end_port):
    """Flops from a scan-in port to a scan-out port, through buffers and inverters."""
    loads, driven_by = {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads.setdefault(net, []).append((inst, pin))
            driven_by[(inst, pin)] = net
    port_net = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}
    components = design["components"]

    def next_stage(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == end_port:
                    found.append(("PIN", end_port))
                    continue
                master = components.get(inst, ("",))[0]
                if master in scan_masters and pin == "SCD":
                    found.append((inst, "SCD"))
                elif re.search(r"_(buf|inv)_\d+$", master):
                    for output in ("X", "Y"):
                        if (inst, output) in driven_by:
                            pending.append(driven_by[(inst, output)])
        return found

    chain, net = [], port_net.get(start_port)
    while net is not None:
        stages = next_stage(net)
        if len(stages) != 1:
            return chain, f"{len(stages)} scan loads after {chain[-1] if chain else start_port}"
        inst, _ = stages[0]
        if inst == "PIN":
            return chain, None
        if inst in chain:
            return chain, f"loop at {inst}"
        chain.append(inst)
        net = driven_by.get((inst, "Q"))
    return chain, f"chain from {start_port} breaks after {chain[-1] if chain else start_port}"


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--limits", required=True, help="the level's signoff limits file")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed level")
    parser.add_argument("--floorplan", help="DEF of the level at the floorplan")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--placement-growth", type=float, default=0.08)
    parser.add_argument("--pending", help="the open-items list; a miss listed there is reported as open")
    args = parser.parse_args()

    config = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    layers, sites, masters = read_lefs(args.lef)
    design = read_def(args.placed)
    failures = []
    listed = set()
    if args.pending:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

    # A miss whose key stands in the open-items list is printed as open and does not fail the run.
    def check(ok, message, key=None):
        if ok:
            print("ok    " + message)
        elif key in listed:
            print(f"OPEN  {message} (listed as {key})")
        else:
            print("FAIL  " + message)
            failures.append(message)

    # UTILIZATION
    # Only a partition has a target. A top's size follows from its partitions.
    placed = utilization(design, masters, sites)
    if "FP_UTILIZATION" in config:
        target = float(config["FP_UTILIZATION"])
        if args.floorplan:
            at_floorplan = utilization(read_def(args.floorplan), masters, sites)
            check(abs(at_floorplan - target) <= args.utilization_tolerance,
                  f"utilization at floorplan {at_floorplan:.1%}, target {target:.0%} "
                  f"within {args.utilization_tolerance:.0%}",
                  f"{config.get('DESIGN_NAME', 'level')}_floorplan_utilization")
        check(placed <= target + args.placement_growth,
              f"utilization placed {placed:.1%}, at most {target + args.placement_growth:.0%}")
    else:
        print(f"      utilization placed {placed:.1%}, no target")

    # KEEP-OUTS
    halo = float(config["FP_HALO"])
    cells = list(std_cells(design, masters))
    for name, _, _, box in macros(design, masters):
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        inside = [cell for cell, _, b in cells
                  if b[0] < keep_out[2] and b[2] > keep_out[0] and b[1] < keep_out[3] and b[3] > keep_out[1]]
        check(not inside, f"keep-out of {halo:g} um round {name}: {len(inside)} cells inside"
              + (f" (first {inside[0]})" if inside else ""))

    # MACRO ORIENTATION
    facing = dict(item.rsplit(":", 1) for item in config.get("FP_MACRO_FACING", "").split())
    reach = 4 * halo
    for name, master_name, orient, box in macros(design, masters):
        side = faced_side(pin_edge(masters[master_name]), orient)
        wanted = next((side_wanted for pattern, side_wanted in facing.items() if fnmatch.fnmatch(name, pattern)),
                      None)
        if wanted is None:
            continue
        front = {"north": (box[0], box[3], box[2], box[3] + reach), "south": (box[0], box[1] - reach, box[2], box[1]),
                 "east": (box[2], box[1], box[2] + reach, box[3]), "west": (box[0] - reach, box[1], box[0], box[3])
                 }.get(side, (0, 0, 0, 0))
        logic = sum(1 for _, _, b in cells
                    if b[0] < front[2] and b[2] > front[0] and b[1] < front[3] and b[3] > front[1])
        check(side == wanted and logic > 0,
              f"{name} {orient}: pins face {side}, wanted {wanted}, {logic} cells within {reach:g} um of them")

    # ORIENTATIONS ALLOWED BY THE ABSTRACTS
    for name, master_name, orient, box in macros(design, masters):
        symmetry = masters[master_name]["symmetry"]
        allowed = allowed_orientations(symmetry)
        check(orient in allowed, f"{name} {orient}: {master_name} allows {', '.join(sorted(allowed))}"
              f" (SYMMETRY {' '.join(sorted(symmetry)) or 'none'})")

    # PIN SIDES
    x0, y0, x1, y1 = design["die"]
    sides = {side: config.get(f"FP_{side.upper()}_PINS", "").split() for side in ("north", "south", "east", "west")}
    misplaced = []
    for pin, (x, y, _) in design["pins"].items():
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(pin, p) for p in patterns)]
        if x is None:
            actual = "unplaced"
        else:
            actual = {abs(y - y1) < 1: "north", abs(y - y0) < 1: "south", abs(x - x1) < 1: "east",
                      abs(x - x0) < 1: "west"}.get(True, "inside")
        if actual not in wanted:
            misplaced.append(f"{pin} on {actual}, wanted {' or '.join(wanted) or 'no side'}")
    check(not misplaced, f"pin sides: {len(design['pins']) - len(misplaced)} of {len(design['pins'])} right"
          + (f" ({'; '.join(misplaced[:3])})" if misplaced else ""))

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    allowed = layers[: layers.index(top_layer) + 1]
    check(config.get("MAX_ROUTING_LAYER") in allowed,
          f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
    used = {layer for _, _, layer in design["pins"].values() if layer} | design["routed_layers"]
    check(used <= set(allowed), f"signal pins and wires on {', '.join(sorted(used)) or 'nothing'}, limit {top_layer}")

    # SCAN CHAINS
    scan_masters = {pair.split(":")[1] for pair in config["SCAN_FLOP_MAP"].split()}
    stitched = set()
    for chain_spec in config["SCAN_CHAINS"].split():
        _, scan_in, scan_out = chain_spec.split(":")
        chain, error = trace_chain(design, scan_masters, scan_in, scan_out)
        last = chain[-1] if chain else ""
        sync_end = fnmatch.fnmatch(last, config.get("SCAN_SYNC_FIRST_STAGE", "")) if last else False
        check(error is None and chain and not sync_end,
              f"scan chain {scan_in} to {scan_out}: {len(chain)} flops"
              + (f", {error}" if error else "") + (f", ends on synchronizer stage {last}" if sync_end else ""))
        stitched.update(chain)
    for item in config.get("SCAN_BLOCK_CHAINS", "").split():
        block, base = item.split(":")
        width = sum(1 for _, terms in design["nets"].items() for inst, pin in terms
                    if inst == block and pin.startswith("scan_in["))
        for index in range(width):
            scan_in, scan_out = f"scan_in[{int(base) + index}]", f"scan_out[{int(base) + index}]"
            joined = (reaches(design, ("PIN", scan_in), (block, f"scan_in[{index}]"))
                      and reaches(design, (block, f"scan_out[{index}]"), ("PIN", scan_out)))
            check(joined, f"scan chain {scan_in} to {scan_out} through {block}")
    flops = [name for name, (master, *_) in design["components"].items() if master in scan_masters]
    check(len(stitched) == len(flops), f"scan flops stitched: {len(stitched)} of {len(flops)}")

    print(f"{len(failures)} failures" if failures else "floorplan checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
